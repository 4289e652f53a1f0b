Gated branches one level higher and sign-off
============================================

Run: ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh clone at
commit 532b131, with no pull during the run. The only flow change from run 18
(commit cd2cd67) is ``flow/cts.tcl``. The synthesis, floorplan and placement
checkpoints were copied from run 18 into the empty build folder, since their
inputs are equal in content at both commits, and make ran the clock tree and
every later stage, ``signoff run`` and the project's scripts (1 h 44 min).

Cause and fix
-------------

Run 18 took the output stage's gate one level higher and left 81.9 ps of
pairwise skew, between the gated flops of bank 5 and an ungated flop of the
drain (*Output stage's clock gate one level higher*). The tree builder hangs
the gates of banks 4 and 5 at the end of a chain of four delay buffers, and on
the extracted layout their flops arrived 24 ps after the ungated mean, while
the placement estimate at the clock tree had shown only 5 ps. The clock tree
stage now drives both gates from the net above the last delay buffer, which
is then left without a load and removed::

   cts: u_output.u_clock_gate.u_icg moved from clknet_leaf_0_core_clk (below clkbuf_leaf_0_core_clk) to clknet_1_0__leaf_core_clk
   cts: u_accumulator.g_bank[4].u_bank_unit.u_clock_gate.u_icg moved from delaynet_9_core_clk (below delaybuf_9_core_clk) to delaynet_8_core_clk
   cts: u_accumulator.g_bank[5].u_bank_unit.u_clock_gate.u_icg moved from delaynet_9_core_clk (below delaybuf_9_core_clk) to delaynet_8_core_clk
   cts: delaybuf_9_core_clk has no load left and is removed

``make gate-report`` on the final extracted layout, as offsets of each gate's
mean register arrival from the ungated mean at SS:

==================  =============  ============
Gate                Run 18 (ps)    Run 19 (ps)
==================  =============  ============
ungated mean        278.1          280.3
rotate pipe 0 / 1   -0.6 / -6.9    +0.6 / -8.8
banks 0 and 1       +6.4 / +5.0    +7.1 / +6.9
banks 2 and 3       +1.4 / -1.5    -0.9 / -3.6
banks 4 and 5       +23.9 / +24.0  +4.2 / +2.8
banks 6 and 7       -3.4 / -5.5    -6.0 / -7.4
output stage        -12.8          -15.2
==================  =============  ============

Stages
------

Global route left no overflow and read -1.1 ps of SS setup on 3 endpoints,
which detailed route recovered. The ECO's first extraction of the routed
layout found one FF hold endpoint 0.5 ps short and two SS slew pins on one
net. One round resized or added 34 cells, rerouted 637 nets with 0 violations
and met setup, hold and slew at SS and FF.

=====  =========  =======  ======  ========
Layer  Resource   Demand   Usage   Overflow
=====  =========  =======  ======  ========
M2     713,886    283,542  39.7%   0
M3     974,073    406,038  41.7%   0
M4     746,425    121,295  16.3%   0
M5     770,474    73,552   9.6%    0
M6     547,830    116,702  21.3%   0
M7     554,132    1,805    0.3%    0
=====  =========  =======  ======  ========

Sign-off
--------

``signoff run`` gave::

   SIGNOFF PASS prach_combiner: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to judge in that clone, which stood in a folder
without the lock beside it. ``signoff run --release`` in a clone at the same
commit beside the lock, on the same build folder, is in *Release 1.1*.

=========================  ==============  ==============  ==============
Figure                     Run 16          Run 18          Run 19
=========================  ==============  ==============  ==============
signoff verdict            PASS (28)       PASS (27)       PASS (27)
setup, func SS             +12.7 ps        +24.8 ps        +18.6 ps
hold, func SS / TT / FF    +19.1 / +11.0   +14.1 / +7.4    +16.3 / +8.7
                           / +4.5 ps       / +5.2 ps       / +1.9 ps
setup, shift SS            +563.0 ps       +563.3 ps       +563.2 ps
power at TT                100.2 mW        100.2 mW        100.2 mW
IR drop                    0.93%           0.93%           0.93% (6.5 mV)
placed cells               89,494          89,465          89,489
pairwise skew, SS / FF     88.0 / 65.8 ps  81.9 / 54.8 ps  74.5 / 58.1 ps
global spread, SS / FF     54.9 / 44.3 ps  59.1 / 41.3 ps  58.1 / 47.1 ps
insertion, SS              320.6 ps        318.4 ps        317.0 ps
=========================  ==============  ==============  ==============

The project's scripts on the same database all passed, so ``make signoff``
exited with 0:

=====================================  =====================================================  ======
Script                                 Result                                                 State
=====================================  =====================================================  ======
lane report, SS / FF                   worst setup 103.0 / 112.3 ps, hold 89.3 / 109.7 ps     pass
scan check and shift simulation        8 chains (2,391 x 4, 528 x 2, 352 x 2), 0 mismatches   pass
reset simulation, RTL and netlist      four schedules each                                    pass
floorplan check, routed                53.6% (target 53.6 +/- 2), aspect 1.300, SLVT 2.9%     pass
clock report, ``core_clk`` skew        74.5 ps at SS, 58.1 ps at FF (target 80)               pass
clock report, global spread            58.1 ps at SS, 47.1 ps at FF (target 80)               pass
clock report, ``core_clk`` insertion   317.0 ps at SS (target 350)                            pass
clock report, lanes A / B at SS        insertion 66.5 / 61.5 ps, arrival spread 5.6 / 3.5     pass
                                       ps, data spread 4.4 / 5.7 ps (targets 120, 20, 30)
=====================================  =====================================================  ======

The worst pair is now bank 5's SRAM clock, late at 316.4 ps, against the
bank unit's ``sum_q[56]``, early at 241.8 ps. The margin is 5.5 ps at SS.
FF hold is the thinnest figure of sign-off, +1.9 ps between two registers of
the radio unit table.

Worst paths
-----------

From signoff's timing reports (``make worst-paths``), in picoseconds:

.. include:: r19_worst_paths.txt
   :literal:

Layout
------

.. image:: images/r19_final.png

Not checked on this database: DRC outside signoff's 72 windows, LVS at
device level, antennas (the kit has none), and the credit round trip on the
layout.
