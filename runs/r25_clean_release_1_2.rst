Release 1.2 from a clean checkout
=================================

Run: a fresh clone of commit d7f5b85 with an empty build folder and an
empty ``HOME``, then::

   make signoff-rounding NUM_CORES=8 PYTHON=<venv with pytest> SIGNOFF_FLAGS="--release --record -j 8"

This one invocation built release 1.1 from its RTL (76 minutes at 8 threads),
patched a copy, synthesised it, ran the ECO stage at its pinned 7 threads (48
minutes, two rounds) and wrote the GDS. Its sign-off step then stopped at
once: ``signoff run`` refuses ``--release`` and ``--record`` together
("CI and releases compare figures with the record; write it in a run of your
own"). That was a fault of the flags passed, not of the make target or the
design. The invocation was stopped while the project's scripts ran, and
the same target ran again in the same clone with ``SIGNOFF_FLAGS="--record -j
11"``. It took every stage up to the GDS as current, since no input had
changed, and ran the cell list check, sign-off, the worst paths, the patched
model's tests and vectors, the project's scripts and the views. ``signoff run
--release -j 7`` of the configuration then ran in the same clone, on the same
database.

Cause and fix
-------------

Run 24 and its repeat in a fresh clone (``runs/r24_release_1_2.rst``, Repeat
in a fresh clone) made the same synthesis but parted in the first round's
list of nets to reroute. A comparison of the two first placements
(``eco_rounding_placed.odb``) found them equal in every cell's master, place
and orientation. Only the names of the 612 isolation nets differed: each
start net had drawn another buffer index. The stage took the start nets in
the order of their handles, and a handle holds the net's address. The stage
now takes them in the order of their names (commit d7f5b85), and with the
names the order of the routes is fixed.

Repeat
------

The same stage also ran, beside this run, in the project's working build
folder from run 20's database, the same database that this run rebuilt (see
below). Both wrote the same DEF and routed netlist byte for byte, and the
same SPEF but for its date line. Both runs logged the same figures at each
round::

   eco_rounding: 11441 nets to reroute
   eco_after_1: ss setup WNS -6.2 ps, TNS -8.2 ps, 2 failing endpoints
   eco_rounding: 2615 new cells, 3 placed anew, 14 beside them
   eco_rounding: 49 nets to reroute
   eco_after_2: ss setup WNS 0.0 ps, TNS 0.0 ps, 0 failing endpoints
   eco_after_2: ff hold WNS 0.0 ps, TNS 0.0 ps, 0 failing endpoints
   eco_rounding: round 2 met setup and hold at SS and FF with no slew pin
   eco_rounding: 2615 cells added, 908 removed, 11443 nets rerouted

A ``signoff run`` of the working folder's database was started before its GDS
had been written anew (``make -o`` on the database kept the old GDS), so its
``drc`` and ``lvs`` compared run 24's GDS and failed; its other checks passed.
Its verdict counts for nothing here.

Release 1.1 in the same build
-----------------------------

The release 1.1 stages of this run wrote the same synthesis, DEF and routed
netlist as run 20 byte for byte, and the same SS and FF SPEF but for the date
line. The GDS was not compared, since it carries its own date. ``signoff run
signoff/prach_combiner.toml --release -j 7`` on that database in the clone
gave::

   SIGNOFF PASS prach_combiner: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock is not applicable in the clone, which has no locked limits beside
it; the limits' own files in ``signoff/`` are those of the working copy.

Size
----

=====================  ======  ======  ===========
Size (signoff)         Run 25  Run 24  Goal
=====================  ======  ======  ===========
cells added            2,615   2,615   at most 2,800
cells removed          908     908     at most 1,984
cells resized, moved   0, 0    0, 0    -
nets rerouted          10,700  10,687  at most 13,581
=====================  ======  ======  ===========

The added cells are 1,931 cone cells, 612 isolation buffers and 72 repair
cells, as in run 24; ``make rounding-cells`` found the committed exceptions
equal to the stage's list.

Verdict
-------

