Release 1.2.1 attempts
======================

Release 1.2.1 is to close release 1.2's open rows on release 1.2's function:
the routed utilization (54.15%), the pairwise ``core_clk`` skew (82.8 ps at
SS), the Liberty views, which left out the OCV derate, and the thin FF hold
margin into bank 4's SRAM. The Liberty views are closed for both releases.
The ECO stage was reworked in eight trials, none of which finished its
second round, so release 1.2.1 has no database, and release 1.2 (commit
d7f5b85, run 25) remains the signed-off ECO release.

Runs
----

* Run 26, the trials of the reworked ECO stage, each at the stage's pinned 7
  threads in a working folder, on release 1.1's database of run 25 (equal to
  run 20's) with run 25's patched synthesis. The stage of each trial is in
  commit eb1bdaa or differs from it as the table says.
* Run 27, release 1.1 built in a fresh clone of commit 2fa3b6d from an empty
  build folder and an empty ``HOME`` (``make build/prach_combiner/6_final.gds
  NUM_CORES=8``, 74 minutes). Its synthesis, DEF and routed netlist equal run
  20's byte for byte, and its SS SPEF equals run 20's but for the date line.
  The clone was then brought to commit eb1bdaa, which changes no input of
  release 1.1's stages, and ``make views liberty-check liberty-check-bad
  NUM_CORES=2`` wrote its views with the new writer and checked them.
  A ``make signoff-rounding`` that was started in the same clone was stopped
  once the trials showed that its ECO stage would stop too.

Liberty views
-------------

``write_timing_model`` leaves every derate out: written with and without the
functional derate, its models were equal. ``flow/views.tcl`` now times each
arc of the model again in flat timing, with the derate and without it, in
the same session and on the same SPEF, and ``scripts/fold_derate.py`` shifts
each setup, hold and clock tree arc by the difference. Without the derate the
model and flat timing agree to 0.001 ps on all 2,472 input and clock arcs,
and the writer stops when an arc is off by more than 0.5 ps. The output
tables are the flat arrivals with the derate at the table's seven loads,
because the model counts the wire from the output buffer to the pin as a
capacitance alone. *prach_combiner integration*, section OCV derate in the
Liberty views, tells the top not to derate the block's instance again.

=============================  =========================================  =========================================
Check                          Release 1.1 (run 27's database)            Release 1.2 (a copy of run 25's database)
=============================  =========================================  =========================================
``make liberty-check``         PASS, every group within 2.0 ps at SS and  PASS, every group within 2.0 ps at SS
                               FF, widest pin -0.1 ps                     and FF (``make rounding-boundary``)
before, without the derate     26.3 ps optimistic (``m_axis_tready``      26.5 ps optimistic
                               setup at SS)
``make liberty-check-bad``     fails as it must, lane B falling-edge      fails as it must
                               setup 50.0 ps optimistic
``make views``                 13 views, each read back                   13 views, each read back
                                                                          (``make rounding-views``)
credit round trip              -                                          PASS, 5.05 ns for both lanes
=============================  =========================================  =========================================

The model step now takes about 6 minutes a corner at 4 threads, against 2
before, because the SPEF is read again at each output load.

ECO trials
----------

The placement of each start net's new loads decides both the area and the
routing. Run 25 hung all 612 start nets on a BUFx4f at the driver (71 um2).
After the sweep of the old cones, 319 of them keep no start load, 286 keep
start loads that had at least 75 ps of setup slack at SS before the edit, and
7 keep start loads with less.

===  ==============================================================  =====================================================
Try  Change                                                          Outcome
===  ==============================================================  =====================================================
A    the 319 nets without start loads feed their new loads           first placement 17,801.6 um2, 53.96% (run 25:
     directly, a BUFx2 on each of the other 293; stopped after the   17,862.9 um2, 54.15%); repair resized 183 cells,
     first placement                                                 against 1,052 in run 25
B    the 286 nets with slack feed their new loads directly as well,  round 1 after extraction -66.7 ps and 58 pins over
     and those nets are left free for repair                         the slew limit at SS; round 2 stopped with RSZ-3006,
                                                                     a buffer that repair inserted would have taken a
                                                                     kept load
