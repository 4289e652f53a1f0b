#!/bin/sh
# Drain select proof
set -eu

proof=eco/rounding/proof
rtl=${SELECT_PROOF_RTL:-build/rounding/src/rtl}
accumulator=${SELECT_PROOF_ACCUMULATOR:-$rtl/accumulator.sv}
work=${SELECT_PROOF_WORK:-build/rounding/proof/select}
limit=${SELECT_PROOF_TIMEOUT:-600}

fail() {
  echo "select_proof: FAIL, $*"
  exit 1
}

# Check the tools and the sources
for tool in yosys timeout date sed diff; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
for file in "$proof/select_check.sv" "$proof/stubs.sv" "$rtl/bank_unit.sv" "$rtl/clock_gate.sv" "$rtl/bank_sram.sv" \
    "$accumulator"; do
  test -f "$file" || fail "$file is missing"
done

# Start a clean work folder
rm -rf "$work"
mkdir -p "$work"

# Compare the stub ports with the wrappers
# A port whose width or direction drifts from its wrapper would still parse,
# so each stub's port list must equal the wrapper's line for line.
for module in clock_gate bank_sram; do
  echo "select_proof: comparing the ports of the $module stub with $rtl/$module.sv"
  sed -n "/^module $module (/,/^);/p" "$rtl/$module.sv" > "$work/${module}_wrapper.txt"
  sed -n "/^module $module (/,/^);/p" "$proof/stubs.sv" > "$work/${module}_stub.txt"
  test -s "$work/${module}_wrapper.txt" || fail "no module $module in $rtl/$module.sv"
  diff "$work/${module}_wrapper.txt" "$work/${module}_stub.txt" > "$work/${module}_ports.diff" \
    || fail "the ports of the $module stub differ from $rtl/$module.sv, see $work/${module}_ports.diff"
done

# Write the proof script
# The script sets no initial state, so every register but the checker's
# reset flag starts in any state, as at power-up.
cat > "$work/select_proof.ys" <<EOF
read_slang $proof/stubs.sv $rtl/bank_unit.sv $accumulator $proof/select_check.sv --top accumulator
hierarchy -top accumulator
proc
flatten
opt_clean
select -assert-count 1 w:u_select_check.select_ok
sat -tempinduct -prove u_select_check.select_ok 1 -maxsteps 20 -timeout $limit -verify -dump_vcd $work/counterexample.vcd
EOF

# Run the proof
echo "select_proof: proving select_ok on $accumulator, log in $work/select_proof.log"
started=$(date +%s)
status=0
timeout "$limit" yosys -q -l "$work/select_proof.log" -s "$work/select_proof.ys" > /dev/null 2>&1 || status=$?
seconds=$(( $(date +%s) - started ))
log=$work/select_proof.log

# Reject a time-out or a missing log
test "$status" -ne 124 || fail "yosys timed out after $limit s"
test -s "$log" || fail "yosys wrote no log, exit status $status"

# Report a counterexample
length=$(sed -n 's/^\*\* Trying induction with length \([0-9]*\) \*\*$/\1/p' "$log" | tail -n 1)
if grep -q '^SAT temporal induction proof finished - model found for base case: FAIL!$' "$log"; then
  fail "counterexample at step ${length:-unknown} after $seconds s, trace in $work/counterexample.vcd"
fi

# Reject any other failure
# An induction step that fails below the longest length only lengthens the
# induction, and the parser's clean summary names errors, so those two lines
# are left out of the search.
grep -v -E '^Induction step failed\. Incrementing induction length\.$|^Build succeeded: 0 errors, 0 warnings$' "$log" \
  | grep -i -E 'error|fail|undecided|timeout|timed out|interrupted|reached maximum' > "$work/problems.txt" \
  && fail "yosys reported: $(head -n 1 "$work/problems.txt")"
test "$status" -eq 0 || fail "yosys stopped with exit status $status after $seconds s"

# Require the induction verdict
grep -q '^Induction step proven: SUCCESS!$' "$log" || fail "no induction verdict in $log"
echo "select_proof: PASS, select_ok holds after reset, proved by induction of length $length in $seconds s"