``make signoff-rounding``'s own sign-off (``--record -j 11``), which wrote
the figures in ``runs/signoff.csv``::

   SIGNOFF PASS prach_combiner_rounding: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``signoff run --release -j 7`` of the same configuration and database::

   SIGNOFF PASS prach_combiner_rounding: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The release run's 29th check is ``record``, which compared this run's
figures with the ones the first run wrote.

``frozen`` passed 7 of 7 items in both. ``lock`` had nothing to compare in the clone; ``signoff
run --only lock`` of the same configuration in the working copy, whose
``signoff/`` files equal the clone's, passed.

Worst paths
-----------

From ``make worst-paths`` on this run's sign-off reports (slack in ps):

=====  ======  =====  ==========  ====================  ============================================  ============================================
Mode   Corner  Check  Slack (ps)  Clocks                Startpoint                                    Endpoint
=====  ======  =====  ==========  ====================  ============================================  ============================================
func   SS      setup  +9.5        core_clk to core_clk  ..._bank[5].u_bank_unit.slot_q[7]$_SDFF_PN0_  stream1_data[39]$_DFF_P_
func   SS      setup  +9.8        core_clk to core_clk  ..._bank[5].u_bank_unit.slot_q[7]$_SDFF_PN0_  stream1_data[45]$_DFF_P_
func   SS      setup  +10.2       core_clk to core_clk  ..._bank[5].u_bank_unit.slot_q[7]$_SDFF_PN0_  stream1_data[37]$_DFF_P_
func   SS      hold   +19.5       core_clk to core_clk  ...rser[0].u_parser.sample_gain[5]$_DFFE_PP_  g_pipe[0].u_rotate.s1_gain[6]$_DFF_P_
func   SS      hold   +20.6       core_clk to core_clk  g_parser[0].u_parser.sample_q[2]$_DFF_P_      g_pipe[0].u_rotate.s2_xq[15]$_DFF_P_
func   SS      hold   +20.9       core_clk to core_clk  ...rser[1].u_parser.sample_gain[5]$_DFFE_PP_  g_pipe[0].u_rotate.s8_q_gain[32]$_DFF_P_
func   TT      setup  +107.3      rxb_clk to rxb_clk    rxb_data[12]                                  rxb_pair[30]$_DFF_N_
func   TT      setup  +108.0      rxb_clk to rxb_clk    rxb_data[15]                                  rxb_pair[33]$_DFF_N_
func   TT      setup  +108.9      rxb_clk to rxb_clk    rxb_data[10]                                  rxb_pair[28]$_DFF_N_
func   TT      hold   +10.8       core_clk to core_clk  ...rser[0].u_parser.sample_gain[5]$_DFFE_PP_  g_pipe[0].u_rotate.s1_gain[6]$_DFF_P_
func   TT      hold   +11.1       core_clk to core_clk  u_ru_table.gain[22][6]$_DFFE_PP_              u_ru_table.gain[23][6]$_DFFE_PP_
func   TT      hold   +11.5       core_clk to core_clk  ...rser[1].u_parser.sample_gain[5]$_DFFE_PP_  g_pipe[0].u_rotate.s8_q_gain[32]$_DFF_P_
func   FF      setup  +112.3      rxb_clk to rxb_clk    rxb_data[12]                                  rxb_pair[30]$_DFF_N_
func   FF      setup  +112.9      rxb_clk to rxb_clk    rxb_data[15]                                  rxb_pair[33]$_DFF_N_
func   FF      setup  +113.6      rxb_clk to rxb_clk    rxb_data[10]                                  rxb_pair[28]$_DFF_N_
func   FF      hold   +0.4        core_clk to core_clk  ...r.g_bank[4].u_bank_unit.sum_q[16]$_DFF_P_  ...r.g_bank[4].u_bank_unit.u_bank_sram.u_ram
func   FF      hold   +1.9        core_clk to core_clk  u_ru_table.gain[4][1]$_DFFE_PP_               u_ru_table.gain[6][1]$_DFFE_PP_
func   FF      hold   +2.5        core_clk to core_clk  ...ank[5].u_bank_unit.pipe1_i_q[0]$_DFFE_PP_  ..._bank[5].u_bank_unit.slot_q[2]$_SDFF_PN0_
shift  SS      setup  +563.2      rxa_clk to rxa_clk    scan_in[6]                                    rxa_pair[18]$_DFF_N_
shift  SS      setup  +565.5      rxb_clk to rxb_clk    scan_in[7]                                    rxb_pair[18]$_DFF_N_
shift  SS      setup  +580.5      rxb_clk to rxb_clk    rxb_data[12]                                  rxb_pair[30]$_DFF_N_
shift  SS      hold   +19.5       core_clk to core_clk  ...rser[0].u_parser.sample_gain[5]$_DFFE_PP_  g_pipe[0].u_rotate.s1_gain[6]$_DFF_P_
shift  SS      hold   +20.6       core_clk to core_clk  g_parser[0].u_parser.sample_q[2]$_DFF_P_      g_pipe[0].u_rotate.s2_xq[15]$_DFF_P_
shift  SS      hold   +20.9       core_clk to core_clk  ...rser[1].u_parser.sample_gain[5]$_DFFE_PP_  g_pipe[0].u_rotate.s8_q_gain[32]$_DFF_P_
shift  TT      setup  +600.6      rxa_clk to rxa_clk    scan_in[6]                                    rxa_pair[18]$_DFF_N_
shift  TT      setup  +602.6      rxb_clk to rxb_clk    scan_in[7]                                    rxb_pair[18]$_DFF_N_
shift  TT      setup  +611.8      rxb_clk to rxb_clk    rxb_data[12]                                  rxb_pair[30]$_DFF_N_
shift  TT      hold   +10.8       core_clk to core_clk  ...rser[0].u_parser.sample_gain[5]$_DFFE_PP_  g_pipe[0].u_rotate.s1_gain[6]$_DFF_P_
shift  TT      hold   +11.1       core_clk to core_clk  u_ru_table.gain[22][6]$_DFFE_PP_              u_ru_table.gain[23][6]$_DFFE_PP_
shift  TT      hold   +11.5       core_clk to core_clk  ...rser[1].u_parser.sample_gain[5]$_DFFE_PP_  g_pipe[0].u_rotate.s8_q_gain[32]$_DFF_P_
shift  FF      setup  +621.3      rxa_clk to rxa_clk    scan_in[6]                                    rxa_pair[18]$_DFF_N_
shift  FF      setup  +623.0      rxb_clk to rxb_clk    scan_in[7]                                    rxb_pair[18]$_DFF_N_
shift  FF      setup  +630.5      rxa_clk to rxa_clk    rxa_data[13]                                  rxa_pair[31]$_DFF_N_
shift  FF      hold   +0.4        core_clk to core_clk  ...r.g_bank[4].u_bank_unit.sum_q[16]$_DFF_P_  ...r.g_bank[4].u_bank_unit.u_bank_sram.u_ram
shift  FF      hold   +1.9        core_clk to core_clk  u_ru_table.gain[4][1]$_DFFE_PP_               u_ru_table.gain[6][1]$_DFFE_PP_
shift  FF      hold   +2.5        core_clk to core_clk  ...ank[5].u_bank_unit.pipe1_i_q[0]$_DFFE_PP_  ..._bank[5].u_bank_unit.slot_q[2]$_SDFF_PN0_
=====  ======  =====  ==========  ====================  ============================================  ============================================

