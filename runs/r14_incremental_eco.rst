Incremental ECO
===============

Run: ``flow/eco.tcl`` of commit 76636d6 with 4 threads on a copy of run 9's
routed database, while other runs loaded the machine.

Run 9's partial reroute stopped on DRT-1231 at the scan-enable pin of
``u_ru_table.step[20][2]``. Nothing near the pin had changed. The router's
first pass works in windows of 3.99 um that start at the grid origin and cuts
kept wires at each window edge. The kept wire of ``net388`` reached the pin
on M2 through a cut at x = 67.830 um, a window edge 3 nm short of the pin's
only access point (67.833 um), so the window that held the cut saw the pin
with no access point. The ECO now also removes the wires of kept nets whose
wire meets a pin on a window edge away from its access point (74 nets on run
9), beside the nets of changed, moved and neighbouring cells. The whole-block
reroute stays as a fallback after a DRT-1231 stop, or with
``ECO_FULL_REROUTE=1``.

=========================  ============================  ====================
Figure                     Run 10 (whole-block reroute)  Run 14 (incremental)
=========================  ============================  ====================
stage time                 80 min                        47.5 min
detailed route             65 min, 8 iterations          29.7 min, 5 iterations
nets rerouted              83,431                        1,932
router violations          0                             0
SS setup WNS               +6.1 ps                       +7.4 ps
SS hold WNS                +20.2 ps                      +21.2 ps
FF hold WNS                +4.5 ps                       +5.3 ps
slew pins over, SS / FF    0 / 0                         0 / 0
=========================  ============================  ====================

The figures of both columns come from each ECO's own extraction. Fill,
sign-off and antenna checks were not run on this database, and the fallback
was not exercised under make.
