Clean run of the two-stream drain
=================================

Run: ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh clone at
commit 1ba8234 (RTL of 848fe42, tie nets split after global placement), with
an empty build folder and no pull during the run. The flow took 1 h 52 min
from synthesis to GDS, ``signoff run`` 25 minutes and the project's scripts
14 minutes.

Stages
------

The floorplan is that of run 13 (die 161.46 x 209.25 um, 33,786 um2, capped
at the outline goal). The placement stage gave each load of the TIEHI net its
own tie cell::

   place: TIEHIx1_ASAP7_75t_L 12 cells, largest fanout 1
   place: core_clk setup WNS 2.46 ps, TNS 0.0 ps
   place: Design area 16962 um^2 51% utilization.

=============================  =============================  ============================
Stage                          Timing at SS and FF            Other
=============================  =============================  ============================
clock tree                     setup and hold met             17,617 um2
global route                   SS setup -2.5 ps (1 endpoint)  0 slew pins, 0 overflow,
                               FF hold -3.3 ps (29)           17,681 um2 (53.6%)
detailed route                 not timed                      0 violations in 36 min
ECO, before repair             FF hold -2.3 ps (10)           2 SS slew pins on one net
ECO, after repair and reroute  FF hold -2.0 ps (1)            0 slew pins, 0 violations
finish                         FF hold -2.0 ps (1)            17,685 um2 (54%)
=============================  =============================  ============================

Global route left no overflow on any layer:

=====  =========  =======  =====  ========
Layer  Resource   Demand   Usage  Overflow
=====  =========  =======  =====  ========
M2     713,884    283,234  39.7%  0
M3     974,073    407,010  41.8%  0
M4     746,425    122,442  16.4%  0
M5     770,474    74,909   9.7%   0
M6     547,830    115,636  21.1%  0
M7     554,132    2,186    0.4%   0
=====  =========  =======  =====  ========

The ECO resized 1 cell and added 6 buffers and 42 hold buffers from the
extraction of the routed layout, then rerouted 654 nets (13 min at 8
threads). Its own extraction afterwards found one FF hold endpoint short::

   eco_after: ff hold WNS -2.0 ps, TNS -2.0 ps, 1 failing endpoints
   eco_after: ss slew 0 pins over the limit on 0 nets

   Startpoint: packet_late$_SDFFE_PN0P_
   Endpoint: u_output.grouped_beat[69]$_SDFFE_PN0P_
        153.7  clock network delay at the launch flop (propagated)
        203.7  clock network delay at the capture flop
         -2.0  slack (VIOLATED)

The endpoint was not among the 42 that the ECO repaired. The reroute of the
repaired nets moved its neighbours' parasitics, and the ECO had no second
look at its own result.

Sign-off
--------

``signoff run`` gave SIGNOFF FAIL with 27 checks passed and one failed::

   FAIL  slack        40 of 42 items passed
         fail hold/func/FF: -0.001988 ns (at least 0), packet_late$_SDFFE_PN0P_/QN to u_output.grouped_beat[69]$_SDFFE_PN0P_/D; 1 of 23255 endpoints miss
         fail hold/shift/FF: -0.001988 ns (at least 0), the same endpoint
   figures: die_area_um2=33786 cell_area_um2=11905 power_mw=100.2 setup_slack_ns=0.012749 hold_slack_ns=-0.001988

Sign-off's hold figure equals the flow's to 0.1 ps. The electrical check,
which failed on the tie net in run 13, passed. The figures were recorded to
``runs/signoff.csv`` of that clone, and the file was not committed from this
run.

The project's scripts on the same database:

=====================================  =====================================================  ======
Script                                 Result                                                 State
=====================================  =====================================================  ======
lane report, SS / FF                   worst setup 103.5 / 112.7 ps, hold 94.1 / 110.0 ps     pass
scan check and shift simulation        8 chains (2,391 x 4, 528 x 2, 352 x 2), 0 mismatches   pass
reset simulation, RTL and netlist      four schedules each                                    pass
floorplan check, routed                53.6% (target 53.6 +/- 2), aspect 1.300, SLVT 2.7%     pass
clock report, ``core_clk`` skew        87.3 ps at SS, 65.0 ps at FF (target 80)               fail
clock report, global spread            54.3 ps at SS, 43.5 ps at FF (target 80)               pass
clock report, lane insertion/spreads   65.6 / 62.3 ps, arrival 5.6 / 3.5, data 4.7 / 5.8 ps   pass
=====================================  =====================================================  ======

The pairwise skew misses. Its worst pair is ``u_output.fifo_q[10][33]``, late
at 320.0 ps, against ``stream1_data[14]``, early at 232.6 ps, with no common
path below the clock pin. The output stage's 16-beat FIFO sits behind
``u_output.u_clock_gate``, and the tree builder hung that gate below a leaf
buffer of the main tree (``clkbuf_leaf_0_core_clk``, 52 ps), then built five
more levels under it. Its flops therefore arrive about 60 ps after the
ungated flops that they exchange data with. Run 11, whose output stage had no
FIFO, read 70.1 ps. The global spread without derates, the insertion and
signoff's own clock checks (skew 52.6 ps) pass.

``clock_tree_synthesis -balance_levels`` was tried on this run's placement in
a scratch folder: the installed OpenROAD reports the option as obsolete
(CTS-0132), and the tree came out identical. Two trials that drive clock gates
from one level higher in the main tree are in *ECO in rounds and sign-off*.

Worst paths
-----------

From signoff's timing reports (``make worst-paths``), in picoseconds:

.. include:: r15_worst_paths.txt
   :literal:
