============================
prach_combiner specification
============================

The ``prach_combiner`` block combines the PRACH sections of up to 32 radio
units (RUs) for one shared cell. Two source-synchronous lanes bring the
sections from the ingress packet engine. Every sample is expanded from 9-bit
block floating point (BFP) to 16-bit I/Q, rotated by its RU's delay phase
ramp, scaled by the RU's gain and added into one of two occasion slots held
in eight SRAM banks. When every expected contribution of an occasion is in,
or its deadline has passed, the slot is drained onto a 64-bit AXI4-Stream
master and cleared behind the drain. In grouped mode the two slots hold two
RU groups of one occasion, so that the DU can combine the groups
non-coherently. A 528-bit downlink bus passes through the block from west to
east on its own clock.

The block is implemented flat in ASAP7 as one level, ``prach_combiner``, which
is also the top module. The ports, configuration fields, packet formats and
the outcome of every collision are given in *prach_combiner interface*.

.. table:: Units

   ====================  ==========  ===========  ===============================================================================
   Unit                  Count       Clock        Function
   ====================  ==========  ===========  ===============================================================================
   ``lane_rx``           2           lane         capture flops for both edges next to the pins, pair assembly, FIFO write side
   ``lane_fifo``         2           lane, core   8 entries of 38 bits, Gray pointers, accept handshake, credit and ready
   ``section_parser``    2           core         header decode, exponent unpacking, configuration writes, one sample a cycle
   ``ru_table``          1           core         32 entries of delay step, gain and group
   ``occasion_table``    1           core         8 entries of expected count, deadline, shift, grouped flag and armed bit
   ``rotate_pipe``       ``PIPES``   core         BFP expansion, phase accumulator, rotation, gain
   ``bank_align``        1 per pipe  core         8-entry queue that holds a sample until its bank's slot comes round
   ``accumulator``       1           core         bank schedule, crossbar, 8 bank units, 8 ``bank_sram``, drain and clear streams
   ``occasion_tracker``  1           core         slot records, admission, deadlines, drain and clear sequencing
   ``output_stage``      1           core         shift and saturate, beat packing, two 4-beat reorder buffers, 16-beat FIFO
   ``passthrough``       1           ``fab_clk``  two register stages of 528 bits
   ====================  ==========  ===========  ===============================================================================

Parser A feeds pipe 0 and parser B feeds pipe 1. The SRAMs, clock gates and
synchronizers sit behind the wrappers ``bank_sram`` (the kit's
``fakeram_256x64``), ``clock_gate`` (the kit's ``ICGx1_ASAP7_75t_R``, with SE
on ``scan_en``), ``synchronizer`` (two flops) and ``reset_synchronizer``.

Clocks, modes and resets
========================

=========================  ========  ===========================  ===============  ================================  =====================================
Clock                      Pin edge  Period                       Setup / hold     Reset (active low)                Minimum reset length, clock running
=========================  ========  ===========================  ===============  ================================  =====================================
``core_clk``               north     0.9042 ns (1105.92 MHz)      27.2 ps / 8 ps   ``core_rst_n``                    4 ``core_clk`` cycles
``rxa_clk``, ``rxb_clk``   south     2.0 ns, data on both edges   30 ps / 8 ps     ``rxa_rst_n``, ``rxb_rst_n``      4 cycles of its own lane clock
``fab_clk``                west      1.0 ns                       30 ps / 8 ps     ``fab_rst_n``                     4 ``fab_clk`` cycles
=========================  ========  ===========================  ===============  ================================  =====================================

The four clocks are asynchronous to each other. ``core_clk`` is nine times the
122.88 MHz NR base rate. Each lane clock may differ from 500 MHz by up to
100 ppm, and the two lanes may drift against each other and against
``core_clk``.

There are two modes. In ``func``, ``scan_en`` is 0 and the clocks run as in
the table. In ``shift``, ``scan_en`` is 1 and all four clocks run at 10 ns
(100 MHz) from their own pins, with 300 ps setup and 8 ps hold uncertainty.
``scan_en`` also drives the test enable of every clock gate, which keeps
every gated clock running during shift.

A reset is asserted asynchronously at its ``reset_synchronizer`` and released
through its two flops. These are the only flops with an asynchronous reset and
the only flops left out of scan. Every other flop is reset synchronously from
the synchronized reset, because no ASAP7 scan flop has an asynchronous reset.
The clock must therefore run while a reset is asserted. Four cycles clear
every pipeline behind a reset and keep the lane's ``live`` flag low for at
least 8 lane cycles (16 ns), which the core's two-flop synchronizer sees in
any phase. Registers that hold only data (pipeline data, SRAM data,
pass-through data bits) are not reset. Every valid, control, state and count
register is. What each reset does on its own is given under
`Resets of one domain`_.

Lane sections
=============

Each edge of a lane clock carries one 19-bit word ``{frame, data[17:0]}``. A
rising-edge word and the following falling-edge word form a pair, and every
pair that is not idle becomes one FIFO entry and one credit. The coding of the
frame bits is given in *prach_combiner interface*, section Lane word format.
A section starts with a start pair, whose first word is the header. Sections
may follow each other with no idle pair between them.

A PRACH data section has 858 words (429 pairs): the header, then 18 groups.
Group g (0 to 17) is one exponent word followed by the samples 48g to min(48g +
47, 838). Group 17 therefore holds 23 samples. The exponent word of group g is
word 1 + 49g, and sample k is word 2 + k + floor(k / 48). Sample 838 is the
second word of the last pair. Sample k belongs to PRB floor(k / 12). Group 17
covers PRBs 68 and 69 only, and its bits [15:8] are ignored.

=================  =========  ============================================================================
Word               Bits       Field
=================  =========  ============================================================================
header             [17:16]    type: 0 PRACH data, 1 RU configuration, 2 occasion configuration, 3 reserved
..                 [15:11]    RU, 0 to 31
..                 [10:8]     occasion, 0 to 7
..                 [7:4]      repetition, 0 to 15 (carried for the engine, not used by the block)
..                 [3:0]      ignored, sent as zero
exponent, group g  [4i+3:4i]  exponent of PRB 4g + i, for i = 0 to 3 (0 to 15)
..                 [17:16]    ignored
sample             [17:9]     I mantissa, 9-bit two's complement
..                 [8:0]      Q mantissa, 9-bit two's complement
=================  =========  ============================================================================

A configuration section has 4 words (2 pairs): the header and three field
words. An RU configuration (type 1) writes the RU table entry named by the
header's RU field. An occasion configuration (type 2) writes the occasion
table entry named by the header's occasion field. Their fields and reset
values are listed in *prach_combiner interface*, section Configuration
fields. A reserved section (type 3) is dropped up to the next start pair and
counts as a framing error.

Framing
-------

The parser finds every section boundary from the frame bits stored with each
entry.

- In the header state, a pair that is not a start pair is dropped.
- Inside a section, a start pair ends the section in progress and begins a new
  one. A cut-short data section ends as aborted, and a cut-short configuration
  section is discarded unwritten.
