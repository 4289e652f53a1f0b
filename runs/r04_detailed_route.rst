First detailed route
====================

Run: ``make route`` with 8 threads from run 4's global route (RTL of commit
4281878), started although global route read -68.8 ps at SS, because that
miss was the scan inputs of the lane chains, whose budget had just been
corrected in the SDC. Every ``core_clk`` path was within 0.4 ps.

The first start stopped at once on a deprecated option::

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The route script now relies on the layers that the stage loader sets. The
second start converged in seven iterations and 47 minutes::

   iteration 0: [INFO DRT-0199] Number of violations = 19764.
   iteration 1: [INFO DRT-0199] Number of violations = 2541.
   iteration 2: 1769; iteration 3: 27; iterations 4 and 5: 3
   [INFO DRT-0199]   Number of violations = 0.

Most of the first pass's violations were M2 end-of-line keep-outs and M3
spacing at pin access in the dense south band, and they were gone by the
third iteration.

Fill then stopped, because the design holds LVT and SLVT cells and only RVT
fillers were offered::

   [ERROR DPL-0050] No fillers found for LVTN.

Fill, the final netlist, the DEF and the SPEF moved to a stage of their own
(``make finish``), which offers the fillers of all three threshold voltages.
Its result is in the next record.
