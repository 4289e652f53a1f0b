# prach_combiner

`prach_combiner` is the shared-cell PRACH combiner of an O-RAN fronthaul
multiplexer. It takes PRACH sections from up to 32 radio units over two
500 MHz DDR lanes, expands and rotates every sample by its radio unit's delay
phase ramp in two rotate pipes, and adds the sections of an occasion into one
of two slots held in eight 256x64 SRAMs. A complete or late occasion is
drained onto a 64-bit AXI4-Stream master and cleared behind the drain. A
528-bit downlink bus passes through on its own clock. The block is flat in
ASAP7 with `core_clk` at 1105.92 MHz.

![Release 1.2 routed design, cells coloured by unit, ECO cells in lime](runs/images/r25_final.png)

The picture is release 1.2's final layout (run 25, `runs/r25_clean_release_1_2.rst`),
drawn by `scripts/layout_picture.py`. Every cell has the colour of its unit,
found from the registers that it drives; the clock tree is grey, and the
2,615 cells that the release 1.2 ECO added are lime. SRAMs are outlined in
white, with the bank units in the channels between them, the pass-through
stages in the west and east strips, the output stage in the north band and
the two rotate pipes in the south half.

## Status

Two releases exist. They differ only in the output rounding
(`doc/plan.rst`, Arithmetic): release 1.1 sends the floor of the shifted sum,
release 1.2 rounds half up.

