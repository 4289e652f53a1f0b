Release 1.1
===========

Release 1.1 is the commit that adds this record, tagged ``v1.1``. Its RTL,
constraints and flow equal in content those of commit 532b131, which built
run 19. It differs from release 1.0 in the clock tree stage only: three clock
gates are driven from one tree level higher, and the pairwise ``core_clk``
skew, open at release 1.0, is met. It also adds ``make gate-report`` and the
records of runs 18 and 19, and empties ``signoff/pending``, which at 532b131
still held the skew row of run 16.

In a fresh clone at that commit, ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` built run 19 (*Gated branches one level higher and
sign-off*), with the checkpoints of run 18 up to placement, whose inputs are
equal in content at 532b131 and cd2cd67. ``make views views-bad NUM_CORES=4``
then ran in the same clone on the final database. ``signoff run --release``
ran in a second clone at the same commit, beside the locked limits, on the
same build folder, with the ``runs/signoff.csv`` that run 19 had recorded.

Verdicts
--------

=================================  ==========================================
Run                                Verdict
=================================  ==========================================
``signoff run --record`` (run 19)  SIGNOFF PASS, 27 checks passed (the lock
                                   had nothing to judge in that clone)
``signoff run --release``          SIGNOFF PASS, 29 checks passed
project scripts                    all pass (``make signoff`` exited with 0)
``make views``                     13 views, each read back
``make views-bad``                 all 12 bad inputs rejected
=================================  ==========================================

The release run took 26 minutes beside the views::

   SIGNOFF PASS prach_combiner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Views
-----

``make views`` wrote 13 views into ``build/prach_combiner/views/`` and read
each back (19 minutes with 4 threads, ``make views-bad`` included)::

   check_views: PASS, prach_combiner is the only top cell, over 177 cells, 161.460 by 209.250 um
   check_views: PASS, prach_combiner.v links with 564375 cells, 474878 of them without a timing view, and 1206 ports
   check_views: PASS, obstructions on M1, M2, M3, M4, M5, M6, M7
   check_views: PASS, prach_combiner_logic.v links with 89497 cells, 0 of them without a timing view, and 1206 ports
   check_views: PASS, prach_combiner_ss.lib holds prach_combiner with 1860 timing arc sets
   check_views: PASS, prach_combiner_tt.lib holds prach_combiner with 1860 timing arc sets
   check_views: PASS, prach_combiner_ff.lib holds prach_combiner with 1860 timing arc sets
   check_views: PASS, prach_combiner_ss.spef annotates every net with a load, 1120 drivers without a load left out
   check_views: PASS, prach_combiner_tt.spef annotates every net with a load, 1120 drivers without a load left out
   check_views: PASS, prach_combiner_ff.spef annotates every net with a load, 1120 drivers without a load left out
   check_views: PASS, prach_combiner_func.sdc reads onto prach_combiner.v with every object found, 4 clocks
   check_views: PASS, prach_combiner_shift.sdc reads onto prach_combiner.v with every object found, 4 clocks
   check_views: PASS, prach_combiner_lanes.txt has 152 lane bit rows, 4 summaries and 4 spread lines
   bad_inputs: PASS, all 12 bad inputs rejected

The views are not committed, since ``make views`` rebuilds them from the
final database.

Open at release
---------------

Nothing in ``signoff/pending``. Not measured: DRC outside signoff's 72
windows, LVS at device level, antennas, the credit round trip on the layout,
and the fit of the Liberty views against a flat run of the block in a top.
The thinnest margins are FF hold (+1.9 ps), the pairwise skew (5.5 ps at SS)
and the grouped one-section rate (0.1 cycle).
