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
violation. Antenna rules were not checked after the reroute.

Sign-off of the ECO database (run 11)
-------------------------------------

The database was copied into run 9's clone as its ECO checkpoint, and
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` at commit 23933f3 ran
fill, the GDS and ``signoff run`` on it. The fill stage read setup and hold
met at SS and FF. signoff gave SIGNOFF FAIL, 25 passed, because slack and
electrical now pass in every item while signoff/pending still listed them::

   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row prach_combiner:electrical: remove the row
   FAIL  slack        42 of 43 items passed
         fail pending/*: nothing fails under the pending row prach_combiner:slack: remove the row
   OPEN  goals        1 of 2 items passed

Both rows have since been removed, so the one open item of that run is the
one-section rate goal. Its figures (``runs/signoff.csv``)::

   setup_slack_func_SS_ns 0.006067   setup_slack_func_TT_ns 0.108478   setup_slack_func_FF_ns 0.113495
   hold_slack_func_SS_ns  0.020209   hold_slack_func_TT_ns  0.011208   hold_slack_func_FF_ns  0.004542
   setup_slack_shift_SS_ns 0.565968  hold_slack_shift_FF_ns 0.004542
   power_mw 96.43   ir_drop_pct 1.215   drc_violations 0   router_violations 0
   utilisation_pct 55.28   clock_skew_ns 0.0523   clock_slew_ps 32.6

The project's scripts of that make had not finished when this record was
written, so the lane report, scan and reset simulations and clock report of
run 9 are the latest ones.
