#!/bin/sh
# Layout picture on a small netlist and on bad cells files
set -eu
work=${PICTURE_WORK:-build/picture_bad}
python=${PYTHON:-python3}
script=scripts/layout_picture.py
rm -rf "$work"
mkdir -p "$work"
failed=0

# Write a small netlist: three clocked units, the logic between them and a clock tree
# Net 1 is the register clock, net 2 a gated clock and net 9 an output port.
cat > "$work/good.txt" <<'EOF'
die 0.000 0.000 20.000 20.000
u_accumulator.g_bank[0].u_bank_unit.u_bank_sram.u_ram fakeram_256x64 BLOCK 1 10.000 10.000 18.000 18.000 clk:I:1 wd_in[0]:I:30 rd_out[0]:O:31
clkbuf_0_core_clk BUFx4_ASAP7_75t_R CORE 1 1.000 1.000 1.500 1.270 A:I:100 Y:O:1
clkload0 INVx4_ASAP7_75t_R CORE 1 1.500 1.000 1.800 1.270 A:I:1
u_output.u_clock_gate.u_icg ICGx2_ASAP7_75t_SL CORE 1 2.000 1.000 3.000 1.270 CLK:C:1 ENA:I:40 SE:I:41 GCLK:O:2
g_pipe[0].u_rotate.s1_gain[0]$_DFF_P_ SDFHx1_ASAP7_75t_L CORE 1 1.000 2.000 2.000 2.270 CLK:C:1 D:I:10 SE:I:41 SI:I:42 QN:O:11
g_pipe[0].u_rotate.s1_gain[1]$_DFF_P_ SDFHx1_ASAP7_75t_L CORE 1 1.000 3.000 2.000 3.270 CLK:C:1 D:I:12 SE:I:41 SI:I:11 QN:O:13
u_accumulator.g_bank[0].u_bank_unit.sum_q[0]$_DFFE_PP_ SDFHx1_ASAP7_75t_L CORE 1 5.000 2.000 6.000 2.270 CLK:C:1 D:I:14 SE:I:41 SI:I:13 QN:O:15
stream0_data[0]$_DFF_P_ SDFHx1_ASAP7_75t_L CORE 1 5.000 3.000 6.000 3.270 CLK:C:1 D:I:14 SE:I:41 SI:I:15 QN:O:16
u_accumulator.track_valid_q[0]$_DFF_P_ SDFHx1_ASAP7_75t_L CORE 1 5.000 5.000 6.000 5.270 CLK:C:1 D:I:19 SE:I:41 SI:I:16 QN:O:21
u_output.fifo_q[0][0]$_DFFE_PP_ SDFHx1_ASAP7_75t_L CORE 1 5.000 4.000 6.000 4.270 CLK:C:2 D:I:18 SE:I:41 SI:I:21 QN:O:17
_000101_ NAND2x1_ASAP7_75t_R CORE 1 3.000 2.000 3.200 2.270 A:I:11 B:I:15 Y:O:10
_000102_ INVx1_ASAP7_75t_R CORE 1 3.000 3.000 3.200 3.270 A:I:20 Y:O:12
_000103_ BUFx2_ASAP7_75t_L CORE 1 3.000 4.000 3.300 4.270 A:I:12 Y:O:14
_000104_ XOR2x2_ASAP7_75t_R CORE 1 3.000 5.000 3.500 5.270 A:I:11 B:I:13 Y:O:20
hold1 BUFx2_ASAP7_75t_L CORE 1 9.000 10.000 9.300 10.270 A:I:11 Y:O:30
_000105_ INVx1_ASAP7_75t_R CORE 1 8.000 5.000 8.200 5.270 A:I:31 Y:O:18
_000106_ SDFHx1_ASAP7_75t_L CORE 1 7.000 7.000 8.000 7.270 CLK:C:1 D:I:11 SE:I:41 SI:I:17 QN:O:19
_000107_ AND2x2_ASAP7_75t_R CORE 1 7.000 8.000 7.300 8.270 A:I:17 B:I:44 Y:O:40
output1 BUFx2_ASAP7_75t_L CORE 1 7.000 6.000 7.300 6.270 A:I:17 Y:O:9
place1 BUFx2_ASAP7_75t_L CORE 1 4.000 9.000 4.300 9.270 A:I:43 Y:O:41
FILLER_0_1 FILLER_ASAP7_75t_R CORE_SPACER 1 4.000 1.000 4.108 1.270
TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R CORE_WELLTAP 1 0.100 1.000 0.200 1.270
end 22
EOF

