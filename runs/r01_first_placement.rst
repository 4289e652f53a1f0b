First placement of the full RTL
===============================

Run: ``make place`` at commit 4281878's predecessor RTL (the first complete
RTL), 4 threads, SS corner (0.63 V, 100 C), ideal clocks, 5% OCV, 27.2 ps
setup uncertainty on ``core_clk``. No scan swap and no timing repair in this
run.

Synthesis gave 79,564 cells (8 macros, 11 clock gates, about 9,440 flops) and
15,034 um2, of which 9,416 um2 are standard cells. The die came out at
151.8 um x 196.8 um for 52% utilization at 1.3 to 1. The planned die of
134 um x 174 um assumed about 6,600 um2 of cells.

The placed design missed ``core_clk`` by 103 ps (930 of 8,380 endpoints)::

   wns max -102.77
   tns max -35231.42
   Startpoint: g_pipe[0].u_align.due_bank_q[0]$_SDFF_PN0_
   Endpoint: u_accumulator.g_bank[6].u_bank_unit.sum_q[50]$_DFF_P_
   29   36.8   82.6   42.4  333.8 v place11881/Y (BUFx6f_ASAP7_75t_R)

Three groups made up the failing endpoints:

- The bank units' accumulate loop. Synthesis merged the slot decode of every
  bank unit into one register in ``bank_align`` (it is the same function of
  the TDM phase), and its fanout of 29 through buffers led into the operand
  mux and the 32-bit saturating add of every bank.
- The output stage. ``m_axis_tready`` arrives at 45% of the period and ran
  through the FIFO count and the beat arithmetic into ``fifo_q`` and
  ``m_axis_tdata`` (563 endpoints, down to -90 ps).
- The rotate pipe's table lookup with its quadrant mapping (``s2_sin_magnitude``,
  down to -84 ps).

Changes that followed, in the RTL:

- Every bank unit keeps its own one-hot slot counter, registers its operand
  and forward selects a cycle ahead, and computes the saturation from the
  operand and sum signs beside the carry.
- ``m_axis_tready`` now only loads the output register and steps the read
  pointer; every beat is written to the FIFO and an empty FIFO passes it
  straight to the output register.
- The rotate pipe looks up the table in one stage and maps the quadrant in
  the next, and splits each product into three slices (nine stages in all).

At synthesis (flow script, SS, no wire load) the worst slack on these paths
went from 60 ps to 206 ps. The flow gained ``repair_design`` and
``repair_timing`` in placement. The placed result of the changed RTL is in
the next record.
