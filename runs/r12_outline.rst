Outline for the routed design
=============================

Run: the flow of commit a71b9b3 on the RTL of commit 7de6871, with 6 threads,
from synthesis to detailed route in a build folder of its own, then the
finish stage with ``ECO=0``. No sign-off run was made on it. Its purpose was
to judge the new outline and the global-route estimate on the frozen RTL.

Runs 9 to 11 sized the core for 52% of the synthesized area and routed at
55.3%. The floorplan now sizes the core for 52% of the routed design, with a
growth factor of 1.10 over the summed scan netlist, measured in runs 9 to 11
(see the specification's Die size section)::

   floorplan: cells 10146.2 um2, macros 5617.9 um2 (8)
   floorplan: die 159.732 x 207.090 um (33079 um2), core 157.572 x 204.930 um
   floorplan: predicted utilization 49.8% at global placement, 49.9% placed, 52.0% routed
   floorplan: south band 89.64, macro field 94.00, north band 21.29, spine 27.56, side gaps 7.56 um

=============================  ====================  ====================
Figure                         Run 9 (old outline)   Run 12 (new outline)
=============================  ====================  ====================
die                            31,069 um2            33,079 um2
utilization placed / routed    53% / 55.3%           50.1% / 52.0%
SS setup WNS at global route   -1.2 ps               -0.8 ps (2 endpoints)
global route overflow          0                     0
router violations              0                     0
SS setup after extraction      -39.8 ps              met (no failing endpoint)
FF hold after extraction       +2.5 ps               met (no failing endpoint)
=============================  ====================  ====================

The routed layout fills 52.0% of the core (``report_design_area`` of the
finish stage, 16,804 um2), and both corners met setup and hold on the
extracted parasitics without an ECO. The global-route estimate was 0.8 ps
pessimistic here, where run 9 lost 38.6 ps. The floorplan check of the global
placement held the utilization to its prediction (49.8% against 49.8%) and,
given the same database as a routed one, failed it (49.8% against 52 +/- 2),
as a bad input should.

Pipe 1's cells along the east side of the macro field, seen in run 9's
picture, are the 399 queue flops and read logic of its ``bank_align`` and the
rotate pipe's output registers (``rotated_*``). They sit in the side gap east
of banks 3 and 7 because their crossbar nets fan out to all eight bank units.
The tracker sits in the south band because most of its nets (610 pin
connections of the 137 tracker cells) go to the parsers. No worst path runs
through them: on run 11's extracted layout the worst SS setup path through
pipe 1's ``bank_align`` has +219.7 ps, through its output registers +190.8
ps and through the tracker +135.4 ps. They are therefore not fenced.

Not checked: sign-off, the ECO, the clock report and the lane report of this
layout.
