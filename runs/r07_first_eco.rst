First ECO on the routed layout (failed)
=======================================

Run: ``make eco`` with 8 threads on run 5's final database (RTL of commit
4281878), to repair the few misses that run 6 left: setup -9.3 ps at SS on 2
endpoints, hold -5.4 ps at FF on 4 scan hops, and slew on 76 pins.

The repairs themselves went as planned::

   [INFO RSZ-0034] Found 17 slew violations.
   [INFO RSZ-0038] Inserted 20 buffers in 17 nets.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0032] Inserted 16 hold buffers.
   eco: 132 nets to reroute

The incremental detailed route fell from 552 to 21 violations and then
stopped on a pin of a net that the ECO had not touched::

   [ERROR DRT-1231] Pin u_accumulator.g_bank\[1\].u_bank_unit.pipe1_i_q\[13\]$_DFFE_PP_/SE does not have access point

So no ECO database was written, and the misses of run 6 stand. This is a
known behaviour of the router on a routed block: a cell placed or resized
beside an untouched pin can take its access point. The next run must also
unroute the nets of every cell that abuts a new or resized cell (here the
``scan_en`` branch into bank unit 1) before the detailed route. Note that
``repair_design`` saw 17 slew violations where sign-off counted 76 pins over
320 ps. The cause of that difference has not been looked into yet.
