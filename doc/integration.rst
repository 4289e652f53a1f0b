==========================
prach_combiner integration
==========================

``prach_combiner`` is handed over as a hardened ASAP7 block. It is flat, with
one level of the same name, and it contains the eight ``fakeram_256x64`` SRAMs
of the accumulator. Its signals route on M2 to M7 and its supply pins are
straps on M7. Your routing and grid can cross the block only on M8 and M9. The
lanes and credits leave the south edge, the AXI4-Stream master and
``core_clk`` the north edge, and the 528-bit pass-through bus crosses from the
west edge to the east edge at the height of the macro field. What the ports
carry is given in *prach_combiner interface*, and the design in
*prach_combiner specification*.

Neither release is signed off: ``signoff run`` of each ends SIGNOFF OPEN,
because its synthesized netlist has more cells than the size target allows,
and release 1.2, which hand-off carries, also misses its routed utilization
and ``core_clk`` skew targets (see `Open items`_). Release 1.1's figures in
this guide come from run 19, a ``make signoff`` of commit 532b131 that took
its stages up to placement from run 18, whose inputs are the same, and the pin
tables describe its routed database. Each figure names the run that made it.

Releases
========

Two releases of the block exist, and they differ only in how the output is
rounded (*prach_combiner specification*, Arithmetic). Release 1.1 sends
o = sat_16(sum >>> shift), the floor of the shifted sum. Release 1.2 rounds
half up, o = sat_16((sum + 2^(shift-1)) >>> shift) for a shift of 1 to 15
with the sum exact in 33 bits, and o = sat_16(sum) for a shift of 0. Ports,
pins, timing budgets, packet formats, rates and drain times are the same in
both. Release 1.2 is a functional ECO on release 1.1's routed layout, so its
outline, pins, macro places, placement and clock tree are release 1.1's.

=========  ===========================================================  ============================
Release    Build                                                        Output rule
=========  ===========================================================  ============================
1.1        ``make signoff`` from ``rtl/``                               floor
1.2        ``make signoff-rounding``, the patches in ``eco/rounding``   round half up
           applied to a copy and the ECO on release 1.1's database
=========  ===========================================================  ============================

