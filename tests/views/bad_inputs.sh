#!/bin/sh
# Bad hand-off views, each of which its readback must reject
set -eu
bad=$VIEWS_WORK/bad
views=$VIEWS
check="scripts/check_views.tcl"
rm -rf "$bad"
mkdir -p "$bad"
rejected=0
failed=0

# Run a readback on a bad input and expect its own failure message
reject() {
  name=$1
  pattern=$2
  shift 2
  if "$@" > "$bad/$name.log" 2>&1; then
    echo "bad_inputs: $name was accepted"
    failed=$((failed + 1))
  elif grep -E "^check_views: FAIL, $pattern" "$bad/$name.log"; then
    rejected=$((rejected + 1))
  else
    echo "bad_inputs: $name failed for another reason:"
    grep '^check_views:' "$bad/$name.log" || tail -3 "$bad/$name.log"
    failed=$((failed + 1))
  fi
}

# Abstract without the rxa_frame pin
awk '/^  PIN rxa_frame$/ {skip = 1} !skip {print} /^  END rxa_frame$/ {skip = 0}' \
  "$views/$DESIGN.lef" > "$bad/missing_pin.lef"
echo "bad_inputs: missing_pin.lef, the abstract without pin rxa_frame"
reject missing_pin_lef "1 pins differ from the database: \{rxa_frame missing\}" \
  env VIEW_CHECK=lef VIEW_FILE="$bad/missing_pin.lef" $OPENROAD $check

# SS model with rxa_frame renamed
sed 's/pin("rxa_frame")/pin("rxa_frame_in")/' "$views/${DESIGN}_ss.lib" > "$bad/renamed_port_ss.lib"
echo "bad_inputs: renamed_port_ss.lib, the SS model with rxa_frame renamed rxa_frame_in"
reject renamed_port_lib "model ports differ from the netlist: 1 missing \(\{rxa_frame input\}\), 1 not in it \(\{rxa_frame_in input\}\)" \
  env VIEW_CHECK=liberty VIEW_FILE="$bad/renamed_port_ss.lib" $STA $check

# Empty and absent models
: > "$bad/empty_tt.lib"
echo "bad_inputs: empty_tt.lib, an empty model, and absent_ff.lib, none at all"
reject empty_lib ".*/empty_tt.lib is empty" env VIEW_CHECK=liberty VIEW_FILE="$bad/empty_tt.lib" $STA $check
reject absent_lib ".*/absent_ff.lib is missing" env VIEW_CHECK=liberty VIEW_FILE="$bad/absent_ff.lib" $STA $check

# Functional constraints naming a port that the block does not have
cp "$views/${DESIGN}_func.sdc" "$bad/missing_port_func.sdc"
echo "set_load 4 [get_ports rxa_strobe]" >> "$bad/missing_port_func.sdc"
echo "bad_inputs: missing_port_func.sdc, the functional constraints with a load on rxa_strobe"
reject missing_port_sdc "read_sdc gave 1 warnings or errors, first: Warning 366: .*port 'rxa_strobe' not found" \
  env VIEW_CHECK=sdc VIEW_FILE="$bad/missing_port_func.sdc" $STA $check

# Shift constraints that source the sign-off helper
{ echo "source /opt/signoff/sdc.tcl"; cat "$views/${DESIGN}_shift.sdc"; } > "$bad/helper_shift.sdc"
echo "bad_inputs: helper_shift.sdc, the shift constraints sourcing the sign-off helper"
reject helper_sdc ".*/helper_shift.sdc sources another file" \
  env VIEW_CHECK=sdc VIEW_FILE="$bad/helper_shift.sdc" $STA $check

# SS parasitics without the rxa_frame net
id=$(awk '$1 == "*NAME_MAP" {map = 1; next} map && $2 == "rxa_frame" {print $1; exit} map && /^\*[A-Z]/ {exit}' \
  "$views/${DESIGN}_ss.spef")
