#!/bin/bash
# The checks that CI runs on every landing. Each step is a command that must
# exit 0. Every step runs even after a failure, so that one landing shows all
# that is broken.
cd "$(dirname "$0")/.."

mkdir -p build/ci

# Each step appends its verdict to results.txt, since the two groups below run
# in subshells of their own.
results=build/ci/results.txt
rm -f "$results"

step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    echo "pass $name" >> "$results"
    echo "   passed in $((SECONDS - start)) s"
  else
    echo "fail $name" >> "$results"
    echo "   FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -25 "$log" | sed 's/^/   | /'
  fi
}

# a verdict other than PARTIAL, OPEN or PASS fails the step
signoff_step() {
  local name="$1"
  shift
  step "$name" bash -c 'signoff run "$@" | tee /dev/stderr | tail -1 | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"' _ "$@"
}

step design-files python3 scripts/design_files.py --check
step documents python3 scripts/check_documents.py
step prune-patch make prune-patch-check
step prune-patch-bad-input make prune-patch-check-test
step prune-source make prune-src

# function checks on the RTL
function_checks() {
  signoff_step slice-function signoff/mre_slice.toml --only lock,design,bench
  signoff_step prune-slice-function signoff/mre_slice_prune.toml --only lock,design,bench
  signoff_step top-function signoff/mre_top.toml --only lock,design,bench,coverage,mutants
}

# the layout through global placement, and the checks on it
layout_checks() {
  step slice-place make slice-global-place
  step slice-equivalence make slice-equivalence
  step floorplan-check make floorplan-check
  step floorplan-check-bad-inputs make floorplan-check-test
  step scan-leaves-bad-inputs make scan-leaves-test
  step placement-check-bad-inputs make placement-check-test
  signoff_step slice-early signoff/mre_slice.toml --early build/mre_slice/global_place.def
  step top-synthesis make top-synth
  step slice-abstract make slice-abstract
  step top-power-grid make top-power-grid
  step feed-points make feed-points-check
  step feed-points-bad-inputs make feed-points-test
  signoff_step top-early signoff/mre_top.toml --early build/synth/mre_top.v \
    -D slice_lef=build/mre_slice/abstract.lef -D slice_slow=build/mre_slice/abstract_SS.lib \
    -D slice_typical=build/mre_slice/abstract_TT.lib -D slice_fast=build/mre_slice/abstract_FF.lib
}

# The two groups share no build folder, so they run side by side. Their
# console lines are printed after both end.
function_checks > build/ci/function_checks.out 2>&1 &
layout_checks > build/ci/layout_checks.out 2>&1 &
wait
cat build/ci/function_checks.out build/ci/layout_checks.out

passed=$(grep -c '^pass ' "$results")
failed=$(grep -c '^fail ' "$results")
failures=($(sed -n 's/^fail //p' "$results"))

# a group that died before its last step counts as a failure
steps=21
if [ $((passed + failed)) -ne "$steps" ]; then
  echo "only $((passed + failed)) of $steps steps gave a verdict"
  failed=$((failed + 1))
  failures+=("missing-steps")
fi

echo
echo "checks: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
