Release 1.0
===========

Release 1.0 is commit d11e16c, tagged ``v1.0``. In a fresh clone at that
commit, ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` built run 16
(*ECO in rounds and sign-off*), then ``make views NUM_CORES=4`` built the
hand-off views from its final database, and ``signoff run --release`` applied
the release bars to the same build. The clone's build folder held the
checkpoints of run 15 up to detailed route, whose inputs are equal in content
at d11e16c and 1ba8234.

Verdicts
--------

=================================  ==========================================
Run                                Verdict
=================================  ==========================================
``signoff run --record`` (run 16)  SIGNOFF PASS, 28 checks passed
``signoff run --release``          SIGNOFF PASS, 29 checks passed
project scripts                    all pass but the clock report
                                   (pairwise ``core_clk`` skew 88.0 ps at SS
                                   against 80)
``make views``                     13 views, each read back
=================================  ==========================================

The release run applied the release bars and compared the figures with those
that run 16 had just recorded, so the record check passed as well::

   SIGNOFF PASS prach_combiner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It ran for 34 minutes with 6 cores, beside ``make views``. The pairwise skew
is a target of the project's clock report, which signoff does not judge, so
the release bars did not see it. It is listed below and in the README.

Views
-----

``make views`` (18 minutes with 4 threads) wrote 13 views into
``build/prach_combiner/views/`` and read each back::

   check_views: PASS, prach_combiner is the only top cell, over 166 cells, 161.460 by 209.250 um
   check_views: PASS, prach_combiner.v links with 564393 cells, 474891 of them without a timing view, and 1206 ports
   check_views: PASS, obstructions on M1, M2, M3, M4, M5, M6, M7
   check_views: PASS, prach_combiner_logic.v links with 89502 cells, 0 of them without a timing view, and 1206 ports
   check_views: PASS, prach_combiner_ss.lib holds prach_combiner with 1860 timing arc sets
   check_views: PASS, prach_combiner_tt.lib holds prach_combiner with 1860 timing arc sets
   check_views: PASS, prach_combiner_ff.lib holds prach_combiner with 1860 timing arc sets
   check_views: PASS, prach_combiner_ss.spef annotates every net with a load, 1120 drivers without a load left out
   check_views: PASS, prach_combiner_func.sdc reads onto prach_combiner.v with every object found, 4 clocks
   check_views: PASS, prach_combiner_shift.sdc reads onto prach_combiner.v with every object found, 4 clocks
   check_views: PASS, prach_combiner_lanes.txt has 152 lane bit rows, 4 summaries and 4 spread lines
   views: 13 views in build/prach_combiner/views, each read back

The TT and FF SPEF lines read as the SS one. ``make views-bad``, which shows
each readback rejecting a bad input, was not run again on this database; it
last passed on run 11's. The views are not committed, since ``make views``
rebuilds them from the final database.

README against the run
----------------------

Each row of the README's table was compared with run 16's ``report.json``,
its script logs and the views' logs. The rows that name another source are
the grouped and two-on-one-lane bench rates (bench runs on 848fe42, which
signoff's bench figures do not carry). Nothing else differed.

Open at release
---------------

* The pairwise ``core_clk`` skew, 88.0 ps at SS against 80 ps (65.8 ps at
  FF), from the output stage's gated clock tree. It is the one row of
  ``signoff/pending`` after the release commit.
* Not measured: DRC outside signoff's 72 windows, LVS at device level,
  antennas, the credit round trip on the layout, and the fit of the Liberty
  views against a flat run of the block in a top.
