#!/bin/bash
# make signoff: the sign-off command on each level of both revisions, and the
# project's own checks on each.
# Every step runs; the exit code is 1 if any failed.
cd "$(dirname "$0")/.."

mkdir -p build/signoff_run

# Each step appends its verdict to results.txt, since one group of checks
# runs in a subshell beside the sign-off runs.
results=build/signoff_run/results.txt
rm -f "$results"

step() {
  local name="$1"
  shift
  echo "== $name: $*"
  if (set -o pipefail; "$@" 2>&1 | tee "build/signoff_run/$name.log"); then
    echo "pass $name" >> "$results"
  else
    echo "fail $name" >> "$results"
  fi
}

# The slice first, because the top's levels check reads its report. Each run
# records its figures in runs/signoff.csv unless SIGNOFF_ARGS says otherwise,
# and gives each run SIGNOFF_JOBS cores. A release run passes
# SIGNOFF_ARGS=--release alone, because the command compares a release's
# figures with the record and refuses to write it in the same run.
read -r -a extra <<< "${SIGNOFF_ARGS---record}"
jobs="${SIGNOFF_JOBS:-8}"
step slice signoff run signoff/mre_slice.toml -j "$jobs" "${extra[@]}"
step top signoff run signoff/mre_top.toml -j "$jobs" "${extra[@]}"

# own checks of the base, and those of the revision that read no sign-off report
base_checks() {
  local routed="SCAN_SLICE_NETLIST=build/mre_slice/final.v SCAN_TOP_NETLIST=build/mre_top/final.v"
  routed="$routed XCHECK_SLICE_NETLIST=build/mre_slice/final.v XCHECK_TOP_NETLIST=build/mre_top/final.v"
  step scan-shift-slice make scan-shift-slice $routed
  step scan-shift-top make scan-shift-top $routed
  step xcheck make xcheck $routed
  step floorplan-check make floorplan-check floorplan-check-final
  step targets make -k targets

  local prune_rtl
  prune_rtl=$(printf '%s ' build/prune/src/rtl/mre_pkg.sv $(ls build/prune/src/rtl/*.sv | grep -v '/mre_pkg.sv$'))
  routed="SCAN_SLICE_NETLIST=build/mre_slice_prune/final.v SCAN_TOP_NETLIST=build/mre_top/final.v"
  routed="$routed XCHECK_SLICE_NETLIST=build/mre_slice_prune/final.v XCHECK_TOP_NETLIST=build/mre_top/final.v"
  step prune-check make prune-check
  step scan-shift-slice-prune make scan-shift-slice $routed SIM_DIR=build/simchecks_prune
  step scan-shift-top-prune make scan-shift-top $routed SIM_DIR=build/simchecks_prune
  step xcheck-prune make xcheck $routed SIM_DIR=build/simchecks_prune RTL="$prune_rtl"
}

# These checks are light, so they share the machine with the revision's
# sign-off runs. Their console lines are printed when they end.
base_checks > build/signoff_run/own_checks.out 2>&1 &
step slice-prune signoff run signoff/mre_slice_prune.toml -j "$jobs" "${extra[@]}"
step top-prune signoff run signoff/mre_top_prune.toml -j "$jobs" "${extra[@]}"
wait
cat build/signoff_run/own_checks.out

# the revision's targets, on its sign-off views
step targets-prune make -k targets TARGETS_DIR=build/targets_prune \
  SLICE_SIGNOFF=build/signoff/mre_slice_prune TOP_SIGNOFF=build/signoff/mre_top_prune \
  SLICE_VIEW_LEF=build/mre_slice_prune/views/mre_slice.lef \
  TOP_VIEW_SLICE=build/mre_slice_prune TOP_VIEW_LIB=build/mre_top_prune/views/mre_top \
  TARGET_SOURCES=build/prune/src "TARGET_WORKLOAD=+test=workload +prune"

passed=$(grep -c '^pass ' "$results")
failed=$(grep -c '^fail ' "$results")
failures=($(sed -n 's/^fail //p' "$results"))

# a group that died before its last step counts as a failure
steps=14
if [ $((passed + failed)) -ne "$steps" ]; then
  echo "only $((passed + failed)) of $steps steps gave a verdict"
  failed=$((failed + 1))
  failures+=("missing-steps")
fi

echo
echo "signoff: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
