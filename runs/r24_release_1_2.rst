Release 1.2: ECO with the hold mend and the rename fixed
=======================================================

Run: ``make rounding-eco`` with the ECO stage of commit 3a3babe (at its pinned 7
threads) on release 1.1's final database (run 20's checkpoints, whose inputs
are unchanged in content), then ``make signoff-rounding NUM_CORES=8
SIGNOFF_FLAGS="--record -j 11"``, which took release 1.1's database and the
ECO's as they were and ran sign-off, the worst paths, the model tests, the
vectors, the project's scripts and the views. The ECO took 43 minutes for two
rounds.

Cause and fix
-------------

Run 23 left one release 1.1 path into bank 4's SRAM at -1.1 ps of FF hold.
The stage's delay cell for start endpoints looked the SRAM pin up under the
timer's unescaped name, found nothing and skipped it. It now takes the
database pin from the timer's own pin, and releases the SRAM and the net from
``dont_touch`` for the insertion alone, since the database refuses to move a
pin of a kept cell (ODB-0370).

The first two tries of the fixed stage both stopped in the second round's
detailed route: one on ``rebuffer11384`` not found (DRT-0297), one on a
buffer without an access point (DRT-0073). Both cells had been renamed with
the ``eco_`` prefix after repair made them, and the router still knew them
by their first names. The stage now names the repair's cells after the last
detailed route. One of the two tries also started each isolation buffer at
BUFx2 and ran power recovery on the new cells in the first round, to bring
the routed utilization under 54%. After round 1 it stood at 54.03%, with
-60.9 ps of setup at SS, so the change was dropped.

This run's stage then converged in two rounds::

   eco_after_1: ss setup WNS -15.3 ps, TNS -69.2 ps, 11 failing endpoints
   eco_after_2: ss setup WNS 0.0 ps, TNS 0.0 ps, 0 failing endpoints
   eco_after_2: ff hold WNS 0.0 ps, TNS 0.0 ps, 0 failing endpoints
   eco_rounding: round 2 met setup and hold at SS and FF with no slew pin
   eco_rounding: 2615 cells added, 908 removed, 11443 nets rerouted

A second run of the same stage at 8 threads, started beside it, was at -33.5 ps after its
second round and was stopped. The detailed router's result depends on its
thread count, so ``flow/rounding.mk`` pins the stage at 7 threads.

=====================  ======  ===========
Size (signoff)         Run 24  Goal
=====================  ======  ===========
cells added            2,615   at most 2,800
cells removed          908     at most 1,984
cells resized, moved   0, 0    -
nets rerouted          10,687  at most 13,581
=====================  ======  ===========

Verdict
-------

``signoff run --release -j 7`` of ``signoff/prach_combiner_rounding.toml``,
after the pending rows of run 23 had been removed, on the same database::

   SIGNOFF PASS prach_combiner_rounding: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make signoff-rounding``'s own run (``--record -j 11``), before the rows
