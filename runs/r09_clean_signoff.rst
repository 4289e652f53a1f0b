Whole sign-off from a clean checkout
====================================

Run: ``make signoff NUM_CORES=8 ECO=0 SIGNOFF_FLAGS=--record`` in a fresh
clone, with ``build/`` linked to an empty folder. Synthesis, floorplan, power
grid and placement ran at commit 2c33277. The clock tree and everything
after it ran again at commit 68dd19a, after two changes to the SRAM clock
buffers (below), and fill, sign-off and the project's scripts ran at commit
60d6aaa. No stage's inputs differ between those commits except the clock
tree script, so the databases are the ones that a clone of 60d6aaa builds.
Every figure here is from this run.

Stages
------

=====================  =============================================================
Stage                  Result
=====================  =============================================================
synthesis              77,254 cells, 2 minutes
floorplan, grid        die 154.9 x 200.6 um, lane capture flops fenced at their pins
placement              core_clk setup +0.6 ps at SS, 53% utilization, 13 minutes
clock tree             setup and hold met at SS and FF after repair, 55% utilization
global route           no overflow, SS setup -1.2 ps on 3 endpoints after repair
detailed route         0 violations after 7 iterations, 43 minutes
ECO                    stopped on DRT-1231 (see below), so skipped with ``ECO=0``
fill, extraction, GDS  SS setup -39.8 ps on 22 endpoints, hold met at SS and FF
sign-off               SIGNOFF OPEN: 25 passed, open: slack, electrical, goals
=====================  =============================================================

Two starts of the clock tree were stopped and changed before this one. In
the first, three SRAM clock buffers hung on nets that feed clock gates, since
the gates count as sequential cells, and arrived about 70 ps ahead of the
registers. In the second, bank 1's buffer hung behind bank 0's and arrived
20 ps after the latest register. The leaf search now skips clock gates and
SRAMs.

Global route congestion (no overflow on any layer)::

   M2  644900  249139  38.63%   M3  876260  381827  43.57%
   M4  671455  107985  16.08%   M5  697580   77625  11.13%
   M6  503478  118560  23.55%   M7  509775    4398   0.86%
   Total 3903448 / 939534 / 24.07% / 0 overflow

The ECO
-------

The ECO inserted or resized 50 cells and unrouted 1,858 nets, theirs and
those of the 227 cells beside them. Its detailed route then stopped at a pin
of a net that it had not touched::

   [ERROR DRT-1231] Pin u_ru_table.step\[20\]\[2\]$_DFFE_PP_/SE does not have access point

Unrouting the neighbours' nets had cured this on run 5's database, but not
here, so the routed database went on to fill without the ECO. The ECO stage
now removes every signal wire after its repairs and routes the whole block
again from the kept guides. That version had not finished when this record
was written.

Sign-off
--------

``signoff run`` took 24 minutes. Its figures (``runs/signoff.csv``)::

   setup_slack_func_SS_ns -0.03979   setup_slack_func_TT_ns 0.108534   setup_slack_func_FF_ns 0.113616
   hold_slack_func_SS_ns   0.019463  hold_slack_func_TT_ns  0.009855   hold_slack_func_FF_ns  0.002463
   setup_slack_shift_SS_ns 0.566439  hold_slack_shift_FF_ns 0.002463
   power_mw 96.42 (clock 15.18, macros 49.00, leakage 1.13)   ir_drop_pct 1.22
   drc_violations 0 (68 of 336 windows)   router_violations 0   utilisation_pct 55.26
   clock_skew_ns 0.0525   clock_slew_ps 34.4   port_skew_ns 0.0448

Open items:

* ``slack``: setup -39.8 ps at SS on 22 endpoints. The worst path runs from
  ``g_pipe[0].u_rotate.s1_far[8]`` through a buffer tree that placement built
  for its fan-out, in which one BUFx2 drives 18 loads and takes 219.8 ps::

     18 15.2480 0.0866 0.0863 0.3719 v g_pipe[0].u_rotate.s1_far[8]$_SDFF_PP1_/QN (SDFHx2_ASAP7_75t_SL)
     70 58.2429 0.1016 0.1153 0.5565 v place5196/Y (BUFx5_ASAP7_75t_L)
     18 12.3658 0.0680 0.2198 0.7764 v place5195/Y (BUFx2_ASAP7_75t_L)
                                1.1717   data arrival time
                               -0.03979  slack (VIOLATED)

  The ECO's setup repair is what would resize it.
* ``electrical``: 167 pins over Liberty's 320 ps slew at SS (124 at TT, 169
  at FF), worst 423.2 ps at ``_126113_/A``, on 16 nets that the ECO repairs.
* ``goals``: one-section occasions, 847.8 cycles a repetition against 480.

Every other check passed, among them gatesim (24 runs on both netlists),
equiv, rtl, structure, crossings (10 entries), clocks, sdc, constrained,
exceptions, power, ir, routing, drc, lvs and mutants (86.7% and 90%).

The project's scripts
---------------------

=================================  ==============================================
Script                             Result
=================================  ==============================================
``make lane-report``               pass: worst setup 107.5 ps and hold 88.7 ps at
                                   SS, 115.7 ps and 110.2 ps at FF
``make scan-check``                pass: eight chains, each on one clock and edge
``make scan-sim``                  failed to compile, then passed (see below)
``make reset-sim``                 pass on the RTL in four release orders
``make reset-sim-netlist``         failed to compile, then passed (see below)
``make clock-report-final``        core_clk skew 83.5 ps and insertion 313.1 ps at
                                   SS, lanes within every target (table below)
``make check-final``               fails on utilization, 55.3% against 52 +/- 3
=================================  ==============================================

Both netlist simulations stopped at compile on ``ICGx2_ASAP7_75t_SL``, the
clock gate that the tree stage swaps in, which had no model. With the model
added (commit 1323ef2), both passed on the same netlist: all eight chains
shifted with no mismatch and no unknown bit, and no control output was
unknown after reset.

The reset simulation cannot see a missing reset on a register that reloads a
defined value from a reset register within the minimum reset length. With
the reset of the east pass-through control stage removed, it still passed,
since that stage takes 0 from the reset west stage within two edges. Such a
fault is left to the mutants of sign-off.

The fill stage ran twice more in the same folder, ahead of the scan check and
of the floorplan check, because a second make, started there by hand for the
layout picture, had removed the ECO checkpoint. Each time the fill stage
repeated its timing report exactly.

Clock figures on the extracted routed layout (``scripts/clock_report.tcl``):

=============================  ========  ========  ========
Figure                         Target    SS        FF
=============================  ========  ========  ========
core_clk skew                  80 ps     83.5 ps   53.9 ps
core_clk insertion             350 ps    313.1 ps  200.4 ps
lane A insertion               120 ps    63.6 ps   29.2 ps
lane B insertion               120 ps    64.8 ps   29.0 ps
lane A arrival spread          20 ps     5.5 ps    3.0 ps
lane B arrival spread          20 ps     4.1 ps    2.0 ps
lane A data delay spread       30 ps     4.9 ps    2.5 ps
lane B data delay spread       30 ps     6.0 ps    2.9 ps
=============================  ========  ========  ========

The skew figure is the timer's early latency at SS against its late one, so
it includes the 5% derates; sign-off's own clock_skew figure is 52.5 ps.

The picture ``images/r09_final.png`` is this run's routed layout.
