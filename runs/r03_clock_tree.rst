First clock tree and global route
=================================

Run: ``make cts`` and ``make grt`` with 8 threads from run 2's placement.
The tree used ``set_wire_rc -clock -layer M5``, BUFx4 to BUFx12f buffers and
no non-default rule. The eight SRAM clock pins were taken off the net before
the tree and each was hung on the nearest leaf of the ungated register tree
after it. Each lane's 38 capture flops were taken off the tree and given a
BUFx6f of their own from the clock pin. The SDC was read again with the tree
built, then setup and hold were repaired at SS and FF (hold margin 10 ps).

Clock figures, from ``scripts/clock_report.tcl`` on the tree database::

   core_clk ss: skew 158.6 ps (target 80), insertion 449.6 ps (target 350), earliest sink 291.0 ps
   core_clk ff: skew 103.4 ps (target 80), insertion 272.9 ps (target 350), earliest sink 169.5 ps
   rxa ss: insertion 208.4 ps (target 120), arrival spread 38.7 ps (target 20), data delay spread 27.2 ps (target 30)
   rxb ss: insertion 313.7 ps (target 120), arrival spread 76.2 ps (target 20), data delay spread 59.1 ps (target 30)

The lane figures above were measured from the capture flops' outputs, so
they include clock-to-output. The clock report has since measured latency at
the clock pin (run 9), and these four lines are not comparable with later
ones.

The latest ``core_clk`` sink is the clock pin of bank 4's SRAM (449.6 ps),
on a leaf whose driver is 17.8 um away. Hanging a macro's pin on an existing
leaf adds its load and a long wire to that leaf, so the SRAMs became the
late end of the skew. Lane B's capture flops were placed where their fan-out
pulled them, up to 132 ps of data delay from their pins at SS, and one
buffer then drove a wide spread of flops. Both need a new placement: a
region at each lane's pins for its capture flops, and a buffer of its own
for each SRAM clock pin sized to land on the flops' mean arrival. Neither
was run yet.

Hold repair at FF inserted 3,145 buffers after the tree (1,961 failing
endpoints, -75.9 ps before repair), mostly at the SRAM inputs in the
channels. Global route then had no overflow::

   [INFO GRT-0096] Final congestion report:  Total 4000897 / 1024290 / 25.60% / 0 / 0 / 0
     M2 40.96%  M3 45.14%  M4 18.71%  M5 13.66%  M6 22.04%  M7 1.18%

=============  ===========  ============================  ============
Figure         After tree   Global route, before repair   After repair
=============  ===========  ============================  ============
SS setup WNS   -65.8 ps     -65.9 ps                      -68.8 ps
SS setup TNS   -123.6 ps    -1,095.7 ps                   -125.4 ps
FF hold WNS    0.0 ps       -1.4 ps                       -3.0 ps
overflow       -            0                             0
utilization    56%          -                             56%
=============  ===========  ============================  ============

Two of the three SS misses were the scan inputs of the lane chains, which
the functional SDC budgeted from the rising lane edge although each chain
begins at a falling-edge flop. The SDC now budgets them from the falling
edge (1,011 ps of slack when read back on the placement). The worst
``core_clk`` path was -0.4 ps in the rotate pipe. The FF hold misses were
scan hops between bank units 0 and 1, which sit behind different clock
gates.
