#!/bin/sh
# Scan shift simulation of a placed or routed database
set -eu

odb=${1:-build/prach_combiner/4_place.odb}
work=build/prach_combiner/scan_sim
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
lib_dir=build/prach_combiner/lib
mkdir -p "$work"
test -f "$odb" || { echo "scan_sim: FAIL, $odb is missing"; exit 1; }

# Write the netlist without the physical-only cells
echo "scan_sim: writing the netlist of $odb"
cat > "$work/write_netlist.tcl" <<TCL
read_db $odb
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $work/netlist.v
TCL
openroad -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
  || { cat "$work/write_netlist.log"; echo "scan_sim: FAIL, netlist not written"; exit 1; }

# Trace the chains for their lengths and inversions
echo "scan_sim: tracing the chains"
SCAN_ODB="$odb" SCAN_SUMMARY="$work/chains.txt" openroad -no_init -exit scripts/check_scan.tcl \
  > "$work/check_scan.log" 2>&1 || { cat "$work/check_scan.log"; echo "scan_sim: FAIL, chains do not trace"; exit 1; }

# Build cell models from the kit's Liberty
# Every flop gets 20 ps of clock to output, since zero-delay clock buffers
# and gates would otherwise let a bit pass two flops on one edge.
echo "scan_sim: building cell models from Liberty"
libs=""
for vt in LVT RVT SLVT; do
  for file in "$lib_dir"/asap7sc7p5t_*_${vt}_SS_nldm_*.lib; do
    libs="$libs read_liberty -ignore_miss_func $file;"
  done
done
yosys -q -p "$libs write_verilog -noattr $work/cells_raw.v" > "$work/cells.log" 2>&1 \
  || { cat "$work/cells.log"; echo "scan_sim: FAIL, cell models not built"; exit 1; }
{ echo '`timescale 1ns / 1ps'; sed -E 's/ <= / <= #0.02 /' "$work/cells_raw.v"; } > "$work/cells.v"
grep -q '<= #0.02' "$work/cells.v" || { echo "scan_sim: FAIL, no flop delay was added"; exit 1; }

# Compile the bench with the netlist
echo "scan_sim: compiling"
iverilog -g2012 -o "$work/scan_shift" -s scan_shift_tb \
  tests/scan/scan_shift_tb.sv tests/scan/clock_gate_cells.v "$work/cells.v" sim/fakeram_256x64.sv "$work/netlist.v" \
  > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; echo "scan_sim: FAIL, compile"; exit 1; }

# Shift through every chain
args=$(awk '!/^#/ { printf "+length%d=%d +falling%d=%d +inversions%d=%d ", $1, $2, $1, ($4 == "falling"), $1, $6 }' "$work/chains.txt")
test -n "$args" || { echo "scan_sim: FAIL, no chain in $work/chains.txt"; exit 1; }
echo "scan_sim: simulating"
vvp -n "$work/scan_shift" $args | tee "$work/scan_shift.log"
grep -q '^scan_shift: PASS' "$work/scan_shift.log"
