# prach_combiner

`prach_combiner` is the shared-cell PRACH combiner of an O-RAN fronthaul
multiplexer. It takes PRACH sections from up to 32 radio units over two
500 MHz DDR lanes, expands and rotates every sample by its radio unit's delay
phase ramp in two rotate pipes, and adds the sections of an occasion into one
of two slots held in eight 256x64 SRAMs. A complete or late occasion is
drained onto a 64-bit AXI4-Stream master and cleared behind the drain. A
528-bit downlink bus passes through on its own clock. The block is flat in
ASAP7 with `core_clk` at 1105.92 MHz.

![Routed design, flops coloured by unit](runs/images/r09_final.png)

The picture is the routed design of run 9 (`runs/r09_clean_signoff.rst`),
drawn by `scripts/layout_picture.py`: SRAMs in dark grey, bank units in red in
the channels between the facing macro pairs, pass-through stages in the west
and east strips, the output stage in the north band, the two rotate pipes in
blue and the lane logic at the south edge. Flops are coloured by unit and
other cells are grey.

## Status

The design is not signed off. The RTL has been frozen since commit 7de6871:
from there on, an RTL change needs a reason from a report, a review or a
failing test. No run since asked for one. The clock gates are swapped to an
SLVT cell in the clock tree stage, not in the RTL.

One whole `make signoff` has run from a clean checkout (run 9). Its clone
was pulled from commit 2c33277 up to 60d6aaa while it ran, and every stage
whose script changed was run again, so its databases are those that 60d6aaa
builds with `ECO=0`. Its ECO stopped on DRT-1231, and `signoff` gave SIGNOFF
OPEN with slack (-39.8 ps setup at SS), slew (167 pins) and the one-section
rate goal open. The ECO now reroutes the whole block after its repairs. Run
on run 9's routed database with 4 threads (run 10), then filled and signed
off in the same clone at commit 23933f3 (run 11), it passed slack and
electrical in every item: 25 checks passed and the one-section rate goal is
the only open item. That verdict read SIGNOFF FAIL, because signoff/pending
still listed slack and electrical; both rows have since been removed. make
runs the ECO with 8 threads, and that run has not been made yet. Figures
below are from run 11 where it measured them, and from run 9 otherwise.

| Target (specification) | Measured | Source | State |
| --- | --- | --- | --- |
| Sustained rate, 480 cycles per repetition | 477.3 | bench `+test=workload`, run 11 | met |
| One-section occasions, 480 cycles per repetition | 847.8 | same run | open: one 839-cycle drain at a time |
| Bench, 12 runs, bit-exact packets | all pass on the RTL (18 of 18 items) and on both netlists (24 of 24) | sign-off, run 11 | met |
| Coverage, 90% of lines and branches | 100% and 100% | sign-off, run 9 | met |
| Mutants, 85% of 30 and 70% of 20 | 86.7% and 90% | sign-off, run 9 | met |
| Cells, planned 48,000 (limit 96,000) | 77,254 synthesized | run 9 | size corrected in the specification |
| Setup at SS, routed and extracted | +6.1 ps (-39.8 ps in run 9 without the ECO) | sign-off, run 11 | met |
| Setup at TT and FF | +108.5 ps, +113.5 ps | sign-off, run 11 | met |
| Hold at SS, TT and FF | +20.2 ps, +11.2 ps, +4.5 ps | sign-off, run 11 | met |
| Shift mode setup and hold | +566.0 ps setup at SS, +4.5 ps hold at FF | sign-off, run 11 | met |
| Slew within Liberty's limits | no pin over (167 in run 9 without the ECO) | sign-off, run 11 | met |
| Utilization 52% | 53% placed, 55.3% routed | `make check-final`, run 9 | open on the routed layout |
| Aspect 1.3 tall to 1 wide | 1.30 | `make check-final`, run 9 | met |
| `core_clk` skew 80 ps | 83.5 ps at SS, 53.9 ps at FF | `make clock-report-final`, run 9 | open at SS |
| `core_clk` insertion 350 ps | 313.1 ps at SS | same | met |
| Lane insertion 120 ps | 63.6 ps (A), 64.8 ps (B) at SS | same | met |
| Lane clock arrival spread 20 ps | 5.5 ps (A), 4.1 ps (B) at SS | same | met |
| Lane data delay spread 30 ps | 4.9 ps (A), 6.0 ps (B) at SS | same | met |
| Lane window, every bit at SS and FF | worst setup 107.5 ps, hold 88.7 ps | `make lane-report`, run 9 | met |
| Clock slew at registers, 60 ps at TT | 32.6 ps | sign-off, run 11 | met |
| SLVT at most 35% of cells | 2.5% | `make check-final`, run 9 | met |
| Routing on M1 to M7 | signals on M2 to M7 | sign-off and `make check-final`, run 9 | met |
| Static IR drop 3% per rail | 1.22% | sign-off, run 11 | met |
| Power | 96.4 mW (SRAMs 49.0 mW in run 9, an estimate) | sign-off, run 11 | recorded |
| DRC and LVS | pass (DRC on 68 of 336 windows) | sign-off, run 11 | met |
| Scan shift through eight chains | pass on the routed netlist | `make scan-sim`, run 9 at commit 1323ef2 | met |
| Four-state reset simulation | pass on the RTL and the routed netlist | `make reset-sim reset-sim-netlist`, run 9 at 1323ef2 | met |

Figures that rest on the SRAM's typical-only timing view or its power
estimate are estimates. The scan and reset simulations of the netlist first
stopped at compile in run 9, because the swapped clock gate had no model.
They passed on the same netlist once commit 1323ef2 added it.

## Using the repository

The test command, which CI runs from a clean checkout:

    make ci

It regenerates the sine table and the bench vectors and checks that they are
unchanged, runs the reference model's tests, runs the four-state reset
simulation on the RTL and on a copy with one reset removed (which must fail),
runs `signoff run signoff/prach_combiner.toml --only
lock,design,bench,coverage,mutants`, runs the flow through placement, runs
`signoff run --early` on the placed database, and holds the placed design to
the floorplan and scan targets with `scripts/check_floorplan.tcl` and
`scripts/check_scan.tcl`. It takes about 40 minutes on 8 threads.

The whole sign-off, which takes about three hours on 8 threads:

    make signoff NUM_CORES=8

It builds the layout to GDS, ECO included (`ECO=0` passes the routed database
on without it), runs the whole `signoff run`, and then the lane report, the
scan check and shift simulation, the reset simulation on the RTL and the
routed netlist, the clock report on the extracted layout and
`scripts/check_floorplan.tcl` on the routed layout. It fails if any of them
fails. Add `SIGNOFF_FLAGS=--record` to write `runs/signoff.csv`.

Other targets: `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`,
`route`, `eco`, `finish`, `gds` (one checkpoint each under
`build/prach_combiner/`), `make picture`, `make clock-report` (on the tree,
from placement parasitics), `make lane-report` (setup and hold of every lane
bit at SS and FF, one corner a session).

Required tools, as installed on the machine: Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog 13, KLayout, Python 3 with pytest, the ASAP7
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
| `tests/reset/` | the four-state reset bench, its Icarus syntax patch and the bad input |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and the records of the runs that decided something |