test -n "$id"
awk -v id="$id" '$1 == "*D_NET" && $2 == id {skip = 1} !skip {print} skip && $1 == "*END" {skip = 0}' \
  "$views/${DESIGN}_ss.spef" > "$bad/missing_net_ss.spef"
echo "bad_inputs: missing_net_ss.spef, the SS parasitics without net rxa_frame ($id)"
reject missing_net_spef "1 nets unannotated \(rxa_frame\)" \
  env VIEW_CHECK=spef VIEW_FILE="$bad/missing_net_ss.spef" $STA $check

# Routed netlist cut short
head -c 1000000 "$views/$DESIGN.v" > "$bad/truncated.v"
echo "bad_inputs: truncated.v, the first 1 MB of the routed netlist"
reject truncated_netlist ".*/truncated.v does not (read|link)" \
  env VIEW_CHECK=netlist VIEW_FILE="$bad/truncated.v" VIEW_PORTS="$bad/truncated_ports.txt" $STA $check

# Logic netlist with one filler left in
sed 's/^endmodule$/ FILLER_ASAP7_75t_R FILLER_left_in ();\nendmodule/' "$views/${DESIGN}_logic.v" > "$bad/filler_logic.v"
echo "bad_inputs: filler_logic.v, the logic netlist with one filler cell"
reject filler_logic "1 of [0-9]+ cells have no timing view" \
  env VIEW_CHECK=logic VIEW_FILE="$bad/filler_logic.v" $STA $check

# GDS cut short, and GDS with its top cell renamed
head -c 65536 "$views/$DESIGN.gds" > "$bad/truncated.gds"
"$PYTHON_EXE" - "$views/$DESIGN.gds" "$bad/renamed_top.gds" <<'PYTHON'
import sys
import klayout.db
layout = klayout.db.Layout()
layout.read(sys.argv[1])
layout.top_cell().name = "prach_combiner_old"
layout.write(sys.argv[2])
PYTHON
echo "bad_inputs: truncated.gds, the first 64 kB of the GDS, and renamed_top.gds, its top cell named prach_combiner_old"
reject truncated_gds ".*/truncated.gds does not read" "$PYTHON_EXE" scripts/check_gds.py "$bad/truncated.gds" "$DESIGN"
reject renamed_top_gds "top cells are \['prach_combiner_old'\]" \
  "$PYTHON_EXE" scripts/check_gds.py "$bad/renamed_top.gds" "$DESIGN"

# Lane report without the SS falling-edge row of rxa_data[3]
awk '!done && /^rxa_data\[3\] +falling / {done = 1; next} {print}' "$views/${DESIGN}_lanes.txt" > "$bad/missing_row_lanes.txt"
echo "bad_inputs: missing_row_lanes.txt, the lane report without the SS falling-edge row of rxa_data[3]"
reject missing_row_lanes "no single row for rxa_data\[3\] on the falling edge at ss" \
  env VIEW_CHECK=lanes VIEW_FILE="$bad/missing_row_lanes.txt" $STA $check

# Lane report without lane B's FF line of clock insertion and spreads
awk '/^Lane report, .*, ff, / {ff = 1} !(ff && /^rxb ff: 38 capture flops, insertion /) {print}' \
  "$views/${DESIGN}_lanes.txt" > "$bad/missing_spread_lanes.txt"
echo "bad_inputs: missing_spread_lanes.txt, the lane report without lane B's FF insertion and spreads"
reject missing_spread_lanes "no single spread line for rxb at ff" \
  env VIEW_CHECK=lanes VIEW_FILE="$bad/missing_spread_lanes.txt" $STA $check

if [ "$failed" -ne 0 ]; then
  echo "bad_inputs: FAIL, $failed bad inputs not rejected for their own reason, $rejected rejected"
  exit 1
fi
echo "bad_inputs: PASS, all $rejected bad inputs rejected"
