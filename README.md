# prach_combiner

`prach_combiner` is the shared-cell PRACH combiner of an O-RAN fronthaul
multiplexer. It takes PRACH sections from up to 32 radio units over two
500 MHz DDR lanes, expands and rotates every sample by its radio unit's delay
phase ramp in two rotate pipes, and adds the sections of an occasion into one
of two slots held in eight 256x64 SRAMs. A complete or late occasion is
drained onto a 64-bit AXI4-Stream master and cleared behind the drain. A
528-bit downlink bus passes through on its own clock. The block is flat in
ASAP7 with `core_clk` at 1105.92 MHz.

![Routed design, cells coloured by unit](runs/images/r13_route.png)

The picture is the detailed route of run 13 (`runs/r13_two_stream_drain.rst`),
before its ECO, drawn by `scripts/layout_picture.py` with a legend of the
unit colours: SRAMs in dark grey, bank units in the channels between the
facing macro pairs, pass-through stages in the west and east strips, the
output stage in the north band, the two rotate pipes in blue and the lane
logic at the south edge. Cells whose names do not show their unit are grey.

## Status

The design is not signed off. No `make signoff` has run on the current RTL.

The RTL changed after the freeze at 7de6871, for a written reason: the
one-section goal failed at 847.8 cycles a repetition (run 11), because an
ungrouped occasion drained on one stream, one subcarrier a cycle. Ungrouped
occasions now drain on both streams, two subcarriers a cycle, with the fixes
of a second design review (D1 to D6 in `doc/design_review.rst`). The new RTL
freeze is declared at commit 848fe42. The bench passes all 12 runs on it,
with 477.2 cycles a repetition for one-section occasions in the steady state.

The die is now sized for the routed design, inside the outline goal of
32,000 to 34,000 um2. On the RTL of 7de6871 that gives 33,079 um2, which
routed at 52.0% and met setup and hold at SS and FF after extraction without
an ECO (run 12). The new RTL adds 820 um2 of cells, so the die is capped at
the goal (33,786 um2) and the design fills 53.6% of the core at global
route, inside 52 +/- 2 (run 13). Run 13 reached a clean detailed route, and
its extraction before the ECO met setup at SS and FF and hold at SS, with FF
hold 0.9 ps short on 3 endpoints and 2 slew pins on one tie net, which the
ECO repairs. The ECO's reroute, fill and sign-off had not ended when these
figures were written, so the new RTL has no sign-off verdict or result of
the project's scripts on its layout yet.

Figures below name their run. Runs 9 and 11 are on the RTL of 7de6871 and
the outline before it was resized. The README's figures come from commit
8b4560c and earlier.

| Target (specification) | Measured | Source | State |
| --- | --- | --- | --- |
| Sustained rate, 480 cycles per repetition | 475.3 | bench `+test=workload` on 848fe42 | met |
| One-section occasions, 480 cycles per repetition | 477.2 (847.8 on 7de6871) | same run, steady state over 20 occasions a lane | met on the RTL, not yet by a sign-off run |
| Grouped, one section a lane / ungrouped on one lane | 479.9 / 475.9 | same run | met |
| Bench, 12 runs, bit-exact packets | all pass | `signoff --only lock,design,bench` on 848fe42 | met; netlists not yet simulated |
| Coverage, 90% of lines and branches | 100% and 100% | same bench, coverage item | met |
| Mutants, 85% of 30 and 70% of 20 | 90% and 85% | same bench, mutants item | met; six survivors change no port (`tb/README.rst`) |
| Outline, 32,000 to 34,000 um2 | 33,786 um2 (run 13), 33,079 um2 (run 12) | floorplan | met by the floorplan, not yet by a sign-off run |
| Utilization 52% | 52.0% routed (run 12), 53.6% at global route (run 13) | `report_design_area` | run 13 capped by the outline goal |
| Aspect 1.3 tall to 1 wide | 1.30 | floorplan check, runs 12 and 13 | met |
| Setup at SS, routed and extracted | met before the ECO (run 13); met without ECO (run 12); +6.1 ps (run 11) | ECO stage extraction, finish stage, sign-off | met on the flow's extraction, not yet by sign-off |
| Hold at FF | -0.9 ps before the ECO (run 13); met (run 12); +4.5 ps (run 11) | ECO stage extraction, finish stage, sign-off | repaired by the ECO, not yet signed off |
| Slew within Liberty's limits | 0 pins (run 11); 6 pins on one tie net at global route (run 13) | sign-off, global route | open on the new RTL: the tie net must be split after global placement |
| `core_clk` skew 80 ps, pairs with CPPR | 70.1 ps at SS, 45.1 ps at FF | `scripts/clock_report.tcl` on run 11's database | met; 84.1 ps by the old whole-path derate |
| `core_clk` global spread, no derate | 47.7 ps at SS, 30.8 ps at FF | same | met |
| `core_clk` insertion 350 ps | 313.1 ps at SS | same | met |
| Lane insertion 120 ps, arrival spread 20 ps, data spread 30 ps | 62.3 / 65.2, 4.1 / 4.5, 5.2 / 7.0 ps at SS (A / B) | `make views` lane report on run 11's extracted layout | met |
| Lane window, every bit at SS and FF | worst setup 104.2 ps, hold 91.3 ps | same | met |
| SLVT at most 35% of cells | 2.7% | global route, run 13 | met |
| Routing on M1 to M7 | signals on M2 to M7 | flow settings and floorplan check | met |
| Static IR drop 3% per rail | 1.22% | sign-off, run 11 | met on the old RTL |
| DRC and LVS | pass (DRC on 68 of 336 windows) | sign-off, run 11 | met on the old RTL |
| Scan shift through eight chains | pass on the routed netlist | `make scan-sim`, run 9 | old RTL |
| Four-state reset simulation | pass on the RTL of 848fe42; pass on run 9's routed netlist | `make reset-sim`, `make reset-sim-netlist` (run 9) | met on the RTL; netlist of the new RTL not yet simulated |

Figures that rest on the SRAM's typical-only timing view or its power
estimate are estimates. Open work, in order: the ECO, fill and sign-off of
the new RTL's layout from a clean checkout, with the reset synchronizers'
tie net split after global placement; the
project's scripts on that database; `make views` on it; and the release.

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

The whole sign-off, which takes about four hours on 8 threads:

    make signoff NUM_CORES=8

It builds the layout to GDS, ECO included (`ECO=0` passes the routed database
on without it), runs the whole `signoff run`, and then the lane report, the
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
`make views-bad`, `make clock-report-bad`, and `make pin-table` for the
tables of the integration notes.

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
