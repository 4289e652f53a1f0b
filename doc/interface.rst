========================
prach_combiner interface
========================

``prach_combiner`` has two lane inputs on the south edge, an AXI4-Stream
master on the north edge, and the downlink pass-through bus from the west edge
to the east edge. Configuration arrives in-band as sections on the lanes, so
the block has no register port. The RU table and the occasion table are
written only by configuration sections.

Ports
=====

Inputs have no reset value (n/a). Outputs marked "not reset" carry no meaning
until their valid or control bits say so. The lane data and frame inputs are
sampled on both edges of their lane clock.

=================  =====  ===  ================  ==========  =========  ==============================================
Port               Width  Dir  Clock             Edge        Reset      Meaning
=================  =====  ===  ================  ==========  =========  ==============================================
``core_clk``       1      in   clock             north       n/a        core clock, 1105.92 MHz
``core_rst_n``     1      in   async             north       n/a        core reset, active low
``rxa_clk``        1      in   clock             south-west  n/a        lane A forwarded clock, 500 MHz, data on both
                                                                        edges
``rxa_rst_n``      1      in   async             south-west  n/a        lane A reset, active low
``rxa_data``       18     in   ``rxa_clk`` both  south-west  n/a        data bits of the lane word
``rxa_frame``      1      in   ``rxa_clk`` both  south-west  n/a        frame bit of the lane word
``rxa_credit``     1      out  ``core_clk``      south-west  0          one-cycle pulse for each FIFO entry read,
                                                                        which returns one credit
``rxa_ready``      1      out  ``core_clk``      south-west  0          high while lane A accepts pairs, and each rise
                                                                        grants 8 credits
``rxb_clk``        1      in   clock             south-east  n/a        lane B forwarded clock
``rxb_rst_n``      1      in   async             south-east  n/a        lane B reset, active low
``rxb_data``       18     in   ``rxb_clk`` both  south-east  n/a        data bits of the lane word
``rxb_frame``      1      in   ``rxb_clk`` both  south-east  n/a        frame bit of the lane word
``rxb_credit``     1      out  ``core_clk``      south-east  0          as ``rxa_credit``, for lane B
``rxb_ready``      1      out  ``core_clk``      south-east  0          as ``rxa_ready``, for lane B
``scan_en``        1      in   static            south       n/a        1 in shift mode, 0 in functional mode, also
                                                                        the test enable of every clock gate
``scan_in``        8      in   chain             south       n/a        scan input of chain n on bit n
``scan_out``       8      out  chain             south       n/a        scan output of chain n on bit n, which follows
                                                                        the last flop of the chain in functional mode
``m_axis_tvalid``  1      out  ``core_clk``      north       0          beat valid
``m_axis_tready``  1      in   ``core_clk``      north       n/a        beat accepted when high with ``m_axis_tvalid``
``m_axis_tdata``   64     out  ``core_clk``      north       not reset  beat data
``m_axis_tkeep``   8      out  ``core_clk``      north       0          byte enables, 0xFF except on the last beat of
                                                                        an ungrouped packet
``m_axis_tlast``   1      out  ``core_clk``      north       0          last beat of a packet
``m_axis_tuser``   8      out  ``core_clk``      north       0          packet flags, constant over a packet
``fab_clk``        1      in   clock             west        n/a        pass-through clock, 1.0 GHz
``fab_rst_n``      1      in   async             west        n/a        pass-through reset, active low
``pt_in_data``     512    in   ``fab_clk``       west        n/a        downlink U-plane data from the west neighbour
``pt_in_ctrl``     16     in   ``fab_clk``       west        n/a        downlink U-plane control from the west
                                                                        neighbour
``pt_out_data``    512    out  ``fab_clk``       east        not reset  ``pt_in_data`` two ``fab_clk`` cycles later
``pt_out_ctrl``    16     out  ``fab_clk``       east        0          ``pt_in_ctrl`` two ``fab_clk`` cycles later
=================  =====  ===  ================  ==========  =========  ==============================================

The pass-through word is ``{ctrl, data}``, 528 bits. ``pt_in_data[0]`` is the
southmost pin of the west edge, the order ascends to ``pt_in_ctrl[15]`` at the
north end, and every east pin lies at the same height as the west pin of the
same bit. Each lane's clock, data and frame pins lie within about 10 um of
each other, lane A at the west end of the south edge and lane B at the east
end. The scan pins are in the middle of the south edge, and ``core_clk`` and
``core_rst_n`` in the middle of the north edge.

The eight scan chains are mapped to the scan ports as follows.

========  ==============================================================
Bit       Chain
========  ==============================================================
0 to 3    ``core_clk``
4         ``fab_clk``, first pass-through stage
5         ``fab_clk``, second pass-through stage
6         ``rxa_clk``, falling-edge segment first
7         ``rxb_clk``, falling-edge segment first
========  ==============================================================