- Inside a section, a framing-error pair (0, 1) aborts the section, and the
  following pairs are dropped up to the next start pair.
- A data section completes normally when sample 838 has been issued.

Framing errors have no counter port. An aborted data section shows as the
partial flag of its occasion's packet.

Credits and ready
-----------------

A lane accepts pairs only while ``rxa_ready`` (``rxb_ready`` for lane B) is
high. At each rise of ``rxa_ready`` the engine holds 8 credits, one per FIFO
entry. It sends a non-idle pair only while it holds a credit, and each
one-cycle pulse on ``rxa_credit`` returns one. Every written entry returns
exactly one credit when the parser reads it, framing-error pairs included.
When ``rxa_ready`` falls the engine's credits are void. It must stop sending
non-idle pairs within 8 ns, and the block drops every pair that arrives until
the next rise, except that it may write those that arrive in the last 3 ns
before the rise. A credit pulse in the cycle after ``rxa_ready`` falls returns
nothing.

The handshake behind ``rxa_ready`` makes sure that the write side is already
accepting when the engine sees the rise:

1. The core raises its request register ``accept_req``.
2. The lane side synchronizes it and registers it as ``live``. While ``live``
   is 0 the write pointer is held at 0 and every pair is dropped.
3. ``live`` is synchronized back into the core as ``accept_ack``.
4. ``rxa_ready`` rises when ``accept_req`` and ``accept_ack`` are both 1, the
   slots are not being cleared after a core reset, and the core is out of
   reset.

When the core sees ``accept_ack`` at 0 while ``accept_req`` is 1 (the lane side
was reset), and after a core reset, ``rxa_ready`` falls in the cycle in which
this is seen. ``accept_req`` falls too, the read pointer is set to 0 and the
parser aborts its section and returns to the header state. The core raises
``accept_req`` again only when ``accept_ack`` is 0, the synchronized write
pointer is 0, at least 32 core cycles (28.9 ns) have passed since
``rxa_ready`` fell, and the slot clear after a core reset is done. The 32
cycles cover the pairs that an engine with an 8 ns reaction time still has
in flight.

Data path
=========

Each parser issues at most one sample a cycle to its pipe, with the sample's
slot, subcarrier k, mantissas, exponent, the RU's step and gain and a first
flag (k = 0) that loads the phase accumulator. An abort travels down the pipe
as a marker that writes nothing. ``rotate_pipe`` is pipelined for 904.2 ps at
SS (0.63 V, 100 C): BFP expansion and phase, table lookup, the products over
at least two stages, rounding and saturation, the gain product over two
stages, and a final rounding. ``bank_align`` then holds each sample until its
bank's slot comes round for its pipe.

Arithmetic
----------

Every step below is bit-exact, separately for I and Q unless stated.
sat_n(x) clamps x to the n-bit two's complement range, >> is a logical shift of
a non-negative value, and >>> is an arithmetic shift (floor).

.. code-block:: text

   BFP expansion   x = sat_16(sext(m) <<< e)        m: 9-bit mantissa, e: PRB exponent 0..15
   phase           p(k) = (step * k) mod 65536      16-bit accumulator, 0 at sample 0, + step per sample
   table index     idx = ((p + 32) >> 6) mod 1024   rounded to 10 bits
   rotation        yI = sat_16((xI*cos + xQ*sin + 2^14) >>> 15)
                   yQ = sat_16((xQ*cos - xI*sin + 2^14) >>> 15)
   gain            z = (y * g + 128) >>> 8          g: unsigned 16 bits, 0x0100 = unity
   accumulate      sum' = sat_32(sum + sext(z))     a cleared word is 0
   output (1.1)    o = sat_16(sum >>> shift)                    shift 0..15 from the occasion
   output (1.2)    o = sat_16((sum + 2^(shift-1)) >>> shift)    shift 1..15
                   o = sat_16(sum)                              shift 0

The rotation is by e^(-j theta), with theta = 2 pi idx / 1024. The products are
exact 32-bit signed values and their sum is exact in 33 bits. The gain result
fits in 24 bits signed for every input and needs no saturation.

Release 1.1 takes the floor of the shifted sum. Over sums of random low bits
this leaves every output with a mean offset of -(1 - 2^-shift) / 2 LSB, which
is -1/4 LSB at a shift of 1 and approaches -1/2 LSB at larger shifts. The
offset is equal on all 839 subcarriers of a packet, so after the DU's IDFT it
lands in the zero-lag bin of the power delay profile, and the DU's
non-coherent combination of the two groups adds it up. Release 1.2 therefore
rounds the output half up, as the rotation and gain steps already do. Its
mean offset is +2^-(shift+1) LSB, from the ties that round up: +1/4 LSB at a
shift of 1, +1/8 at 2, and 1/16 or less from 3. Round half to even would
remove that residual too, but it is not the rule of release 1.2. The sum and
the rounding constant are added exactly in 33 bits, so a sum near +2^31
rounds and then saturates to 32767. Ties round towards plus infinity for both
signs: with a shift of 2, a sum of 6 gives 2 and a sum of -6 gives -1. Ports,
packet formats, rates and drain times are the same in both releases.

Release 1.1 is the frozen RTL in ``rtl/``, the database that ``make signoff``
builds from it and the views written from that database. Release 1.2 is the
RTL that the patches in ``eco/`` make from it, the database that the ECO
builds on release 1.1's routed layout, and the views written from that.
Hand-off carries release 1.2.

Neither release is signed off. Both miss the size target, with 77,879 and
80,885 synthesized cells against the 72,000 that sign-off allows (run 28, see
`Die size`_). Release 1.2 also misses the routed utilization, 54.15% against
52% +/- 2, and the pairwise ``core_clk`` skew at SS, 82.8 ps against 80 ps
(run 28), because its ECO adds 1,707 cells net and new wires beside the clock
tree on release 1.1's frozen die. Release 1.1 meets both (53.6% and 74.5 ps,
run 19).

The sine and cosine come from a quarter-wave table of 257 entries,
Qt[j] = round(32767 sin(2 pi j / 1024)) for j = 0 to 256, rounded half away
from zero (no entry lands on a half), and Qt[256] = 32767. With the quadrant
q = idx[9:8] and r = idx[7:0]:

=====  ==============  ==============
q      sin             cos
=====  ==============  ==============
0      Qt[r]           Qt[256 - r]
1      Qt[256 - r]     -Qt[r]
2      -Qt[r]          -Qt[256 - r]
3      -Qt[256 - r]    Qt[r]
=====  ==============  ==============

The table is written into ``rtl/sine_table.sv`` by
``scripts/gen_sine_table.py``.

Worked example
--------------

Two RUs contribute to subcarrier 3 (PRB 0) of one ungrouped occasion with an
output shift of 2. RU 5 has step 0x0400 and gain 0x0180 (1.5). It sends the
sample word 0x0C9DB (I = 100, Q = -37) with exponent 4. RU 9 has step 0xC000
and gain 0x0100. It sends 0x27019 (I = -200, Q = 25) with exponent 8, where
the I value saturates.

