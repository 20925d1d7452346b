#!/bin/sh
# The target scripts on bad inputs made here from the placed databases, each of
# which they must fail, and on the good inputs beside them
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=build/targets/test
: "${PLATFORM_DIR:=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}"
export PLATFORM_DIR
: "${LAYOUT:=openroad -no_splash -exit}"
slice_def=${SLICE_VIEW_DEF:-build/mre_slice/detail_place.def}
top_def=${TOP_VIEW_DEF:-build/mre_top/detail_place.def}
slice_lef=${SLICE_VIEW_LEF:-build/mre_slice/abstract.lef}
placed=build/targets/placed
power=build/targets/power
tree=build/targets/tree
rm -rf "$work"
mkdir -p "$work/cases"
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

# expect CASE LOG STATUS [!]ITEM...: the script's exit status is zero for
# "pass", non-zero for "fail" and either for "any"; ITEM has a FAIL line and
# !ITEM a PASS line.
expect() {
  name=$1
  log=$2
  wanted=$3
  shift 3
  if [ ! -s "$log" ]; then
    result fail "$name" "the script wrote nothing, see $log"
    return
  fi
  status=$(cat "$log.status")
  if [ "$wanted" = fail ] && [ "$status" = 0 ]; then
    result fail "$name" "the script exited 0"
    return
  fi
  if [ "$wanted" = pass ] && [ "$status" != 0 ]; then
    result fail "$name" "the script exited $status: $(grep '^FAIL' "$log" | cut -c1-160 | head -n 3)"
    return
  fi
  for item in "$@"; do
    case $item in
      !*) line="PASS ${item#!} " ;;
      *) line="FAIL $item " ;;
    esac
    if ! grep -q "^$line" "$log"; then
      result fail "$name" "no '$line' line in $log"
      return
    fi
  done
  result pass "$name ($(grep -c '^FAIL' "$log") FAIL lines, exit $status)"
}

# run LOG COMMAND...: the command's output and exit status
run() {
  log=$1
  shift
  "$@" > "$log.full" 2>&1
  echo $? > "$log.status"
  grep -E '^(PASS|FAIL|NOTE|[0-9]+ passed)' "$log.full" > "$log"
}

make_def() {
  GOOD_DEF=$1 EXTRA_LEFS=${3:-} CASE=$2 BAD_DEF=$work/cases/$2.def \
    $LAYOUT tests/targets/edit_def.tcl > "$work/cases/$2.log" 2>&1 \
    || echo "the edit $2 failed, see $work/cases/$2.log"
}

# Vt mix and clock gating of the slice
for case in slvt_heavy ungated tied_clock; do
  make_def "$slice_def" $case
done
CELLS_DEF=$slice_def run $work/cells_good $LAYOUT scripts/targets/cell_checks.tcl
expect cells_good $work/cells_good pass '!slvt_share_mre_slice' '!gated_flops_mre_slice'
CELLS_DEF=$work/cases/slvt_heavy.def run $work/slvt_heavy $LAYOUT scripts/targets/cell_checks.tcl
expect slvt_heavy $work/slvt_heavy fail slvt_share_mre_slice '!gated_flops_mre_slice'
CELLS_DEF=$work/cases/ungated.def run $work/ungated $LAYOUT scripts/targets/cell_checks.tcl
expect ungated $work/ungated fail gated_flops_mre_slice '!slvt_share_mre_slice'
CELLS_DEF=$work/cases/tied_clock.def run $work/tied_clock $LAYOUT scripts/targets/cell_checks.tcl
expect tied_clock $work/tied_clock fail gated_flops_mre_slice '!slvt_share_mre_slice'

# Outline, pins and layers of the top. The placed top has no routes, so
# signal_route_layers fails on it; route_m6 shows that item passing.
for case in channel_wide slices_swapped slice_unmirrored descriptor_north route_m6 route_m8; do
  make_def "$top_def" $case "$slice_lef"
done
outline() {
  OUTLINE_DEF=$2 SLICE_LEF=$slice_lef run $work/$1 $LAYOUT scripts/targets/top_outline.tcl
}
outline outline_good "$top_def"
expect outline_good $work/outline_good fail '!slice_row' '!slice_orientation' '!pins_crossbar' '!pins_copy' signal_route_layers
outline channel_wide $work/cases/channel_wide.def
expect channel_wide $work/channel_wide fail channel_u_slice1_column '!slice_row'
outline slices_swapped $work/cases/slices_swapped.def
expect slices_swapped $work/slices_swapped fail slice_row
outline slice_unmirrored $work/cases/slice_unmirrored.def
expect slice_unmirrored $work/slice_unmirrored fail slice_orientation '!slice_row' '!channel_column_u_slice2' '!channel_u_slice2_u_slice3'
outline descriptor_north $work/cases/descriptor_north.def
expect descriptor_north $work/descriptor_north fail pins_crossbar '!pins_copy'
outline route_m6 $work/cases/route_m6.def
expect route_m6 $work/route_m6 any '!signal_route_layers'
outline route_m8 $work/cases/route_m8.def
expect route_m8 $work/route_m8 fail signal_route_layers
grep -q '^FAIL signal_route_layers .*M8' $work/route_m8 || result fail route_m8_layer "the failure does not name M8"

