#!/bin/sh
# Four-state reset simulation of the RTL or a gate netlist
set -eu

netlist=${1:-}
design=${RESET_SIM_DESIGN:-design.json}
work=${RESET_SIM_WORK:-build/reset_sim}
scenarios="minimum together lanes_late core_late"

fail() {
  echo "reset_sim: FAIL $*"
  exit 1
}

# Check the tools and the checkout
test -f "$design" || fail "$design is missing, run from the repository root"
for tool in iverilog vvp python3 patch timeout date; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
started=$(date +%s)

# Require Icarus 13, since older releases do not parse the bench
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
test "${version:-0}" -ge 13 || fail "iverilog is version ${version:-unknown}, 13 or later is needed"

# Check the bench files
for file in tests/reset/reset_x_tb.sv tests/scan/clock_gate_cells.v sim/fakeram_256x64.sv; do
  test -f "$file" || fail "$file is missing"
done

if [ -z "$netlist" ]; then
  patch_file=${RESET_SIM_PATCH:-}
  run=$work/rtl
  if [ -n "$patch_file" ]; then
    test -f "$patch_file" || fail "$patch_file is missing"
    run=$work/rtl_$(basename "$patch_file" .patch)
  fi
  rm -rf "$run"
  mkdir -p "$run/source"

  # Copy the RTL of design.json
  files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
    || fail "$design not read"
  test -n "$files" || fail "$design lists no file"
  # Keep each file's path below the folder of the design description
  root=$(dirname "$design")
  sources=""
  for file in $files; do
    test -f "$file" || fail "$file is missing"
    name=${file#"$root"/}
    mkdir -p "$run/source/$(dirname "$name")"
    cp "$file" "$run/source/$name"
    sources="$sources $run/source/$name"
  done

  # Rewrite the two constructs that Icarus 13 does not parse
  # A named assignment pattern becomes a concatenation and an enum ternary gets a cast, which leaves
  # the logic unchanged. The patch must apply exactly, so a change of those lines stops the run.
  if [ -f tests/reset/icarus_syntax.patch ]; then
    patch -s -F 0 -p1 -d "$run/source" < tests/reset/icarus_syntax.patch > "$run/patch.log" 2>&1 \
      || { cat "$run/patch.log"; fail "tests/reset/icarus_syntax.patch does not apply"; }
  fi

  # Apply the patch under test
  if [ -n "$patch_file" ]; then
    echo "reset_sim: applying $patch_file to a copy of the RTL"
    patch -s -F 0 -p1 -d "$run/source" < "$patch_file" > "$run/patch.log" 2>&1 \
      || { cat "$run/patch.log"; fail "$patch_file does not apply"; }
  fi
  sources="tests/scan/clock_gate_cells.v sim/fakeram_256x64.sv $sources"
  echo "reset_sim: RTL of $design in $run"
else
  test -f "$netlist" || fail "$netlist is missing"
  test -z "${RESET_SIM_PATCH:-}" || fail "RESET_SIM_PATCH applies to the RTL only"
  command -v yosys > /dev/null || fail "yosys is not on PATH"
  run=$work/$(basename "$netlist" .v)
  rm -rf "$run"
  mkdir -p "$run"
  echo "reset_sim: netlist $netlist in $run"

  # Build cell models from the kit's Liberty
  # Every flop gets 20 ps of clock to output, since zero-delay clock gates would otherwise let a bit
  # pass two flops on one edge.
  lib_dir=${RESET_SIM_LIB_DIR:-build/prach_combiner/lib}
  libs=""
  for vt in LVT RVT SLVT; do
    for file in "$lib_dir"/asap7sc7p5t_*_${vt}_SS_nldm_*.lib; do
      test -f "$file" || fail "no $vt Liberty in $lib_dir (make $lib_dir/.unpacked)"
      libs="$libs read_liberty -ignore_miss_func $file;"
    done
  done
  echo "reset_sim: building cell models from Liberty"
  yosys -q -p "$libs write_verilog -noattr $run/cells_raw.v" > "$run/cells.log" 2>&1 \
    || { cat "$run/cells.log"; fail "cell models not built"; }
  { echo '`timescale 1ns / 1ps'; sed -E 's/ <= / <= #0.02 /' "$run/cells_raw.v"; } > "$run/cells.v"
  grep -q '<= #0.02' "$run/cells.v" || fail "no flop delay was added"

  # Drop the physical-only cells, which have no pins
  sed -E '/^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* +[^ ]+ +\( *\);$/d' "$netlist" > "$run/netlist.v"
  sources="tests/scan/clock_gate_cells.v $run/cells.v sim/fakeram_256x64.sv $run/netlist.v"
fi

# Compile the bench
echo "reset_sim: compiling"
iverilog -g2012 -o "$run/reset_x" -s reset_x_tb tests/reset/reset_x_tb.sv $sources > "$run/compile.log" 2>&1 \
  || { grep -v 'sorry: constant selects' "$run/compile.log" | head -40; fail "compile, see $run/compile.log"; }

# Run every release schedule from an unknown start, one process each
limit=${RESET_SIM_TIMEOUT:-900}
echo "reset_sim: simulating $scenarios, at most $limit s each"
for scenario in $scenarios; do
  (
    status=0
    timeout "$limit" vvp -n "$run/reset_x" "+scenario=$scenario" > "$run/$scenario.log" 2>&1 || status=$?
    echo "$status" > "$run/$scenario.status"
  ) &
done
wait

# Judge each schedule
reasons=""
for scenario in $scenarios; do
  log=$run/$scenario.log
  grep -v '\$finish called' "$log" || true
  status=$(cat "$run/$scenario.status" 2> /dev/null || echo missing)
  reason=""
  if [ "$status" = 124 ]; then
    reason="time-out after $limit s"
  elif [ "$status" != 0 ]; then
    reason="vvp exit status $status"
  elif grep -q '^reset_x: FAIL' "$log"; then
    reason=$(grep -m 1 '^reset_x: FAIL' "$log" | sed 's/^reset_x: FAIL [^,]*, //')
  elif grep -Eq '^(ERROR|FATAL|Error)|[Aa]ssertion' "$log"; then
    reason="an assertion of the RTL failed"
  elif ! grep -q "^reset_x: PASS $scenario\$" "$log"; then
    reason="no PASS line"
  fi
  if [ -n "$reason" ]; then
    reasons="$reasons${reasons:+; }$scenario: $reason"
  fi
done

echo "reset_sim: $(( $(date +%s) - started )) s in all"
test -z "$reasons" || fail "$reasons"
echo "reset_sim: PASS"
