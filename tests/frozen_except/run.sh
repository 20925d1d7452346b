#!/bin/sh
# Frozen exception check on the committed configuration and on bad copies of it
# and of the ECO's reports
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/prune/frozen_except_test
config=$root/signoff/mre_slice_prune.toml
report=$root/build/mre_slice_prune/reports/eco_removed.txt
summary=$root/build/mre_slice_prune/reports/eco.txt
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

result() {
  if [ "$1" = pass ]; then
    passed=$((passed + 1))
    echo "PASS $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2: $3"
  fi
}

# expect NAME pass|fail CONFIG REPORT SUMMARY: the check's exit code and verdict line
expect() {
  name=$1
  wanted=$2
  python3 "$root/scripts/frozen_except.py" --check --config "$3" --report "$4" --summary "$5" > "$work/$name.log" 2>&1
  status=$?
  verdict=$(grep -E '^(PASS|FAIL) ' "$work/$name.log" | head -n 1)
  if [ "$wanted" = pass ] && [ $status = 0 ] && [ "${verdict%% *}" = PASS ]; then
    result pass "$name ($verdict)"
  elif [ "$wanted" = fail ] && [ $status = 1 ] && [ "${verdict%% *}" = FAIL ]; then
    result pass "$name ($verdict)"
  else
    result fail "$name" "exit $status, wanted $wanted: $(head -n 3 "$work/$name.log" | tr '\n' ' ')"
  fi
}

expect good pass "$config" "$report" "$summary"

# The configuration without the first removed cell
first=$(head -n 1 "$report")
sed "0,/\"$first\", /s///" "$config" > "$work/short.toml"
if cmp -s "$config" "$work/short.toml"; then
  result fail short "the edit changed nothing"
else
  expect short fail "$work/short.toml" "$report" "$summary"
fi

# End line of the block taken out
grep -v '^# End of the generated cells$' "$config" > "$work/unmarked.toml"
expect unmarked fail "$work/unmarked.toml" "$report" "$summary"

# Bad reports: missing, one more name than the summary counts, a name with a space
expect no_report fail "$config" "$work/missing.txt" "$summary"
{ cat "$report"; echo extra_cell; } > "$work/longer.txt"
expect longer fail "$config" "$work/longer.txt" "$summary"
sed '1s/$/ x/' "$report" > "$work/unparsed.txt"
expect unparsed fail "$config" "$work/unparsed.txt" "$summary"

# The generator mends the short copy, back to the committed text
python3 "$root/scripts/frozen_except.py" --config "$work/short.toml" --report "$report" --summary "$summary" > "$work/mended.log" 2>&1
if cmp -s "$config" "$work/short.toml"; then
  result pass "mended (the short copy is the committed file again)"
else
  result fail mended "the short copy still differs from the committed file"
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ] && [ "$passed" -gt 0 ]
