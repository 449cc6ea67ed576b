#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME FLOW_SCRIPTS=$PWD/flow/scripts
build=${BUILD_DIR:-build}
out=${IDLE_POWER_OUT:-$build/powercheck/idle_power}
mkdir -p "$out/views"

fail() { echo "IDLE POWER FAIL: $*"; exit 1; }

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
if [ "${stages[*]}" != "6_final 6_final" ]; then
  echo "NOTE a level is placed only, without a clock tree: the figures below are an estimate. The slew of"
  echo "NOTE each unbuffered clock net caps the toggle rate that the power engine takes, and no tree"
  echo "NOTE ahead of the clock gates burns power in the idle window"
fi

# CELL MODELS
# The kit's combinational models without their timing sections, whose delayed_
# nets only the timing checks drive, the ORFS flops for Verilator, and our own
# models of the remaining flops and clock gates. LVT cells take the RVT models.
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
cat "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v \
  | sed '/^\s*\/\/ Timing/,/endspecify/d; s/delayed_//g' \
  | awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' > "$out/cells_R.v"
cat "$models/empty.v" "$models/dff.v" tests/power/asap7_seq.v >> "$out/cells_R.v"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$out/cells_R.v" > "$out/cells_L.v"

# BUILD
# A build takes about eight minutes, so it is kept while its sources stay the same.
sources=("$out/cells_R.v" "$out/cells_L.v" tb/macros/*.sv "$out/views/rhe_partition.v"
  "$out/views/rhe_top.v" tb/rhe_tb.sv tests/power/rhe_power_tb.sv)
key=$(cat "${sources[@]}" | sha256sum | cut -d' ' -f1)
if [ "$key" != "$(cat "$out/obj/key" 2>/dev/null)" ]; then
  rm -rf "$out/obj"
  SECONDS=0
  verilator --binary --timing --trace --trace-underscore --no-sched-zero-delay \
    -Wno-fatal -Wno-lint -Wno-style --x-assign fast --x-initial fast \
    -j "${NUM_CORES:-8}" --build-jobs "${NUM_CORES:-8}" --Mdir "$out/obj" \
    --top-module rhe_power_tb -o sim "${sources[@]}" > "$out/build.log" 2>&1 \
    || fail "Verilator build, see $out/build.log"
  echo "$key" > "$out/obj/key"
  echo "BUILD ${SECONDS} s"
fi

# WORKLOAD
SECONDS=0
"$out/obj/sim" +test=workload > "$out/workload.log" 2>&1 || fail "workload run, see $out/workload.log"
grep -qx "BENCH PASS" "$out/workload.log" || fail "workload run did not pass on the netlists, see $out/workload.log"
figure() {
  local value
  value=$(awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$out/workload.log")
  [[ "$value" =~ ^[0-9]+$ ]] || fail "no FIGURE $1 in $out/workload.log"
  echo "$value"
}
busy=("$(figure busy_start_ns)" "$(figure busy_end_ns)")
idle=("$(figure idle_start_ns)" "$(figure idle_end_ns)")
echo "WORKLOAD gate-level run passed in ${SECONDS} s: busy ${busy[0]} to ${busy[1]} ns, idle ${idle[0]} to ${idle[1]} ns"
if [ -n "${IDLE_WINDOW:-}" ]; then
  read -r -a idle <<< "$IDLE_WINDOW"
  echo "NOTE idle window set by IDLE_WINDOW to ${idle[0]} to ${idle[1]} ns"
fi

# WINDOW DUMPS
SECONDS=0
for window in busy idle; do
  if [ $window = busy ]; then span=("${busy[@]}"); else span=("${idle[@]}"); fi
  rm -f "$out/$window.vcd"
  "$out/obj/sim" +test=workload +vcd="$out/$window.vcd" +from_ns="${span[0]}" +to_ns="${span[1]}" \
    > "$out/$window.log" 2>&1 &
done
wait
for window in busy idle; do
  grep -q "^POWER WINDOW " "$out/$window.log" || fail "$window dump run, see $out/$window.log"
  ! grep -q "BENCH FAIL" "$out/$window.log" || fail "$window dump run, see $out/$window.log"

  # A full disk cuts a dump short without failing its run, so the dump must
  # start and end on the window's bounds, in the bench's 1 ps steps.
  [ -s "$out/$window.vcd" ] || fail "no $window dump, see $out/$window.log"
  window_ps=$(awk '$1 == "POWER" && $2 == "WINDOW" { printf "#%.0f #%.0f", $3 * 1000, $4 * 1000 }' "$out/$window.log")
  dumped_ps="$(grep -m1 "^#" "$out/$window.vcd" || true) $(tail -n1 "$out/$window.vcd")"
  [ "$dumped_ps" = "$window_ps" ] || fail "$window dump spans $dumped_ps, not $window_ps, see $out/$window.vcd"
done
echo "DUMPS ${SECONDS} s: $(du -h "$out/busy.vcd" | cut -f1) busy, $(du -h "$out/idle.vcd" | cut -f1) idle"

# POWER
SECONDS=0
for window in busy idle; do
  VIEWS_DIR=$out/views WINDOW=$window TOP_SDC=constraints/rhe_top_func.sdc \
    VCD=$out/$window.vcd VCD_SCOPE=rhe_power_tb/tb/dut \
    sta -no_init -no_splash -exit scripts/idle_power.tcl > "$out/power_$window.log" 2>&1 &
done
wait
for window in busy idle; do
  grep "^COVERAGE\|^ROOT GATE\|^CLOCK TREE\|^STDCELL" "$out/power_$window.log" || true
  grep -q "^STDCELL $window " "$out/power_$window.log" || fail "power of the $window window, see $out/power_$window.log"
done
echo "POWER ${SECONDS} s"

# RATIO
awk -v bar=15 '
  $1 == "STDCELL" && $2 == "busy" { busy = $3 }
  $1 == "STDCELL" && $2 == "idle" { idle = $3 }
  END {
    if (busy <= 0) { print "IDLE POWER FAIL: no busy power"; exit 1 }
    ratio = 100 * idle / busy
    printf "IDLE RATIO %.1f%% (bar %d%%)\n", ratio, bar
    if (ratio <= bar) print "IDLE POWER PASS"; else { print "IDLE POWER FAIL"; exit 1 }
  }' "$out/power_busy.log" "$out/power_idle.log"
