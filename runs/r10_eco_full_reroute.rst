ECO with a whole-block reroute
==============================

Run: ``flow/eco.tcl`` of commit 60d6aaa with 4 threads on run 9's routed
database (``5_route.odb`` of the clean checkout). make runs it with 8
threads, so this database is not the one that ``make`` rebuilds, and its
figures come from the ECO's own extraction, not from sign-off.

In run 9 the ECO unrouted only the nets of changed cells and of their
neighbours, and the router stopped on DRT-1231. This version makes the same
repairs, then removes every signal wire and routes the whole block again
from the kept guides, so that the router picks every access point afresh.

The repairs::

   [INFO RSZ-0034] Found 31 slew violations.
   [INFO RSZ-0039] Resized 5 instances.
   [INFO RSZ-0038] Inserted 36 buffers in 31 nets.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco: 50 new or resized cells, 50 placed anew
   eco: 83431 nets to reroute

The detailed route converged in eight iterations (18,928, 2,306, 1,576, 72,
5, 1, 1 and 0 violations) in 65 minutes. The whole stage took 80 minutes.

=======================  =======================  ===================
Figure                   Before (run 9, routed)   After the ECO
=======================  =======================  ===================
SS setup WNS, TNS        -39.8 ps, -184.0 ps      0.0 ps, 0 ps
SS hold WNS              0.0 ps                   0.0 ps
FF setup WNS             0.0 ps                   0.0 ps
FF hold WNS              0.0 ps                   0.0 ps
slew pins over, SS / FF  167 / 169                0 / 0
router violations        0                        0
cells (LVT, RVT, SLVT)   27031, 54100, 2111       27052, 54123, 2112
=======================  =======================  ===================

The setup and slew misses that run 9 left open are repaired, with no router
violation. Fill, sign-off and the project's scripts have not run on this
database. Antenna rules were not checked after the reroute.
