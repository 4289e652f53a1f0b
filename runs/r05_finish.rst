Fill, extraction and the first routed timing
============================================

Run: ``make finish gds`` with 8 threads on run 4's detailed route (RTL of
commit 4281878). Fill took the fillers of all three threshold voltages
(412,567 instances), the final database, netlist, DEF and one SPEF a corner
were written, and the GDS was streamed with KLayout and the platform's layer
map. Timing was read on the extracted parasitics in one session with both
corners::

   finish: ss setup WNS -9.3 ps, TNS -9.6 ps, 2 failing endpoints
   finish: ss hold WNS -2.1 ps, TNS -2.4 ps, 2 failing endpoints
   finish: ff setup WNS 0.0 ps, TNS 0.0 ps, 0 failing endpoints
   finish: ff hold WNS -5.4 ps, TNS -12.4 ps, 4 failing endpoints
   finish: LVT 33661, RVT 56421, SLVT 235 (0.3% of 90317 cells)
   finish: Design area 17336 um^2 56% utilization.
   gds: wrote build/prach_combiner/6_final.gds with 0 errors

=================  =======================  ===================
Figure             Global route (run 4)     Routed, extracted
=================  =======================  ===================
SS setup WNS       -68.8 ps (scan inputs)   -9.3 ps
SS hold WNS        0.0 ps                   -2.1 ps
FF setup WNS       -7.3 ps                  0.0 ps
FF hold WNS        -3.0 ps                  -5.4 ps
router violations  -                        0
=================  =======================  ===================

The picture ``images/r05_final.png`` is the routed design, drawn by
``scripts/layout_picture.py`` (flops by unit, clock buffers in red, other
cells grey). It shows the cause of the lane B clock misses of run 3: lane B's
FIFO and part of its capture flops sit in the spine of the macro field,
far from the south-east lane pins. The capture flops need a region at their
pins before the next placement.

The remaining setup and hold misses are a few picoseconds each and are left
to a scripted ECO on the routed database. None was run at this commit. The
sign-off figures of this database are in the next record.
