#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)
out=${TWO_LANE_OUT:-build/two_lanes}
rm -rf "$out"
mkdir -p "$out/rtl" "$out/tests/cases"
out=$(cd "$out" && pwd)

# CASES
# The malformed run also loads strip_overrun.
python3 model/gen_cases.py --lanes 2 --out "$out/tests/cases" malformed strip_overrun > "$out/cases.log"

# RTL AT TWO LANES
# Only the partition sets HASH_LANES; every unit below takes it from there.
sed 's/^\(  parameter  int HASH_LANES = \)4,$/\12,/' rtl/rhe_partition.sv > "$out/rtl/rhe_partition.sv"
if ! grep -q '^  parameter  int HASH_LANES = 2,$' "$out/rtl/rhe_partition.sv"; then
  echo "TWO-LANE BENCH FAIL: no HASH_LANES default of 4 in rtl/rhe_partition.sv"
  exit 1
fi

# TWO_LANE_RTL names files that stand in for the RTL files of the same name,
# to see the run fail on a known fault.
replaced=" rhe_partition.sv "
extra=()
for file in ${TWO_LANE_RTL:-}; do
  replaced="$replaced$(basename "$file") "
  extra+=("$(cd "$(dirname "$file")" && pwd)/$(basename "$file")")
done

# CLOCK-GATE CELL
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sed -n '/^primitive altos_latch/,/^endprimitive/p; /^module ICGx1_ASAP7_75t_R/,/^endmodule/p' "$cells" \
  | sed '/specify/,/endspecify/d; s/delayed_//g' > "$out/icg_cell.v"

# BUILD
sources=()
for file in $(python3 -c "import json; d = json.load(open('designs/rhe_partition.json')); print(' '.join(d['files'] + d['bench']['files']))"); do
  case "$replaced" in
    *" $(basename "$file") "*) ;;
    *) sources+=("$root/$file") ;;
  esac
done
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module rhe_tb \
  -Mdir "$out/obj" -o two_lane_tb "${sources[@]}" "$root"/tb/macros/*.sv "$out/icg_cell.v" \
  "$out/rtl/rhe_partition.sv" "${extra[@]}" > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; echo "TWO-LANE BENCH FAIL: the build failed"; exit 1; }

# RUN
# The bench reads its cases from tests/cases under the folder it runs in.
cd "$out"
status=0
timeout 600 obj/two_lane_tb +test=malformed > malformed.log 2>&1 || status=$?
grep '^BENCH\|^FIGURE' malformed.log || true
if [ $status -eq 0 ] && [ "$(grep '^BENCH' malformed.log | tail -n 1)" = "BENCH PASS" ]; then
  echo "TWO-LANE BENCH PASS"
else
  echo "TWO-LANE BENCH FAIL: malformed at HASH_LANES = 2 (exit $status)"
  exit 1
fi