=====================================  ========================  ========================
Step                                   RU 5                      RU 9
=====================================  ========================  ========================
x = (xI, xQ)                           (1600, -592)              (-32768, 6400)
p, idx, q, r                           3072, 48, 0, 48           16384, 256, 1, 0
sin, cos                               9512, 31356               32767, 0
xI cos + xQ sin, xQ cos - xI sin       44538496, -33781952       209708800, 1073709056
y = (yI, yQ)                           (1359, -1031)             (6400, 32767)
z = (zI, zQ)                           (2039, -1546)             (6400, 32767)
=====================================  ========================  ========================

The sum of subcarrier 3 is (8439, 31221). With a shift of 2, release 1.1
gives I = 2109 and Q = 7805, sent as 0x1E7D083D in ``m_axis_tdata[63:32]`` of
the packet's second beat. Release 1.2 rounds 8439 / 4 = 2109.75 up to
I = 2110 and 31221 / 4 = 7805.25 down to Q = 7805, sent as 0x1E7D083E. The reference model in ``model/`` gives the same z
values for both contributions.

Banks and schedule
------------------

Bank b (0 to 7) holds the subcarriers k with k mod 8 = b, at word address
slot x 128 + floor(k / 8). Each bank holds both slots. A word is one
subcarrier's sum, 32-bit I in bits [31:0] and 32-bit Q in bits [63:32]. Every
bank runs the same 8-cycle schedule, offset by its index. At cycle t, bank b
performs the operation of slot (t - b) mod 8:

=========  ===========  ===========  ============  ============  ============  ============  =============  =============
Slot       0            1            2             3             4             5             6              7
=========  ===========  ===========  ============  ============  ============  ============  =============  =============
Operation  pipe 0 read  pipe 1 read  drain 0 read  pipe 0 write  pipe 1 write  drain 1 read  clear 0 write  clear 1 write
=========  ===========  ===========  ============  ============  ============  ============  =============  =============

Two operations never meet on one bank, and no arbitration is needed. Because
consecutive subcarriers lie in consecutive banks, a pipe in step with the
schedule writes one sample a cycle. After a gap the next sample waits at most
seven cycles in ``bank_align``.

A bank unit reads at slot s, registers the SRAM data at s + 1, adds into its
sum register at s + 2 and writes at s + 3. Pipe 1 adds one cycle after pipe 0.
When both accessed the same address, pipe 1's add takes pipe 0's sum register
in place of the stale SRAM data. This forwarding closes the accumulate loop in
one core cycle: sum register, forwarding multiplexer, 32-bit saturating add,
sum register. The crossbar is registered at both ends, at the output of
``bank_align`` and at the input of the bank unit, and the bank read data is
registered before the output stage.

Drain and clear
---------------

A drain reads a slot on the two drain streams of the bank schedule, and each
clear stream writes zero behind its drain stream. Stream 0 reads in slot 2
and stream 1 in slot 5, so in any cycle stream 1 reads the bank three banks
behind the bank that stream 0 reads. Each stream visits the banks in order,
one a cycle, so it reads one row of eight subcarriers (row r holds 8r to
8r + 7 at word address slot x 128 + r) in eight cycles. The 839 subcarriers
fill rows 0 to 103 and the first seven words of row 104.

Stream 0 sets the pace. It reads subcarrier k in the next cycle in which bank
k mod 8 is in slot 2, provided the output stage has room. Stream 1 makes no
decision of its own. Three cycles after each stream 0 read it reads the word
that belongs with that read, or nothing. When stream 0 pauses it resumes with
the same subcarrier at a later slot 2 of that bank, a multiple of 8 cycles
later, and stream 1 follows it three cycles behind.

.. table:: Drain walks

   ===============  =================================  =====================================  ==============
   Drain            Stream 0                           Stream 1, 3 cycles after stream 0      Reads
   ===============  =================================  =====================================  ==============
   ungrouped        even rows 0, 2, ... 104 of the     odd rows 1, 3, ... 103 of the same     423 and 416
                    slot, k = 16m to 16m + 7 for m =   slot, k + 8 for each stream 0 read
                    0 to 51, then 832 to 838           of k up to 823, none in row 104
   grouped          slot 0, k = 0 to 838               slot 1, the same k                     839 and 839
   initial clear    as grouped, without output         as grouped, without output             839 and 839
   ===============  =================================  =====================================  ==============

In an ungrouped drain stream 0 starts at subcarrier 0 and ends at 838 (row
104, bank 6). Stream 1 starts at 8, three cycles after stream 0, and ends at
831 (row 103, bank 7), four cycles before stream 0. Without pauses stream 0
reads on 423 consecutive cycles, so the drain reads two subcarriers a cycle
except in its first three cycles and in row 104. A grouped drain reads one
subcarrier a cycle from each slot for 842 cycles.

Stream 0 can first read three cycles after the drain start that frees the
record, and it waits up to seven more for the slot 2 of bank 0. The drain is
busy until its last clear write and the arrival of its last word at the
output stage. From stream 0's first read this takes 427 cycles for an
ungrouped drain and 845 for a grouped drain, so a drain is busy for 430 to
437 or 848 to 855 cycles after its start. These figures, the buffer bounds
below and the guard check come from the drain schedule of the reference
model, which its tests run at every schedule phase and under random
``m_axis_tready``.

Clear 0 writes zero to the word that stream 0 read four cycles earlier (slot
6), and clear 1 the word that stream 1 read two cycles earlier (slot 7). A
clear therefore pauses with its stream. In an ungrouped drain, subcarrier
16m + b read by stream 0 at cycle t is cleared at t + 4, and its partner
16m + 8 + b is read at t + 3 and cleared at t + 5.

Clear position
--------------

Each slot exports a clearing flag and a clear position P to the parsers. P
means that every subcarrier below P has been cleared in this drain. It is 0
when the drain starts. In an ungrouped drain P follows clear 0 alone: in the
cycle after clear 0 writes subcarrier k, P becomes k + 1. In a grouped drain P
of slot 0 follows clear 0 and P of slot 1 follows clear 1.

Clear 0 alone is enough because the odd row below stream 0 is always cleared
first. When clear 0 writes 16m + b, the even rows below 2m were cleared by
clear 0 before. Row 2m - 1 ends with subcarrier 16m - 1, which clear 1 writes
five cycles after stream 0 read 16m - 9. Stream 0 reads 16m one cycle after
16m - 9 at the earliest and clears it four cycles later, so never before
16m - 1 is cleared. Because stream 1 only repeats stream 0, this holds for
any pattern of pauses. P can lag the cleared prefix by up to 7 subcarriers,
which only delays a parser. A count of clear writes would not be a valid
position, because in an ungrouped drain it runs up to 7 ahead of the prefix.

The clearing flag rises, with P at 0, before a section admitted into the
freed slot can present its first sample to the guard, which is two cycles
after the record is freed. It falls after the last clear write of the slot,
which is clear 0 of subcarrier 838, or clear 1 of 838 for slot 1 of a
grouped drain. P is 0 while the clearing flag is low and after a core reset,
so it returns to 0 when the flag falls. P and the clearing flag reach the
parsers through the same registers, and neither is delayed beyond the rise
stated above. A parser therefore never pairs the clearing flag of a new
drain with the P of the slot's previous drain.