Hand-off carries release 1.2. ``make rounding-views`` writes its views into
``build/rounding/prach_combiner/views`` and reads each back (13 views in run
25, the release's build from a clean checkout). Its clock tree has the cells
of release 1.1, but the ECO's new wires load it, so it arrives later than
release 1.1's (insertion 330.2 ps at SS in run 25, against 317.0 ps), and its
pairwise skew at SS is 82.8 ps, over the 80 ps target. Take the clock latency from release 1.2's own views.

Release 1.1's clock tree was routed with no spacing rule (``-apply_ndr none``
in the clock tree stage), so every later ECO that routes new wires in the
centre channel loads it. Release 1.2's ECO added up to 3.8 fF to a leaf net
(bank 5's gated leaf, 11.6 to 15.4 fF) and 69 fF over the whole tree, and
raised the pairwise skew at SS from 74.5 to 82.8 ps (run 25). A rework of that
ECO measured the same growth after its first round (run 26). If you build the
block again, route the tree with a double-spacing rule on M4 to M7 from the
start, so that an ECO cannot add this coupling.

Outline and pins
================

The die is sized for the routed design at 52% utilization and 1.3 tall to
1 wide, and it is capped at the specification's outline goal of 32,000 to
34,000 um2 (*prach_combiner specification*, Die size). The cells of the
current RTL need slightly more than the goal allows at 52%, so the die sits at
the cap and the routed design fills 53.6% of the core (run 19). Release 1.2's ECO fills
54.15% (run 28), over the target (see `Open items`_). The floorplan places the pins relative to the core and the macro field, so the
pins move whenever the outline changes. The tables below are generated from
run 19's routed database. After a change of the outline, regenerate them from
the new routed database and commit them:

.. code-block:: text

   make pin-table PIN_RUN="run N" PIN_ODB=path/to/6_final.odb

``PIN_ODB`` defaults to ``build/prach_combiner/6_final.odb``. ``make
pin-table-bad`` raises one east pass-through pin by one track in a copy of the
database, and passes only if the generator refuses that copy.

.. begin generated outline

The tables marked as generated are written by ``scripts/pin_table.tcl``
(``make pin-table``) from ``6_final.odb`` of run 19 (SHA-256
dec1d8012df116be). Regenerate them with the script rather than edit them.

.. table:: Outline, run 19 (generated)

   ===================  =======================================
   Figure               Value
   ===================  =======================================
   die, width x height  161.460 x 209.250 um
   die area             33,785.5 um2
   aspect               1.296 tall to 1 wide
   core box             (1.080, 1.080) to (160.380, 208.170) um
   signal pins          63 south, 85 north, 530 west, 528 east
   ===================  =======================================

.. end generated outline

Positions are pin centres in um from the lower-left corner of the die, x
along the south and north edges and y along the west and east edges. The rows
follow each edge from west to east or from south to north.

.. begin generated pins

.. table:: Signal pins, run 19 (generated)

   =====  ====  =======================  ===  ======  =========  =======  ===============
   Edge   Pins  Ports                    Dir  Layer   From (um)  To (um)  Mean pitch (um)
   =====  ====  =======================  ===  ======  =========  =======  ===============
   South  9     ``rxa_data[0:8]``        in   M5      37.452     40.524   0.384
   South  1     ``rxa_clk``              in   M5      40.908     40.908
   South  1     ``rxa_frame``            in   M5      41.292     41.292
   South  9     ``rxa_data[9:17]``       in   M5      41.676     44.748   0.384
   South  1     ``rxa_rst_n``            in   M5      45.132     45.132
   South  1     ``rxa_credit``           out  M5      45.516     45.516
   South  1     ``rxa_ready``            out  M5      45.900     45.900
   South  8     ``scan_in[0:7]``         in   M5      77.676     80.364   0.384
   South  1     ``scan_en``              in   M5      80.748     80.748
   South  8     ``scan_out[0:7]``        out  M5      81.132     83.820   0.384
   South  9     ``rxb_data[0:8]``        in   M5      117.084    120.156  0.384
   South  1     ``rxb_clk``              in   M5      120.540    120.540
   South  1     ``rxb_frame``            in   M5      120.924    120.924
   South  9     ``rxb_data[9:17]``       in   M5      121.308    124.380  0.384
   South  1     ``rxb_rst_n``            in   M5      124.764    124.764
   South  1     ``rxb_credit``           out  M5      125.148    125.148
   South  1     ``rxb_ready``            out  M5      125.532    125.532
   North  8     ``m_axis_tuser[0:7]``    out  M5      56.268     59.628   0.480
   North  8     ``m_axis_tkeep[0:7]``    out  M5      60.108     63.468   0.480
   North  1     ``m_axis_tlast``         out  M5      63.948     63.948
   North  1     ``m_axis_tvalid``        out  M5      64.428     64.428
   North  1     ``m_axis_tready``        in   M5      64.908     64.908
   North  32    ``m_axis_tdata[0:31]``   out  M5      65.388     80.268   0.480
   North  1     ``core_clk``             in   M5      80.748     80.748
   North  1     ``core_rst_n``           in   M5      81.228     81.228
   North  32    ``m_axis_tdata[32:63]``  out  M5      81.708     96.588   0.480
   West   1     ``fab_rst_n``            in   M4      90.348     90.348
   West   1     ``fab_clk``              in   M4      91.356     91.356
   West   512   ``pt_in_data[0:511]``    in   M4, M6  92.412     183.376  0.178
   West   16    ``pt_in_ctrl[0:15]``     in   M4, M6  183.564    186.256  0.179
   East   512   ``pt_out_data[0:511]``   out  M4, M6  92.412     183.376  0.178
   East   16    ``pt_out_ctrl[0:15]``    out  M4, M6  183.564    186.256  0.179
   =====  ====  =======================  ===  ======  =========  =======  ===============

Each signal pin is a rectangle 0.400 um deep from the die edge and 0.024 um
(M4), 0.024 um (M5) or 0.032 um (M6) wide. ``rxa_clk``, ``rxa_frame`` and
``rxa_data`` span 7.296 um (x = 37.452 to 44.748 um), and ``rxb_clk``,
``rxb_frame`` and ``rxb_data`` span 7.296 um (x = 117.084 to 124.380 um).

.. end generated pins

Each lane's clock, frame and data pins lie together, with the clock in the
middle, so that you can route them as one matched group from the engine.

Pass-through abutment
=====================

The pass-through word is ``{pt_in_ctrl, pt_in_data}``, 528 bits. Bit 0
(``pt_in_data[0]``) is the southmost pin and ``pt_in_ctrl[15]`` the
northmost, which is the bit order of both neighbours. Each ``pt_out`` bit
leaves the east edge at the height and on the layer of the same ``pt_in``
bit. A west neighbour whose east edge carries the same map, and an east
neighbour whose west edge does, therefore abut without a crossing. The
generator checks this on each database it reads and writes no table when a
pair is off:

.. begin generated passthrough

The 528 east pins lie at the heights of their west pins on the same layers
(largest difference 0.000 um), and the heights ascend from ``pt_in_data[0]``
at y = 92.412 um to ``pt_in_ctrl[15]`` at y = 186.256 um. Even bits are on M4
and odd bits on M6.

.. end generated passthrough

The bus takes exactly two ``fab_clk`` cycles. The west stage registers
``pt_in`` at edge n, the east stage registers the west stage at edge n + 1,
and ``pt_out`` holds the word until edge n + 2, where the east neighbour
captures it. There is no other logic on the bus. The bench checks this
latency in each of its runs, and all of them passed on the RTL and on both
netlists (synthesized and routed) in the sign-off of run 19.

During a ``fab_rst_n`` reset both stages hold their control bits at 0, so
``pt_out_ctrl`` reads 0 from the second ``fab_clk`` edge of the reset. The
data bits are not reset and keep passing. Both neighbours' boundary registers
must be clocked at the block's mean ``fab_clk`` arrival (see Clocks_), because
the 45% budgets on both sides count from it.

Power grid
==========

The block's grid has M1 and M2 rails along the cell rows, M5 and M6 straps
across the core, M5 straps over each SRAM that reach its M4 supply pins, and
M7 straps that are the block's supply pins. The M7 straps run north to south
in VDD and VSS pairs across the width of the core:

.. begin generated supply

.. table:: Supply pins, run 19 (generated)

   ===  =====  ======  ==========  ============  ===========  ===============  ================
   Net  Layer  Straps  Width (um)  First x (um)  Last x (um)  Mean pitch (um)  y (um)
   ===  =====  ======  ==========  ============  ===========  ===============  ================
   VDD  M7     15      0.544       3.752         154.952      10.800           1.071 to 208.179
   VSS  M7     15      0.544       3.080         154.280      10.800           1.071 to 208.179
   ===  =====  ======  ==========  ============  ===========  ===============  ================

.. end generated supply

Connect every M7 strap to your grid, with a via stack from your M8 straps
(horizontal in ASAP7) at each crossing. Sign-off took all 15 straps of each
net as ideal supplies, and the drop below holds only while all of them are
fed.

The specification's static IR-drop limit is 3% per rail. Sign-off measured
the block's own grid, from its M7 straps to the cell rails, at 0.7 V with the
power of the sustained workload at TT. Because the drops of the block and of
the top add, the block's measured drop is its share of the 3%, and the rest is
left for your grid from its supply to the block's straps.

====  =========================  ================
Rail  Block's own drop (run 19)  Left for the top
====  =========================  ================
VDD   0.91% (6.35 mV)            2.09% (14.65 mV)
VSS   0.93% (6.52 mV)            2.07% (14.48 mV)
====  =========================  ================

The worst point of VDD is a clock buffer of bank unit 2 near
(92.3, 115.8) um, and that of VSS a clock buffer of bank unit 3 near
(124.8, 95.6) um. The block draws 100.2 mW in that run (about 143 mA at
0.7 V), of which 49.0 mW is the SRAMs' share. Because the SRAM power rests on
the SRAM model and on the specification's 3 mW per SRAM, the power and both
drops are estimates. Note that the installed ASAP7 platform gives M8 and M9 no
resistance, and OpenROAD's drop analysis stops on such a grid (PSM-0021), so
you must plan another way to measure your share.

Clocks
======

The four clocks are asynchronous to each other, and the block assumes no
phase between them. ``core_clk`` must come from the sample-rate PLL at nine
times 122.88 MHz, because the design's rates are counted in its cycles.
The jitter of each clock at its pin must fit in the setup uncertainty that the
block was closed with. The lane clocks' frequency tolerance is given in
*prach_combiner specification*, section Clocks, modes and resets. In the shift
mode all four clocks run at 10 ns (100 MHz) from their own pins, with 300 ps
of setup uncertainty.

============  =====  ==========================  =====  ===============  ========================  =============
Clock         Pin    Period                      Shift  Setup / hold     Mean register arrival,    Port register
                                                        uncertainty      SS / TT / FF (run 19)     spread at SS
============  =====  ==========================  =====  ===============  ========================  =============
``core_clk``  north  0.9042 ns (1105.92 MHz)     10 ns  27.2 ps / 8 ps   257.2 / 197.0 / 166.2 ps  18.3 ps
``fab_clk``   west   1.0 ns                      10 ns  30 ps / 8 ps     198.3 / 153.9 / 132.6 ps  9.4 ps
``rxa_clk``   south  2.0 ns, data on both edges  10 ns  30 ps / 8 ps     see `Lane window`_        see `Lane window`_
``rxb_clk``   south  2.0 ns, data on both edges  10 ns  30 ps / 8 ps     see `Lane window`_        see `Lane window`_
============  =====  ==========================  =====  ===============  ========================  =============

Source latency
--------------

The port budgets of ``core_clk`` and ``fab_clk`` count from the mean arrival
of the clock at the block's registers, not from its pin. Clock the registers on
your side of these ports at that time. The block's clock pin is then a sink
that your tree must reach earlier than your own registers by the mean arrival
in the table (257.2 ps for ``core_clk`` at SS), so give your clock tree builder
that figure as the insertion delay of the pin. Any difference between the two
comes out of your share of the port budget. The block's port registers lie
within 18.3 ps of the mean at SS, TT and FF, inside the 45.2 ps (5% of the
period) that sign-off allows them, so the mean stands for each of them. The
mean arrivals and the port register spreads are those of sign-off's clock
check in run 19.

Lane window
-----------

``rxa_clk`` and ``rxb_clk`` are forwarded with their data, and the block needs
no latency for them. It needs the window at its pins instead. Each data and
frame bit must be valid from 150 ps before to 150 ps after each edge of its
lane clock, measured at the block's pins, which is an input delay of 0.150 ns
minimum and 0.850 ns maximum on both edges. The cross-die route has used the
rest of each 1,000 ps interval. Your route from the engine must deliver the
whole window at the pins.

Inside the block one BUFx6f buffer drives a lane's 38 capture flops from its
clock pin, and the data paths are matched to it. The margins below are what
is left inside the block when the data just meets the window, not extra room
for your route.

====================================  ======  ================  ================
Figure (run 19)                       Target  SS, lane A / B    FF, lane A / B
====================================  ======  ================  ================
clock insertion from the pin          120 ps  66.5 / 61.5 ps    30.1 / 27.7 ps
arrival spread at the capture flops   20 ps   5.6 / 3.5 ps      3.4 / 1.5 ps
spread of pin-to-flop data delays     30 ps   4.4 / 5.7 ps      2.1 / 2.8 ps
worst setup slack against the window  0 ps    109.2 / 103.0 ps  115.8 / 112.3 ps
worst hold slack against the window   0 ps    89.3 / 95.2 ps    109.7 / 113.6 ps
====================================  ======  ================  ================

All ten figures come from run 19's ``make signoff``, on the extracted
parasitics of its routed layout. The insertion and the spreads are from
``make clock-report-final``, and the slacks from ``make lane-report``, which
times every lane bit on both edges.

Lane credits
============

A lane keeps its full rate only if the credit for each FIFO entry returns
before the engine needs it. From the last word of a pair at the pins to the
first word of the pair that its credit allows, the round trip must stay under
15 ns. The block's share, from the pins through the FIFO write, the pointer
synchronizer, the parser's read and the credit register to ``rxa_credit``, is
budgeted at 5.9 ns and planned at 6 ns (*prach_combiner specification*,
Credit round trip). Your engine, with its wires in both directions, gets at
most 8 ns from the credit pulse at the block's pin to the first word of the
next pair at the block's pins. When ``rxa_ready`` falls, the engine must stop
sending non-idle pairs within the same 8 ns.

The bench models the engine at exactly 8 ns, and with it the sustained
workload ran at 475.3 core cycles a repetition against the specification's 480
(sign-off bench, run 19). The block's 5.9 ns is a budget of whole cycles and
the credit output delay. On the routed database of run 19 (release 1.1),
``make credit-trip`` measures the share at SS as 5.05 ns on both lanes, 0.85 ns
inside the budget:

==================================================================  ==========  ==========
Step (SS, run 19)                                                   Lane A      Lane B
==================================================================  ==========  ==========
lane clock insertion at the falling capture flops                   64.3 ps     59.7 ps
to the FIFO write at the next rising edge                           1,000.0 ps  1,000.0 ps
write pointer to the synchronizer's first stage, with clock skew    153.5 ps    156.8 ps
worst phase at the first stage (one core cycle and its setup)       931.5 ps    935.5 ps
second synchronizer stage and parser read (2 core cycles)           1,808.4 ps  1,808.4 ps
second word of a sample pair before its pop (1 core cycle)          904.2 ps    904.2 ps
credit register to the pin, with ``core_clk`` insertion             437.0 ps    418.8 ps
less ``core_clk`` insertion at the first stage                      -250.9 ps   -232.8 ps
total                                                               5,048.0 ps  5,050.6 ps
==================================================================  ==========  ==========

The time counts from the falling edge of the pair's last word at the pins to
the credit pulse at the pin, with the timing of sign-off (5% OCV, the SDC's
``BUFx4`` driver on every input). The script finds the synchronizer stages in
the netlist and counts each register hop as a whole period of its clock, as
the budget does. It finds four core cycles in the path, where the budget
counts five, because the credit register loads at the end of the cycle in
which the parser pops the pair. A sample pair pops with its second word, one cycle after its first,
and a header or configuration pair pops one cycle earlier. Stalls of the
parser (table reads, tracker grants, the clear guard) are not part of the
figure. One more synchronizer stage would take the share to 5.95 ns, over the
budget, and ``make credit-trip-bad`` shows the check failing on such a
database.

Port budgets
============

The budgets are the specification's, as fractions of the period T of the
reference clock. An input delay is the time that your side may take before the
pin, and an output delay is the time that your side needs after it. Minimum
delays are 0 on all ports. The inputs were timed as driven by a
``BUFx4_ASAP7_75t_R`` and all ports as loaded by 4 fF. Place your drivers and
receivers near the pins.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Ports
     - Mode
     - Budget
     - Reference
   * - ``rxa_data``, ``rxa_frame``, ``rxb_data``, ``rxb_frame``
     - func
     - input 0.075 T to 0.425 T (0.150 to 0.850 ns)
     - lane clock pin, both edges
   * - ``m_axis`` outputs, ``rxa_credit``, ``rxa_ready``, ``rxb_credit``, ``rxb_ready``
     - func
     - output 0.40 T (0.362 ns)
     - ``core_clk``, mean arrival
   * - ``m_axis_tready``
     - func
     - input 0.45 T (0.407 ns)
     - ``core_clk``, mean arrival
   * - ``pt_in_data``, ``pt_in_ctrl``
     - func
     - input 0.45 T (0.450 ns)
     - ``fab_clk``, mean arrival
   * - ``pt_out_data``, ``pt_out_ctrl``
     - func
     - output 0.45 T (0.450 ns)
     - ``fab_clk``, mean arrival
   * - ``scan_in``, ``scan_out``
     - func
     - input 0.45 T, output 0.40 T
     - clock of the chain, falling edge for ``scan_in[6]`` and ``scan_in[7]``
   * - ``scan_en``
     - func
     - input 0.45 T
     - ``core_clk``, held at 0
   * - all ports but the resets
     - shift
     - input and output 0.40 T (4.0 ns)
     - clock of the chain or of the port at 10 ns

The resets are asynchronous and reach only their reset synchronizers, so they
have no budget at the pins.

Resets
======

Each clock has its own active-low reset. A reset is asserted asynchronously
and released through the two-flop synchronizer of its domain, and the other
flops are reset synchronously. The clock of a domain must therefore run for the
whole length of its reset. No port accepts a transfer while the logic behind
it is in reset.

==============  ============  ==================  ==========================================================
Reset           Clock         Minimum length      What you see when it is asserted alone
==============  ============  ==================  ==========================================================
``core_rst_n``  ``core_clk``  4 cycles (3.62 ns)  ``m_axis_tvalid``, both readies and both credits go to 0,
                                                  the tables and occasions are cleared, and both lanes drop
                                                  their pairs. After the release both slots are cleared
                                                  (about 850 cycles) before either ready can rise. With the
                                                  lanes out of reset, both readies rise 860 to 870 core
                                                  cycles after the release.
``rxa_rst_n``   ``rxa_clk``   4 cycles (8 ns)     ``rxa_ready`` falls within 7 core cycles of the assertion,
                                                  and it can rise and fall again in that time. Lane A drops
                                                  its pairs, but a pair whose first word arrived before the
                                                  assertion may still be written. A section in progress ends
                                                  as aborted, and its occasion's packet is flagged partial.
                                                  A data header that the block has not yet decided is
                                                  withdrawn, and its occasion stays as it was. After the
                                                  release, ``rxa_ready`` rises within 16 core cycles, or 40
                                                  to 44 core cycles after it fell if that is later. Lane B,
                                                  the core and the pass-through go on.
``rxb_rst_n``   ``rxb_clk``   4 cycles (8 ns)     as ``rxa_rst_n``, for lane B
``fab_rst_n``   ``fab_clk``   4 cycles (4 ns)     ``pt_out_ctrl`` goes to 0. The data bits keep passing, and
                                                  nothing outside the pass-through changes.
==============  ============  ==================  ==========================================================

No order is required between the resets. At power-up, start the four clocks,
assert all four resets, hold them for at least 8 ns (four lane cycles, the
longest of the minimum lengths) and release them in any order. Your engine
must send its first pair only after ``rxa_ready`` or ``rxb_ready`` rises. The
block drops the pairs that arrive earlier, except that it may write those that
arrive in the last 3 ns before the rise.

The four-state reset simulation ran on the RTL and on the routed netlist of
run 19 with four release schedules. All four passed on both, with no control
output unknown after reset, and the RTL and the netlist gave the same counts.

================================================  =====================================
Schedule                                          Both readies high after the last
                                                  release (RTL and netlist)
================================================  =====================================
all four at their minimum lengths                 861 core cycles
all four held 8 ns and released together          866 core cycles
core 500.3 ns and fab 300.2 ns, lanes at 8 ns     866 core cycles
lanes 1,000 and 1,200.4 ns, core and fab minimum  14 core cycles
================================================  =====================================

Scan
====

There are eight chains, each on one clock and one edge order, so no chain
needs a lockup latch. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.
The reset synchronizers are the only flops outside the chains. The lengths
below are those of run 19's routed database (``make scan-check``). The chains
follow the cells and change with each synthesis.

=====  ============  ===================================================  =====  =============
Chain  Clock         Contents                                             Flops  ``scan_out``
=====  ============  ===================================================  =====  =============
0      ``core_clk``  core flops, first quarter from the west              2,391  inverted
1      ``core_clk``  core flops, second quarter                           2,391  inverted
2      ``core_clk``  core flops, third quarter                            2,391  inverted
3      ``core_clk``  core flops, fourth quarter                           2,391  inverted
4      ``fab_clk``   west pass-through stage                              528    as shifted in
5      ``fab_clk``   east pass-through stage                              528    as shifted in
6      ``rxa_clk``   19 falling-edge capture flops, then lane A's others  352    as shifted in
7      ``rxb_clk``   19 falling-edge capture flops, then lane B's others  352    as shifted in
=====  ============  ===================================================  =====  =============

Each flop of a chain feeds the next from its inverted output, so a chain of
odd length returns its bits inverted. To shift at 100 MHz:

1. Stop the clocks, keep the four resets released and set ``scan_en`` to 1.
   ``scan_en`` also enables the clock gates, which keeps the gated clocks
   running.
2. Run the four clocks at 10 ns. They may come from one source, because no
   chain crosses clocks.
3. After each rising edge, drive each ``scan_in[n]`` so that it settles within
   4.0 ns of the edge, and read each ``scan_out[n]`` in the last 4.0 ns
   before the next rising edge.
4. Shift 2,391 cycles (23.91 us) to load the longest chain. A bit reaches
   ``scan_out[n]`` after as many rising edges as its chain has flops, except
   on chains 6 and 7, whose falling-edge head takes ``scan_in`` half a cycle
   early. Their bits arrive one edge sooner (351).
5. Stop the clocks and set ``scan_en`` to 0.

Note that the falling-edge head of chains 6 and 7 takes ``scan_in[6]`` and
``scan_in[7]`` at 5 ns, only 1 ns after the end of their 4.0 ns budget. That
path is the worst of the shift mode, at 0.563 ns of setup slack at SS
(run 19). The shift simulation of run 19's routed netlist shifted all eight
chains in this way, with ``scan_en`` held at 1 and all clocks from one source,
and found no mismatch and no unknown bit. The block has no capture mode of its
own. A capture cycle with ``scan_en`` at 0 is timed only by the functional
mode.

SRAM model
==========

The SRAM is the kit's ``fakeram_256x64`` (16.72 um wide, 42 um tall, signal
pins on M4 along its left edge, blockage on M1 to M4). Its Liberty holds a
typical view only, which the block uses at SS, TT and FF with a 10% derate on
its delays and checks. The figures that rest on it are estimates:

