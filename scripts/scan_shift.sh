#!/bin/bash
# SCAN SHIFT
# A gate-level shift through every scan chain of one level.
#   scripts/scan_shift.sh LEVEL [NETLIST]
# NETLIST defaults to SCAN_STAGE's netlist: 6_final.v for 6_final, otherwise
# one written from the stage's database. Without SCAN_STAGE, the first of
# 6_final, 4_cts and 3_place that exists. At the top, the partitions are
# instances of PARTITION_NETLIST, or else of PARTITION_STAGE's netlist
# (SCAN_STAGE unless told). The run lands in SCAN_OUT.
set -euo pipefail
cd "$(dirname "$0")/.."
level=${1:?usage: scan_shift.sh rhe_partition|rhe_top [NETLIST]}
build=${BUILD_DIR:-build}
out=${SCAN_OUT:-$build/ownchecks/scan_shift/$level}
mkdir -p "$out"
log=$out/scan_shift.log
: > "$log"

fail() {
  echo "$1" | tee -a "$log"
  echo "SCAN SHIFT FAIL" | tee -a "$log"
  exit 1
}

# NETLISTS
# The final netlist when it exists; otherwise one written from a database.
netlist_of() {
  local results=$build/$1/results/asap7/$1/base
  local stage
  for stage in ${2:-6_final 4_cts 3_place}; do
    # A level's final netlist is its ECO round's, once that has run.
    if [ "$stage" = 6_final ] && [ -f "$build/$1/eco/6_final.v" ]; then
      echo "$build/$1/eco/6_final.v"
      return
    fi
    if [ "$stage" = 6_final ] && [ -f "$results/6_final.v" ]; then
      echo "$results/6_final.v"
      return
    fi
    if [ "$stage" != 6_final ] && [ -f "$results/$stage.odb" ]; then
      echo "read_db $results/$stage.odb; write_verilog $out/$1_$stage.v" > "$out/write_$1.tcl"
      if ! openroad -exit -no_init -no_splash "$out/write_$1.tcl" > "$out/write_$1.log" 2>&1; then
        echo "write_verilog from $results/$stage.odb stopped, see $out/write_$1.log" >&2
        return 1
      fi
      echo "$out/$1_$stage.v"
      return
    fi
  done
  echo "no netlist of ${2:-6_final, 4_cts or 3_place} in $results" >&2
  return 1
}

if [ $# -ge 2 ]; then
  netlist=$2
else
  netlist=$(netlist_of "$level" "${SCAN_STAGE:-}") || fail "FAIL netlist: none for $level"
fi
[ -f "$netlist" ] || fail "FAIL netlist: $netlist does not exist"
echo "Netlist $netlist" | tee -a "$log"
netlists=$netlist
partition=()
if [ "$level" = rhe_top ]; then
  if [ -n "${PARTITION_NETLIST:-}" ]; then
    partition_netlist=$PARTITION_NETLIST
  else
    partition_netlist=$(netlist_of rhe_partition "${PARTITION_STAGE:-${SCAN_STAGE:-}}") || fail "FAIL netlist: none for rhe_partition"
  fi
  [ -f "$partition_netlist" ] || fail "FAIL netlist: $partition_netlist does not exist"
  echo "Partition netlist $partition_netlist" | tee -a "$log"
  netlists="$netlist $partition_netlist"
  partition=(--partition "$partition_netlist" rhe_partition)
fi

# CHAINS
# Lengths and inversions from the netlist itself, and the bench's port header.
python3 scripts/scan_chains.py "$netlist" "$level" "${partition[@]}" --header "$out/scan_shift_ports.svh" \
  2>&1 | tee -a "$log" || fail "FAIL chains: a chain could not be traced"

# CELL MODELS
# Icarus cannot read the kit's timing checks, and the models' delayed_ nets
# are driven only by them, so a run-time copy drops the timing section of
# each cell (its specify block and the wires and gates that feed it only)
# and renames the delayed_ nets to the pins. The kit models RVT only; the
# LVT and SLVT cells are renamed copies. Flop outputs get 50 ps, so that a
# register whose clock passes more zero-delay buffers than its neighbour's
# still samples the neighbour's old value.
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
for file in "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_RVT_TT_*.v; do
  sed '/\/\/ Timing/,/endspecify/d; s/delayed_//g; s/^\(\s*\)buf (\(QN\?\), /\1buf #0.05 (\2, /' "$file"
done | awk '/^primitive/ { skip = ($2 in seen); seen[$2] = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
  > "$out/cells_R.v"
for vt in L SL; do
  awk '/^primitive/, /^endprimitive/ { next } { print }' "$out/cells_R.v" \
    | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" > "$out/cells_$vt.v"
done
# Tap, fill and decap cells have no function. The final netlist leaves them
# out, so finding none is not an error.
{ grep -ohE '^\s*(TAPCELL|FILLER|DECAP)\w*' $netlists || true; } | sort -u \
  | awk '{ print "module " $1 "; endmodule" }' > "$out/physical_cells.v"

# BUILD AND RUN
iverilog -g2012 -DDUT="$level" -I "$out" -s scan_shift_tb -o "$out/scan_shift.vvp" \
  "$out"/cells_{R,L,SL}.v "$out/physical_cells.v" tb/macros/*.sv $netlists tests/scan/scan_shift_tb.sv \
  > "$out/build.log" 2>&1 || fail "FAIL build: iverilog stopped, see $out/build.log"
vvp -n "$out/scan_shift.vvp" 2>&1 | tee -a "$log"
tail -n 1 "$log" | grep -qx "SCAN SHIFT PASS"