Reopen guard
------------

A new occasion may open in a slot whose drain has started. Its parser issues
sample k to that slot only when the slot is not being cleared or its clear
position is beyond k + GUARD, with GUARD = 0, that is P > k.

With P > k in the issue cycle, the clear of subcarrier k was written in an
earlier cycle, by whichever clear stream owns its row. The sample first
touches word k with its pipe read, which comes at least one cycle after the
issue, whatever the depth of the pipe and of ``bank_align``. The drain read
word k before it was cleared and does not read it again in this drain.
The new sample therefore can neither be read into the old packet nor be
zeroed by either clear. While ``m_axis_tready`` holds the drain, reads,
clears and P all stop, and the parser only waits.

No margin is needed, and a margin costs throughput. P reaches G + 1 about
G / 2 cycles after the first clear in an ungrouped drain and G cycles after
it in a grouped drain, so a guard of 32 would hold every handover for 16 or
32 more cycles. In an ungrouped drain P grows by two subcarriers a
cycle on average, faster than a parser issues, so the parser waits only for
sample 0. Behind a grouped drain it follows one subcarrier a cycle.

The first two rows are exempt. A parser may issue subcarriers 0 to 15 to a
slot as soon as it sees the slot's clearing flag, without waiting for P. A
drain starts only when the output stage has room for the beats of its first
two rows (8 beats ungrouped, 16 grouped), so it reads rows 0 and 1 without a
pause. With the drain start in cycle D, stream 0 first reads bank 0 at
D + 3 + w, where w (0 to 7) is the wait for slot 2 of bank 0. In the worst
phase the reference model's drain schedule clears subcarrier k of rows 0 and
1 by D + 14 + k in an ungrouped drain and in slot 0 of a grouped drain, and by
D + 15 + k in slot 1 of a grouped drain. The parser issues subcarrier k at
D + 2 + k at the earliest, and the pipe writes it at least 16 cycles later
(parser register and ``rotate_pipe`` 10, crossbar, read, add and write 5,
``bank_align`` at least 1), at D + 18 + k or later, after its read at
D + 15 + k or later. The read and clear 1 of grouped slot 1 can meet on that
count alone, but the bank schedule keeps them in different slots, and the
read comes at least one cycle after the clear. Every sample of the first two
rows therefore reaches its word after the clear. The model finds the rule
safe down to a minimum latency of 11 cycles. From
subcarrier 16 on, the guard P > k holds the parser for no more than the
drain's own start, because the drain then reads two subcarriers a cycle in an
ungrouped drain, and one a cycle ahead of the parser in a grouped drain.
The bench asserts that no pipe writes word k of a clearing slot for a
section admitted after the drain start before the clear of k, which also
covers the pipe's minimum latency that this rule rests on. The samples of
the previous occasion that are still in flight are written after the
clearing flag rises, and this is correct (see Occasions).

After an aborted section, the first sample of the next section on the same
lane waits until its pipe and its ``bank_align`` are empty. Its subcarrier
0 would otherwise fall out of step with the samples still queued, and the
queue could overflow.

Drain order and special cases
-----------------------------

Only one drain runs at a time, because the AXI4-Stream carries one packet at
a time. A drain starts only when no drain is busy and the output stage has
room for the beats of the drain's first two rows (see Reopen guard). Records that are ready start in the order in which they
became ready, and slot 0 goes first when both became ready in the same cycle. The previous packet's last
beats may still be in the output stage then, and the new packet's beats
queue behind them. Packets leave in the order in which their drains start.

A slot whose drain has started is free, so a grouped occasion that waits
behind an ungrouped drain opens as soon as the other slot is also free. Its
samples for the draining slot wait at the guard, and those for the other slot
do not. Its own drain starts only after the ungrouped drain is no longer
busy.

A deadline drain starts when the record is late and every admitted section
has completed. It walks and clears exactly like any other drain, and only
its late flag differs.

A core reset in mid-drain stops both streams, both clears and the output
stage at once. The packet in progress ends without its ``m_axis_tlast`` beat,
``m_axis_tvalid`` falls, and the beats already accepted stay accepted. The
slots keep partly drained sums.

After every core reset the tracker clears both slots before ``rxa_ready`` and
``rxb_ready`` can rise. It runs the grouped walk with no output: clear 0
zeroes subcarriers 0 to 838 of slot 0 and clear 1 those of slot 1, 845
cycles from the first read, about 850 from the release. Two ungrouped walks
would take 2 x 427 cycles and would not be faster.

Output stage
------------

Each word is shifted and saturated as it arrives, with the shift of its
packet, and each beat carries the ``m_axis_tuser`` value of its packet.

In release 1.2 the rounding constant is added one stage earlier, as each
drain word is taken into the accumulator's stream register, so that the output
stage's shifter, saturation and FIFO paths stay as in release 1.1. Each bank's
own slot register selects the bank's word for that register (slot 4 for
stream 0, slot 7 for stream 1), in place of a select decoded from the phase
counter, so that the select is a register output and the addition fits the
core period behind the multiplexer. The
constant is 0 at a shift of 0 and 2^(shift-1) at a shift of 1 to 15. I and Q
each get it in a 32-bit addition of their own, which saturates at 2^31 - 1. This gives the same output as the exact
33-bit sum, because every sum of 2^31 - 2^(shift-1) or more saturates to
32767 after a shift of 15 or less. The stream register takes the shift from
the output stage's packet register, which is loaded when a drain with output
starts. A drain starts only while ``drain_busy`` is low, which it is not
until both stream registers are empty, so every word of a packet is rounded
and shifted with that packet's shift. Latency and drain time are the same as
in release 1.1.

In an ungrouped drain each stream pairs the words of its own row into beats
(banks 0 and 1, 2 and 3, 4 and 5, 6 and 7), with the even subcarrier in
``m_axis_tdata[31:0]``. Beat j holds subcarriers 2j and 2j + 1, so every beat
comes from one stream: beats 8n to 8n + 3 (row 2n) from stream 0 and beats
8n + 4 to 8n + 7 (row 2n + 1) from stream 1. Each stream writes its beats into
a reorder buffer of its own, four beats (one row) deep. A merge moves the
beats into the output FIFO in beat order, one a cycle: four from stream 0,
then four from stream 1, and so on. The merge starts with stream 0 at beat 0
of every packet, because a packet of 105 rows ends with a row of stream 0. Row 104 gives beats 416 to 419 from
stream 0. Beat 419 carries subcarrier 838 in the low half and zero in the
high half, with ``m_axis_tkeep`` at 0x0F and ``m_axis_tlast`` set.

In a grouped drain beat k holds subcarrier k of slot 0 (stream 0) in the low
half and of slot 1 (stream 1) in the high half. Stream 0's word waits three
cycles for its partner, and the beat goes straight into the output FIFO.