**Release 1.1 is signed off.** It is commit c90a03e (tag `v1.1`, kept as a
convenience). `make signoff` of its RTL, constraints and flow gave SIGNOFF
PASS in run 19 and again, from an empty build folder, in run 20; the release
bars passed on run 19's build (`runs/release_1_1.rst`). At commit d732ed9, on
run 20's checkpoints, `make signoff` gave SIGNOFF PASS with 29 checks, the
lock and the record included, and every project script passed (run 22). In
run 25, at commit d7f5b85 from an empty build folder, release 1.1's stages
wrote run 20's DEF and routed netlist again byte for byte, and `signoff run
--release` of its configuration on that database gave SIGNOFF PASS with 28
checks, so release 1.1 still builds and signs off as before. Run 27 built
it once more from an empty build folder at commit 2fa3b6d, again equal to run
20 byte for byte, and wrote its views with the current view writer at commit
eb1bdaa: `make views` read back all 13 and `make liberty-check` passed at SS
and FF (`runs/r26_release_1_2_1_attempts.rst`).

**Release 1.2 is signed off by `signoff`, with project-script misses open.**
It is commit d7f5b85: the patch set in `eco/rounding`, applied to a copy of
release 1.1's sources, and a functional ECO on release 1.1's routed database
(`flow/eco_rounding.tcl`), with its own configuration
`signoff/prach_combiner_rounding.toml` (the same locked limits, a `[frozen]`
table and size goals). The commits after it change only records, documents,
the pending list and a comment, except for three later changes: the view
writer (commit eb1bdaa), whose Liberty views now carry the OCV derate, new
report scripts, and one addition to the ECO stage, which now also writes the
list of nets that it rerouted (commit 2cda2bc). That addition changes no
database, but no ECO run has been made with it. Its figures come from run 25
(`runs/r25_clean_release_1_2.rst`): `make signoff-rounding` in a fresh clone
of that commit from an empty build folder. It rebuilt release 1.1 byte for
byte as run 20 (DEF, netlist and SPEF), ran the ECO, and gave SIGNOFF PASS
with 28 checks; `signoff run --release` of the configuration on the same
database gave SIGNOFF PASS with 29 checks, the record compared. The first
invocation's sign-off refused the flags it was given (`--release` with
`--record`), so the target ran a second time in the same clone, where it
took every stage up to the GDS as current and ran the sign-off, scripts and
views. That run exited with an error, as it must, because two project
scripts miss their targets (below); every other script passed. A second run of the ECO stage, in another
build folder, wrote the same DEF and netlist byte for byte; run 24 and its
repeat had parted because the stage took its start nets in the order of
their handles, which commit d7f5b85 fixes.

A release 1.2.1 was to close release 1.2's utilization and skew with a
reworked ECO stage (feed most start nets directly instead of through 612
buffers, double-space the tree nets that the new wires load). Eight trials
(run 26) brought the routed utilization to 53.90% after a first round, but
none finished its second round: the last four stopped with a pin without
access point at a bank
5 register (DRT-1231), whose cause was not found. Release 1.2.1 therefore has
no database, the stage was returned to release 1.2's, and release 1.2 (commit
d7f5b85) stays the ECO release. The record gives each trial and its outcome.

Open, and listed in `signoff/pending`:

- the routed utilization of release 1.2 is 54.1% (54.15%), over 52% + 2 (the
  die is release 1.1's, and the ECO adds 1,707 cells net);
- the project's clock report measures 82.8 ps of pairwise `core_clk` skew
  for release 1.2 at SS, over 80 ps: no tree cell changed, but the new wires
  in the centre channel add coupling to the tree's nets (39 tree nets grew by
  more than 0.5 fF, bank 5's gated leaf net by 3.8 fF, runs 25 against 20).

Closed since run 25: the Liberty views of both releases now carry the OCV
derate and pass `make liberty-check` at SS and FF within 0.1 ps at every pin
(release 1.1 on run 27's database, release 1.2 on a copy of run 25's); they
were optimistic by up to 26.3 and 26.5 ps.

Watch: release 1.2's worst FF hold path, release 1.1's path from bank 4's
`sum_q[16]` into its SRAM, has +0.4 ps, against +1.9 ps for release 1.1's
worst.

| Target (specification) | Release 1.1 (run 19, = run 20) | Release 1.2 (run 25) | Source |
| --- | --- | --- | --- |
| Sustained rate, 480 cycles per repetition | 475.3 | 475.3 | signoff bench |
| One-section occasions, 480 | 477.2 | 477.2 | signoff bench |
| Bench, 12 runs, bit-exact packets | all pass, RTL and netlists | all pass, RTL and netlists | signoff bench, gatesim |
| Coverage 90% lines and branches | 100% / 100% | 100% / 100% | signoff coverage |
| Mutants 85% of 30, 70% of 20 control | 90% / 85% | 90% / 85% | signoff mutants |
| Outline 32,000 to 34,000 um2 | 33,786 um2 | 33,786 um2 (frozen) | signoff size |
| Utilization 52% +/- 2 | 53.6% | 54.1% (54.15%), **missed** | signoff, `scripts/check_floorplan.tcl` |
| Setup, func SS / TT / FF | +18.6 / +107.3 / +112.3 ps | +9.5 / +107.3 / +112.3 ps | signoff slack |
| Hold, func SS / TT / FF | +16.3 / +8.7 / +1.9 ps | +19.5 / +10.8 / +0.4 ps | signoff slack |
| `shift`, setup SS / hold FF | +563.2 / +1.9 ps | +563.2 / +0.4 ps | signoff slack |
| `core_clk` skew 80 ps, pairs with CRPR | 74.5 ps SS, 58.1 ps FF | **82.8 ps SS**, 63.1 ps FF | `scripts/clock_report.tcl` |
| `core_clk` insertion 350 ps | 317.0 ps | 330.2 ps (tree cells unchanged) | same |
| Lane window, every bit at SS and FF | setup 103.0, hold 89.3 ps | setup 103.0, hold 89.3 ps | `make lane-report` |
| Static IR drop 3% | 0.93% | 0.97% (6.8 mV) | signoff ir |
| Power | 100.2 mW | 101.1 mW | signoff power |
| DRC and LVS | pass (72 of 357 windows) | pass (72 of 357 windows) | signoff drc, lvs |
| ECO size | - | 2,615 added, 908 removed, 10,700 nets rerouted, 0 moved | signoff frozen, goals |
| Credit round trip, block share 5.9 ns | 5.05 ns at SS (run 19) | 5.05 ns at SS (run 25, `make rounding-boundary`) | `make credit-trip` |
| Liberty views against flat timing, 2 ps | pass, within 0.1 ps at every pin (run 27's views) | pass, within 0.1 ps (views of run 25's database, commit eb1bdaa's writer) | `make liberty-check` |
| Scan chains, shift, reset simulation | pass (runs 19, 22) | scan check, shift simulation, reset simulation of the patched RTL and of the ECO netlist pass | `make scan-check`, `scan-sim`, `reset-sim` |
| Hand-off views, each read back | 13 views (run 19) | 13 views (run 25, `make rounding-views`) | `make views` |

Figures that rest on the SRAM's typical-only timing view are estimates. The
Liberty views carry the block's OCV derate, so the top must not derate the
block's instance again, and their clock-to-output arcs hold the late figure,
which a hold check at the top reads too (`doc/integration.rst`, OCV derate in
the Liberty views). Not checked: DRC outside signoff's
windows, LVS at device level, antennas (no rules in the kit).

## Using the repository

The test command, which CI runs from a clean checkout:

    make ci

It runs three jobs side by side. The first regenerates the sine table and the bench vectors and checks that they are
unchanged, runs the reference model's tests, runs the four-state reset
simulation on the RTL and on a copy with one reset removed (which must fail),
and runs `signoff run signoff/prach_combiner.toml --only
lock,design,bench,coverage,mutants` and the ECO reports' bad inputs (`make
eco-reports-bad`). The second applies release 1.2's patches
to a copy (`make rounding-source`), runs the patched model's tests, checks the
patched vectors, runs the reset simulation on the patched RTL and the bench,
coverage and mutants of `signoff/prach_combiner_rounding.toml`, and shows the
patched bench's `arith` and `vectors` runs failing on release 1.1's RTL
(`make rounding-bench-bad`), and proves that each bank's slot register selects
the drain words of release 1.1 (`make rounding-select-proof`, with a bad input
in `rounding-select-proof-bad`). Beside these checks it runs the flow
through global placement, then `signoff run --early`, the floorplan check
(`scripts/check_floorplan.tcl`) and the scan check (`scripts/check_scan.tcl`)
on the global placement.

The whole sign-off, which took 1 h 51 min on 8 threads from an empty build
folder in run 20:

    make signoff NUM_CORES=8

It builds the layout to GDS, ECO included (up to three rounds of repair and
reroute, each from the extraction of the round before; `ECO=0` passes the
routed database on without it), runs the whole `signoff run`, and then the lane report, the
scan check and shift simulation, the reset simulation on the RTL and the
routed netlist, the clock report on the extracted layout and
`scripts/check_floorplan.tcl` on the routed layout. It fails if any of them
fails. Add `SIGNOFF_FLAGS=--record` to write `runs/signoff.csv`.

Release 1.2, which took 3 h 12 min in run 25 from an empty build folder
(release 1.1's stages 76 min at 8 threads, the ECO and its GDS 51 min, then
sign-off 25 min at 11 threads and the scripts and views 40 min):

    make signoff-rounding NUM_CORES=8 PYTHON=<a Python 3 with pytest>

It takes release 1.1's database (built as by `make signoff`, or as it is
where its inputs are unchanged), runs the ECO (`make rounding-eco`, pinned at
7 threads), checks the committed `[frozen]` exceptions (`make
rounding-cells`), runs `signoff run` of the release 1.2 configuration and
`make worst-paths` on its reports, the patched model and vectors, the
project's scripts on the ECO database (`make rounding-scripts`) and the
hand-off views (`make rounding-views`, in
`build/rounding/prach_combiner/views`). `make rounding-boundary` runs the
Liberty and credit checks on the ECO's database and views. Add
`SIGNOFF_FLAGS=--record` to write the figures to `runs/signoff.csv`; run
`signoff run signoff/prach_combiner_rounding.toml --release` on its own
afterwards, since `signoff` refuses `--release` and `--record` together.
`make rounding-reports` compares each clock net's extracted capacitance with
release 1.1's (`scripts/clock_net_caps.py`) and the FF hold slack of the
start endpoints whose worst path crosses a rerouted net
(`scripts/hold_endpoints.tcl`, `scripts/hold_compare.py`); it needs the list
of rerouted nets that the ECO stage writes. The Liberty views' model step
takes about 6 minutes a corner at 4 threads.

Other targets: `make synth`, `floorplan`, `pdn`, `gpl`, `place`, `cts`, `grt`,
`route`, `eco`, `finish`, `gds` (one checkpoint each under
`build/prach_combiner/`), `make picture`, `make clock-report` (on the tree,
from placement parasitics), `make lane-report` (setup and hold of every lane
bit at SS and FF, one corner a session, on the extracted parasitics),
`make views` (the hand-off views, each read back into its tool) with
`make views-bad`, `make clock-report-bad`, `make gate-report` (each clock
gate's mean register arrival against the ungated registers at SS), `make pin-table` for the
tables of the integration notes, and `make worst-paths` (the worst three
paths of each mode, corner and check from signoff's timing reports) with
`make worst-paths-bad`, `make liberty-check`, `make credit-trip` (each with a
`-bad` target), `make check-final-bad` and `make picture-bad`.

Required tools, as installed on the machine: Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog 13, KLayout, Python 3 with pytest, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command,
which is the project's sign-off. Only `SIGNOFF PASS` from it counts as signed
off.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the review table (`design_review.rst`), the integration notes (`integration.rst`) |
| `rtl/` | SystemVerilog, one module per file; `sine_table.sv` is generated by `scripts/gen_sine_table.py` |
| `sim/` | behavioural model of the `fakeram_256x64` SRAM |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/`, `tests/model/` | the Python reference model and its tests |
| `tests/cases/` | bench vectors, generated by `scripts/gen_cases.py` from the model |
| `tests/scan/` | the scan shift bench |
| `tests/views/`, `tests/clock/`, `tests/eco_reports/` | bad inputs for the view readbacks, the clock report and the ECO reports |
| `tests/reset/` | the four-state reset bench, its Icarus syntax patch and the bad input |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, `flow.mk`, and release 1.2's ECO (`eco_rounding.tcl`, `eco_cone.py`, `rounding.mk`) |
| `eco/rounding/` | release 1.2's patch set: RTL, model, bench and vectors; `proof/` holds the drain select proof |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and the records of the runs that decided something |
