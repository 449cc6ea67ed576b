#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."
out=${XCHECK_OUT:-build/xcheck}
mkdir -p "$out"

# CLOCK-GATE CELL
# Icarus cannot read the kit's timing checks, and the model's delayed_ nets are
# driven only by them, so a run-time copy of the one cell drops both.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sed -n '/^primitive altos_latch/,/^endprimitive/p; /^module ICGx1_ASAP7_75t_R/,/^endmodule/p' "$cells" \
  | sed '/specify/,/endspecify/d; s/delayed_//g' > "$out/icg_cell.v"

# BUILD AND RUN
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/rhe_top.json'))['files']))")
iverilog -g2012 -s rhe_xcheck_tb -o "$out/xcheck.vvp" $files tb/macros/*.sv "$out/icg_cell.v" tb/rhe_xcheck_tb.sv
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
tail -n 1 "$out/xcheck.log" | grep -qx "XCHECK PASS"
