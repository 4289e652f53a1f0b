#!/bin/sh
# ECO reports on small inputs: a good pair must read, each bad one must fail
set -eu
work=${ECO_REPORTS_WORK:-build/eco_reports_bad}
python=${PYTHON:-python3}
rm -rf "$work"
mkdir -p "$work"
failed=0

# Write a DEF with one clock net and one signal net
cat > "$work/layout.def" <<'DEF'
NETS 2 ;
    - clknet_leaf_0 ( clkbuf_0 Y ) ( reg_a CLK )
      ( reg_b CLK ) + USE CLOCK
      + ROUTED M4 ( 0 0 ) ( 1000 0 ) ;
    - data_a ( reg_a QN ) ( reg_b D ) + USE SIGNAL ;
END NETS
DEF

# Write parasitics of both nets, the later layout with more on the clock net
spef() {
  printf '*SPEF "IEEE 1481-1998"\n*C_UNIT 1 PF\n\n*NAME_MAP\n\n*1 clknet_leaf_0\n*2 data_a\n\n'
  printf '*D_NET *1 %s\n*END\n\n*D_NET *2 0.002\n*END\n' "$1"
}
spef 0.0100 > "$work/before.spef"
spef 0.0125 > "$work/after.spef"

# Write endpoint slacks of a start and an ECO
printf '# start.odb ff hold slack under 20 ps\nreg_b/D 4.00 0\nreg_c/D 9.00 0\n' > "$work/start.txt"
printf '# eco.odb ff hold slack under 20 ps\nreg_b/D 3.50 1\nreg_c/D 9.00 0\n' > "$work/eco.txt"

# Run a report and expect it to pass or to fail with its own message
expect() {
  name=$1
  outcome=$2
  pattern=$3
  shift 3
  if "$@" > "$work/$name.log" 2>&1; then
    status=pass
  else
    status=fail
  fi
  if [ "$status" = "$outcome" ] && grep -Eq "$pattern" "$work/$name.log"; then
    echo "bad_inputs: $name gave $status as it must"
  else
    echo "bad_inputs: $name gave $status, expected $outcome with '$pattern':"
    tail -3 "$work/$name.log"
    failed=$((failed + 1))
  fi
}

expect caps_good pass 'clknet_leaf_0 +10\.00 +12\.50 +\+2\.50' \
  $python scripts/clock_net_caps.py --def "$work/layout.def" "$work/before.spef" "$work/after.spef"
grep -v '^\*D_NET \*1 ' "$work/after.spef" > "$work/after_missing.spef"
expect caps_missing_net fail '^clock_net_caps: FAIL, .* no parasitics for 1 clock nets' \
  $python scripts/clock_net_caps.py --def "$work/layout.def" "$work/before.spef" "$work/after_missing.spef"
sed 's/USE CLOCK/USE SIGNAL/' "$work/layout.def" > "$work/no_clock.def"
expect caps_no_clock fail '^clock_net_caps: FAIL, .* marks no net USE CLOCK' \
  $python scripts/clock_net_caps.py --def "$work/no_clock.def" "$work/before.spef" "$work/after.spef"
sed 's/^\*C_UNIT.*/*C_UNIT 1 XF/' "$work/after.spef" > "$work/after_unit.spef"
expect caps_unit fail '^clock_net_caps: FAIL, .* capacitance unit that does not parse' \
  $python scripts/clock_net_caps.py --def "$work/layout.def" "$work/before.spef" "$work/after_unit.spef"

expect hold_good pass '^hold_compare: worst 3\.50 ps at reg_b/D \(start: 4\.00 ps\), 1 of 1 endpoints lost slack' \
  $python scripts/hold_compare.py "$work/start.txt" "$work/eco.txt"
printf '# eco.odb ff hold slack under 20 ps\nreg_b/D 3.50\n' > "$work/eco_short.txt"
expect hold_short_line fail '^hold_compare: FAIL, .* line 2 does not read' \
  $python scripts/hold_compare.py "$work/start.txt" "$work/eco_short.txt"
printf '# eco.odb ff hold slack under 20 ps\nreg_c/D 9.00 0\n' > "$work/eco_none.txt"
expect hold_no_reroute fail '^hold_compare: FAIL, no endpoint .* has a rerouted net' \
  $python scripts/hold_compare.py "$work/start.txt" "$work/eco_none.txt"
: > "$work/empty.txt"
expect hold_empty fail '^hold_compare: FAIL, .* gives no slack bound' \
  $python scripts/hold_compare.py "$work/empty.txt" "$work/eco.txt"

if [ "$failed" -ne 0 ]; then
  echo "bad_inputs: FAIL, $failed cases went wrong"
  exit 1
fi
echo "bad_inputs: PASS, the good inputs read and every bad input failed"
