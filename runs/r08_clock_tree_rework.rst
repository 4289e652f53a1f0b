Clock tree rework
=================

Run: ``flow/cts.tcl`` of commit 2c33277 with 4 threads on the placement of
commit 7de6871's RTL (the CI placement, +10.5 ps at SS), followed by
``scripts/clock_report.tcl``. It tests three changes that run 3's report
asked for, before they go into a whole run.

The latency of each register clock pin on run 3's tree showed where the
449.6 ps came from. The ungated register tree carried six delay buffers in a
row at its root, which the tree builder had added to match the gated
branches::

   ^ delaybuf_23_core_clk/Y (BUFx12f_ASAP7_75t_L)   32.1   74.9
   ...
   ^ delaybuf_28_core_clk/Y (BUFx12f_ASAP7_75t_L)   20.2  176.4

Each gated branch had three buffer levels above its clock gate, the gate
itself (44.2 ps for the RVT ICGx1 of the wrapper) and four levels below it,
so every buffer and the gate were on the insertion of the whole tree. The
SRAMs, hung on existing leaves, then came last (449.6 ps for bank 4).

The changes:

* Every tree buffer and the root are SLVT (BUFx4 to BUFx12f), and each clock
  gate is swapped in the flow to ``ICGx2_ASAP7_75t_SL``. The RTL still names
  ``ICGx1_ASAP7_75t_R``. The swap keeps the function, so equivalence holds.
* Each SRAM gets its own buffer, driven from the net above its nearest
  ungated leaf and sized (BUFx2 to BUFx8) to that leaf's mean arrival at SS.
  All eight came out BUFx6f, 7.7 to 13.9 ps from the leaf's mean.
* The lane capture flops are fenced at their pins in the floorplan. This run
  used an older placement, so its lane figures are not those of the fence.

Figures from ``scripts/clock_report.tcl`` (placement estimate)::

   core_clk ss: skew 97.9 ps (target 80), insertion 333.2 ps (target 350), earliest sink 235.3 ps
   core_clk ff: skew 71.9 ps (target 80), insertion 220.4 ps (target 350), earliest sink 148.5 ps

=====================  ===========  ===========
Figure, SS             Run 3        This run
=====================  ===========  ===========
insertion              449.6 ps     333.2 ps
skew                   158.6 ps     97.9 ps
latest sink            SRAM bank 4  pipe 1 queue flop
hold buffers           3,145        2,744
SLVT share             0.3%         2.5%
=====================  ===========  ===========

The maximum arrivals of the core registers now lie between 272.6 and
333.2 ps. The skew figure is the timer's minimum latency at SS against its
maximum, so the 5% early and late derates add about 30 ps to that 60 ps
spread. The last 60 ps come from nine leaves of pipe 1's queue at the south
end of the tree (333 ps) and from small gated leaves of the output stage
(273 ps). No further change to the tree was tried in this session.
