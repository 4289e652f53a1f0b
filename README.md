# prach_combiner

`prach_combiner` is the shared-cell PRACH combiner of an O-RAN fronthaul
multiplexer. It takes PRACH sections from up to 32 radio units over two
500 MHz DDR lanes, expands and rotates every sample by its radio unit's delay
phase ramp in two rotate pipes, and adds the sections of an occasion into one
of two slots held in eight 256x64 SRAMs. A complete or late occasion is
drained onto a 64-bit AXI4-Stream master and cleared behind the drain. A
528-bit downlink bus passes through on its own clock. The block is flat in
ASAP7 with `core_clk` at 1105.92 MHz.

![Routed design, cells coloured by unit](runs/images/r16_final.png)

The picture is the final layout of run 16 (`runs/r16_eco_rounds.rst`), drawn
by `scripts/layout_picture.py` with a legend of the unit colours: SRAMs in
dark grey, bank units in the channels between the facing macro pairs,
pass-through stages in the west and east strips, the output stage in the
north band, the two rotate pipes in blue and the lane logic at the south
edge. Cells whose names do not show their unit are grey.

## Status

The design is not signed off against the whole specification. The layout of
run 16 passes `signoff`: a `make signoff` at commit d11e16c gave SIGNOFF
PASS, 28 checks passed in both modes (`func` and `shift`) at SS, TT and FF,
with `signoff/pending` empty at that commit. One
target of the specification that `signoff` does not judge is missed: the
project's clock report reads 88.0 ps of pairwise `core_clk` skew with CRPR at
SS against 80 ps. So the hand-off is not closed, and release 1.0 goes out
with that item open. Every other project script passes on the same database.

Run 16 took its stages up to detailed route from run 15, a `make signoff` of
commit 1ba8234 in a fresh clone from an empty build folder, because their
inputs are equal in content at both commits. Run 15 failed only FF hold, by
2.0 ps on one endpoint that its single ECO round had moved. The ECO now runs
in rounds, and run 16's second round met it (`runs/r16_eco_rounds.rst`).

The RTL changed after the freeze at 7de6871, for a written reason: the
one-section goal failed at 847.8 cycles a repetition (run 11), because an
ungrouped occasion drained on one stream, one subcarrier a cycle. Ungrouped
occasions now drain on both streams, two subcarriers a cycle, with the fixes
of a second design review (D1 to D6 in `doc/design_review.rst`). The new RTL
freeze is declared at commit 848fe42.

Release 1.0 is commit d11e16c, tagged `v1.0`: the commit of run 16, whose
`make signoff`, `make views` and `signoff run --release` ran in a fresh clone
at that commit, with run 15's checkpoints up to detailed route. Its record
is `runs/r17_release.rst`. The README's figures come from run 16 unless a row
names another run, and were written at the commit that adds that record.

