Size at the requirements' figure, and the clock and lane verdicts
=================================================================

Run 28 judges both releases against two targets that earlier runs did not
hold them to: the requirements' size of about 48,000 instances, which the
locked limits now give to ``signoff``'s size check, and the ``core_clk``
insertion and the three per-lane figures, which the project's clock and lane
reports printed without judging them.

Run
---

On a new machine, with an empty build folder, at the working tree that
became commit 751e1e6 (its flow stages and ECO stage equal commit
7dd0a17's)::

   make rounding-gds NUM_CORES=8 PYTHON=<venv with pytest>
   make signoff NUM_CORES=8 PYTHON=...                     # release 1.1, on cores 7 to 14
   make signoff-rounding NUM_CORES=7 PYTHON=...            # release 1.2, on cores 0 to 6
   make clock-report-bad lane-report-bad size-report views liberty-check views-bad
   make rounding-size-report
   make -o build/rounding/prach_combiner/6_final.gds -o build/rounding/prach_combiner/6_final.odb rounding-boundary

Release 1.1's stages took 70 minutes at 8 threads (synthesis to the final
database), the ECO 38 minutes at its pinned 7 threads and its GDS 2 minutes.
Release 1.1's ``signoff run`` took 19 minutes beside the ECO.

Release 1.1 gave run 20's figures again: ``signoff``'s figures equal
``runs/signoff.csv`` to its rounding (setup +18.6 ps at SS, hold +1.9 ps at
FF, 82,877 synthesized cells, 590,805 um of wire, 100.2 mW). The ECO wrote
run 25's log line for line (round 1: 11,441 nets to reroute, -6.2 ps at SS;
round 2: 49 nets; 2,615 cells added, 908 removed, 11,443 nets rerouted;
17,863 um2). SHA-256 prefixes, for a later rebuild to compare with:

=============================  ================  ================
File                           Release 1.1       Release 1.2
=============================  ================  ================
``1_synth.v``                  e57d6e4872942b5a  88699e3bab4fe72d
``6_final.def``                34ac73fcb0b72e47  a970fc784f8a38e7
``6_final.v``                  a71f2d0526bb80ce  0573ae2097a5f1e4
=============================  ================  ================

Size
----

The locked limits set ``cells = 48000``, the requirements' figure. The size
check passes a synthesized netlist of at most 1.5 times that, 72,000 cells
with buffers and ties aside (its figure ``logic_cells``). Both releases
miss it, and both rows stand in ``signoff/pending``:

=================================  ==========  ===========  ===========
Figure                             Target      Release 1.1  Release 1.2
=================================  ==========  ===========  ===========
cells the check counts             72,000      77,879       80,885
all cells, SRAMs aside             48,000      82,877       85,846
flops                              8,500       11,332       11,332
=================================  ==========  ===========  ===========

``make size-report`` synthesizes the RTL again with the hierarchy kept
(``scripts/size_report.tcl``, the steps of ``flow/synth.tcl`` without
``-flatten``) and sets each unit's cells and flops beside the plan's
estimate (*prach_combiner architecture*, Data path). Synthesized apart, the
units lose the optimizations across their ports and add up to 15% more than
the flat netlist, so the shares count, not the sums. Release 1.1::

   unit                         inst   cells  share  flops    plan x plan
   ----------------------------------------------------------------------
   rotate_pipe                     2  38,709  40.7%  2,142  24,000   1.61
   accumulator                     1  20,765  21.8%  2,376   8,000   2.60
   output_stage                    1  11,379  12.0%  2,015   2,000   5.69
   ru_table + occasion_table       2  10,227  10.7%  1,344   3,000   3.41
   bank_align                      2   5,191   5.5%  1,128   2,000   2.60
   lane_fifo                       2   3,330   3.5%    680   2,600   1.28
   passthrough                     1   2,131   2.2%  1,056   2,500   0.85
   section_parser                  2   2,036   2.1%    352   1,800   1.13
   occasion_tracker                1   1,202   1.3%    160   1,500   0.80
   lane_rx                         2     158   0.2%     76   1,400   0.11
   reset_synchronizer              4      20   0.0%      8       -      -
   top-level glue                  0      16   0.0%      0       -      -
   ----------------------------------------------------------------------
   units synthesized apart            95,164        11,337  48,800   1.95

Release 1.2 (``make rounding-size-report``) differs in the accumulator
(23,613 cells, the rounding's bank slot selection), the rotate pipes (39,545)
and the tracker (1,218); the other units are equal.

Causes, from the table: the two rotate pipes are 1.6 times their plan, the
accumulator's eight bank units 2.6, the two tables 3.4 (their 1,344 entry
bits are flops with two write ports) and the output stage 5.7 (2,015 flops,
most in its reorder and beat FIFOs). Scan swaps each flop for a scan flop and
adds no cell. No setting of synthesis alone closes it: synthesis without
the Kogge-Stone adder map (``flow/synth.tcl`` with ``-extra-map`` removed,
in a scratch folder) gave 74,193 counted cells, still over, with the slower
adders that the map was chosen to avoid. Closing the row needs a smaller RTL
and a new layout; neither release has one.

