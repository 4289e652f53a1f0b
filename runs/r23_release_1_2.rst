Release 1.2: output rounding by ECO
===================================

Run: ``make rounding-eco NUM_CORES=8`` at commit d732ed9 with the ECO stage
of this commit, on release 1.1's final database (run 20's checkpoints, whose
inputs equal this commit's in content), then ``signoff run
signoff/prach_combiner_rounding.toml --record -j 11`` beside the locked
limits. The ECO took 80 minutes for three rounds, sign-off 28 minutes.

Release 1.1 was signed off again on the same build folder at commit d732ed9
(run 22, ``make signoff NUM_CORES=4``): SIGNOFF PASS with 29 checks, the lock
and the record included, and every project script passed, so make exited
with 0.

ECO
---

The rounding constant is added as each drain word is loaded into the stream
registers, ahead of release 1.1's worst path (``u_output.merge_stream_q`` to
``u_output.fifo_q``, +18.6 ps), which is left as it was. It needs no register
stage, so latency and drain times are release 1.1's. The select of the drain
word multiplexer now comes from each bank's slot register, because the phase
decoder's select arrived 200 ps after the data (run 21). No flop was added,
so no clock net or scan chain changed.

::

   eco_cone: 1931 cells, 1931 nets, 612 leaf nets (207 from registers, 0 from ports, 405 from the start's cones)
   eco_rounding: 612 start nets drive the new cones through a buffer
   eco_rounding: swept 908 dead cells and 908 empty nets
   eco_rounding: round 3 left a worst slack of -1.135758 ps and 0 slew pins, and no round is left
   eco_rounding: 2615 cells added, 908 removed, 11444 nets rerouted

=====================  ======  ===========
Size (signoff)         Run 23  Goal
=====================  ======  ===========
cells added            2,615   at most 2,800
cells removed          908     at most 1,984
cells resized, moved   0, 0    -
nets rerouted          10,682  at most 13,581
=====================  ======  ===========

Verdict
-------

::

   SIGNOFF FAIL prach_combiner_rounding: frozen and slack failed, 30 other checks passed
   hold/func/FF  -0.001136 ns, u_accumulator.g_bank[4].u_bank_unit.sum_q[16]$_DFF_P_/QN to u_accumulator.g_bank[4].u_bank_unit.u_bank_sram.u_ram/wd_in[16]
   frozen listed: 1 frozen.except names that match no change: eco_*

The hold miss is a release 1.1 path into bank 4's SRAM, made 3 ps faster by
the reroute of a neighbouring net. The stage puts a delay cell at such a
start endpoint, but it looked the SRAM pin up under an unescaped name, found
nothing and skipped it, so three rounds left it at -1.1 ps. The frozen item
failed only on the exception ``eco_*``, which signoff does not need for added
cells. Ports, pins, pin order, outline, placement and clock tree were
unchanged. With ``eco_*`` taken out of the committed list, ``signoff run
--only frozen`` passed with 7 of 7 items on the ECO database, so only the
hold miss stands in ``signoff/pending``. Every other check passed:
bench, coverage (100% and 100%), mutants (90% and 85%), gate simulation,
equivalence with the patched RTL's synthesis, the RTL check, crossings,
routing, DRC, LVS, power and drop, clocks and the goals.

Before and after
----------------

=====================================  ==============================  ==============================
Figure                                 Run 20 (release 1.1)            Run 23 (release 1.2)
=====================================  ==============================  ==============================
setup, func SS / TT / FF               +18.6 / +107.3 / +112.3 ps      +8.8 / +107.3 / +112.3 ps
hold, func SS / TT / FF                +16.3 / +8.7 / +1.9 ps          +20.6 / +11.1 / -1.1 ps
shift, setup SS / hold FF              +563.2 / +1.9 ps                +563.2 / -1.1 ps
signoff clock skew                     55.5 ps                         64.9 ps
power, IR drop                         100.2 mW, 0.93%                 101.1 mW, 0.98% (6.9 mV)
cells placed, utilization              89,489, 53.6%                   91,196, 54.1%
wire length                            590,805 um                      629,163 um
=====================================  ==============================  ==============================

The worst setup path at SS is now a new one, from bank 4's slot register
through the drain multiplexer and the rounding addition to a stream
register (+8.8 ps).

Layout
------

.. image:: images/r23_final.png

Cells are coloured by unit, and the 2,615 cells that the ECO added in lime.

Not run or not met
------------------

* The project's scripts on the ECO database: the lane report passed at SS and
  FF. The first run of the other scripts started release 1.1's stage rules in
  the ECO's folder, which deleted the ECO's final database, and it was
  stopped. The database was written again from the checkpoint of round 3
  with the same fill and write steps, and the scripts were started again on
  it; their results are in the README where they finished before landing.
* The routed utilization is 54.1%, over the specification's 52% + 2.
* ``make views`` and ``signoff run --release`` were not run on the ECO
  database, because sign-off did not pass.
* The change of the multiplexer's select was made after the design review of
  the rounding change and has not had a review of its own. The bench passes
  with it.
* ``make signoff-rounding`` has not run from a clean checkout in one
  invocation. Its steps ran as listed above.
