#!/bin/sh
# Floorplan check on the placed slice and on bad inputs made from it
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/fpcheck/test
: "${PLATFORM_DIR:=${FLOW_HOME:-}/platforms/asap7}"
export PLATFORM_DIR
: "${LAYOUT:=openroad -no_splash -exit}"
export LAYOUT
unset FLOW_SCRIPTS

# A copy, so that a layout run in the meantime can't change the input halfway
rm -rf "$work"
mkdir -p "$work"
good=$work/good.def
cp "${FLOORPLAN_DEF:-$root/build/mre_slice/detail_place.def}" "$good" 2>/dev/null || rm -f "$good"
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

# run_check NAME, with the check's inputs in the environment
run_check() {
  $LAYOUT "$root/scripts/check_floorplan.tcl" > "$work/$1.txt" 2>&1
  echo $? > "$work/$1.status"
}

failing_items() {
  sed -n 's/^FAIL \([^ ]*\) .*/\1/p' "$work/$1.txt" | sort
}

# expect NAME exact|includes ITEM... : the check must exit non-zero with exactly
# these FAIL lines, or with at least these, and each must have passed on the
# good DEF.
expect() {
  name=$1
  mode=$2
  shift 2
  if [ ! -s "$work/$name.txt" ]; then
    result fail "$name" "the check wrote nothing"
    return
  fi
  if [ "$(cat "$work/$name.status")" = 0 ]; then
    result fail "$name" "the check exited 0"
    return
  fi
  wanted=$(printf '%s\n' "$@" | sort)
  found=$(failing_items "$name")
  for item in "$@"; do
    if ! grep -q "^FAIL $item " "$work/$name.txt"; then
      result fail "$name" "no FAIL $item line (failed: $(echo $found))"
      return
    fi
    if [ -f "$work/good.txt" ] && ! grep -q "^PASS $item " "$work/good.txt"; then
      result fail "$name" "$item did not pass on the good DEF, so the case shows nothing"
      return
    fi
  done
  if [ "$mode" = exact ] && [ "$found" != "$wanted" ]; then
    result fail "$name" "failed $(echo $found), expected $(echo $wanted)"
    return
  fi
  result pass "$name (FAIL $(echo $wanted))"
}

# Good DEF
FLOORPLAN_DEF=$good run_check good
if [ "$(cat "$work/good.status")" = 0 ] && grep -q '^[0-9]* passed, 0 failed$' "$work/good.txt"; then
  result pass "good ($(tail -n 1 "$work/good.txt"))"
else
  result fail good "$(grep -E '^FAIL|passed,' "$work/good.txt" | head -n 5 | tr '\n' ' ')"
fi

# Bad DEFs
if "$root/tests/floorplan/make_bad.sh" "$good" "$work/cases"; then
  while read -r name items; do
    if [ ! -s "$work/cases/$name.def" ]; then
      result fail "$name" "no bad DEF was made"
      continue
    fi
    FLOORPLAN_DEF=$work/cases/$name.def run_check "$name"
    expect "$name" exact $items
  done <<EOF
bank0_rotated macro_bank0 keepout_bank0
cell_in_keepout keepout_bank1
chain_broken scan_chains scan_coverage
chain_shortcut scan_coverage
copy_pin_south pins_copy
enable_from_reset scan_enable
plain_flop scan_coverage
side_pin_layer pins_side
side_pin_low pins_side
spare_flop_used scan_coverage scan_enable
wide_core utilization macro_bank1
EOF
  for def in "$work"/cases/*.def; do
    name=$(basename "$def" .def)
    [ -f "$work/$name.txt" ] || result fail "$name" "case has no expected result"
  done
else
  result fail bad_inputs "the bad DEFs could not be made"
fi

# Missing inputs and bad flow settings
FLOORPLAN_DEF=$work/missing.def run_check missing_def
expect missing_def includes design_read

mkdir -p "$work/flow_m6"
cp "$root"/flow/slice/*.tcl "$work/flow_m6/"
sed -i 's/-signal M1-M5/-signal M1-M6/' "$work"/flow_m6/*.tcl
FLOORPLAN_DEF=$good FLOW_SCRIPTS=$work/flow_m6 run_check routing_m6
expect routing_m6 exact routing_layers

mkdir -p "$work/flow_unparsed"
cp "$root"/flow/slice/*.tcl "$work/flow_unparsed/"
sed -i 's/^set_routing_layers .*/set_routing_layers -signal M1-M5 -clock/' "$work"/flow_unparsed/*.tcl
FLOORPLAN_DEF=$good FLOW_SCRIPTS=$work/flow_unparsed run_check routing_unparsed
expect routing_unparsed exact routing_layers

mkdir -p "$work/flow_utilization"
cp "$root"/flow/slice/*.tcl "$work/flow_utilization/"
sed -i 's/^set utilisation 0.52$/set utilisation 0.60/' "$work/flow_utilization/floorplan.tcl"
FLOORPLAN_DEF=$good FLOW_SCRIPTS=$work/flow_utilization run_check utilization_setting
expect utilization_setting exact utilization

mkdir -p "$work/flow_no_halo"
cp "$root"/flow/slice/*.tcl "$work/flow_no_halo/"
sed -i '/^set pin_halo /d' "$work/flow_no_halo/floorplan.tcl"
FLOORPLAN_DEF=$good FLOW_SCRIPTS=$work/flow_no_halo run_check halo_unset
expect halo_unset exact keepout_bank0 keepout_bank1 keepout_queue

echo "$passed passed, $failed failed"
[ "$failed" = 0 ] && [ "$passed" -gt 0 ]