* the timing paths that start or end at an SRAM, with its 218 ps
  clock-to-output and 50 ps setup and hold (240 ps and 55 ps derated),
* the block's power and IR drop, since the SRAM power comes from its model and
  the specification's 3 mW per SRAM,
* the Liberty views of the block, wherever an arc passes an SRAM.

The SRAM has no layout in the kit. The block's GDS holds it as an empty cell
named ``fakeram_256x64``, and the DRC and LVS of sign-off read it as the pins
of its LEF. Your GDS must supply its layout, or treat it as a black box in the
same way.

Hand-off views
==============

``make views`` writes the views of the final database into
``build/prach_combiner/views/``. Those of run 19 were built from its routed
database, the one that the pin tables describe, and each was read back into
the tool that consumes it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Use
   * - ``prach_combiner.gds``
     - The sign-off layout, to merge into your GDS under the cell ``prach_combiner`` (see `SRAM model`_ for the
       SRAM cells).
   * - ``prach_combiner.lef``
     - Outline, every pin on its layer and position, obstructions over the whole block on M1 to M7 and the VDD and
       VSS straps on M7, for floorplanning and routing your top.
   * - ``prach_combiner_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing models of the functional mode, one per corner, each written in a timer session of its own from that
       corner's SPEF. They are written without the SDC's driving cell and port loads, so that the top adds its own.
       They carry the block's OCV derate, so you must not derate the block's instance again (see `OCV derate in the
       Liberty views`_).
   * - ``prach_combiner.v``
     - The block's cells as placed, fill, taps and other physical-only cells included, for flat timing with the
       SPEF and for LVS.
   * - ``prach_combiner_logic.v``
     - The same netlist less fill, taps and the other physical-only cells, for simulation and equivalence.
   * - ``prach_combiner_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Parasitics of the routed netlist, read with ``-path`` and your instance name in a flat timing run. ASAP7
       has one set of extraction rules, so the three files hold the same values.
   * - ``prach_combiner_func.sdc``, ``prach_combiner_shift.sdc``
     - The constraints of each mode as plain SDC, written by the timer after reading the mode's SDC, with no
       ``source`` of any other file. Their port delays name register clock pins inside the block
       (``-reference_pin``), so they apply to the block netlist and not to the Liberty models alone.
   * - ``prach_combiner_lanes.txt``
     - Setup and hold of every lane bit on both edges at SS and FF against the 300 ps window, and each lane's
       clock insertion from its pin, arrival spread and data delay spread, on the extracted parasitics. The
       report that writes it fails when a lane misses any of these.

