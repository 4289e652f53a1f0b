# prach_combiner

`prach_combiner` is the shared-cell PRACH combiner of an O-RAN fronthaul
multiplexer. It takes PRACH sections from up to 32 radio units over two
500 MHz DDR lanes, expands and rotates every sample by its radio unit's delay
phase ramp in two rotate pipes, and adds the sections of an occasion into one
of two slots held in eight 256x64 SRAMs. A complete or late occasion is
drained onto a 64-bit AXI4-Stream master and cleared behind the drain. A
528-bit downlink bus passes through on its own clock. The block is flat in
ASAP7 with `core_clk` at 1105.92 MHz.

![Routed design, flops coloured by unit](runs/images/r05_final.png)

The picture is run 5's routed design (`runs/r05_finish.rst`), drawn by
`scripts/layout_picture.py`: SRAMs in dark grey, bank units in red in the
channels between the facing macro pairs, pass-through stages in the west and
east strips, the output stage in the north band, pipe 0 in light blue and
pipe 1 in dark blue. Flops are coloured by unit and other cells are grey.

## Status

The design is not signed off. The RTL, the testbench, the constraints and
the flow to GDS are complete, and the first full layout has been routed and
checked by `signoff` (run 6): every layout check, DRC and LVS pass, and
slack stays open by a few picoseconds and clock and data slew on a few dozen
pins. That layout was
built from the RTL of commit 4281878, so the function and logic checks
(gate simulation, equivalence, RTL comparison, crossings) were not run on
it. The RTL is not frozen yet. Figures below name the commit and run that
made them; runs are described in `runs/`.

| Target (specification) | Measured | Source | State |
| --- | --- | --- | --- |
| Sustained rate, 480 cycles per repetition | 477.3 | bench `+test=workload`, commit 7de6871 | met |
| One-section occasions, 480 cycles per repetition | 847.8 | same run | open: one 839-cycle drain at a time |
| Bench, 12 runs, bit-exact packets | 12 of 12 pass | `signoff run --only lock,design,bench,coverage,mutants`, 7de6871 | met |
| Coverage, 90% of lines and branches | 100% and 100% | same run | met |
| Mutants, 26 of 30 and 14 of 20 | 26 of 30, 18 of 20 | same run | met |
| Cells, planned 48,000 (limit 96,000) | 77,262 | synthesis at 7de6871 | size corrected in the specification |
| `core_clk` setup at SS, placed | +10.5 ps | CI flow, c911deb | met |
| Setup at SS, routed and extracted | -9.3 ps on 2 endpoints | sign-off run 6 (RTL 4281878) | open: the first ECO stopped on DRT-1231 (run 7) |
| Hold at SS and FF, routed | -2.1 ps, -5.4 ps on 2 and 4 scan hops | sign-off run 6 | open: the first ECO stopped on DRT-1231 (run 7) |
| Shift mode setup and hold | +529 ps setup, -5.4 ps hold at FF | sign-off run 6 | hold open |
| Utilization 52%, aspect 1.3 | 52% at floorplan, 56.0% routed; 1.30 | runs 2 to 6 | met |
| `core_clk` skew 80 ps, insertion 350 ps | 158.6 ps, 449.6 ps at SS | clock report, run 3 | open |
| Lane insertion 120 ps | 208.4 ps (A), 313.7 ps (B) at SS | run 3 | open |
| Lane clock arrival spread 20 ps | 38.7 ps (A), 76.2 ps (B) at SS | run 3 | open |
| Lane data delay spread 30 ps | 27.2 ps (A), 59.1 ps (B) at SS | run 3 | lane A met, lane B open |
| Lane window, every bit at SS and FF | worst setup 91.9 ps, hold 28.5 ps | `make lane-report`, run 5 | met |
| Clock slew at registers, 60 ps at TT | 87.5 ps on lane B capture flops | sign-off run 6 | open |
| SLVT at most 35% of cells | 0.3% | run 5 | met |
| Routing on M1 to M7 | signals on M2 to M7 | sign-off run 6 | met |
| Static IR drop 3% per rail | 0.92% | sign-off run 6 | met |
| DRC and LVS | pass (DRC on 68 of 336 windows) | sign-off run 6 | met |
| Scan shift through eight chains | pass on the routed netlist | `make scan-sim`, run 5 | met |
| Four-state reset simulation | not written | | open |

The open items with their figures are listed in `signoff/pending`.

## Using the repository

The test command, which CI runs from a clean checkout:

    make ci

It regenerates the sine table and the bench vectors and checks that they are
unchanged, runs the reference model's tests, runs `signoff run
signoff/prach_combiner.toml --only lock,design,bench,coverage,mutants`,
runs the flow through placement, runs `signoff run --early` on the placed
database, and holds the placed design to the floorplan and scan targets with
`scripts/check_floorplan.tcl` and `scripts/check_scan.tcl`. It takes about 40
minutes on 8 threads.

Other targets: `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`,
`route`, `finish`, `eco`, `gds` (one checkpoint each under
`build/prach_combiner/`), `make picture`, `make scan-sim` (shifts a pattern
through every chain of the stitched netlist), `make clock-report`,
`make lane-report` (setup and hold of every lane bit at SS and FF, one
corner a session).

Required tools, as installed on the machine: Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, KLayout, Python 3 with pytest, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command,
which is the project's sign-off. Only `SIGNOFF PASS` from it counts as signed
off.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the review table (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module per file; `sine_table.sv` is generated by `scripts/gen_sine_table.py` |
| `sim/` | behavioural model of the `fakeram_256x64` SRAM |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/`, `tests/model/` | the Python reference model and its tests |
| `tests/cases/` | bench vectors, generated by `scripts/gen_cases.py` from the model |
| `tests/scan/` | the scan shift bench |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and the records of the runs that decided something |