Lane word format
================

Each edge of ``rxa_clk`` carries one 19-bit word ``{rxa_frame,
rxa_data[17:0]}`` (lane B is the same with ``rxb_*``). Every rising edge starts
a pair. The word at the rising edge is w0 with frame bit f0, and the word at
the following falling edge is w1 with frame bit f1.

=======  ===================  ======================================================
f0, f1   Pair                 Handling
=======  ===================  ======================================================
1, 0     start                first pair of a section, w0 is the header
1, 1     continuation         any later pair of a section
0, 0     idle                 not written, needs no credit
0, 1     framing error        written and returns a credit, aborts the section
=======  ===================  ======================================================

Every pair that is not idle is written to the lane FIFO as the 38-bit entry
``{f1, f0, w1, w0}``, and it needs one credit. Idle pairs may be sent at any
time. The section layouts and the framing rules are given in
*prach_combiner specification*, section Lane sections.

Configuration fields
====================

Word 0 of a configuration section is its header. The RU configuration has
type 1 and the occasion configuration type 2. Bits not listed are ignored. A
configuration section that is cut short by a start pair or a framing error
writes nothing.

========  ====  =======  ========  =====  ==================================================
Section   Word  Bits     Field     Reset  Meaning
========  ====  =======  ========  =====  ==================================================
RU        0     [15:11]  RU        n/a    entry written, 0 to 31
RU        1     [15:0]   step      0      delay phase step per subcarrier, unsigned, in
                                          units of 2^-16 of a turn
RU        2     [15:0]   gain      0      unsigned with 8 fraction bits, 0x0100 is unity. An
                                          RU left at reset adds zero.
RU        3     [0]      group     0      group of the RU in a grouped occasion, which
                                          selects slot 0 or 1
occasion  0     [10:8]   occasion  n/a    entry written, 0 to 7
occasion  1     [9:0]    expected  0      contributions that complete the occasion, 1 to
                                          1023. A value of 0 writes the entry unarmed.
occasion  2     [15:0]   deadline  0      64-cycle ticks from the open until the occasion is
                                          late
occasion  3     [3:0]    shift     0      output shift of each sum, rounded and saturated
                                          to 16 bits as in AXI4-Stream packets
occasion  3     [4]      grouped   0      1 holds the two RU groups in the two slots
occasion  none  none     armed     0      set by a write with a non-zero expected count,
                                          cleared by a write with expected 0 and when the
                                          occasion opens
========  ====  =======  ========  =====  ==================================================

The RU table is read when a data section's header is decoded, and the
section uses those values to its end. The occasion table is read when the
occasion opens. The record keeps its own copy, and the entry's armed bit is
cleared in that cycle.

AXI4-Stream packets
===================

Each drain sends one packet. Packets leave in the order in which their drains
start. A subcarrier half is 32 bits, with I in bits [15:0] and Q in bits
[31:16], each computed with the occasion's shift. Release 1.1 sends
o = sat_16(sum >>> shift). Release 1.2 rounds half up: o =
sat_16((sum + 2^(shift-1)) >>> shift) for a shift of 1 to 15, with the sum
taken exactly in 33 bits, and o = sat_16(sum) for a shift of 0.

====================  ======  ==================================  ==================================  ============
Packet                Beats   ``tdata[31:0]`` of beat j           ``tdata[63:32]`` of beat j          ``tkeep``
====================  ======  ==================================  ==================================  ============
ungrouped             420     subcarrier 2j                       subcarrier 2j + 1, 0 on beat 419    0x0F on beat
                                                                                                      419, else
                                                                                                      0xFF
grouped               839     subcarrier j of group 0 (slot 0)    subcarrier j of group 1 (slot 1)    0xFF
====================  ======  ==================================  ==================================  ============

``m_axis_tlast`` is 1 on the last beat of each packet. ``m_axis_tuser`` is the
same on every beat of a packet.

=====  ========  ============================================================
Bits   Field     Meaning
=====  ========  ============================================================
[2:0]  occasion  occasion of the packet
[3]    late      the deadline had passed when the drain started
[4]    partial   an admitted section was aborted, or fewer than the expected
                 contributions completed
[5]    grouped   the packet holds both groups of a grouped occasion
[7:6]  discards  sections discarded since the previous packet's drain
                 started, saturating at 3
=====  ========  ============================================================

The stream follows the AXI4-Stream handshake rules, and ``m_axis_tvalid`` is 0
after a core reset. With ``m_axis_tready`` held high, both kinds of packet come
at about one beat a cycle. An ungrouped packet's 420 beats leave within 423
cycles of the first, because its drain reads two subcarriers a cycle from its
slot. A grouped packet's 839 beats leave within 840 cycles of the first,
because its drain reads one subcarrier a cycle from each slot. The contents
and the order of the beats are those of the table above at either rate.