The output FIFO holds 16 beats ahead of the AXI4-Stream output register. A
stream 0 read commits the beats that it and its stream 1 partner complete.
In an ungrouped drain that is one beat per stream for each read of an odd
bank, and one beat for subcarrier 838. In a grouped drain it is one beat for
each read. Stream 0 reads only while the committed beats not yet accepted on
the AXI4-Stream, together with those of the read, number at most 17, the
FIFO and the output register. Every committed beat then finds room in the
FIFO when its turn comes, so the merge is never blocked and no pattern of
``m_axis_tready`` can overflow the FIFO. The reorder buffers hold only beats
that wait for the other stream's row, at most two in stream 0's buffer and
three in stream 1's.

At full rate at most 9 committed beats are outstanding. The room check may
be registered and conservative, but it must let 9 committed beats through,
because with room for 8 the ungrouped drain falls to about half its rate.
With ``m_axis_tready`` held high, beat 0 is accepted 6 cycles after stream 0's
first read, and the last beat 428 cycles after it for an ungrouped packet or
845 for a grouped packet.

Occasions
=========

An occasion configuration with a non-zero expected count arms its table
entry, and one with an expected count of zero writes it unarmed. The
``occasion_tracker`` has two slot records. A record holds the occasion, its
grouped flag, shift, expected, admitted and completed counts, the aborted
flag, the deadline counter and the late flag. A grouped occasion uses one
record and keeps both slots busy.

The tracker decides one header request every two cycles, lane A first when
both ask. It registers the request and the table entry in the first cycle and
decides in the second, so a later request always sees the previous decision.
After a request has waited, the other lane's request is taken first, so a
waiting open never blocks the join that would free its slot. For a PRACH data header of occasion o from an RU with group bit r:

1. If o is open in a record that is still admitting (admitted below expected
   and not late), the section is admitted. Its slot is the record's slot, or
   slot r for a grouped occasion. The admitted count goes up by one.
2. Otherwise, if entry o is armed, the occasion opens in a free slot (both
   slots if grouped). The record copies the entry, the entry's arming is
   consumed in that cycle, the deadline starts, and the section is admitted
   as the first. If no slot is free, the parser holds its lane, and its request
   is decided again every two cycles.
3. Otherwise the whole section is discarded and counted.

A slot is free for an open when it holds no open record. A slot whose drain
has started is free. Because the arming is consumed at the open, a
configuration that arrives while the occasion is open arms its next use, and
no drain cancels it. If the next use is armed while the occasion is still
open, a section that the open record no longer admits opens the next use in
a free slot.

The deadline counts from the cycle in which the occasion opens. The record
becomes late when deadline x 64 cycles have passed (a deadline of 0 makes it
late from the cycle after the open). The largest deadline is 4,194,240 cycles
(3.79 ms). An armed occasion that has not opened has no running deadline.

A contribution that ends normally completes when its parser issues its last
sample (subcarrier 838), counted from the registered issue one cycle later. An aborted section completes when its
abort marker leaves ``bank_align``, after its last sample.

Completing at the issue is safe because the drain reaches the last samples'
rows long after they are written. A sample is written at most 23 cycles after
its issue (parser register and ``rotate_pipe`` 10, ``bank_align`` up to 8,
crossbar, read, add and write 5). A parser issues at most one sample a cycle,
so the samples still in flight when the section completes are subcarriers 816
to 838, in rows 102 to 104. An ungrouped drain reads row 102 with stream 0 at
least 8 x 51 = 408 cycles after its first read, and rows 101 and 103 with
stream 1 later still, and a grouped drain reads subcarrier 816 at least 816
cycles after its first read. Every other section of the record has completed
before the drain starts, under the same bound or through its abort marker.
The drain therefore never reads a word before the last sample of its occasion
is written to it. An aborted section may stop at any subcarrier, so it keeps
the later completion. The
drain of a record starts when the completed count equals the expected count,
or when the record is late and the completed count equals the admitted count.
A record that is ready waits while another drain runs. At drain start the
record is freed and the packet's flags go to the output stage.

When a record is late, a parser that holds a section of that record and whose
FIFO has been empty for the last 256 consecutive core cycles aborts the
section. A dead lane therefore delays a deadline drain by at most about 300
cycles.

While a grouped header waits for its slots, no other occasion may open, so
each slot stays free once its record is released. Sections of open records
are still admitted. A section of a further occasion, when both slots are open,
holds its lane until a slot frees. The deadlines of the open occasions bound
that wait. The engine keeps at most two occasions in progress across both
lanes (one if it is grouped), so that the sections that free a slot are never
queued behind a held one. An occasion is in progress from the first section
that the engine sends for it until the engine has sent all of its expected
contributions. An occasion that will get fewer stays in progress until its
deadline, counted from the open, has passed. On each lane, the engine sends no
section of an occasion ahead of a section of an occasion that came into
progress before it. With these rules, a section of a third occasion meets two
open slots only when one open occasion is no longer in progress, and a held
header has behind it only sections of its own occasion and of later ones.

Each packet carries three flags in ``m_axis_tuser``. Late means the record's
deadline had passed when the drain started, which includes a drain whose last
contribution completed only through the abort of a dead lane's section. Partial means an admitted section was aborted or the
completed count was below the expected count at drain start. Discards is the
number of sections discarded since the previous packet's drain started,
saturating at 3.

Resets of one domain
====================

No port accepts a transfer while the logic behind it is in reset. A lane
drops pairs while either its lane side or the core is in reset, and
``rxa_ready``, once it has fallen as the table gives, stays low until both are
out of reset and the handshake is done.
``m_axis_tvalid`` is 0 during and after a core reset until a packet is
drained. The pass-through holds its control bits at 0 in both stages during a
fab reset, and ``pt_out_ctrl`` reads 0.

================  =====================================================================
Reset             Effect when asserted alone
================  =====================================================================
``core_rst_n``    Every core register returns to reset: tables unarmed and zero, slot
                  records empty, output idle, ``m_axis_tvalid``, ``rxa_ready``,
                  ``rxb_ready``, ``rxa_credit`` and ``rxb_credit`` at 0. The lane sides
                  see ``accept_req`` at 0 and drop every pair. After the release the
                  tracker clears subcarriers 0 to 838 of both slots on streams 0 and 1
                  with no output (about 850 cycles). Only then can a lane's handshake
                  raise its ready. With the lanes out of reset, both readies rise 860 to
                  870 core cycles after the release.
``rxa_rst_n``     The lane A side drops ``live`` and holds its write pointer at 0. The
                  core sees ``accept_ack`` fall, drops ``rxa_ready``, empties the read
                  side and aborts parser A's section, which completes as aborted. Then
                  the handshake runs again. ``rxa_ready`` falls within 7 core cycles of
                  the assertion, and it can rise and fall again in that time. A pair
                  whose first word arrived before the assertion may still be written. A
                  data header that the tracker has not decided is withdrawn, and its
                  occasion stays as it was. After the release, ``rxa_ready`` rises
                  within 16 core cycles, or 40 to 44 core cycles after it fell if that
                  is later. Lane B, the core and the pass-through go on undisturbed.
                  ``rxb_rst_n`` acts the same way on lane B.
