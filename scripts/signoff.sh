#!/bin/bash
# make signoff: the sign-off command on each level of both revisions, then the
# project's own checks on each.
# Every step runs; the exit code is 1 if any failed.
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/signoff_run

step() {
  local name="$1"
  shift
  echo "== $name: $*"
  if (set -o pipefail; "$@" 2>&1 | tee "build/signoff_run/$name.log"); then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# The slice first, because the top's levels check reads its report. Each run
# records its figures in runs/signoff.csv unless SIGNOFF_ARGS says otherwise,
# and gives each run SIGNOFF_JOBS cores.
read -r -a extra <<< "${SIGNOFF_ARGS---record}"
jobs="${SIGNOFF_JOBS:-4}"
step slice signoff run signoff/mre_slice.toml -j "$jobs" "${extra[@]}"
step top signoff run signoff/mre_top.toml -j "$jobs" "${extra[@]}"
step slice-prune signoff run signoff/mre_slice_prune.toml -j "$jobs" "${extra[@]}"
step top-prune signoff run signoff/mre_top_prune.toml -j "$jobs" "${extra[@]}"

# own simulations of the routed netlists
routed="SCAN_SLICE_NETLIST=build/mre_slice/final.v SCAN_TOP_NETLIST=build/mre_top/final.v"
routed="$routed XCHECK_SLICE_NETLIST=build/mre_slice/final.v XCHECK_TOP_NETLIST=build/mre_top/final.v"
step scan-shift-slice make scan-shift-slice $routed
step scan-shift-top make scan-shift-top $routed
step xcheck make xcheck $routed
step floorplan-check make floorplan-check
step targets make -k targets

# the same on the pruning revision, with the ECO's own gate and flop count
prune_rtl=$(printf '%s ' build/prune/src/rtl/mre_pkg.sv $(ls build/prune/src/rtl/*.sv | grep -v '/mre_pkg.sv$'))
routed="SCAN_SLICE_NETLIST=build/mre_slice_prune/final.v SCAN_TOP_NETLIST=build/mre_top/final.v"
routed="$routed XCHECK_SLICE_NETLIST=build/mre_slice_prune/final.v XCHECK_TOP_NETLIST=build/mre_top/final.v"
step prune-check make prune-check
step scan-shift-slice-prune make scan-shift-slice $routed SIM_DIR=build/simchecks_prune
step scan-shift-top-prune make scan-shift-top $routed SIM_DIR=build/simchecks_prune
step xcheck-prune make xcheck $routed SIM_DIR=build/simchecks_prune RTL="$prune_rtl"
step targets-prune make -k targets TARGETS_DIR=build/targets_prune \
  SLICE_SIGNOFF=build/signoff/mre_slice_prune TOP_SIGNOFF=build/signoff/mre_top_prune \
  SLICE_VIEW_LEF=build/mre_slice_prune/views/mre_slice.lef \
  TARGET_SOURCES=build/prune/src "TARGET_WORKLOAD=+test=workload +prune"

echo
echo "signoff: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
