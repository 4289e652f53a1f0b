Runs
====

One row a run of the flow on the full design. Times are setup and hold slack
at SS (0.63 V, 100 C) and FF with 5% OCV and the specification's
uncertainties, from the flow's own reports. Clocks are ideal before the clock
tree stage. Records of the runs that decided something are beside this file.

===  ==========  ==================  ===========  ===========  ==========  ========  =====  ==========  ============================
Run  RTL         Stage reached       SS WNS (ps)  SS TNS (ps)  FF hold     Overflow  DRC    Area (um2)  Record
===  ==========  ==================  ===========  ===========  ==========  ========  =====  ==========  ============================
1    first RTL   placement           -102.8       -35,010      not run     not run   -      15,887      r01_first_placement.rst
2    4281878     placement           +1.5         0            not run     not run   -      16,595      r02_placement_repair.rst
3    4281878     clock tree          -65.8 (1)    -123.6       0.0         not run   -      17,313      r03_clock_tree.rst
4    4281878     global route        -68.8 (1)    -125.4       -3.0        0         -      17,336      r03_clock_tree.rst
5    4281878     detailed route      -9.3         -9.6         -5.4        0         0 (2)  17,336      r04, r05, r06
7    4281878     ECO, stopped        -9.3         -9.6         -5.4        -         -      -           r07_first_eco.rst
8    7de6871     clock tree (trial)  0.0          0            0.0         -         -      16,885      r08_clock_tree_rework.rst
9    7de6871     sign-off (3)        -39.8        -184.0       +2.5        0         0      16,746      r09_clean_signoff.rst
10   7de6871     ECO (4)             0.0          0            0.0         -         0      -           r10_eco_full_reroute.rst
11   7de6871     sign-off (5)        +6.1         0            +4.5        -         0      16,754      r10_eco_full_reroute.rst
12   7de6871     finish, no ECO (6)  met          0            met         0         0      16,804      r12_outline.rst
13   848fe42     finish (7)          met          0            met         0         0      17,685      r13_two_stream_drain.rst
14   7de6871     ECO (8)             +7.4         0            +5.3        -         0      -           r14_incremental_eco.rst
15   848fe42     sign-off (9)        +12.7        0            -2.0        0         0      17,685      r15_clean_run.rst
16   848fe42     sign-off (10)       +12.7        0            +4.5        0         0      17,685      r16_eco_rounds.rst
18   848fe42     sign-off (11)       +24.8        0            +5.2        0         0      17,683      r18_output_gate.rst
19   848fe42     sign-off (12)       +18.6        0            +1.9        0         0      17,686      r19_gate_balance.rst
20   848fe42     sign-off (13)       +18.6        0            +1.9        0         0      17,686      r20_clean_run.rst
21   848fe42     ECO (14)            -931.3       -73,233      -2.5        -         0      -           r21_rounding_eco.rst
22   848fe42     sign-off (15)       +18.6        0            +1.9        0         0      17,686      r23_release_1_2.rst
23   1.2 patch   ECO sign-off (16)   +8.8         0            -1.1        -         0      17,863      r23_release_1_2.rst
24   1.2 patch   ECO sign-off (17)   +10.2        0            +1.3        -         0      17,863      r24_release_1_2.rst
25   1.2 patch   clean build (18)    +9.5         0            +0.4        -         0      17,863      r25_clean_release_1_2.rst
26   1.2 patch   ECO trials (19)     -94.5        -4,761       0.0         -         -      17,780      r26_release_1_2_1_attempts.rst
27   848fe42     finish (20)         +18.6        0            +1.9        0         0      17,686      r26_release_1_2_1_attempts.rst
28   848fe42     sign-off (21)       +18.6        0            +1.9        0         0      17,686      r28_size_and_clock_verdicts.rst
===  ==========  ==================  ===========  ===========  ==========  ========  =====  ==========  ============================

(1) The scan inputs of the two lane chains against the rising lane edge. The
worst ``core_clk`` path is -0.4 ps after global route. The constraint was
corrected afterwards (lane chains begin at a falling-edge flop).

(2) Router violations. The kit's DRC deck through ``signoff`` found no
marker outside the rules that stock blocks break, on 68 of 336 windows, and
LVS passed (run 6, ``r06_first_signoff.rst``). Run 5's slack is the
extracted timing of the finish stage, equal to sign-off's.

(3) The whole ``make signoff`` from a clean checkout. Its ECO stopped on
DRT-1231, so sign-off judged the routed database without it (``ECO=0``).
Times are sign-off's own, FF hold included. Area is the flow's
``report_design_area`` of cells and macros, as in the rows above.

(4) The ECO on run 9's routed database, with the whole block rerouted, from
its own extraction. Fill and sign-off have not run on it.

