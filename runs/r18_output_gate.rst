Output stage's clock gate one level higher
==========================================

Run: ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh clone at
commit cd2cd67, from an empty build folder, on a new machine. The only change
from run 16 is in ``flow/cts.tcl``: after the tree is built, the output
stage's gate ``u_output.u_clock_gate.u_icg`` is driven from the net above the
leaf buffer that the tree builder hung it under::

   cts: u_output.u_clock_gate.u_icg moved from clknet_leaf_0_core_clk (below clkbuf_leaf_0_core_clk) to clknet_1_0__leaf_core_clk

The whole run, ``signoff run`` and the project's scripts included, took
1 h 52 min. Synthesis, floorplan and placement came out as in run 15 (the
clock tree stage read the same 74.2 ps as the trial on run 15's placement).

Result
------

``signoff run`` gave SIGNOFF PASS with 27 checks passed. The lock check had
nothing to judge, because the clone stood in a folder without the lock beside
it. Setup at SS was +24.8 ps and hold at FF +5.2 ps. Global route, detailed
route and the ECO's first extraction met setup and hold at SS and FF, and one
ECO round repaired four SS slew pins on two nets. Every project script passed
but the clock report::

   clock_report: core_clk ss: skew 81.9 ps with CRPR (target 80), u_accumulator.g_bank[5].u_bank_unit.read_data[63]$_DFF_P_/CLK late at 318.3 ps against stream0_data[63]$_DFF_P_/CLK early at 236.4 ps, common pin core_clk, CRPR 0.0 ps
   clock_report: core_clk ss: global spread 59.1 ps of late arrivals without derates (target 80), latest u_accumulator.g_bank[5].u_bank_unit.read_data[56]$_DFF_P_/CLK at 303.2 ps, earliest u_output.fifo_q[11][52]$_DFFE_PP_/CLK at 244.2 ps

The routed database before the ECO, with the ECO's own extraction, read
82.0 ps with the same pair. The output FIFO's flops, which were the latest
sinks of run 16, are now the earliest, and the worst pair moved to bank 5. ``make gate-report``
(``scripts/gate_report.tcl``) compares the mean late arrival of each gate's
registers at SS with that of the ungated registers of ``core_clk``. On the
clock tree stage's placement estimate and on the final extracted layout it
read:

==================  =========================  =========================
Gate                Clock tree, estimate (ps)  Final, extracted (ps)
==================  =========================  =========================
ungated mean        293.5                      278.1
rotate pipe 0       -5.7                       -0.6
rotate pipe 1       -4.7                       -6.9
banks 0 and 1       -1.9 / -3.4                +6.4 / +5.0
banks 2 and 3       -5.0 / -6.4                +1.4 / -1.5
banks 4 and 5       +5.3 / +4.9                +23.9 / +24.0
banks 6 and 7       -13.7 / -13.9              -3.4 / -5.5
output stage        -24.1                      -12.8
==================  =========================  =========================

The estimate puts the clock wires on M5 and reads the ungated tree 15 ps
slower than the extraction does, while the gated branches change little, so
the estimate hides a late gated branch. Banks 4 and 5 hang at the end of a
chain of four delay buffers (``delaybuf_6`` to ``delaybuf_9``) that the
builder added below ``clkbuf_leaf_0_core_clk``, and their flops arrive 24 ps
after the ungated mean.

Moving both gates to the net above ``delaybuf_9``, applied in the clock
report's hook to this run's routed database and its extraction (the moved
pins had no wire of their own), read 68.9 ps at SS, with the worst pair then
between ``bank_i[1]`` and bank 7's ``addend_i[1]``. That move is the next run.

==========================  =============  ============
Figure at SS                Run 16         Run 18
==========================  =============  ============
pairwise skew with CRPR     88.0 ps        81.9 ps
global spread, no derate    54.9 ps        59.1 ps
insertion                   320.6 ps       318.4 ps
setup / FF hold (signoff)   +12.7 / +4.5   +24.8 / +5.2
==========================  =============  ============

Not run on this database: ``make views``, ``make views-bad`` and
``signoff run --release``.
