#!/bin/sh
# Scan restitch on the placed slice, and on bad chains that it must refuse
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/scan_leaves_test
: "${LAYOUT:=openroad -no_splash -exit}"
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

# run_case NAME: the case's output in NAME.txt, its exit status in NAME.status
run_case() {
  (cd "$root" && CASE=$1 REPORTS=$work/$1 $LAYOUT tests/scan/scan_leaves.tcl) > "$work/$1.txt" 2>&1
  echo $? > "$work/$1.status"
}

# expect NAME pass|fail PATTERN: the exit status, and a line that matches
expect() {
  if [ "$2" = pass ] && [ "$(cat "$work/$1.status")" != 0 ]; then
    result fail "$1" "exited $(cat "$work/$1.status"): $(grep -m 1 -i error "$work/$1.txt")"
  elif [ "$2" = fail ] && [ "$(cat "$work/$1.status")" = 0 ]; then
    result fail "$1" "exited 0"
  elif ! grep -Eq "$3" "$work/$1.txt"; then
    result fail "$1" "no line matches '$3'"
  else
    result pass "$1 ($(grep -E -m 1 -o "$3" "$work/$1.txt"))"
  fi
}

run_case good
expect good pass '^all( +[0-9.]+)+'
if [ -s "$work/good/scan_chains.txt" ] && [ "$(grep -c '^[0-9]' "$work/good/scan_chains.txt")" = 8 ]; then
  result pass "good chain table (8 chains)"
else
  result fail "good chain table" "no table of 8 chains in $work/good/scan_chains.txt"
fi

run_case open_hop
expect open_hop fail 'in chain 6 reaches no scan pin'

run_case crossed
expect crossed fail 'in chain 2 reaches [^ ]+, [^ ]+'

run_case location_order
expect location_order fail 'leaf order faults, first: leaf [^ ]+ is split within chain'

run_case shared_tail
expect shared_tail pass 'shared buffers kept on [0-9]+ chains'

echo "$passed passed, $failed failed"
[ "$failed" = 0 ] && [ "$passed" -gt 0 ]