``make views`` fails when a view is missing or empty, or does not read back:
the LEF and each Liberty model must load with the netlist's ports, names and
directions, each SDC must read onto the routed netlist with every object
found, each SPEF must annotate every net that has a load, the GDS must open
with ``prach_combiner`` as its only top cell, and the lane report must pass
and hold every row and each lane's line of insertion and spreads. ``make views-bad`` shows each of these readbacks rejecting a bad
input.

OCV derate in the Liberty views
-------------------------------

The block is signed off with on-chip variation in its functional constraints.
Cell and net delays are derated to 0.95 early and 1.05 late, and the SRAM to
0.90 and 1.10 in its delays and to 1.10 in its setup and hold. The Liberty
views carry this derate. ``write_timing_model`` leaves every derate out, so
``make views`` writes each corner's model without it and then times the same
arcs again in flat timing of the routed block with the derate, in the same
timer session and on the same SPEF:

=====================  =========================================================================
Arc of the view        Value
=====================  =========================================================================
input setup and hold   the model's value, shifted by the difference that the derate makes to the
                       setup or hold that the pin needs in flat timing (setup takes the late
                       derate on the data path and the early one on the capture clock, hold the
                       reverse)
clock to output        the latest flat arrival at the pin, late derated, at each of the table's
                       seven loads from 1.44 to 92.16 fF