``fab_rst_n``     The 16 control bits of both pass-through stages go to 0. The data
                  bits are not reset, and nothing outside the pass-through changes.
================  =====================================================================

Sizes and margins
=================

Throughput
----------

At the full lane rate one word arrives every 1 ns, and a data section of 858
words takes 858 ns per lane. Both lanes together deliver one repetition (one
section) every 429 ns, which is 429 x 1.10592 = 474.4 core cycles. The target
of one repetition per 480 cycles leaves 5.6 cycles, or 1.2%, for every stall. A
pipe needs 839 cycles for a section that the lane delivers in 948.9 cycles. The
pipes are therefore not the limit.

An ungrouped drain is busy for at most 437 cycles and a grouped drain for
at most 855, and only one runs at a time. Ungrouped drains are therefore
shorter than a repetition, and a grouped drain is shorter than two
repetitions (948.9 cycles), so occasions of two or more sections are limited
by the lanes. Before the two-stream drain, an ungrouped drain read one
subcarrier a cycle on stream 0, and one-section occasions ran at the drain's
rate, 847.8 cycles a repetition in the bench's workload run (run 11).

One-section occasions
---------------------

Each lane brings a one-section occasion every 948.9 cycles. While both lanes
have an occasion in progress, both slots are held. A lane's next section can
open only in the slot that its own previous occasion frees at the start of its
drain, so lane A's occasions stay in one slot and lane B's in the other, and
the drains of the two slots alternate.

Two drains take at most 2 x 437 = 874 cycles, less than the 948.9 cycles of
one section, so the drains of both lanes fit into one section time with 75
cycles to spare. When both lanes end a section in the same cycle, as at the
start of a run, one drain waits up to 437 cycles for the other, and that
lane's next section waits with it. This shifts one lane by about one drain,
once. After that the lanes stay about one drain apart.

The wait that remains is the handover of the slot within one lane. The first
sample of the next section may enter the slot only after the previous
occasion has completed and its drain has started, and from subcarrier 16 on
only behind the clear. With completion at the issue of the last sample (see
Occasions) and the exemption of the first two rows (see Reopen guard), the
steps from the cycle in which the parser issues sample 838 of the previous
section are:

============================================================  ==================
Step                                                          Cycles
============================================================  ==================
completion, count and drain start                             2
clearing flag seen by the parser                              2
header decision of the next section in the freed slot         2 to 3
first sample of the next section issued                       about 7
same step without a handover (two pairs, header decision)     about 7
============================================================  ==================

In an ungrouped drain the parser sees P pass subcarrier 16 at D + 18 + w,
while it reaches subcarrier 16 at about D + 19 to D + 20, so it waits about
w - 1 cycles. In the model's steady state the lane period locks to the
8-cycle schedule at 952 cycles, with w at 4 to 6, and lane B's drain waits
for lane A's drain every section while lane B runs 431 to 437 cycles behind
lane A. The model, with the lane FIFO and the credit loop of the next
section, gives 476.0 cycles a repetition for one-section occasions against
474.45 without a handover, so the handover costs about 1.6 cycles a
repetition. The model leaves out the per-section join overhead that the
32-section workload shows (477.3 cycles in run 11, 2.9 above the lane rate),
so one-section occasions are estimated at about 479 cycles a repetition, 1
under the target. The bench measures it.

Before these two changes the handover held the parser for 29 to 37 cycles
(pipe 10, ``bank_align`` 1 to 8, write 5, drain start 2, first read 6 or 7,
clear and P 5), and the steady state would have been about 487 cycles a
repetition. The same handover applies to grouped occasions of one section a
lane and to ungrouped occasions whose sections all come on one lane, since
each lane then reuses the slot that it frees.

The bench measures the one-section rate in the steady state. Each lane's
period is the spacing of its own packets' ``m_axis_tlast`` after its first
packet, over at least 16 occasions a lane, and the figure is half the longer
lane period. The first packets contain a one-time shift of about one drain
between the lanes and are left out.

Credit round trip
-----------------

The FIFO has 8 entries of one pair (2 ns) each. To keep a lane busy, the
credit for pair 0 must be back in time for pair 8, whose first word is on the
pins at 16 ns. Pair 0's last word was on the pins at 1 ns, so the round trip
from that word to the first word of the pair that its credit allows must be
under 15 ns. The block's share is planned at 6 ns:

========================================================================  ===================
Step                                                                      Time
========================================================================  ===================
falling-edge word to FIFO write at the next rising edge                   1.0 ns
write pointer through the two-flop synchronizer, worst phase              3 cycles, 2.7 ns
parser read and pop                                                       1 cycle, 0.9 ns
credit register                                                           1 cycle, 0.9 ns
credit output budget (40% of the period)                                  0.36 ns
total                                                                     5.9 ns
========================================================================  ===================

The engine's share is then at most 8 ns, from the credit at the pin to the
first word of the next pair at the pins, which leaves 1 ns. The testbench's
engine model uses 8 ns.

Accumulate loop and one-cycle paths
-----------------------------------

The accumulate loop has the period less the setup uncertainty,
904.2 - 27.2 = 877 ps. The launching flop's clock-to-output (about 70 ps) and
the capturing flop's setup (about 25 ps, both the kit's LVT scan flop at SS)
leave 782 ps for the forwarding multiplexer, the 32-bit saturating add and
the wires inside the bank unit. With the 5% OCV derate on the data path, the
logic must stay under about 745 ps. A hand estimate with LVT cells gives
about 720 ps. The first synthesis gives the real figure.

The SRAM read path has a clock-to-output of 218 ps, 240 ps with the 10%
derate, which leaves about 610 ps to reach the bank unit's register in the
channel (an estimate, because the SRAM has only a typical view). Each
crossbar crossing gets a whole cycle, with about 780 ps for the wire from
``bank_align`` to the farthest bank unit.

Release 1.2 adds a one-cycle path from each bank's slot register through the
drain word multiplexer and the rounding addition to the stream registers. Its
worst instance at SS in run 24 (bank 5's ``slot_q[4]`` to
``stream0_data[20]``) takes 89 ps of clock-to-output, 209 ps to drive the
select to its 64 multiplexer cells, 105 ps in the AND-OR and 386 ps in the
32-bit increment and saturation. With 33 ps of setup, 27.2 ps of uncertainty
and 44 ps lost because the stream register's clock arrives earlier than the
slot register's, 10.2 ps are left. In run 25, the release's build from a clean checkout, the
same path from bank 5's ``slot_q[7]`` to ``stream1_data[39]`` has 9.5 ps. This
is the block's worst setup path in release 1.2, so any change in this cone
must be judged against that margin.

Lane capture window
-------------------

Lane data is valid from 150 ps before to 150 ps after each forwarded edge at
the pins. With the clock reaching the capture flops 120 ps after the pin and
the data delayed by the same 120 ps, setup has 150 - 30 - t_setup and hold has
150 - 8 - t_hold before spreads. With the kit's scan flops at SS and a sharp
clock edge (setup about 25 ps, hold about 15 ps) this is about 95 ps and 127
ps. The 20 ps spread of clock arrival and the 30 ps spread of data delay take
up to 50 ps of each. Because the data path is built to track the clock path,
the margins hold at FF too.