A core reset during a packet ends it without its ``m_axis_tlast`` beat.
``m_axis_tvalid`` falls with the reset, and the beats already accepted stand.
You must discard a packet that a core reset has cut short, for example by
resetting the receiver with the core. The first packet after the reset starts
with its beat 0.

Port timing budgets
===================

The budgets are the specification's. Percentages are of the period of the
reference clock.

============================================================  =====  ======================================  ========================================
Ports                                                         Mode   Budget                                  Reference
============================================================  =====  ======================================  ========================================
``rxa_data``, ``rxa_frame``                                   func   input delay 0.150 ns min, 0.850 ns max  ``rxa_clk`` pin, rising and falling edge
``rxb_data``, ``rxb_frame``                                   func   input delay 0.150 ns min, 0.850 ns max  ``rxb_clk`` pin, rising and falling edge
every ``m_axis`` output                                       func   output delay 40%, 0.362 ns              ``core_clk``, mean clock arrival
``rxa_credit``, ``rxa_ready``, ``rxb_credit``, ``rxb_ready``  func   output delay 40%, 0.362 ns              ``core_clk``, mean clock arrival
``m_axis_tready``                                             func   input delay 45%, 0.407 ns               ``core_clk``, mean clock arrival
``pt_in_data``, ``pt_in_ctrl``                                func   input delay 45%, 0.450 ns               ``fab_clk``
``pt_out_data``, ``pt_out_ctrl``                              func   output delay 45%, 0.450 ns              ``fab_clk``
``scan_in``, ``scan_out``, ``scan_en``                        shift  input and output delay 40%, 4.0 ns      the chain's clock at 10 ns
============================================================  =====  ======================================  ========================================

The resets are asynchronous and reach only their reset synchronizers. In the
functional mode ``scan_en`` is held at 0.

Collisions and ordering
=======================

Requests can meet on a table entry, an occasion, a slot, an SRAM bank or the
tracker. The outcome of every such case is given below. Where the order is
free, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Both lanes write the same table entry in one cycle
     - Lane A's value is kept, for the RU table and the occasion table alike.
   * - Both lanes write different table entries in one cycle
     - Both writes take effect. The order is free.
   * - An RU configuration and a data section of the same RU
     - The section uses the entry as read at its header. A write in the
       header's cycle is not seen by that section, and is used from the next
       section of the RU on.
   * - An occasion configuration and the open of the same occasion
     - The open reads the entry and clears its armed bit in the same cycle. A
       write in that cycle wins. The open uses the old values, and the entry
       stays armed with the new values for the next use. A write after the
       open arms the next use and is never cancelled by the drain.
   * - Both lanes open the same occasion
     - In the same cycle, lane A opens it and lane B joins it two cycles
       later. One cycle apart, the later header joins it. The occasion never
       holds two slots.
   * - A section arrives after its occasion's drain started
     - The straggler is discarded whole and counted in the next packet's
       discards, unless a new configuration has armed the occasion again, in
       which case it opens the next use.
   * - A section of a third occasion while both slots are open
     - It holds its lane until a slot frees, and the deadlines of the open
       occasions bound the wait. Sections of the open occasions are still
       admitted from the other lane. An engine that keeps the two-occasion
       rule (specification, Occasions) sends it only when one open occasion
       is no longer in progress.
   * - A grouped occasion waits while ungrouped occasions are open
     - No other occasion opens while it waits, so it gets both slots as they
       free. Sections of the open occasions are still admitted.
   * - ``m_axis_tready`` held low during a drain
     - The drain pauses once the beats that it has committed fill the output
       FIFO, and both clears behind it pause too. A parser of a new occasion
       in that slot waits at the clear guard, and its lane holds once its
       FIFO fills. Nothing is lost.
   * - A new occasion opens in a slot that is being cleared
     - Its parser issues sample k only after every subcarrier up to k has
       been cleared, so its samples never meet either clear stream.
   * - A record is ready while the other slot's drain runs
     - It waits until that drain has written its last clear and sent its last
       word to the output stage. Packets leave in the order in which their
       drains start.
   * - Two operations on one SRAM bank
     - They cannot meet, because every bank runs the fixed 8-cycle schedule.
       Pipe 1's update of the word that pipe 0 updated one cycle earlier uses
       pipe 0's result.
   * - Both parsers ask the tracker in one cycle
     - Lane A's request is decided first, and lane B's two cycles later, with
       lane A's decision already in place.
   * - Both parsers read the RU table in one cycle
     - The table has one read port. Lane A reads first and lane B in the next
       cycle. A write in the cycle of lane B's read is not seen by its
       section.