clock tree path        the earliest clock arrival at a register, early derated, and the latest,
                       late derated
=====================  =========================================================================

Each value is taken for a rising and a falling pin on its own. Without the
derate, the model's setup, hold and clock tree arcs agree with flat timing to
0.001 ps, and the writer stops when one of them is off by more than 0.5 ps or
when an arc and a flat figure lack a counterpart. The model's own
clock-to-output figures are not used, because it counts the wire from the
block's output buffer to its pin as a capacitance alone, which leaves out
part of the wire's delay, and it would count the SDC's output load into every
index. The index of each table is the total load, the pin's capacitance (that
wire) included, so each entry holds the flat arrival at the external load that
makes up that total. The pin capacitances and the transition tables are the
model's. The header of each view says that it is generated and by which
scripts. The TT view is written in the same way at TT with the same derates,
and no flat check covers it.

Because the view holds the block's derate, do not derate the block's instance
again. Apply your own derate to your cells and nets, the nets to the block's
pins included, and then set the instance back to 1.0 (``u_prach_combiner``
stands for your instance):

.. code-block:: tcl

   set_timing_derate -early -cell_delay 1.0 [get_cells u_prach_combiner]
   set_timing_derate -late -cell_delay 1.0 [get_cells u_prach_combiner]

A global ``-cell_delay`` derate scales the clock-to-output arcs of the
instance, and a 5% late derate would add about 23 ps to ``m_axis_tvalid`` at
SS. The setup and hold arcs are timing checks, which only
a ``-cell_check`` derate moves, so if your top derates checks, exempt the
instance from that as well. Time the top with propagated clocks, because with
an ideal clock the timer takes the view's clock tree path out of every
clock-to-output arc.