Die size
--------

The cells are estimated at about 6,600 um2: 8,500 scan flops at 0.36 um2
(3,100 um2), 40,000 logic cells at about 0.08 um2 (3,200 um2), and about
300 um2 for the clock tree, hold and repair cells. The eight macros add
8 x 16.72 x 42 = 5,618 um2. At 52% utilization the core needs
(6,600 + 5,618) / 0.52 = 23,496 um2. At 1.3 tall to 1 wide that is
sqrt(23,496 / 1.3) = 134.4 um wide by 174.8 um tall. The first synthesis fixes
the cell area, and the die follows from it with the same two rules.

``PIPES`` sets most of the area. It is planned at 2, and 2 or 3 is accepted.
Only the 2-pipe schedule is built, since a third pipe would take the count
further from the target.

The size target is the requirements' about 48,000 instances. Sign-off's size
check passes a synthesized netlist of at most 1.5 times that, 72,000 cells
with buffers and ties aside. Both releases miss it (run 28):

==============================  ==========  ===========  ===========
Figure                          Target      Release 1.1  Release 1.2
==============================  ==========  ===========  ===========
cells, buffers and ties aside   48,000      77,879       80,885
all cells, SRAMs aside          -           82,877       85,846
flops                           8,500       11,332       11,332
==============================  ==========  ===========  ===========

Synthesized with the hierarchy kept (``make size-report``), the two rotate
pipes take 41% of the cells, mostly their 16 x 8 product slices and sine
tables, the accumulator's eight bank units 22%, the output stage 12% and the
two tables 11%, whose entries are flops. Each of these is 1.6 to 5.7 times
its planned count. Synthesis without the Kogge-Stone adder map gives 74,193
cells for release 1.1, still over the check.

The die is sized for the routed design, not for the synthesized netlist.
Scan stitching, buffering at placement, the clock tree, hold buffers and
timing repair all add cell area after the floorplan has summed it. The
floorplan sums the cells of the scan netlist (the flops are swapped to scan
flops before the sum) and multiplies the sum by a growth factor measured on
the full layout. Runs 9 to 12 of the RTL at commit 7de6871 give these
figures, with taps counted and fill left out:

===========================  ============  ===================  ======
Stage                        Cell area     Run                  Growth
===========================  ============  ===================  ======
floorplan sum, scan netlist  10,146 um2    runs 9 and 12        1
global placement             10,456 um2    run 12               1.031
placed and repaired          10,516 um2    run 9                1.036
routed                       11,128 um2    run 9                1.097
routed, after the ECO        11,136 um2    run 11               1.098
===========================  ============  ===================  ======

The floorplan takes a routed growth of 1.10. With the eight macros
(5,618 um2) the core must hold 1.10 x 10,146 + 5,618 = 16,779 um2, and at 52%
it needs 32,267 um2. At 1.3 tall to 1 wide, rounded to the site and row
grid, the core is 157.572 x 204.930 um, and with a margin of 1.08 um on each
side the die is 159.732 x 207.090 um (33,079 um2). The outline of runs 9 to
11 (154.9 x 200.6 um) was sized for 52% of the synthesized area alone and
routed at 55.3%. The floorplan script prints the utilization that the growth
factors predict at each stage, and ``scripts/check_floorplan.tcl`` holds the
global placement and the placed layout to that prediction within 2 points
(49.8% and 49.9% for this netlist) and the routed layout to 52% within 2
points.

The outline goal of the specification bounds the die to 32,000 to 34,000
um2. The two-stream drain (commit 848fe42) adds 820 um2 of cells to the scan
netlist (10,966 um2), almost all in the output stage's FIFO and reorder
buffers, and at 52% the die would be about 34,700 um2. The floorplan
therefore caps the die at 33,900 um2 less the grid rounding, which gives a
core of 159.3 x 207.1 um and a die of 161.5 x 209.3 um (33,786 um2), and
packs the routed design to about 53.6% (run 13). The routed layout is then
held to that prediction within 2 points, which stays inside 52 +/- 2.

Floorplan
=========

The data flows from south to north: lanes and parsers in the south, the
macro field in the middle, and the drain and AXI output in the north. The
pass-through crosses the macro field from west to east.

===========  ===========  ==================================================================
Band         Height       Contents
===========  ===========  ==================================================================
South        about 63 um  lane pins and capture flops at the south edge (A west, B east),
                          FIFOs, parsers, tables, pipe 0 in the west half and pipe 1 in the
                          east half, ``bank_align`` at the top of each pipe
Macro field  about 94 um  two rows of four macros with their bank units, the spine, and the
                          pass-through strips along the west and east edges
North        about 15 um  ``occasion_tracker``, ``output_stage``, AXI pins
===========  ===========  ==================================================================

The band heights follow from the cell area of each band. From the unit
estimates of the plan, the south band holds 71% of the cells (34,800 of
48,800), about 4,700 um2, which fills 63 x 134.4 um to about 56%. The macro
field takes two rows of 42 um macros and about 10 um of keep-out at its edges
and between the rows, 94 um in all. With the 8 macros (5,618 um2), the
accumulator (about 1,080 um2) and the pass-through (about 340 um2) it is also
about 56% full. The north band holds the tracker and the output stage (about
470 um2), about 23% of its area, and the spare room takes the AXI output
drivers and the root of the ``core_clk`` tree. The three bands
add up to 172 um, within the rounding of the 174.8 um estimate. They scale
with the die when the first synthesis fixes it.

The routed layout of run 11 gives the real figures. With the bands of its
152.7 x 198.5 um core (south 84.2 um, macro field 94 um, north 20.2 um), the
south band held 6,383 um2 of cells (50% of its area), the north band 1,520
um2 (49%), the macro field outside the macros and strips 2,802 um2 (39%) and
each strip about 215 um2 (29%). The bands were therefore balanced, and the
larger core of the die size section keeps their proportions. The macro field
stays 94 um tall, since it is set by the macros, and the rest of the height
is split 63 to 15 between the south and north bands, which gives 89.6 um and
21.3 um on the 204.9 um core. The same cells then fill the south band to
45% and the north band to 45%. Across the 157.6 um width the strips (8 um)
and the two pairs (49.44 um each) leave 42.7 um, which the floorplan shares
as a spine of 27.6 um and two side gaps of 7.6 um between the pairs and the
strips. The channels stay at 16 um, because they are sized by the bank units
and not by the die.

In each macro row the four macros form two facing pairs, mirrored (MY) on the
left and unrotated (R0) on the right. The SRAM signal pins are on the macro's
left edge on M4. In each pair both pin edges therefore face a 16 um channel.
The channel holds the two bank units of its pair and the delay cells for the
SRAM inputs. Two bank units take about 277 um2, about 41% of a 16 x 42 um
channel section. Across the die, two strips of 8 um, two pairs of 16.72 + 16 +
16.72 = 49.44 um and the spine fill the width, which leaves 134.4 - 16 - 98.9 =
19.5 um, about 20 um, for the spine between the pairs. The spine carries the
crossbar north from ``bank_align`` and the drain data north to the output
stage.

