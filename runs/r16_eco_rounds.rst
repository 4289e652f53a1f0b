ECO in rounds and sign-off
==========================

Run: ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh clone at
commit d11e16c, with no pull during the run. The only flow change from run
15 (commit 1ba8234) is ``flow/eco.tcl``, which now repairs in up to three
rounds, each from the extraction of the round before. The synthesis,
floorplan, placement, clock tree, global route and detailed route
checkpoints were copied from run 15 into the empty build folder, since their
inputs are equal in content at both commits, and make ran the ECO, finish,
GDS, ``signoff run`` and the project's scripts.

Cause and fix
-------------

Run 15's ECO repaired 42 hold endpoints against the extraction of the routed
layout and rerouted 654 nets. Its own extraction afterwards left
``u_output.grouped_beat[69]`` 2.0 ps short of FF hold, an endpoint that the
repair had not touched, because the reroute moved its neighbours'
parasitics. The ECO now checks its own extraction and repairs again when
anything misses. Round 1 reproduced run 15 exactly (the same 49 cells, 654
nets and -2.0 ps). Round 2 resized or added 1 cell, rerouted 37 nets with 0
violations and met setup and hold::

   eco: round 1 left a worst slack of -1.987854 ps and 0 slew pins, repairing again
   eco: round 2
   eco: 1 new or resized cells, 1 placed anew, 6 beside them
   eco: 37 nets to reroute
   eco: detailed route left 0 violations
   eco_after: ff hold WNS 0.0 ps, TNS 0.0 ps, 0 failing endpoints
   eco: round 2 met setup and hold at SS and FF with no slew pin

The second round took about 20 minutes, most of it in the detailed router's
passes over the whole block. The congestion of this layout is that of run
15's global route (no overflow on any layer, M3 the fullest at 41.8%, see
*Clean run of the two-stream drain*).

=========================  ===========================  ========================
Figure (signoff)           Run 15, one ECO round        Run 16, two ECO rounds
=========================  ===========================  ========================
verdict                    SIGNOFF FAIL (slack)         SIGNOFF PASS
setup, func SS             +12.7 ps                     +12.7 ps
hold, func SS / TT / FF    +19.1 / +11.0 / -2.0 ps      +19.1 / +11.0 / +4.5 ps
hold, shift FF             -2.0 ps                      +4.5 ps
setup, shift SS            +563.0 ps                    +563.0 ps
slew, capacitance          pass                         pass
power at TT                100.2 mW                     100.2 mW
IR drop                    0.93% (6.5 mV)               0.93% (6.5 mV)
DRC, router violations     0, 0                         0, 0
placed cells               89,493                       89,494
=========================  ===========================  ========================

Sign-off
--------

``signoff run`` gave::

   SIGNOFF PASS prach_combiner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_cycles_per_repetition=475.3 bench_cycles_per_repetition_single=477.2 synth_cells=82877
     die_area_um2=33786 core_area_um2=32989 cell_area_um2=11905 wire_length_um=5.9097e+05 power_mw=100.2
     period_ns=0.9042 setup_slack_ns=0.012736 hold_slack_ns=0.004467 timed_endpoints=47770

The figures were written to ``runs/signoff.csv``. DRC ran on 72 of the die's
357 windows, as signoff draws them. LVS traced the metal and vias to the
cells' pins, since ASAP7 has no LVS deck here.

The project's scripts on the same database:

=====================================  =====================================================  ======
Script                                 Result                                                 State
=====================================  =====================================================  ======
lane report, SS / FF                   worst setup 103.5 / 112.7 ps, hold 90.0 / 110.0 ps     pass
scan check and shift simulation        8 chains (2,391 x 4, 528 x 2, 352 x 2), 0 mismatches   pass
reset simulation, RTL and netlist      four schedules each                                    pass
floorplan check, routed                53.6% (target 53.6 +/- 2), aspect 1.300, SLVT 2.7%     pass
clock report, ``core_clk`` skew        88.0 ps at SS, 65.8 ps at FF (target 80)               fail
clock report, global spread            54.9 ps at SS, 44.3 ps at FF (target 80)               pass
clock report, ``core_clk`` insertion   320.6 ps at SS (target 350)                            pass
clock report, lanes A / B at SS        insertion 65.6 / 62.3 ps, arrival spread 5.6 / 3.5     pass
                                       ps, data spread 4.7 / 5.8 ps (targets 120, 20, 30)
=====================================  =====================================================  ======

``make signoff`` therefore ended with an error, after every script had run.

Worst paths
-----------

From signoff's timing reports (``make worst-paths``), in picoseconds:

.. include:: r16_worst_paths.txt
   :literal:

Layout
------

.. image:: images/r16_final.png

What is open
------------

The pairwise ``core_clk`` skew misses its 80 ps target by 8.0 ps at SS. The
worst pair is ``u_output.fifo_q[10][33]``, late at 320.6 ps, against
``stream1_data[14]``, early at 232.7 ps, with no common path below the clock
pin. The cause is given in *Clean run of the two-stream drain*: the output
stage's FIFO is clocked through ``u_output.u_clock_gate``, which the tree
builder drives from a leaf buffer of the main tree, with five more levels
below it. signoff's own clock checks (skew 53.2 ps) and the global spread
without derates pass. The miss is listed in ``signoff/pending`` as a row of
the project's own. 
Three attempts were judged in scratch folders, with ``flow/cts.tcl``
changed as named and run on run 15's placement, at the clock tree, where
the script reads placement estimates (74.2 ps at SS as built):

====================================================  ==============  ===============
Attempt                                               Skew at SS      Global spread
====================================================  ==============  ===============
``clock_tree_synthesis -balance_levels``              74.2 ps         34.5 ps
all 11 clock gates driven one level higher            92.6 ps         54.4 ps
only ``u_output.u_clock_gate`` one level higher       74.2 ps         48.5 ps
====================================================  ==============  ===============

``-balance_levels`` is obsolete in the installed OpenROAD (CTS-0132), and the
tree came out identical. Moving every gate made the bank units' gated flops
early against their SRAMs. Moving only the output stage's gate took its FIFO
flops about 50 ps earlier, so that they became the earliest sinks at FF
(``u_output.fifo_q[14][62]`` at 156.5 ps); the worst pair stayed an SRAM
against its bank unit. Whether that brings the routed figure under 80 ps, or
overshoots, needs a routed and extracted run, which has not been made.

Not checked on this database: DRC outside signoff's 72 windows, LVS at
device level, antennas (the kit has none), and the credit round trip on the
layout.