Clock and lane verdicts
-----------------------

``scripts/clock_report.tcl`` now fails on a ``core_clk`` insertion over 350
ps and on each lane's clock insertion from the pin over 120 ps, arrival
spread at the capture flops over 20 ps and spread of pin-to-flop data delays
over 30 ps, at SS and FF, and on a figure that can't be measured.
``scripts/lane_report.tcl``, whose SS and FF reports make the hand-off lane
view, measures and judges the same lane figures (both take them from
``scripts/lane_figures.tcl``), so the view no longer copies lines from the
clock report. On the final databases both reports gave the same lane figures
to 0.1 ps.

===================================  ===================  ===================
Figure (target), SS / FF             Release 1.1          Release 1.2
===================================  ===================  ===================
``core_clk`` insertion (350)         317.0 / 213.2 ps     330.2 / 221.7 ps
rxa insertion (120)                  66.5 / 30.1 ps       66.5 / 30.1 ps
rxa arrival spread (20)              5.6 / 3.4 ps         5.6 / 3.4 ps
rxa data delay spread (30)           4.4 / 2.1 ps         4.4 / 2.1 ps
rxb insertion (120)                  61.5 / 27.7 ps       61.5 / 27.7 ps
rxb arrival spread (20)              3.5 / 1.5 ps         3.5 / 1.5 ps
rxb data delay spread (30)           5.7 / 2.8 ps         5.7 / 2.8 ps
``core_clk`` skew with CRPR (80)     74.5 / 58.1 ps       **82.8** / 63.1 ps
clock report                         PASS                 FAIL, skew 82.8 ps at SS
lane report                          PASS at SS and FF    PASS at SS and FF
===================================  ===================  ===================

Bad inputs, each a fault in memory on release 1.1's final database
(``tests/clock``); every one failed on its figure:

==================================  ====================================================================
Fault                               Verdicts of the clock report (``make clock-report-bad``)
==================================  ====================================================================
bank 3's SRAM clock buffer swapped  core_clk insertion 482.6 ps at SS, skew 248.2 / 131.1 ps, global
for a slow delay cell               spread 215.8 / 110.6 ps
100 ps behind the buffers that      core_clk insertion 419.5 ps at SS, skew 84.1 ps at SS (the added
``core_clk`` drives                 wire is not a common path, so OCV widens the skew by 9.6 ps)
100 ps behind the buffers that      rxa insertion 166.1 ps at SS, 120.8 ps at FF
``rxa_clk`` drives
40 ps on the clock wire of one      rxb arrival spread 42.7 ps at SS, 37.1 ps at FF
lane B capture flop
40 ps on the data wire of one lane  rxa data delay spread 42.8 ps at SS, 42.3 ps at FF
A capture flop
==================================  ====================================================================

``make lane-report-bad`` ran the three lane faults at SS: the lane report
failed with rxa insertion 166.1 ps (and hold -10.4 ps), rxb arrival spread
42.7 ps, and rxa data delay spread 42.8 ps.

Sign-off
--------

=============================  ==========================================  ==========================================
Step                           Release 1.1 (``make signoff``)              Release 1.2 (``make signoff-rounding``)
=============================  ==========================================  ==========================================
``signoff run``                SIGNOFF OPEN, 28 checks passed, ``size``    SIGNOFF OPEN, 29 checks passed (``frozen``
                               open (77,879 of 72,000); ``record``         and ``lock`` included), ``size`` open
                               passed                                      (80,885 of 72,000); ``record`` passed
setup / hold, worst            +18.6 ps SS / +1.9 ps FF                    +9.5 ps SS / +0.4 ps FF
``[frozen]`` cell list         -                                           ``make rounding-cells`` PASS
lane report                    PASS at SS and FF                           PASS at SS and FF
scan check and shift           PASS, 8 chains, 11,324 flops                PASS
reset simulations              PASS, RTL and routed netlist                PASS, patched RTL and ECO netlist
clock report                   PASS                                        FAIL, skew 82.8 ps at SS (pending)
gate report                    not run                                     11 clock gates
floorplan check, routed        PASS, 53.6%                                 FAIL, utilization 54.1% (pending)
views                          13 views, each read back;                   13 views, each read back (``make
                               ``make views-bad`` rejected all 13 bad      rounding-views``); ``make
                               inputs; ``make liberty-check`` PASS at SS   rounding-boundary``: ``liberty-check``
                               and FF, widest pin 0.1 ps                   PASS at SS and FF, credit round trip
                                                                           5.05 ns on both lanes
=============================  ==========================================  ==========================================

``make signoff-rounding`` exits with an error, as it must while the clock
report and the floorplan check miss their targets. Both rows stand in
``signoff/pending`` with run 25's figures, which this run repeated.

Not run
-------

* ``signoff run --release`` of either configuration: with the size row open
  it can only fail.
* ``make views-bad`` on release 1.2's views, ``make rounding-reports`` and
  the gate report of release 1.1: no input of theirs changed.
* A second build to compare with the SHA-256 prefixes above: earlier runs
  recorded no hashes, so run 20's and run 25's equality with this run rests
  on ``signoff``'s figures and the ECO's log, not on the files.