were removed, failed on them alone, as nothing failed under them any more::

   FAIL  slack        42 of 44 items passed, 616 s
         fail pending/hold/func/FF: nothing fails under the pending row prach_combiner_rounding:slack:hold/func/FF: remove the row
         fail pending/hold/shift/FF: nothing fails under the pending row prach_combiner_rounding:slack:hold/shift/FF: remove the row
   SIGNOFF FAIL prach_combiner_rounding (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed in both runs, ``frozen`` with 7 of 7 items (ports,
pins, pin order, outline, placement with the 908 removed cells as listed
exceptions, clock tree, and the list itself). The release run took 35
minutes at 7 threads beside the views.

Worst paths
-----------

From ``make worst-paths`` on this run's sign-off reports (slack in ps):

=====  ======  =====  ==========  ====================  ============================================  ============================================
Mode   Corner  Check  Slack (ps)  Clocks                Startpoint                                    Endpoint
=====  ======  =====  ==========  ====================  ============================================  ============================================
func   SS      setup  +10.2       core_clk to core_clk  ..._bank[5].u_bank_unit.slot_q[4]$_SDFF_PN0_  stream0_data[20]$_DFF_P_
func   SS      setup  +10.8       core_clk to core_clk  ..._bank[0].u_bank_unit.slot_q[7]$_SDFF_PN0_  stream1_data[14]$_DFF_P_
func   SS      setup  +11.2       core_clk to core_clk  ..._bank[5].u_bank_unit.slot_q[4]$_SDFF_PN0_  stream0_data[21]$_DFF_P_
func   SS      hold   +17.5       core_clk to core_clk  ...rser[0].u_parser.sample_gain[5]$_DFFE_PP_  g_pipe[0].u_rotate.s1_gain[6]$_DFF_P_
func   SS      hold   +18.6       core_clk to core_clk  ...rser[1].u_parser.sample_gain[5]$_DFFE_PP_  g_pipe[0].u_rotate.s8_q_gain[32]$_DFF_P_
func   SS      hold   +18.8       core_clk to core_clk  g_parser[0].u_parser.sample_q[2]$_DFF_P_      g_pipe[0].u_rotate.s2_xq[15]$_DFF_P_
func   TT      setup  +107.3      rxb_clk to rxb_clk    rxb_data[12]                                  rxb_pair[30]$_DFF_N_
func   TT      setup  +108.0      rxb_clk to rxb_clk    rxb_data[15]                                  rxb_pair[33]$_DFF_N_
func   TT      setup  +108.9      rxb_clk to rxb_clk    rxb_data[10]                                  rxb_pair[28]$_DFF_N_
func   TT      hold   +9.0        core_clk to core_clk  ...rser[0].u_parser.sample_gain[5]$_DFFE_PP_  g_pipe[0].u_rotate.s1_gain[6]$_DFF_P_
func   TT      hold   +9.4        core_clk to core_clk  ...rser[1].u_parser.sample_gain[5]$_DFFE_PP_  g_pipe[0].u_rotate.s8_q_gain[32]$_DFF_P_
func   TT      hold   +9.9        core_clk to core_clk  ...rser[1].u_parser.sample_gain[0]$_DFFE_PP_  g_pipe[0].u_rotate.s8_q_gain[19]$_DFF_P_
func   FF      setup  +112.3      rxb_clk to rxb_clk    rxb_data[12]                                  rxb_pair[30]$_DFF_N_
func   FF      setup  +112.9      rxb_clk to rxb_clk    rxb_data[15]                                  rxb_pair[33]$_DFF_N_
func   FF      setup  +113.6      rxb_clk to rxb_clk    rxb_data[10]                                  rxb_pair[28]$_DFF_N_
func   FF      hold   +1.3        core_clk to core_clk  ...r.g_bank[4].u_bank_unit.sum_q[16]$_DFF_P_  ...r.g_bank[4].u_bank_unit.u_bank_sram.u_ram
func   FF      hold   +1.9        core_clk to core_clk  u_ru_table.gain[4][1]$_DFFE_PP_               u_ru_table.gain[6][1]$_DFFE_PP_
func   FF      hold   +2.2        core_clk to core_clk  ...ank[5].u_bank_unit.pipe1_i_q[0]$_DFFE_PP_  ..._bank[5].u_bank_unit.slot_q[2]$_SDFF_PN0_
shift  SS      setup  +563.2      rxa_clk to rxa_clk    scan_in[6]                                    rxa_pair[18]$_DFF_N_
shift  SS      setup  +565.5      rxb_clk to rxb_clk    scan_in[7]                                    rxb_pair[18]$_DFF_N_
shift  SS      setup  +580.5      rxb_clk to rxb_clk    rxb_data[12]                                  rxb_pair[30]$_DFF_N_
shift  SS      hold   +17.5       core_clk to core_clk  ...rser[0].u_parser.sample_gain[5]$_DFFE_PP_  g_pipe[0].u_rotate.s1_gain[6]$_DFF_P_
shift  SS      hold   +18.6       core_clk to core_clk  ...rser[1].u_parser.sample_gain[5]$_DFFE_PP_  g_pipe[0].u_rotate.s8_q_gain[32]$_DFF_P_
shift  SS      hold   +18.8       core_clk to core_clk  g_parser[0].u_parser.sample_q[2]$_DFF_P_      g_pipe[0].u_rotate.s2_xq[15]$_DFF_P_
shift  TT      setup  +600.6      rxa_clk to rxa_clk    scan_in[6]                                    rxa_pair[18]$_DFF_N_
shift  TT      setup  +602.6      rxb_clk to rxb_clk    scan_in[7]                                    rxb_pair[18]$_DFF_N_
shift  TT      setup  +611.8      rxb_clk to rxb_clk    rxb_data[12]                                  rxb_pair[30]$_DFF_N_
shift  TT      hold   +9.0        core_clk to core_clk  ...rser[0].u_parser.sample_gain[5]$_DFFE_PP_  g_pipe[0].u_rotate.s1_gain[6]$_DFF_P_
shift  TT      hold   +9.4        core_clk to core_clk  ...rser[1].u_parser.sample_gain[5]$_DFFE_PP_  g_pipe[0].u_rotate.s8_q_gain[32]$_DFF_P_
shift  TT      hold   +9.9        core_clk to core_clk  ...rser[1].u_parser.sample_gain[0]$_DFFE_PP_  g_pipe[0].u_rotate.s8_q_gain[19]$_DFF_P_
shift  FF      setup  +621.3      rxa_clk to rxa_clk    scan_in[6]                                    rxa_pair[18]$_DFF_N_
shift  FF      setup  +623.0      rxb_clk to rxb_clk    scan_in[7]                                    rxb_pair[18]$_DFF_N_
shift  FF      setup  +630.5      rxa_clk to rxa_clk    rxa_data[13]                                  rxa_pair[31]$_DFF_N_
shift  FF      hold   +1.3        core_clk to core_clk  ...r.g_bank[4].u_bank_unit.sum_q[16]$_DFF_P_  ...r.g_bank[4].u_bank_unit.u_bank_sram.u_ram
shift  FF      hold   +1.9        core_clk to core_clk  u_ru_table.gain[4][1]$_DFFE_PP_               u_ru_table.gain[6][1]$_DFFE_PP_
shift  FF      hold   +2.2        core_clk to core_clk  ...ank[5].u_bank_unit.pipe1_i_q[0]$_DFFE_PP_  ..._bank[5].u_bank_unit.slot_q[2]$_SDFF_PN0_
=====  ======  =====  ==========  ====================  ============================================  ============================================

Before and after
----------------

=====================================  ==============================  ==============================
Figure                                 Run 20 (release 1.1)            Run 24 (release 1.2)
=====================================  ==============================  ==============================
setup, func SS / TT / FF               +18.6 / +107.3 / +112.3 ps      +10.2 / +107.3 / +112.3 ps
hold, func SS / TT / FF                +16.3 / +8.7 / +1.9 ps          +17.5 / +9.0 / +1.3 ps
shift, setup SS / hold FF              +563.2 / +1.9 ps                +563.2 / +1.3 ps
signoff clock skew                     55.5 ps                         63.6 ps
power, IR drop                         100.2 mW, 0.93%                 101.1 mW, 0.98% (6.8 mV)
cells placed, utilization              89,489, 53.6%                   91,196, 54.1%
wire length                            590,805 um                      630,014 um
=====================================  ==============================  ==============================

The worst setup path at SS runs from bank 5's slot register through the
drain multiplexer and the rounding addition to ``stream0_data[20]``
(+10.2 ps). *prach_combiner plan*, section Accumulate loop and one-cycle
paths, derives it. The worst FF hold path is the release 1.1 path into bank
4's SRAM that run 23 missed, now at +1.3 ps without a delay cell, because
this run's reroute left its neighbours elsewhere.

Project scripts
---------------

The scripts ran in ``make signoff-rounding`` on the ECO's database and the
patched RTL, except where the table says otherwise.

=================================  ==========================================================
Script                             Result
=================================  ==========================================================
lane report, SS and FF             PASS, worst setup 103.0 ps and hold 89.3 ps at SS, as in
                                   release 1.1
scan check                         PASS, 11,324 flops on 8 chains
scan shift simulation              PASS, 2,647 cycles through 8 chains, 0 mismatches
reset simulation, patched RTL      PASS, 4 scenarios
reset simulation, ECO netlist      PASS, 4 scenarios
clock report                       **FAIL**, pairwise ``core_clk`` skew 83.1 ps at SS over
                                   80 ps (74.5 ps in release 1.1), 63.0 ps at FF; insertion
                                   332.9 ps (317.0 ps)
gate report                        11 gates; the output stage's gate is 18.8 ps ahead of the
                                   ungated registers' mean (15.2 ps in release 1.1, same
                                   script on run 20's database)
floorplan check, routed            **FAIL** on utilization alone, 54.1% (54.15%); SLVT 3.6%
model tests, patched model         78 passed; the run inside make stopped because
                                   ``python3`` had no pytest, and passed when run again with
                                   ``PYTHON`` set to an environment that has it
vectors, patched copy              regenerated, equal to the committed ones
select proof                       PASS (``make rounding-select-proof``), and the bad input
                                   fails with a counterexample
views                              13 views, each read back (``make rounding-views``)
credit round trip, SS               PASS, 5.05 ns for both lanes against 5.9 ns
                                   (``make rounding-boundary``)
Liberty views against flat timing  **FAIL**, 22 of 30 groups outside 2 ps, worst
                                   ``m_axis_tready`` setup at SS, view optimistic by 26.6 ps
                                   (release 1.1: 26.3 ps), the missing OCV derate
=================================  ==========================================================

The clock report's worst pair is release 1.1's: bank 5's SRAM clock, late at
332.3 ps, against its ``sum_q[56]``, early at 249.2 ps (316.4 and 241.8 ps
in release 1.1). No tree cell changed, and the router rerouted 6 of the
tree's 1,510 nets (a comparison of the two DEFs' clock nets). Bank 5's gated
leaf net kept its wire but grew from 11.6 to 14.6 fF in extraction, as did
most clock nets in the centre channel, where the new cones' wires now run
beside them. Both misses stand in ``signoff/pending``.

