Clean run at one commit
=======================

Run: ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh clone at
commit 65c02a6, from an empty build folder, with no pull during the run, in a
clone beside the locked limits. Its RTL, constraints and flow equal those of
run 19 (532b131) in content, and the Makefile adds only ``make gate-report``.
The whole target took 1 h 51 min on 8 threads, beside other work on the
machine, and exited with 0.

Result
------

::

   SIGNOFF PASS prach_combiner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check passed here, which it could not judge in the clone of run 19.
Every project script passed, with the same figures as run 19.

Run 20 reproduced run 19. The stage logs of placement, clock tree, global
route and ECO are equal line for line, and so are the final DEF and the routed
netlist. The extracted SPEF differs only in its date line. signoff's 108
figures are equal but the RTL simulation's run time, and the recorded
``runs/signoff.csv`` is the same file. The views and the release bars of
run 19 (*Release 1.1*) therefore stand for this database as well. They were
not run again on it.

The before-and-after table sets run 16, the last run before the clock gate
moves, against runs 19 and 20:

=====================================  ==============================  ==============================
Figure                                 Run 16                          Runs 19 and 20
=====================================  ==============================  ==============================
setup, func SS / TT / FF               +12.7 / +107.7 / +112.7 ps      +18.6 / +107.3 / +112.3 ps
hold, func SS / TT / FF                +19.1 / +11.0 / +4.5 ps         +16.3 / +8.7 / +1.9 ps
pairwise ``core_clk`` skew, SS / FF    88.0 / 65.8 ps (fail)           74.5 / 58.1 ps (target 80)
global spread, SS / FF                 54.9 / 44.3 ps                  58.1 / 47.1 ps (target 80)
lane report, worst setup / hold        103.5 / 90.0 ps at SS           103.0 / 89.3 ps at SS
floorplan check                        53.6%, aspect 1.300, SLVT 2.7%  53.6%, aspect 1.300, SLVT 2.9%
``make signoff`` exit status           non-zero (clock report)         0
=====================================  ==============================  ==============================

Congestion
----------

Global route left no overflow on any layer, as in run 19:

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

Worst paths
-----------

From signoff's timing reports of this run (``make worst-paths``), in
picoseconds, equal to run 19's:

.. include:: r20_worst_paths.txt
   :literal:

Layout
------

The final layout is the DEF of run 19, drawn in *Gated branches one level
higher and sign-off*:

.. image:: images/r19_final.png

Not checked on this database: DRC outside signoff's 72 windows, LVS at
device level, antennas (the kit has none), and the credit round trip on the
layout.