# Expect each unit's count on the small netlist
# Cell 102 drives a pipe register and, through cell 103, two accumulator
# registers, so it must follow the nearer pipe register. Buffer place1 drives
# the scan enable of three accumulator, two pipe and one output register.
# Cell 107 drives only the clock gate and output1 only a port, so both follow
# their drivers.
echo "bad_inputs: good.txt, the small netlist"
if ! $python $script "$work/good.txt" "$work/good.png" > "$work/good.log" 2>&1; then
  echo "bad_inputs: FAIL, the small netlist was rejected"
  cat "$work/good.log"
  failed=$((failed + 1))
fi
for expected in "ROTATE PIPE 0 +5$" "ACCUMULATOR +7$" "OUTPUT STAGE +4$" "CLOCK TREE +3$" "UNMATCHED +0$" \
    "7 registers and macros named by unit, 1 numbered, 3 clock tree cells" \
    "8 cells placed by the registers they drive, 2 by the cells that drive them"; do
  if grep -Eq "^layout_picture: $expected" "$work/good.log"; then
    echo "bad_inputs: small netlist gives '$expected'"
  else
    echo "bad_inputs: FAIL, the small netlist did not give '$expected'"
    failed=$((failed + 1))
  fi
done

# Run the picture on a bad input and expect its own failure message
reject() {
  name=$1
  pattern=$2
  if $python $script "$work/$name.txt" "$work/$name.png" > "$work/$name.log" 2>&1; then
    echo "bad_inputs: FAIL, $name.txt was accepted"
    failed=$((failed + 1))
  elif grep -Eq "^layout_picture: FAIL, $pattern" "$work/$name.log"; then
    grep "^layout_picture: FAIL" "$work/$name.log"
  else
    echo "bad_inputs: FAIL, $name.txt failed for another reason:"
    tail -3 "$work/$name.log"
    failed=$((failed + 1))
  fi
  if [ -e "$work/$name.png" ]; then
    echo "bad_inputs: FAIL, $name.txt left a picture"
    failed=$((failed + 1))
  fi
}

# Empty file
: > "$work/empty.txt"
echo "bad_inputs: empty.txt, an empty cells file"
reject empty ".*empty.txt is empty"

# File cut inside a line
head -c 1500 "$work/good.txt" > "$work/truncated.txt"
echo "bad_inputs: truncated.txt, the first 1500 bytes"
reject truncated ".*truncated.txt has no end line, so it is truncated"

# File missing one instance line
sed '/^_000103_ /d' "$work/good.txt" > "$work/short.txt"
echo "bad_inputs: short.txt, cell _000103_ left out"
reject short ".*short.txt holds 21 instances where its end line counts 22"

# Unreadable net of a pin
sed 's/^\(_000101_ .*\) B:I:15 /\1 B:I:x /' "$work/good.txt" > "$work/bad_pin.txt"
echo "bad_inputs: bad_pin.txt, a pin of cell _000101_ without a net number"
reject bad_pin ".*bad_pin.txt line 12 has an unreadable box or pin"

# Register of no known unit
sed 's/^stream0_data\[0\]/u_mystery.state[0]/' "$work/good.txt" > "$work/unknown_unit.txt"
echo "bad_inputs: unknown_unit.txt, a register renamed u_mystery.state[0]"
reject unknown_unit "register u_mystery.state\[0\]\\\$_DFF_P_ matches no unit"

# Logic that reaches no register
sed 's/^place1 \(.*\) A:I:43 Y:O:41$/place1 \1 A:I:43 Y:O:44/' "$work/good.txt" > "$work/unmatched.txt"
echo "bad_inputs: unmatched.txt, buffer place1 cut off from the scan enable"
reject unmatched "1 of 16 logic cells \(6.2%\) match no unit, over the 3% limit"

if [ $failed -ne 0 ]; then
  echo "bad_inputs: FAIL, $failed cases"
  exit 1
fi
echo "bad_inputs: PASS, the small netlist and 6 bad inputs"
