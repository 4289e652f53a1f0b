Two-stream drain on the layout
==============================

Run: the flow of commit 9be2ce6 on the RTL of commit 848fe42 (the two-stream
drain), with 6 threads to global route and 8 for the detailed route, in a
clone of its own. The RTL adds 820 um2 of cells to the scan netlist, almost
all in the output stage's 16-beat FIFO and reorder buffers.

At 52% the core would need 34,001 um2 and the die about 34,700 um2, over the
outline goal of 34,000 um2. The floorplan therefore caps the die::

   floorplan: cells 10966.1 um2, macros 5617.9 um2 (8)
   floorplan: core of 34001 um2 at 52% capped to 32999 um2 by the outline goal
   floorplan: die 161.460 x 209.250 um (33786 um2), core 159.300 x 207.090 um
   floorplan: predicted utilization 51.3% at global placement, 51.5% placed, 53.6% routed

=============================  ======================
Figure                         Run 13
=============================  ======================
SS setup WNS at placement      +2.5 ps
clock tree, SS and FF          setup and hold met
global route, SS and FF        setup and hold met
slew pins at global route      3 at SS, 6 at FF
design area at global route    17,682 um2 (53.6%)
router violations              0
=============================  ======================

Global route used the new repair margins (30% slew, 20% capacitance, 20 ps
setup). The six pins over the slew limit all lie on one net: a single TIEHI
cell drove the set and data pins of the twelve reset synchronizer flops
across the die. The new gate stopped detailed routing on them, and this run
was routed with ``ROUTE_ANYWAY=1``. Giving each of those pins its own tie
cell in the floorplan (``repair_tie_fanout``) stopped the power grid stage on
PSM-0069, because the new tie cells are not yet placed when the grid checks
its connectivity. The split was taken out again, and it has to run after
global placement, which has not been tried.

The ECO stage (commit 76636d6, 8 threads) extracted the routed database
before its repairs. With the new global-route margins the detailed route
kept setup at both corners::

   eco_before: ss setup WNS 0.0 ps, TNS 0.0 ps, 0 failing endpoints
   eco_before: ss hold WNS 0.0 ps, TNS 0.0 ps, 0 failing endpoints
   eco_before: ff setup WNS 0.0 ps, TNS 0.0 ps, 0 failing endpoints
   eco_before: ff hold WNS -0.9 ps, TNS -2.2 ps, 3 failing endpoints
   eco_before: ss slew 2 pins over the limit on 1 nets
   eco: 37 new or resized cells, 37 placed anew, 134 beside them
   eco: 18 kept nets reach a pin on a router window edge
   eco: 489 nets to reroute

So the ECO had only the last picoseconds of FF hold and the tie net's slew
left to repair. It resized 1 cell and added 4 buffers and 20 hold buffers.
Its detailed route of the 489 nets took 17 minutes at 8 threads and left 0
violations. Its own extraction after the repairs, from the ECO log of this
run::

   eco_after: ss setup WNS 0.0 ps, TNS 0.0 ps, 0 failing endpoints
   eco_after: ss hold WNS 0.0 ps, TNS 0.0 ps, 0 failing endpoints
   eco_after: ff setup WNS 0.0 ps, TNS 0.0 ps, 0 failing endpoints
   eco_after: ff hold WNS 0.0 ps, TNS 0.0 ps, 0 failing endpoints
   eco_after: ss slew 0 pins over the limit on 0 nets
   eco_after: ff slew 3 pins over the limit on 1 nets
   eco: LVT 29729, RVT 57359, SLVT 2397 (2.7% of 89485 cells)

The finish stage repeated those four timing lines from its own extraction
and gave a design area of 17,685 um2 (54%). The three FF slew pins are still
on the TIEHI net (``rxb_reset_n`` and ``u_rxb_reset.first_stage``, 323.1 to
323.8 ps against 320 ps): buffering at the ECO cannot split a tie net. The split
moved to the start of the placement stage (commit 1ba8234), where it gave 12
TIEHI cells, one a load, on this run's global placement, with placed WNS
unchanged at +2.46 ps.

``signoff run`` (4 threads, commit 76636d6, 59 minutes) on this database
gave SIGNOFF FAIL with 26 checks passed and three failed::

   fail slew/func/FF: 3 pins over; worst rxb_reset_n$_DFF_PN0_/SETN 0.3238 ns (at most 0.32)
   fail slew/shift/FF: 3 pins over; worst rxb_reset_n$_DFF_PN0_/SETN 0.3238 ns (at most 0.32)
   fail pending/bench_cycles_per_repetition_single: nothing fails under the pending row
   figures: ... die_area_um2=33786 ... power_mw=100.2 ... setup_slack_ns=0.025603 hold_slack_ns=0.001448

The goals row had already been removed after that commit. The record check
also failed, because the figures of the new RTL and outline moved from run
11's recorded ones (die 33,786 against 31,069 um2, for example); this run
was not recorded. Slack, DRC (72 of 357 windows), LVS, IR drop, gate-level
simulation, equivalence and mutants passed. This run was used as a trial
only; run 15 is the clean run of record.