Liberty holds one delay for each clock-to-output arc, so the view gives its
late figure to hold checks too. A hold check at your registers on the block's
outputs therefore sees a clock-to-output that is later than the block's
earliest, by up to 45.3 ps at FF (``rxb_ready``, 306.1 ps late against
260.8 ps early, measured flat on run 25's release 1.2 database). The earliest
clock-to-output at FF is 96.8 ps (``scan_out[7]``), so this matters only where
your capture clock arrives that much later than the block's.

Liberty views against flat timing
---------------------------------

``make liberty-check`` compares the Liberty views with flat timing of the
routed database at SS and at FF, in one timer session a corner and side. Both
sides read that corner's SPEF and the functional SDC without its port drivers
and input loads, with its 4 fF on every output. The view is timed as the only
cell of a wrapper with the block's ports, without a derate of its own, as your
top times it. For every input the check takes the setup and hold that the pin
needs around its clock edge at the block's pin, and for every output the
latest arrival after the launching edge into 4 fF. It compares each group's
worst pin and every pin on its own.

The tolerance is 2 ps. The view's constraints are single values at the same
ideal input slew as the flat run, and linear interpolation in its load tables
is off by less than 0.1 ps at 4 fF, so a view that fits the flat run agrees
with it well inside 2 ps. The driving cell of the clock port, which
``write_timing_model`` would count into every arc, plays no part, because
both sides leave it out.

The views written without the derate failed the check. Every group was
optimistic, by up to 26.3 ps for release 1.1 (run 19, and the same on run 20's
database) and 26.5 ps for release 1.2 (run 25), both at ``m_axis_tready``
setup at SS. The views of run 20's release 1.1 database and of run 25's
release 1.2 database, rebuilt with the derate, pass at SS and FF. The table
gives the largest difference at a single pin of each group, the view's figure
less the flat one, in ps, for the views without and with the derate:

==================  ===================  =============  ============  =============  ============
Group               Check                1.1 SS         1.1 FF        1.2 SS         1.2 FF
==================  ===================  =============  ============  =============  ============
lane A in           setup, rising edge   -2.3 / 0.00    -1.5 / 0.00   -2.3 / 0.00    -1.5 / 0.00
lane A in           hold, rising edge    -2.6 / 0.00    -1.6 / 0.00   -2.6 / 0.00    -1.6 / 0.00
lane A in           setup, falling edge  -2.4 / 0.00    -1.5 / 0.00   -2.4 / 0.00    -1.5 / 0.00
lane A in           hold, falling edge   -2.4 / 0.00    -1.5 / 0.00   -2.4 / 0.00    -1.5 / 0.00
lane B in           setup, rising edge   -2.3 / 0.00    -1.4 / 0.00   -2.3 / 0.00    -1.4 / 0.00
lane B in           hold, rising edge    -2.5 / 0.00    -1.5 / 0.00   -2.5 / 0.00    -1.5 / 0.00
lane B in           setup, falling edge  -2.3 / 0.00    -1.4 / 0.00   -2.3 / 0.00    -1.4 / 0.00
lane B in           hold, falling edge   -2.4 / 0.00    -1.5 / 0.00   -2.4 / 0.00    -1.5 / 0.00
``m_axis_tready``   setup                -26.3 / 0.00   -16.3 / 0.00  -26.5 / 0.00   -16.5 / 0.00
``m_axis_tready``   hold                 -15.8 / 0.00   -10.3 / 0.00  -16.5 / 0.00   -10.8 / 0.00
``m_axis`` outputs  clock to output      -10.5 / -0.03  -7.4 / -0.01  -10.7 / -0.03  -7.5 / -0.01
credits and ready   clock to output      -14.5 / -0.07  -9.3 / -0.03  -14.9 / -0.07  -9.5 / -0.03
pass-through in     setup                -16.2 / 0.00   -9.8 / 0.00   -16.1 / 0.00   -9.8 / 0.00
pass-through in     hold                 -14.7 / 0.00   -9.9 / 0.00   -14.7 / 0.00   -9.8 / 0.00
pass-through out    clock to output      -4.3 / -0.11   -4.9 / -0.11  -4.3 / -0.11   -4.9 / -0.11
==================  ===================  =============  ============  =============  ============

The lane groups are 19 pins each, the credits and ready
(``rxa_credit``, ``rxa_ready``, ``rxb_credit``, ``rxb_ready``) 4, the
``m_axis`` outputs 82 and each pass-through group 528. ``make
rounding-boundary`` also measured release 1.2's credit round trip share at SS
on run 25's database as 5.05 ns on both lanes.

``make liberty-check-bad`` shortens the falling-edge setup of every lane B pin
by 50 ps in a copy of the SS view, and passes only if the check fails with that
group as the worst, 50.0 ps optimistic (views of run 20's database).

Open items
==========

Neither release is signed off. These targets are missed, and each stands in
the pending list of the sign-off configuration with its cause:

.. list-table::
   :header-rows: 1
   :widths: 30 10 38 22

   * - Item
     - Release
     - Measured (run 28)
     - Target
   * - Synthesized cells, buffers and ties aside (sign-off's size check)
     - 1.1
     - 77,879 (82,877 in all, SRAMs aside)
     - at most 72,000 (about 48,000 planned)
   * - Synthesized cells, buffers and ties aside (sign-off's size check)
     - 1.2
     - 80,885 (85,846 in all, SRAMs aside)
     - at most 72,000 (about 48,000 planned)
   * - Routed utilization of the core
     - 1.2
     - 54.15%, after the ECO's 1,707 cells net on release 1.1's die
     - 52% +/- 2
   * - ``core_clk`` pairwise skew at SS, with CRPR
     - 1.2
     - 82.8 ps, bank unit 5's SRAM clock pin late against its ``sum_q[56]``
     - 80 ps

The cell count comes from the RTL (*prach_combiner specification*, Die size),
so closing it needs a smaller RTL and a new layout. Release 1.2's skew and
utilization come from its ECO on release 1.1's frozen die and tree (see
`Releases`_).

Apart from size, sign-off passed in both modes in run 28: 28 checks for
release 1.1 and 29 for release 1.2. In run 19, release 1.1's sign-off passed
27 checks and had nothing to judge in 7 (antennas among them). Setup and hold
are met at every corner in both modes, with 18.6 ps of setup at SS and 1.9 ps
of hold at FF in release 1.1's functional mode (run 19) and 9.5 ps and 0.4 ps
in release 1.2's (run 28). Release 1.1 meets the ``core_clk`` skew target,
with three clock gates (that of the output stage and those of bank units 4
and 5) driven from one tree level higher:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Item
     - Measured (release 1.1, run 19)
     - Target
   * - ``core_clk`` skew at SS, pairs with CRPR
     - 74.5 ps, the SRAM clock pin of bank unit 5 late at 316.4 ps against
       its ``sum_q[56]`` early at 241.8 ps (``make clock-report-final``)
     - 80 ps
   * - ``core_clk`` skew at FF, pairs with CRPR
     - 58.1 ps, within bank unit 4
     - 80 ps
   * - ``core_clk`` global spread of late arrivals
     - 58.1 ps at SS and 47.1 ps at FF
     - 80 ps

The latest ``core_clk`` arrival of release 1.1 lies in bank unit 4 at SS and
at FF, and the earliest is a register of the output stage's FIFO. If your top
times the block flat, expect its ``core_clk`` sinks to spread by up to the
figures above, and by up to release 1.2's 82.8 ps at SS.

These were not measured or not checked on run 19's database:

* DRC beyond the 72 of 357 windows that sign-off draws,
* LVS at device level, because ASAP7 has no LVS deck here and sign-off traces
  the metal and vias to the cells' pins,
* antennas, because the kit has no antenna rules.

The Liberty views of run 19 failed ``make liberty-check``, optimistic by up to
26.3 ps against flat timing, because they left out the OCV derate. Rebuilt
with the derate from run 20's database, they pass (see `Liberty views against
flat timing`_). The credit round trip is measured (see `Lane credits`_).
