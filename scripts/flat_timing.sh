#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME FLOW_SCRIPTS=$PWD/flow/scripts
build=${BUILD_DIR:-build}
out=${FLAT_TIMING_OUT:-$build/powercheck/flat_timing}
mkdir -p "$out/views"

fail() { echo "FLAT TIMING FAIL: $*"; exit 1; }

# VIEWS
# A level's final views are its ECO round's, once that has run.
results_of() {
  if [ -f "$build/$1/eco/6_final.odb" ]; then
    echo "$build/$1/eco"
  else
    echo "$build/$1/results/asap7/$1/base"
  fi
}
for level in rhe_partition rhe_top; do
  LEVEL=$level RESULTS=$(results_of $level) VIEWS_DIR=$out/views \
    openroad -no_init -no_splash -exit scripts/level_views.tcl > "$out/views/$level.log" 2>&1 \
    || fail "views of $level, see $out/views/$level.log"
  read -r _ stage parasitics source < "$out/views/$level.source"
  echo "VIEW $level: $stage netlist, $parasitics parasitics from $source"
  stages+=("$stage")
done
post_cts=1
if [ "${stages[*]}" != "6_final 6_final" ]; then
  post_cts=0
  echo "NOTE a level without its final views: ideal clocks, and its wires estimated from placement"
fi

# CORNERS
# One session a corner: SS with the slow libraries, FF with the fast ones.
SECONDS=0
for corner in slow fast; do
  VIEWS_DIR=$out/views CORNER=$corner POST_CTS=$post_cts TOP_SDC=constraints/rhe_top_func.sdc \
    sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$out/$corner.log" 2>&1 &
done
wait
status=0
for corner in slow fast; do
  grep "^NOTE\|^SETUP\|^HOLD\|^BOUNDARY\|^FLAT TIMING" "$out/$corner.log" || true
  grep -qx "FLAT TIMING $corner PASS" "$out/$corner.log" || status=1
  grep -qx "FLAT TIMING $corner \(PASS\|FAIL\)" "$out/$corner.log" || echo "FLAT TIMING $corner FAIL: no verdict, see $out/$corner.log"
done
echo "CORNERS ${SECONDS} s"
[ $status = 0 ] && echo "FLAT TIMING PASS" || echo "FLAT TIMING FAIL"
exit $status