(5) Fill and sign-off of run 10's database, with sign-off's times.

(6) The new outline (33,079 um2), flow of commit a71b9b3. Times are the
finish stage's extracted timing, which found no failing endpoint at either
corner. Global route read -0.8 ps at SS.

(7) The two-stream drain RTL with the outline capped at the goal, flow of
commit 9be2ce6. Routed with ``ROUTE_ANYWAY=1`` past six slew pins on one tie
net. Its ECO (flow of commit 76636d6, 8 threads) rerouted 489 nets with 0
violations; times and area are the finish stage's extraction, which found no
failing endpoint at either corner. Three FF slew pins stayed on the tie net,
and signoff failed on them (electrical), with 26 checks passed.

(8) The incremental ECO on run 9's routed database, from its own extraction.

(9) A clean ``make signoff`` at commit 1ba8234 from an empty build folder.
Times are signoff's. One FF hold endpoint missed by 2.0 ps after the ECO's
single round, and the project's clock report measured 87.3 ps of pairwise
``core_clk`` skew at SS against 80.

(10) ``make signoff`` at commit d11e16c, whose ECO runs in rounds. The
stages up to detailed route were taken from run 15, since their inputs are
equal in content at both commits; the ECO, finish, GDS, signoff and the
scripts ran anew. Times are signoff's, whose verdict was SIGNOFF PASS. The
project's clock report measured 88.0 ps of pairwise ``core_clk`` skew at SS.

(11) A clean ``make signoff`` at commit cd2cd67 from an empty build folder,
with the output stage's clock gate one level higher. Times are signoff's,
whose verdict was SIGNOFF PASS. The project's clock report measured 81.9 ps
of pairwise ``core_clk`` skew at SS.

(12) ``make signoff`` at commit 532b131, with the gates of banks 4 and 5 one
delay buffer higher as well. The stages up to placement were taken from run
18, since their inputs are equal in content at both commits. Times are
signoff's, whose verdict was SIGNOFF PASS, and every project script passed
(pairwise skew 74.5 ps at SS).

(13) A clean ``make signoff`` at commit 65c02a6 from an empty build folder.
It reproduced run 19: the same DEF, routed netlist and signoff figures.

(14) Five attempts of the release 1.2 ECO on run 20's database while its
stage took shape. The row gives attempt C's first round, the worst; attempt E
reached -55.8 ps at SS. None reached sign-off.

(15) ``make signoff`` of release 1.1 at commit d732ed9 on run 20's
checkpoints, whose inputs are unchanged. SIGNOFF PASS with 29 checks, the
lock and the record included, and every project script passed.

(16) The release 1.2 ECO at commit d732ed9 with the ECO stage of the next
commit, three rounds, and ``signoff run`` of its configuration. Times are
signoff's. SIGNOFF FAIL on one FF hold path (-1.1 ps) and one exception of
``[frozen]``, both in ``signoff/pending``.

(17) The release 1.2 ECO at commit 3a3babe, with the hold mend's pin lookup
and the renaming of repair cells fixed, in two rounds at the stage's pinned 7
threads, then ``make signoff-rounding``. ``signoff run --release`` gave
SIGNOFF PASS with 30 checks. The project's clock report (83.1 ps of pairwise
skew at SS) and the routed utilization (54.1%) miss their targets.

(18) ``make signoff-rounding`` in a fresh clone of commit d7f5b85 from an
empty build folder: release 1.1 rebuilt byte for byte as run 20, then the
ECO, whose DEF and netlist equalled a second run of the stage byte for byte.
The first invocation's sign-off refused the flags passed to it, so the target
ran again in the same clone on the current stages. SIGNOFF PASS; the
project's clock report (82.8 ps of pairwise skew at SS) and the routed
utilization (54.1%) miss their targets.

(19) Eight trials of a reworked release 1.2 ECO stage (release 1.2.1) on
run 20's database, in a working folder. The row gives the first round after
extraction, which trials D to H share; every trial stopped in its second
round, so none reached sign-off.

(20) Release 1.1 from an empty build folder in a fresh clone of commit
2fa3b6d: the same synthesis, DEF and routed netlist as run 20 byte for byte,
so the figures are run 20's. Its views were then written with the derate and
passed ``make liberty-check``.

(21) Both releases from an empty build folder on a new machine, with the
requirements' size in the locked limits and the clock and lane reports'
new verdicts. Release 1.1 (the row's figures) gave run 20's figures again,
and release 1.2 run 25's (+9.5 ps at SS, +0.4 ps at FF, 17,863 um2). Both
ended SIGNOFF OPEN with only the size check open (77,879 and 80,885 cells
against at most 72,000).