| Target (specification) | Measured (run 16 unless named) | Source | State |
| --- | --- | --- | --- |
| Sustained rate, 480 cycles per repetition | 475.3 | signoff bench | met |
| One-section occasions, 480 cycles per repetition | 477.2 (847.8 on 7de6871) | signoff bench, steady state over 20 occasions a lane | met |
| Grouped, one section a lane / ungrouped on one lane | 479.9 / 475.9 | bench `+test=workload` on 848fe42 (`tb/README.rst`) | met, 0.1 cycle of margin when grouped |
| Bench, 12 runs, bit-exact packets | all pass on the RTL and both netlists | signoff bench and gatesim | met |
| Coverage, 90% of lines and branches | 100% and 100% | signoff coverage | met |
| Mutants, 85% of 30 and 70% of 20 | 90% and 85% | signoff mutants | met; six survivors change no port (`tb/README.rst`) |
| Outline, 32,000 to 34,000 um2 | 33,786 um2 (161.46 x 209.25 um) | signoff size | met |
| Utilization 52% | 53.6% routed | signoff, `scripts/check_floorplan.tcl` | the die is capped at the outline goal; within 52 +/- 2 |
| Aspect 1.3 tall to 1 wide | 1.300 | floorplan check | met |
| Setup, `func` at SS / TT / FF | +12.7 / +107.7 / +112.7 ps | signoff slack | met |
| Hold, `func` at SS / TT / FF | +19.1 / +11.0 / +4.5 ps | signoff slack | met |
| `shift` mode, setup at SS / hold at FF | +563.0 / +4.5 ps | signoff slack | met |
| Slew and capacitance within Liberty's limits | 0 pins | signoff electrical | met |
| `core_clk` skew 80 ps, pairs with CRPR | 88.0 ps at SS, 65.8 ps at FF | `scripts/clock_report.tcl` | **missed at SS** (signoff's own skew figure: 53.2 ps) |
| `core_clk` global spread, no derate | 54.9 ps at SS, 44.3 ps at FF | same | met |
| `core_clk` insertion 350 ps | 320.6 ps at SS | same | met |
| Lane insertion 120 ps, arrival spread 20 ps, data spread 30 ps | 65.6 / 62.3, 5.6 / 3.5, 4.7 / 5.8 ps at SS (A / B) | same | met |
| Lane window, every bit at SS and FF | worst setup 103.5 ps, hold 90.0 ps | `make lane-report` | met |
| SLVT at most 35% of cells | 2.7% | floorplan check | met |
| Routing on M1 to M7 | signals on M2 to M7 | signoff routing, floorplan check | met |
| Static IR drop 3% per rail | 0.93% (6.5 mV) | signoff ir | met |
| DRC and LVS | pass (DRC on 72 of 357 windows) | signoff drc, lvs | met |
| Scan shift through eight chains | pass on the routed netlist, 0 mismatches | `make scan-sim` | met |
| Four-state reset simulation | pass on the RTL and the routed netlist | `make reset-sim`, `make reset-sim-netlist` | met |
| Hand-off views | 13 views, each read back into its tool | `make views` on run 16's database | met; `make views-bad` last ran on run 11's database |
| Release bars | SIGNOFF PASS, 29 checks passed (record included) | `signoff run --release` on run 16's build | met |

Figures that rest on the SRAM's typical-only timing view or its power
estimate are estimates. Open: the pairwise
`core_clk` skew (row `core_clk_pair_skew` of `signoff/pending`). Its worst
pair is an output-stage FIFO flop behind `u_output.u_clock_gate`, which the
tree builder drives from a leaf buffer of the main tree, against an ungated
flop. Of three attempts judged at the clock tree on run 15's placement, driving
only that gate from one level higher in the main tree took its flops about
50 ps earlier; it still needs a routed, extracted run (`runs/r16_eco_rounds.rst`). Not checked: DRC outside signoff's
windows, LVS at device level (no deck), antennas (no rules in the kit), the
credit round trip on the layout, and the Liberty views against a flat run.

## Using the repository

The test command, which CI runs from a clean checkout:

    make ci

It regenerates the sine table and the bench vectors and checks that they are
unchanged, runs the reference model's tests, runs the four-state reset
simulation on the RTL and on a copy with one reset removed (which must fail),
and runs `signoff run signoff/prach_combiner.toml --only
lock,design,bench,coverage,mutants`. Beside these checks it runs the flow
through global placement, then `signoff run --early`, the floorplan check
(`scripts/check_floorplan.tcl`) and the scan check (`scripts/check_scan.tcl`)
on the global placement.

The whole sign-off, which took 2 h 31 min on 8 threads from an empty build
folder in run 15 (the ECO's second round of run 16 adds about 20 minutes):

    make signoff NUM_CORES=8

It builds the layout to GDS, ECO included (up to three rounds of repair and
reroute, each from the extraction of the round before; `ECO=0` passes the
routed database on without it), runs the whole `signoff run`, and then the lane report, the
scan check and shift simulation, the reset simulation on the RTL and the
routed netlist, the clock report on the extracted layout and
`scripts/check_floorplan.tcl` on the routed layout. It fails if any of them
fails. Add `SIGNOFF_FLAGS=--record` to write `runs/signoff.csv`.

Other targets: `make synth`, `floorplan`, `pdn`, `gpl`, `place`, `cts`, `grt`,
`route`, `eco`, `finish`, `gds` (one checkpoint each under
`build/prach_combiner/`), `make picture`, `make clock-report` (on the tree,
from placement parasitics), `make lane-report` (setup and hold of every lane
bit at SS and FF, one corner a session, on the extracted parasitics),
`make views` (the hand-off views, each read back into its tool) with
`make views-bad`, `make clock-report-bad`, `make pin-table` for the
tables of the integration notes, and `make worst-paths` (the worst three
paths of each mode, corner and check from signoff's timing reports) with
`make worst-paths-bad`.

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
| `tests/views/`, `tests/clock/` | bad inputs for the view readbacks and the clock report |
| `tests/reset/` | the four-state reset bench, its Icarus syntax patch and the bad input |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and the records of the runs that decided something |