C    B with the tree nets' spacing of D                              stopped in round 1 once B had stopped in round 2
D    those 286 nets stay kept, and hang their new loads on a         round 1 -94.5 ps, 75 slew pins; 28 shared nets to
     buffer after a round whose extraction finds one of their pins   buffer; 32 tree nets grown by more than 0.5 fF;
     over the slew limit or a load under 20 ps; a tree net grown     round 2 stopped with EST-0104, since the buffers
     by more than 0.5 fF gets double spacing and a reroute           went in by database edits
E    the later buffers go in through ``insert_buffer``               round 2 repaired setup to +5.0 ps on its estimate,
                                                                     then its detailed route stopped with DRT-1231 at
                                                                     bank 5's ``clear_address_q[12]/SI``
F    the spacing rule on M4 to M7 only; on DRT-1231 the pin's net    the same DRT-1231; the second detailed route in the
     is unrouted and the router runs again                           same session began with 20,795 violations and ended
                                                                     with 99, shorts between nets that the round had not
                                                                     touched among them
G    the retry taken out; the other signal nets of each spaced       the same DRT-1231 at the same pin
     tree net's sinks are rerouted with it
H    as G, with no tree net spaced                                   the same DRT-1231 at the same pin
===  ==============================================================  =====================================================

Trials D to H are equal up to their second round (same log lines through the
first extraction). The first round's routed database of G holds 17,780.4 um2,
53.90% of the core, and the second round added 28 BUFx2 buffers and 24 repair
buffers before its route stopped. So the area row would close with direct
start nets, but the stage does not yet reach a routed database. H shows that
the pin access failure does not come from the tree's reroute, which points
to the second round's new and resized cells. Its cause was not found.

The tree
--------

``scripts/clock_net_caps.py`` compares each clock net's extracted
capacitance in two layouts. Release 1.2 (run 25) against release 1.1 (run
20), both at SS::

   clknet_4_2__leaf_u_output.gated_clk                         9.37    13.20    +3.83
   clknet_2_1__leaf_u_accumulator.g_bank[5].u_bank_unit.gated_clk   11.55    15.36    +3.81
   clknet_1_0__leaf_core_clk                                  21.26    24.08    +2.82
   clknet_5_21_0_core_clk_regs                                20.52    23.26    +2.74
   delaynet_13_core_clk                                        3.61     5.71    +2.10
   clock_net_caps: total 3581.4 fF before, 3650.4 fF after, 39 nets grew by more than 0.5 fF, largest change +3.83 fF

The reworked stage measured the same growth in its first round (32 nets over
0.5 fF, bank 5's gated leaf net +3.18 fF, ``delaynet_14_core_clk`` +1.83
fF), so removing the isolation buffers alone does not keep the new wires off
the tree. No trial reached an extraction after the spaced tree nets were
rerouted, so the skew row stays open at run 25's 82.8 ps.

Hold at FF
----------

``scripts/hold_endpoints.tcl`` wrote release 1.1's FF hold slack of every
endpoint under 20 ps (8,047 endpoints, worst +1.92 ps at
``u_ru_table.gain[6][1]/SI``, run 27's database). The comparison with an ECO
(``make rounding-reports``) needs the list of rerouted nets, which the stage
now writes. No ECO has run since the list was added, so the comparison for
release 1.2 was not made, and run 25's +0.4 ps into bank 4's SRAM stands.

Not met or not run
------------------

* Release 1.2.1 has no routed database, so ``make signoff-rounding`` of it,
  its sign-off, its scripts and its before-and-after table were not run. The
  stage returned to release 1.2's (commit 2cda2bc), with only the list of
  rerouted nets added, which no full ECO run has written yet.
* Utilization and skew stay in ``signoff/pending`` with run 25's figures.
* The views give each clock-to-output arc its late figure, so a hold check at
  the top on the block's outputs is optimistic by up to 45.3 ps at FF
  (``rxb_ready``, run 25's database), as *prach_combiner integration* says.