Repeat in a fresh clone
-----------------------

``make rounding-eco NUM_CORES=8`` ran again in a fresh clone of commit
2f41886, from the same release 1.1 database. The patched copy and its
synthesis were made anew, and the netlist equalled run 24's byte for byte.
The stage then matched run 24 line for line through round 1's repair and
legalisation, but its list of nets to reroute held 11,440 nets against run
24's 11,441, and from there the two runs differ. The repeat met setup and
hold at SS and FF after round 1 and stopped there, with the same 2,615 cells
added and 908 removed, and the same list of exceptions. So the stage at 7
threads does not repeat run 24 exactly on this machine, and the figures above
belong to run 24's database. ``signoff run -j 14`` of the repeat's database in that clone
gave SIGNOFF PASS with 29 checks (the lock had nothing to compare there), at
+2.8 ps of setup at SS and +0.8 ps of hold at FF, 10,712 nets rerouted and
the same utilization (54.15%). Its project scripts were not run.

Layout
------

.. image:: images/r24_final.png

Cells are coloured by unit. The 2,615 cells that the ECO added are lime; most
lie in the channel at the centre of the macro field, beside the output stage.

Not run or not met
------------------

* The routed utilization is 54.1% (54.15%), over the specification's 52% + 2,
  and stands in ``signoff/pending``. The die is release 1.1's, which the ECO
  may not change, and the ECO adds 1,931 cone cells, 612 isolation buffers
  and 72 repair cells while it removes 908.
* The pairwise ``core_clk`` skew is 83.1 ps at SS, over 80 ps, and stands in
  ``signoff/pending``. Keeping new wires off the tree's nets would need a
  reroute that holds the clock nets' neighbourhood, which the stage does not
  have.
* The Liberty views miss the OCV derate, as release 1.1's do, and stand in
  ``signoff/pending``.
* ``make signoff-rounding`` has not run from a clean checkout. It ran on
  release 1.1's checkpoints and on the ECO's database from ``make
  rounding-eco`` in the same build folder.
