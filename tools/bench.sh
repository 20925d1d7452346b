#!/bin/bash
# Runs the bench of a design file in poppy:
#   tools/bench.sh [--verilator] [--expect-fail] [--rtl DIR] [--runs-from OTHER.json]
#                  DESIGN.json LOG_DIR [PLUSARGS ..]
# The RTL and bench files are those that DESIGN.json names, from the checkout's root
# as sign-off reads them. With --rtl, each RTL file comes from DIR/rtl/ instead. The
# macro and clock-gate models come from sim/. Each plusargs
# entry of the design file (or of OTHER.json), or each PLUSARGS given, is one run. A run passes when
# the last line that it prints is BENCH PASS and no line says BENCH FAIL; the
# bench does not always set the exit status on a failure. With --expect-fail every
# run must fail instead, with a BENCH FAIL line of its own. With --verilator the bench is built once in poppy's
# Verilator interface, as sign-off builds it, and every run uses that build.
set -u
cd "$(dirname "$0")/.."

verilator=0
expect_fail=0
rtl_dir=""
runs_from=""
while [ $# -gt 0 ]; do
  case "$1" in
    --verilator) verilator=1; shift ;;
    --expect-fail) expect_fail=1; shift ;;
    --rtl) rtl_dir="$2"; shift 2 ;;
    --runs-from) runs_from="$2"; shift 2 ;;
    *) break ;;
  esac
done
if [ $# -lt 2 ]; then
  echo "usage: tools/bench.sh [--verilator] [--expect-fail] [--rtl DIR] [--runs-from OTHER.json] DESIGN.json LOG_DIR [PLUSARGS ..]"
  exit 2
fi
design="$1"
log_dir="$2"
shift 2
[ -f "$design" ] || { echo "no design file $design"; exit 1; }

rm -rf "$log_dir"
mkdir -p "$log_dir"

# files list and runs from the design file
python3 - "$design" "$rtl_dir" "$log_dir" "${runs_from:-$design}" <<'EOF' || exit 1
import json
import sys

design, rtl_dir, log_dir, runs_from = sys.argv[1:]
data = json.load(open(design))


def source(name):
    if rtl_dir and "rtl/" in name:
        return f"{rtl_dir}/rtl/{name.split('rtl/')[-1]}"
    return name


files = [source(name) for name in data["files"]]
files += ["sim/fakeram_256x128.sv", "sim/fakeram_256x64.sv", "sim/fakeregfile_128x64.sv", "sim/asap7_icg.sv"]
files += [source(name) for name in data["bench"]["files"] if source(name) not in files]
with open(f"{log_dir}/files.f", "w") as out:
    out.write("\n".join(files) + "\n")
with open(f"{log_dir}/runs.txt", "w") as out:
    out.write("\n".join(json.load(open(runs_from))["bench"]["plusargs"]) + "\n")
with open(f"{log_dir}/top.txt", "w") as out:
    out.write(data["bench"]["top"] + "\n")
EOF
top=$(cat "$log_dir/top.txt")
if [ $# -gt 0 ]; then
  printf '%s\n' "$@" > "$log_dir/runs.txt"
fi
while read -r name; do
  [ -f "$name" ] || { echo "missing source $name"; exit 1; }
done < "$log_dir/files.f"

if [ "$verilator" -eq 1 ]; then
  echo "poppy verilate --binary --timing --top-module $top -f $log_dir/files.f"
  poppy verilate --binary --timing -j 4 --timescale 1ns/1ps --top-module "$top" -Wno-fatal -Wno-lint -Wno-style \
    -f "$log_dir/files.f" --Mdir "$log_dir/obj" -o bench > "$log_dir/build.log" 2>&1 \
    || { tail -20 "$log_dir/build.log"; echo "FAIL: the bench does not build"; exit 1; }
fi

passed=0
failed=0
judged=0
while read -r plusargs; do
  [ -n "$plusargs" ] || continue
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g' -e 's/[^A-Za-z0-9_=,.-]/_/g')
  log="$log_dir/$name.log"
  start=$SECONDS
  # shellcheck disable=SC2086
  if [ "$verilator" -eq 1 ]; then
    "$log_dir/obj/bench" $plusargs +period_ns=1.25 > "$log" 2> "$log.err"
  else
    poppy sim --threads 2 --build-threads 2 --timescale 1ns/1ps -f "$log_dir/files.f" --top "$top" --seed 1 \
      $plusargs +period_ns=1.25 > "$log" 2> "$log.err"
  fi
  status=$?
  # the Verilator build ends with its own report, in lines that begin with "- "
  last=$(grep -v -e '^[[:space:]]*$' -e '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  grep -h '^FIGURE' "$log" | sed "s/^/  $name: /"
  echo "$verdict $name ($((SECONDS - start)) s, exit $status): ${last:-no output}"
  if [ "$verdict" = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  # an expected failure must be the bench's own verdict, not a run that never got going
  if [ "$verdict" = FAIL ] && grep -q '^BENCH FAIL' "$log"; then judged=$((judged + 1)); fi
done < "$log_dir/runs.txt"

echo "runs: $passed passed, $failed failed"
if [ $((passed + failed)) -eq 0 ]; then
  echo "no run"
  exit 1
fi
if [ "$expect_fail" -eq 1 ]; then
  [ "$passed" -eq 0 ] || { echo "FAIL: a run passed that should fail"; exit 1; }
  [ "$judged" -eq "$failed" ] || { echo "FAIL: a run ended without the bench's verdict"; exit 1; }
  echo "every run failed, as expected"
  exit 0
fi
[ "$failed" -eq 0 ]