# IR drop: reports in sign-off's form, 0.7 V supply
ir_report() {
  # ir_report FILE VDD_MV VSS_MV: a whole run with those worst drops
  printf '{"name": "x", "verdict": "FAIL", "not_run": [], "checks": {"ir": {"status": "pass", "items": [
    {"name": "drop/VDD", "status": "pass", "text": "%s %% (at most 2), %s mV at u_a/x (10, 20)"},
    {"name": "drop/VSS", "status": "pass", "text": "%s %% (at most 2), %s mV at u_b/y (30, 40)"}]}}}\n' \
    "$(echo "scale=6; $2 / 7" | bc)" "$2" "$(echo "scale=6; $3 / 7" | bc)" "$3" > "$1"
}
ir_report $work/ir_slice.json 5 4
ir_report $work/ir_top.json 10 9
ir_report $work/ir_top_high.json 17 9
printf '{"name": "x", "verdict": "PARTIAL", "not_run": ["ir"], "checks": {}}\n' > $work/ir_partial.json
SLICE_REPORT=$work/ir_slice.json TOP_REPORT=$work/ir_top.json run $work/ir_good tclsh scripts/targets/ir_sum.tcl
expect ir_good $work/ir_good pass '!ir_drop_VDD' '!ir_drop_VSS'
SLICE_REPORT=$work/ir_slice.json TOP_REPORT=$work/ir_top_high.json run $work/ir_high tclsh scripts/targets/ir_sum.tcl
expect ir_high $work/ir_high fail ir_drop_VDD '!ir_drop_VSS'
SLICE_REPORT=$work/ir_partial.json TOP_REPORT=$work/ir_top.json run $work/ir_partial tclsh scripts/targets/ir_sum.tcl
expect ir_partial $work/ir_partial fail report_slice
SLICE_REPORT=$work/ir_slice.json TOP_REPORT=$work/missing.json run $work/ir_missing tclsh scripts/targets/ir_sum.tcl
expect ir_missing $work/ir_missing fail report_top

# Flat timing: the functional SDC at 700 ps instead of 1250 ps
mkdir -p $work/sdc
sed 's/-period 1250 /-period 700 /' constraints/mre_top_func.sdc > $work/sdc/mre_top_func.sdc
grep -q 'period 700 ' $work/sdc/mre_top_func.sdc || echo "the period was not changed"
SDC_DIR=$work/sdc FLAT_SESSIONS="func SS" FLAT_OUT=$work/flat \
  SLICE_NETLIST=${SLICE_NETLIST:-$placed/mre_slice.v} TOP_NETLIST=${TOP_NETLIST:-$placed/mre_top.v} \
  SLICE_SPEF_SS=${SLICE_SPEF_SS:-$placed/mre_slice.spef} TOP_SPEF_SS=${TOP_SPEF_SS:-$placed/mre_top.spef} \
  run $work/flat_fast tclsh scripts/targets/flat_timing.tcl
expect flat_fast $work/flat_fast fail slack_setup_func_SS crossing_setup_func_SS '!design_func_SS'

# Flat timing: the routed levels against minimum input budgets of 500 ps
SDC_DIR=constraints FLAT_SESSIONS="func FF" SIDE_MIN_BUDGET=500 CROSSBAR_MIN_BUDGET=500 FLAT_OUT=$work/flat_side_min.sessions \
  SLICE_NETLIST=build/mre_slice/final.v TOP_NETLIST=build/mre_top/final.v \
  SLICE_SPEF_FF=build/mre_slice/final.spef TOP_SPEF_FF=build/mre_top/final.spef \
  run $work/flat_side_min tclsh scripts/targets/flat_timing.tcl
expect flat_side_min $work/flat_side_min fail budget_side_in_min budget_crossbar_in_min '!design_func_FF' '!constraints_func_FF'