The worst setup path at SS is the drain select path of *prach_combiner
plan*, section Accumulate loop and one-cycle paths, from bank 5's slot
register to ``stream1_data[39]`` (+9.5 ps; run 24: +10.2 ps to
``stream0_data[20]``). The worst FF hold path is release 1.1's path from
bank 4's ``sum_q[16]`` into its SRAM, at +0.4 ps (run 20: +1.9 ps on another
path, since this one was not among the worst; run 24: +1.3 ps). The stage
mends a start endpoint only below 0 ps, and the reroute of its neighbours
changed its wire, so the margin that release 1.1 held there is smaller.

Before and after
----------------

=====================================  ==============================  ==============================
Figure                                 Run 20 (release 1.1)            Run 25 (release 1.2)
=====================================  ==============================  ==============================
setup, func SS / TT / FF               +18.6 / +107.3 / +112.3 ps      +9.5 / +107.3 / +112.3 ps
hold, func SS / TT / FF                +16.3 / +8.7 / +1.9 ps          +19.5 / +10.8 / +0.4 ps
shift, setup SS / hold FF              +563.2 / +1.9 ps                +563.2 / +0.4 ps
signoff clock skew                     55.5 ps                         63.6 ps
pairwise core_clk skew, project SS     74.5 ps                         82.8 ps
core_clk insertion SS                  317.0 ps                        330.2 ps
power, IR drop                         100.2 mW, 0.93%                 101.1 mW, 0.97% (6.8 mV)
cells placed, utilization              89,489, 53.6%                   91,196, 54.1% (54.15%)
wire length                            590,805 um                      628,725 um
=====================================  ==============================  ==============================

