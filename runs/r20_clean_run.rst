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

=====================================  ==================================
Figure                                 Runs 19 and 20
=====================================  ==================================
setup, func SS / TT / FF               +18.6 / +107.3 / +112.3 ps
hold, func SS / TT / FF                +16.3 / +8.7 / +1.9 ps
pairwise ``core_clk`` skew, SS / FF    74.5 / 58.1 ps (target 80)
global spread, SS / FF                 58.1 / 47.1 ps (target 80)
lane report, worst setup / hold        103.0 / 89.3 ps at SS
floorplan check                        53.6%, aspect 1.300, SLVT 2.9%
=====================================  ==================================

Worst paths, congestion and the layout picture are those of *Gated branches
one level higher and sign-off*.
