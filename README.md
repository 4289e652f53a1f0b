# prach_combiner

`prach_combiner` is the shared-cell PRACH combiner of an O-RAN fronthaul
multiplexer. It takes PRACH sections from up to 32 radio units over two
500 MHz DDR lanes, expands and rotates every sample by its radio unit's delay
phase ramp in two rotate pipes, and adds the sections of an occasion into one
of two slots held in eight 256x64 SRAMs. A complete or late occasion is
drained onto a 64-bit AXI4-Stream master and cleared behind the drain. A
528-bit downlink bus passes through on its own clock. The block is flat in
ASAP7 with `core_clk` at 1105.92 MHz.

![Routed design, cells coloured by unit](runs/images/r19_final.png)

The picture is the final layout of run 19 (`runs/r19_gate_balance.rst`), drawn
by `scripts/layout_picture.py` with a legend of the unit colours: SRAMs in
dark grey, bank units in the channels between the facing macro pairs,
pass-through stages in the west and east strips, the output stage in the
north band, the two rotate pipes in blue and the lane logic at the south
edge. Cells whose names do not show their unit are grey.

## Status

The design is signed off. A `make signoff` of commit 532b131 (run 19) gave
SIGNOFF PASS, with 27 checks passed in both modes (`func` and `shift`) at SS,
TT and FF, and every project script passed on the same database, so the
target exited with 0. `signoff run --release` on that build, from a clone
beside the locked limits, gave SIGNOFF PASS with 29 checks, the lock and the
record included. `signoff/pending` is empty.

A clean `make signoff` from an empty build folder at commit 65c02a6 (run 20),
whose RTL, constraints and flow equal 532b131's in content, reproduced run 19:
the same DEF, routed netlist and signoff figures, SIGNOFF PASS with 28 checks
(the lock included), and every project script passing (`runs/r20_clean_run.rst`).

Run 19 took its stages up to placement from run 18, a `make signoff` of
commit cd2cd67 in a fresh clone from an empty build folder, because their
inputs are equal in content at both commits. Run 18 passed signoff but missed
the pairwise `core_clk` skew at 81.9 ps. The clock tree stage now drives three
clock gates (the output stage's and those of banks 4 and 5) from one tree
level higher, which took the skew to 74.5 ps (`runs/r18_output_gate.rst`,
`runs/r19_gate_balance.rst`).

The RTL changed after the freeze at 7de6871, for a written reason: the
one-section goal failed at 847.8 cycles a repetition (run 11), because an
ungrouped occasion drained on one stream, one subcarrier a cycle. Ungrouped
occasions now drain on both streams, two subcarriers a cycle, with the fixes
of a second design review (D1 to D6 in `doc/design_review.rst`). The new RTL
freeze is declared at commit 848fe42.

Release 1.1, tagged `v1.1`, is the commit that adds its record. Its RTL,
constraints and flow equal in content those of commit 532b131, whose `make
signoff` (run 19), `make views` and `signoff run --release` ran on one build
folder. Its record is `runs/release_1_1.rst`. Release 1.0 (d11e16c, run 16)
had the pairwise skew open at 88.0 ps. The README's figures come from run 19
(equal in run 20) unless a row names another run.

| Target (specification) | Measured (run 19 unless named) | Source | State |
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
| Setup, `func` at SS / TT / FF | +18.6 / +107.3 / +112.3 ps | signoff slack | met |
| Hold, `func` at SS / TT / FF | +16.3 / +8.7 / +1.9 ps | signoff slack | met, 1.9 ps of margin at FF |
| `shift` mode, setup at SS / hold at FF | +563.2 / +1.9 ps | signoff slack | met |
| Slew and capacitance within Liberty's limits | 0 pins | signoff electrical | met |
| `core_clk` skew 80 ps, pairs with CRPR | 74.5 ps at SS, 58.1 ps at FF (88.0 at SS in run 16) | `scripts/clock_report.tcl` | met (signoff's own skew figure: 55.5 ps) |
| `core_clk` global spread, no derate | 58.1 ps at SS, 47.1 ps at FF | same | met |
| `core_clk` insertion 350 ps | 317.0 ps at SS | same | met |
| Lane insertion 120 ps, arrival spread 20 ps, data spread 30 ps | 66.5 / 61.5, 5.6 / 3.5, 4.4 / 5.7 ps at SS (A / B) | same | met |
| Lane window, every bit at SS and FF | worst setup 103.0 ps, hold 89.3 ps | `make lane-report` | met |
| SLVT at most 35% of cells | 2.9% | floorplan check | met |
| Routing on M1 to M7 | signals on M2 to M7 | signoff routing, floorplan check | met |
| Static IR drop 3% per rail | 0.93% (6.5 mV) | signoff ir | met |
| DRC and LVS | pass (DRC on 72 of 357 windows) | signoff drc, lvs | met |
| Scan shift through eight chains | pass on the routed netlist, 0 mismatches | `make scan-sim` | met |
| Four-state reset simulation | pass on the RTL and the routed netlist | `make reset-sim`, `make reset-sim-netlist` | met |
| Hand-off views | 13 views, each read back into its tool; 12 bad inputs rejected | `make views`, `make views-bad` on run 19's database | met |
| Release bars | SIGNOFF PASS, 29 checks passed (lock and record included) | `signoff run --release` on run 19's build | met |

Figures that rest on the SRAM's typical-only timing view or its power
estimate are estimates. Thin margins: FF hold is +1.9 ps (two registers of
the radio unit table), the pairwise skew has 5.5 ps at SS, and the grouped
one-section rate 0.1 cycle. The three moved clock gates are named in
`flow/cts.tcl`, and the stage stops with an error if the tree builder no
longer drives them from a buffer, so a change of the RTL or the floorplan
needs the gates measured again (`make gate-report`). Not checked: DRC outside
signoff's windows, LVS at device level (no deck), antennas (no rules in the
kit), the credit round trip on the layout, and the Liberty views against a
flat run.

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