Each pass-through stage is 528 flops (about 190 um2) plus buffers, about 230
um2, which fills an 8 um strip over the 94 um of the macro field to about 31%.
The first stage is placed in the west strip and the second in the east strip,
so the crossing gets a whole ``fab_clk`` cycle.

Pins
----

=====  ====  ======================================================================
Edge   Pins  Contents
=====  ====  ======================================================================
South  63    lane A at the west end, lane B at the east end, scan in the middle.
             Each lane's 19 data pins and its clock pin lie within about 10 um.
North  85    AXI4-Stream, with ``core_clk`` and ``core_rst_n`` in the middle
West   530   ``pt_in_data``, ``pt_in_ctrl``, ``fab_clk``, ``fab_rst_n``
East   528   ``pt_out_data``, ``pt_out_ctrl``
=====  ====  ======================================================================

The pass-through word is ``{ctrl, data}``. Bit 0 (``pt_in_data[0]``) is the
southmost pin, the order ascends to the north, and every east pin lies at the
same height as its west pin, so that both neighbours abut without crossing
wires. The pins lie on M4 and M6 within the height of the macro field, 264 on
each layer, which gives a pitch of 94 / 264 = 0.36 um, well above the M4 and
M6 track pitches (48 and 64 nm). The pitch does not change with the die,
because the macro field keeps its height. Each lane's pins stand in a row on
M5 at 0.384 um, with its clock among its data, so the 18 data pins, the frame
and the clock span 7.3 um. The rows are centred at a quarter and three
quarters of the core width (40.7 um and 119.4 um from the west edge on the
larger die).

Routing
-------

Signals route on M1 to M7. The crossbar and the drain run north and south,
mostly on M5 and M7. The 528 pass-through nets run east and west across the
macro field on M6, and on M4 inside the edge strips. The macros block only
M1 to M4, and the two compete only at vias. The crossing takes 528 of the
about 1,468 M6 tracks over the macro field (36%).

Clock trees
===========

``core_clk`` is built as one tree from its north pin, with a target of 80 ps
skew and 350 ps insertion delay. The SRAM clock pins are balanced with the
register tree, not on a tree of their own.

Each lane clock has a short branch of its own from its pin to its capture
flops, with 120 ps of insertion from the pin, 20 ps of arrival spread at the
capture flops and 30 ps of spread in the pin-to-flop data delays.
``fab_clk`` enters on the west edge and reaches both strips.

The clock tree stage builds these structures as follows:

* Every tree buffer is SLVT (BUFx4 to BUFx12f), and the flow swaps each clock
  gate to ``ICGx2_ASAP7_75t_SL``. The gates sit between two buffer levels of
  each gated branch, and the RVT gate of the wrapper cost about 45 ps at SS.
* The SRAM clock pins are taken off the net before the tree is built. Each
  SRAM then gets a buffer of its own beside its nearest register leaf, driven
  from the net above that leaf and sized (BUFx2 to BUFx8) to the leaf's mean
  arrival at SS.
* Each lane's 38 capture flops are fenced in 10 x 3.24 um at the lane's pins
  in the floorplan, and one BUFx6f from the lane clock pin drives them all.

Clock gates stop idle logic. There is one per rotate pipe (enabled while an
input or any stage is valid), one per bank unit (enabled one cycle ahead of
any operation), and one for the output stage (enabled while its FIFO is not
empty or a drain runs).

The SRAM's typical-only view asks for 50 ps of hold, 55 ps with the 10% derate,
at every corner. With the 8 ps hold uncertainty this is 63 ps, more than a
flop's clock-to-output at FF (about 35 to 45 ps). Each of the 592 SRAM inputs
(8 address, 64 data, chip enable and write enable per macro) therefore needs
about one delay cell. About 600 are budgeted in the channels, under 40 um2.
These figures rest on the SRAM's typical-only view and are estimates.

Clock skew
----------

``core_clk`` is held to its 80 ps skew target by two figures, and each is
measured at SS and at FF on the extracted layout. The sinks are the clock pins
of every register and of every SRAM. The clock pin of a clock gate lies inside
the tree and is not a sink.

The pairwise skew is the largest skew between two sinks that a timing path
joins, one launching and the other capturing. For each pair, the late arrival
at one sink less the early arrival at the other is taken in both orders, and
the larger of the two is reduced by the common path pessimism. That is the
late less the early arrival at the last pin that the two clock paths share,
which the timer also removes from its own setup and hold checks. The 5%
derates therefore count only where the two clock paths differ.

The global spread is the latest less the earliest arrival over all sinks, with
every derate removed. The late arrival of each sink is used at both ends,
because the kit's Liberty gives each input pin a range of capacitance and the
early arrival is a few percent shorter even without derates. The global spread
also covers sinks that no path joins.

``scripts/clock_report.tcl`` reports both figures with the two pins of the
worst pair, and fails when either is over 80 ps or cannot be measured. It
also fails, at SS or FF, when the ``core_clk`` insertion is over 350 ps, or
when a lane's clock insertion from its pin, arrival spread at its capture
flops or spread of pin-to-flop data delays is over 120, 20 or 30 ps.
``scripts/lane_report.tcl`` judges the same lane figures, one corner a
session.

Power grid
==========

The grid uses M1 and M2 rails along the cell rows, M5 and M6 straps, and M7
straps that carry the block's supply pins. The macros' M4 supply pins are
reached by M5 straps over each macro. The static IR-drop limit is 3% per rail
(VDD and VSS each) for the block's own grid, from the M7 pins to the cell
rails. The analysis assumes 3 mW per SRAM, 24 mW for the eight, which is an
estimate because the SRAM has only a typical view. The logic power comes
from the activity of the sustained workload run.

Scan
====

There are eight chains. No chain changes clock, and no lockup latch is needed.

=======  ============  ==============================================  ================
Chain    Clock         Contents                                        Flops (estimate)
=======  ============  ==============================================  ================
0 to 3   ``core_clk``  every core flop except the reset synchronizers  about 1,660 each
4        ``fab_clk``   first pass-through stage (west strip)           528
5        ``fab_clk``   second pass-through stage (east strip)          528
6        ``rxa_clk``   lane A write side                               about 400
7        ``rxb_clk``   lane B write side                               about 400
=======  ============  ==============================================  ================

The falling-edge capture flops of a lane use the kit's falling-edge scan flop
and form a segment of their own at the scan-in end of the lane's chain. Each
hop from that segment into the rising-edge flops then has half a shift period
for setup and for hold. The reset synchronizers (two flops per domain) are left
out of every chain. The longest chain needs about 1,660 shift cycles (16.6 us
at 100 MHz).

Cells
=====

Synthesis uses RVT and LVT cells. The bank units need LVT to close the
accumulate loop. SLVT is left for repair and is held to at most 35% of the
cells.
