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
release 1.2 rounds half up. Release 1.1 is commit c90a03e (tag `v1.1`, kept
as a convenience); its RTL, constraints and flow stages are unchanged since.
Release 1.2 is commit d7f5b85: the patch set in `eco/rounding`, applied to a
copy of release 1.1's sources, and a functional ECO on release 1.1's routed
database (`flow/eco_rounding.tcl`), with its own configuration
`signoff/prach_combiner_rounding.toml` (the same locked limits, a `[frozen]`
table and size goals). Later commits change the view writer (eb1bdaa, the
OCV derate in the Liberty views), reports, documents and the pending list;
the ECO stage's one later addition, the list of rerouted nets (2cda2bc),
changes no database.

**Neither release is signed off.** The locked limits give the planned size
as the requirements' about 48,000 instances, and `signoff`'s size check
allows 1.5 times that, 72,000 synthesized cells with buffers and ties aside.
Release 1.1's netlist has 77,879 and release 1.2's 80,885. The miss is listed
in `signoff/pending`, so a whole `signoff run` of either configuration ends
SIGNOFF OPEN, not SIGNOFF PASS, and `signoff run --release` fails. The count
comes from the RTL (`doc/plan.rst`, Die size; `make size-report`): closing
it needs a smaller RTL and a new layout, which neither release has.

