#!/bin/sh
# Make one bad DEF for each case in tests/cases/floorplan from the placed slice
# usage: make_bad.sh GOOD_DEF OUTPUT_DIR
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
good=$1
out=$2
: "${PLATFORM_DIR:=$FLOW_HOME/platforms/asap7}"
export PLATFORM_DIR
: "${LAYOUT:=openroad -no_splash -exit}"
if [ ! -r "$good" ]; then
  echo "no DEF $good" >&2
  exit 1
fi
mkdir -p "$out"
for case in "$root"/tests/cases/floorplan/*.tcl; do
  name=$(basename "$case" .tcl)
  GOOD_DEF=$good CASE=$case BAD_DEF=$out/$name.def \
    $LAYOUT "$root/tests/floorplan/edit_def.tcl" > "$out/$name.log" 2>&1 || {
    echo "case $name: the edit failed, see $out/$name.log" >&2
    exit 1
  }
  [ -s "$out/$name.def" ] || { echo "case $name: no DEF written" >&2; exit 1; }
done
