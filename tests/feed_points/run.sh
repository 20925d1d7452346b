#!/bin/sh
# Feed point check on the committed configuration and on bad copies of it
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/feed_points/test
config=$root/signoff/mre_top.toml
sources=$root/build/mre_top/reports/power_sources.toml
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

# expect NAME pass|fail CONFIG SOURCES: the check's exit code and verdict line
expect() {
  name=$1
  wanted=$2
  python3 "$root/scripts/feed_points.py" --check --config "$3" --sources "$4" > "$work/$name.txt" 2>&1
  status=$?
  verdict=$(grep -E '^(PASS|FAIL) ' "$work/$name.txt" | head -n 1)
  if [ "$wanted" = pass ] && [ $status = 0 ] && [ "${verdict%% *}" = PASS ]; then
    result pass "$name ($verdict)"
  elif [ "$wanted" = fail ] && [ $status = 1 ] && [ "${verdict%% *}" = FAIL ]; then
    result pass "$name ($verdict)"
  else
    result fail "$name" "exit $status, wanted $wanted: $(head -n 3 "$work/$name.txt" | tr '\n' ' ')"
  fi
}

# Good configuration
expect good pass "$config" "$sources"

# Stale block: one feed point moved by 10 nm
cp "$config" "$work/stale.toml"
sed -i '0,/\["M9", 12.000, 25.680\]/s//["M9", 12.000, 25.690]/' "$work/stale.toml"
if cmp -s "$config" "$work/stale.toml"; then
  result fail stale "the edit changed nothing"
else
  expect stale fail "$work/stale.toml" "$sources"
fi

# One bump's feed points left out
cp "$config" "$work/short.toml"
sed -i '/\["M9", 487.000, 125.680\]/d' "$work/short.toml"
expect short fail "$work/short.toml" "$sources"

# End line of the block taken out
grep -v '^# End of the generated feed points$' "$config" > "$work/unmarked.toml"
expect unmarked fail "$work/unmarked.toml" "$sources"

# Bad stage reports: missing, one net only, an unparsed point
expect no_report fail "$config" "$work/missing.toml"
grep '^sources.VDD' "$sources" > "$work/vdd_only.toml"
expect one_net fail "$config" "$work/vdd_only.toml"
sed '1s/\["M9", \([0-9.]*\), /["M9", \1,/' "$sources" > "$work/unparsed.toml"
expect unparsed fail "$config" "$work/unparsed.toml"

# The generator mends the stale block, back to the committed text
python3 "$root/scripts/feed_points.py" --config "$work/stale.toml" --sources "$sources" > "$work/mended.txt" 2>&1
if cmp -s "$config" "$work/stale.toml"; then
  result pass "mended (the stale copy is the committed file again)"
else
  result fail mended "the stale copy still differs from the committed file"
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ] && [ "$passed" -gt 0 ]