# Flat timing of the placed levels, which have no clock tree yet
SDC_DIR=constraints FLAT_SESSIONS="func SS" FLAT_OUT=$work/flat_no_tree.sessions \
  SLICE_NETLIST=$placed/mre_slice.v TOP_NETLIST=$placed/mre_top.v \
  SLICE_SPEF_SS=$placed/mre_slice.spef TOP_SPEF_SS=$placed/mre_top.spef \
  run $work/flat_no_tree tclsh scripts/targets/flat_timing.tcl
expect flat_no_tree $work/flat_no_tree fail constraints_func_SS '!design_func_SS'
grep -q '^FAIL constraints_func_SS .*no clock tree' $work/flat_no_tree || result fail flat_no_tree_text "the failure does not say 'no clock tree'"

# The top's own views on the routed databases that they were written from: the
# top's Liberty passes, and a copy whose copy_ outputs are 20 ps early fails on
# that group alone
views_netlists="SLICE_NETLIST=build/mre_slice/final.v TOP_NETLIST=build/mre_top/final.v"
views_spefs="SLICE_SPEF_SS=build/mre_slice/final.spef SLICE_SPEF_FF=build/mre_slice/final.spef"
views_spefs="$views_spefs TOP_SPEF_SS=build/mre_top/final.spef TOP_SPEF_FF=build/mre_top/final.spef"
top_lib=build/mre_top/views/mre_top
mkdir -p $work/views
for corner in SS FF; do
  python3 tests/targets/shift_liberty.py ${top_lib}_$corner.lib $work/views/mre_top_$corner.lib copy_ -20 \
    > $work/views/shift_$corner.log 2>&1 || echo "the view was not shifted, see $work/views/shift_$corner.log"
done
top_views() {
  run $work/$1 env $views_netlists $views_spefs TOP_VIEW_LIB=$2 TOP_VIEWS_SESSIONS="func SS func FF" \
    TOP_VIEWS_OUT=$work/$1.sessions tclsh scripts/targets/top_views.tcl
}
top_views views_good $top_lib
expect views_good $work/views_good pass '!setup_copy_out_func_SS' '!hold_copy_out_func_FF' '!setup_desc_in_func_SS'
top_views views_copy_early $work/views/mre_top
expect views_copy_early $work/views_copy_early fail setup_copy_out_func_SS hold_copy_out_func_FF \
  '!setup_desc_in_func_SS' '!setup_up_out_func_SS' '!hold_reset_in_func_FF'

# Clock tree: the placed slice has none, and the copy with a tree is measured
clock_tree() {
  CLOCK_LEVELS=slice CLOCK_CORNERS=SS CLOCK_OUT=$work/$1.sessions SLICE_NETLIST=$2 SLICE_SPEF_SS=$3 \
    run $work/$1 tclsh scripts/targets/clock_tree.tcl
}
clock_tree tree_none $placed/mre_slice.v $placed/mre_slice.spef
expect tree_none $work/tree_none fail clock_tree_slice_SS
grep -q '^FAIL clock_tree_slice_SS .*no clock tree' $work/tree_none || result fail tree_none_text "the failure does not say 'no clock tree'"
clock_tree tree_built $tree/mre_slice.v $tree/mre_slice.spef
expect tree_built $work/tree_built pass '!clock_tree_slice_SS'

# Idle power: a failed workload, and an idle window that toggles as the busy one
power_check() {
  POWER_RUN_LOG=$2 BUSY_SAIF=$power/busy.saif IDLE_SAIF=$3 POWER_OUT=$work/$1.sessions \
    POWER_SLICE_NETLIST=${POWER_SLICE_NETLIST:-$placed/mre_slice.v} POWER_TOP_NETLIST=${POWER_TOP_NETLIST:-$placed/mre_top.v} \
    POWER_SLICE_SPEF=${POWER_SLICE_SPEF:-$placed/mre_slice.spef} POWER_TOP_SPEF=${POWER_TOP_SPEF:-$placed/mre_top.spef} \
    STA=sta run $work/$1 tclsh scripts/targets/idle_power.tcl
}
sed 's/^BENCH PASS/BENCH FAIL (1 errors)/' $power/workload.log > $work/workload_failed.log
power_check workload_failed $work/workload_failed.log $power/idle.saif
expect workload_failed $work/workload_failed fail workload
idle_ns=$(awk '/^FIGURE idle_start_ns/ {start = $3} /^FIGURE idle_end_ns/ {end = $3} END {printf "%.0f", (end - start) * 1000}' $power/workload.log)
sed "s/^(DURATION [0-9]*)/(DURATION $idle_ns)/" $power/busy.saif > $work/idle_busy.saif
power_check idle_busy $power/workload.log $work/idle_busy.saif
expect idle_busy $work/idle_busy fail idle_power_die

echo "$passed passed, $failed failed"
test $failed = 0