The figures below come from run 28 (`runs/r28_size_and_clock_verdicts.rst`),
at commit 751e1e6 (its flow and ECO stages equal commit 7dd0a17's), from
an empty build folder: `make rounding-gds`, then
`make signoff` and `make signoff-rounding`. Release 1.1's stages gave run
20's figures again, and the ECO wrote run 25's log line for line.

- Release 1.1: SIGNOFF OPEN with 28 checks passed and only `size` open;
  every project script passed, the clock and lane reports with their new
  verdicts included.
- Release 1.2: SIGNOFF OPEN with 29 checks passed (`frozen` and `lock`
  included) and only `size` open; the project's scripts passed but for the
  clock report's skew and the floorplan check's utilization, both below.

Open, and listed in `signoff/pending`:

- the size of both releases (above);
- the routed utilization of release 1.2 is 54.1% (54.15%), over 52% + 2 (the
  die is release 1.1's, and the ECO adds 1,707 cells net);
- the project's clock report measures 82.8 ps of pairwise `core_clk` skew
  for release 1.2 at SS, over 80 ps: no tree cell changed, but the new wires
  in the centre channel add coupling to the tree's nets (39 tree nets grew by
  more than 0.5 fF, bank 5's gated leaf net by 3.8 fF, runs 25 against 20).
  A reworked ECO stage meant to close this row and the utilization did not
  reach a routed database in eight trials (run 26,
  `runs/r26_release_1_2_1_attempts.rst`).

The clock report now judges the `core_clk` insertion and, for each lane, the
clock insertion from the pin, the arrival spread at the capture flops and the
spread of pin-to-flop data delays, at SS and FF; the lane report, which is
the hand-off lane view, judges the same lane figures. Each verdict fails once
on a bad input (`make clock-report-bad`, `make lane-report-bad`).

Watch: release 1.2's worst FF hold path, release 1.1's path from bank 4's
`sum_q[16]` into its SRAM, has +0.4 ps, against +1.9 ps for release 1.1's
worst.

The Liberty views of both releases carry the OCV derate and passed `make
liberty-check` at SS and FF within 0.1 ps at every pin (run 28); before the
derate was folded in they were optimistic by up to 26.5 ps.

| Target (specification) | Release 1.1 (runs 20 and 28) | Release 1.2 (runs 25 and 28) | Source |
| --- | --- | --- | --- |
| Sustained rate, 480 cycles per repetition | 475.3 | 475.3 | signoff bench |
| One-section occasions, 480 | 477.2 | 477.2 | signoff bench |
| Bench, 12 runs, bit-exact packets | all pass, RTL and netlists | all pass, RTL and netlists | signoff bench, gatesim |
| Coverage 90% lines and branches | 100% / 100% | 100% / 100% | signoff coverage |
| Mutants 85% of 30, 70% of 20 control | 90% / 85% | 90% / 85% | signoff mutants |
| Size, about 48,000 instances: at most 72,000 synthesized cells, buffers and ties aside | 77,879 (82,877 in all), **missed** (run 28) | 80,885 (85,846 in all), **missed** (run 28) | signoff size, `make size-report` |
| Outline 32,000 to 34,000 um2 | 33,786 um2 | 33,786 um2 (frozen) | signoff size |
| Utilization 52% +/- 2 | 53.6% | 54.1% (54.15%), **missed** | signoff, `scripts/check_floorplan.tcl` |
| Setup, func SS / TT / FF | +18.6 / +107.3 / +112.3 ps | +9.5 / +107.3 / +112.3 ps | signoff slack |
| Hold, func SS / TT / FF | +16.3 / +8.7 / +1.9 ps | +19.5 / +10.8 / +0.4 ps | signoff slack |
| `shift`, setup SS / hold FF | +563.2 / +1.9 ps | +563.2 / +0.4 ps | signoff slack |
| `core_clk` skew 80 ps, pairs with CRPR | 74.5 ps SS, 58.1 ps FF | **82.8 ps SS**, 63.1 ps FF | `scripts/clock_report.tcl` |
| `core_clk` insertion 350 ps | 317.0 ps SS, 213.2 ps FF | 330.2 ps SS, 221.7 ps FF (tree cells unchanged) | same, judged since run 28 |
| Lane window, every bit at SS and FF | setup 103.0, hold 89.3 ps | setup 103.0, hold 89.3 ps | `make lane-report` |
| Lane clock insertion from the pin 120 ps, at SS | rxa 66.5, rxb 61.5 ps | rxa 66.5, rxb 61.5 ps | `make lane-report`, `scripts/clock_report.tcl`, judged since run 28 |
| Lane arrival spread at the capture flops 20 ps, at SS | rxa 5.6, rxb 3.5 ps | rxa 5.6, rxb 3.5 ps | same |
| Lane spread of pin-to-flop data delays 30 ps, at SS | rxa 4.4, rxb 5.7 ps | rxa 4.4, rxb 5.7 ps | same |
| Static IR drop 3% | 0.93% | 0.97% (6.8 mV) | signoff ir |
| Power | 100.2 mW | 101.1 mW | signoff power |
| DRC and LVS | pass (72 of 357 windows) | pass (72 of 357 windows) | signoff drc, lvs |
| ECO size | - | 2,615 added, 908 removed, 10,700 nets rerouted, 0 moved | signoff frozen, goals |
| Credit round trip, block share 5.9 ns | 5.05 ns at SS (run 19) | 5.05 ns at SS (runs 25 and 28, `make rounding-boundary`) | `make credit-trip` |
| Liberty views against flat timing, 2 ps | pass, within 0.1 ps at every pin (runs 27 and 28) | pass, within 0.1 ps (run 28, `make rounding-boundary`) | `make liberty-check` |
| Scan chains, shift, reset simulation | pass (runs 19, 22, 28) | scan check, shift simulation, reset simulation of the patched RTL and of the ECO netlist pass | `make scan-check`, `scan-sim`, `reset-sim` |
| Hand-off views, each read back | 13 views (run 28; `make views-bad` rejects 13 bad inputs) | 13 views (run 28, `make rounding-views`) | `make views` |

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
on the global placement, and the size report (`make size-report`).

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
bit, and each lane's clock insertion, arrival spread and data delay spread,
judged at SS and FF, one corner a session, on the extracted parasitics) with
`make lane-report-bad`, `make size-report` and `make rounding-size-report`
(the synthesized cells and flops of each unit against the plan, beside the
count of signoff's size check),
`make views` (the hand-off views, each read back into its tool) with
`make views-bad`, `make clock-report-bad` (five faults in memory, each of
which must fail the clock report on its own figure), `make gate-report` (each clock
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
| `tests/views/`, `tests/clock/`, `tests/eco_reports/` | bad inputs for the view readbacks, the clock and lane reports and the ECO reports |
| `tests/reset/` | the four-state reset bench, its Icarus syntax patch and the bad input |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, `flow.mk`, and release 1.2's ECO (`eco_rounding.tcl`, `eco_cone.py`, `rounding.mk`) |
| `eco/rounding/` | release 1.2's patch set: RTL, model, bench and vectors; `proof/` holds the drain select proof |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and the records of the runs that decided something |