Project scripts
---------------

All ran inside the second ``make signoff-rounding`` on the ECO's database
and the patched RTL.

=================================  ==========================================================
Script                             Result
=================================  ==========================================================
cell list                          PASS, the committed exceptions equal the ECO's list
lane report, SS and FF             PASS, worst setup 103.0 ps and hold 89.3 ps at SS, as in
                                   release 1.1
scan check                         PASS, 11,324 flops on 8 chains
scan shift simulation              PASS, 2,647 cycles through 8 chains, 0 mismatches
reset simulation, patched RTL      PASS, 4 scenarios
reset simulation, ECO netlist      PASS, 4 scenarios
clock report                       **FAIL**, pairwise ``core_clk`` skew 82.8 ps at SS over
                                   80 ps, 63.1 ps at FF; insertion 330.2 ps
gate report                        11 gates; the output stage's gate is 19.5 ps ahead of
                                   the ungated registers' mean (release 1.1: 15.2 ps)
floorplan check, routed            **FAIL** on utilization alone, 54.1% (54.15%); SLVT 3.6%
model tests, patched model         78 passed
vectors, patched copy              regenerated, equal to the committed ones
views                              13 views, each read back (``make rounding-views``)
=================================  ==========================================================

The clock report's worst pair is release 1.1's and run 24's: bank 5's SRAM
clock, late at 329.6 ps, against its ``sum_q[56]``, early at 246.8 ps. As in
run 24, no tree cell changed (``frozen`` holds the tree), and the cause found
there, coupling from the new wires beside the tree's nets in the centre
channel, was not measured again in this run.

``make rounding-boundary`` then ran in the same clone on this run's database
and views:

* ``make credit-trip``: PASS, 5.05 ns for each lane against the 5.9 ns budget
  at SS (5,051.4 ps for lane B).
* ``make liberty-check``: **FAIL**, 22 of 30 group checks outside the 2 ps
  tolerance, worst ``m_axis_tready`` setup at SS with the view optimistic by
  26.5 ps. The views leave out the OCV derate, as release 1.1's do.

Layout
------

.. image:: images/r25_final.png

Cells are coloured by unit, from ``make picture``'s two scripts run on this
run's database; the 2,615 cells that the ECO added are lime.

Not met
-------

* The routed utilization is 54.1% (54.15%), over the specification's 52% + 2,
  and stands in ``signoff/pending``. The die is release 1.1's, which the ECO
  may not change, and the ECO adds 1,707 cells net.
* The pairwise ``core_clk`` skew is 82.8 ps at SS, over 80 ps, and stands in
  ``signoff/pending``.
* The Liberty views miss the OCV derate, as release 1.1's do, and stand in
  ``signoff/pending``.
* The FF hold margin into bank 4's SRAM is +0.4 ps; it is met, but thinner
  than release 1.1's worst (+1.9 ps).
