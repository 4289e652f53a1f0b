Output rounding ECO, first attempts
===================================

Run: ``make rounding-eco NUM_CORES=8`` on release 1.1's final database (run
20's checkpoints, whose inputs equal this commit's in content), five times
while ``flow/eco_rounding.tcl`` and the RTL patch took shape. Each attempt is
one row below. None of them reached sign-off, and each decided the next.

Cause and fix
-------------

The plan first added the rounding constant behind the drain word
multiplexer of the stream registers, where release 1.1's select comes from the
phase counter through a decoder and two buffers. Release 1.1's timing of that
register (run 20's database, SS) showed where the slack is::

   read_data[34] -> stream1_data[34]   data arrives 704.6 ps, slack +389.1 ps
   tdm_phase[1]  -> stream0_data[52]   select arrives 913.3 ps, slack +210.5 ps
   stream1_data  -> u_output.fifo_q    slack +78.1 ps

The select is 200 ps later than the data. A 33-bit addition behind it did not
fit (attempt B: -283.8 ps at SS after repair), so the RTL patch now selects
each bank's word with the bank's own slot register, which turns with the
phase counter. The addition then sits behind a register output.

The cone of the 128 stream register bits is copied from the patched netlist.
Copied whole, it put 2,659 cells into the channel at the centre of the macro
field, and global routing did not finish its maze passes in 15 minutes
(attempt A). The copy now stops at every net that random simulation of both
netlists shows equal to a net of the start's cones, so the parts of the
multiplexer that did not change stay in place, and sign-off's equivalence
check proves the result.

Placement by spreading the cells into bins with room scattered the cones and
left 609 slew pins (attempt C). Global placement of the new cells alone, with
every start cell fixed, placed them along their nets, but a start net that
now fed new cells far away could not be buffered, because repair may not
touch the start (attempt D: -113.7 ps at SS, through a start inverter driving
15.9 fF). Each start net now drives the new cells through a buffer of its
own beside its driver. Attempt D's second round also stopped in detailed
routing on a repair buffer with no access point (DRT-0073), and its first
round left a start path to a bank SRAM 2.5 ps short of hold at FF, after a
neighbour's reroute. Start endpoints that miss hold now get a delay cell at
the pin in the next round.

=======  ===========================================  ======================================================
Attempt  ECO as run                                   Outcome
=======  ===========================================  ======================================================
A        whole cone (2,659 cells), means of the        global route still in maze routing after 15 min,
         neighbours, phase-decoded select              stopped
B        cone less nets equal to the start (1,829),    -283.8 ps at SS after repair, on the select path
         cells spread into bins
C        slot select, cone less equal nets (1,931),    routed; -931.3 ps and 609 slew pins at SS after
         cells spread into bins                        extraction
D        as C, global placement of the new cells       routed; -113.7 ps at SS, 73 slew pins, FF hold
                                                       -2.5 ps; round 2 stopped on DRT-0073
E        as D, a buffer on each start net that feeds   routed; -55.8 ps at SS after round 1; round 2 stopped
         the new cones, delay cells at start hold      on RSZ-0074, its repair reading global routes that
         misses                                        miss pins of the new nets
=======  ===========================================  ======================================================

Run 23 (*Release 1.2*) repairs its first round with 60 ps of setup margin,
since attempt E's extraction read the cones 61 ps slower than the placement
estimate, and reads the extraction over a placement estimate in later rounds.
