#!/bin/sh
# The hand-off SDC check on the base slice's written SDC, which it must pass, and
# on bad files, each of which it must fail on the named item
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
: "${PLATFORM_DIR:=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}"
export PLATFORM_DIR
: "${LAYOUT:=openroad -no_splash -exit}"
: "${MACROS:=fakeram_256x128 fakeregfile_128x64}"
export MACROS
folder=build/handoff/base/mre_slice
work=build/handoff/checks/test
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# case NAME SDC STATUS [!]ITEM...: STATUS is pass or fail; ITEM must have a FAIL
# line and !ITEM a PASS line
case_of() {
  name=$1
  sdc=$2
  wanted=$3
  shift 3
  HANDOFF_SDC=$sdc CORNER=SS LEVEL=mre_slice NETLIST=$folder/mre_slice.v SPEF=$folder/mre_slice_SS.spef \
    $LAYOUT scripts/check_handoff_sdc.tcl > "$work/$name.log" 2>&1
  status=$?
  fault=""
  if [ "$wanted" = pass ] && [ $status != 0 ]; then
    fault="exit $status"
  elif [ "$wanted" = fail ] && [ $status = 0 ]; then
    fault="exit 0"
  fi
  for item in "$@"; do
    case $item in
      !*) line="PASS ${item#!} " ;;
      *) line="FAIL $item " ;;
    esac
    grep -q "^$line" "$work/$name.log" || fault="${fault:+$fault, }no '$line' line"
  done
  if [ -z "$fault" ]; then
    passed=$((passed + 1))
    echo "PASS $name ($(grep -c '^FAIL' "$work/$name.log") FAIL lines, exit $status) $(grep '^FAIL' "$work/$name.log" | cut -c1-120 | head -n 1)"
  else
    failed=$((failed + 1))
    echo "FAIL $name: $fault, see $work/$name.log"
  fi
}

case_of written $folder/mre_slice_func.sdc pass '!self_contained' '!matched' '!slack'
case_of helper_sourced tests/handoff_sdc/helper_sourced.sdc fail self_contained
case_of unmatched tests/handoff_sdc/unmatched.sdc fail matched '!self_contained'
grep -q '^FAIL matched .*desc_valid\[\*\]' "$work/unmatched.log" \
  || { failed=$((failed + 1)); echo "FAIL unmatched_text: the failure does not name desc_valid[*]"; }

# The written file with another period times the layout differently from its header.
sed 's/-period 1250.0000 /-period 1000.0000 /' $folder/mre_slice_func.sdc > "$work/period.sdc"
grep -q 'period 1000.0000 ' "$work/period.sdc" || echo "the period was not changed"
case_of period "$work/period.sdc" fail slack '!matched'

echo "$passed passed, $failed failed"
test $failed = 0
