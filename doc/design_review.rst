=============
Design review
=============

Before any design work the plan was reviewed by reviewers who had no part in
it and who worked only from the requirements and the plan. They worked
concrete cases through it step by step and reported only faults they could
show with a failing case. Findings 1 to 12 come from that review, and R1 to R6
from a second review of the specification, done the same way before the RTL.
Every fix is in the specification, and no requirement was eased. The outcome
column gives the result of the named test or run. The bench results come
from the sign-off bench run of commit 7de6871, in which all twelve runs
passed.

====  ====================================================  ========  ==================================================  ==============================  ========================================
No.   Failing case                                          Severity  Fix, or reason for none                             Test or run                     Outcome
====  ====================================================  ========  ==================================================  ==============================  ========================================
1     With one drain stream and no reuse of a draining      high      A new occasion opens in a draining slot behind the  ``+test=workload``, cycles per  passes at 477.3 cycles per repetition
      slot, a grouped occasion of 32 RUs holds both slots             clear, with a 32-subcarrier guard. Two drain and    repetition at most 480          for 32-section occasions; one-section
      for about 1,690 cycles, which gives 527 cycles a                two clear streams drain both slots of a grouped                                     occasions give 847.8, which misses 480
      repetition, and one-section occasions give about                occasion at once. One-section occasions stay                                        and is listed as open
      913.                                                            limited by the drain, at about 840 cycles a
                                                                      repetition.
2     A lane reset in mid-section, a lost frame bit or a    high      Start pairs carry frame bits (1, 0), the FIFO       ``+test=framing``,              passes
      reserved type misframes the parser, which reads the             stores them, the parser resynchronizes on a start   ``+test=lane_reset``
      next words as samples, and a deadline drain waits               pair, and a lane reset returns it to the header
      forever for the lost section.                                   state. An aborted section completes as partial.
3     A drain triggered by the count starts while one more  high      Admission at the header up to the expected count,   ``+test=occasions``             passes
      section of the occasion is still writing, and its               drain when the completed count reaches it, and an
      words land behind the clear in the next occasion of             expected count of 0 leaves the entry unarmed.
      that slot. An expected count of 0 does the same.
4     After a core reset the write side accepts pairs       high      ``rxa_ready`` low is the write side's discard       ``+test=core_reset``            passes
      while ``rxa_ready`` is low. The engine then restores            state, and ``rxa_ready`` rises only after the
      8 credits on top of 8 stale entries and the FIFO                write side's live flag has come back.
      overflows.
5     A late section that arrives after its occasion        high      Each occasion has an armed bit, set by its          ``+test=deadline``              passes
      drained opens it again, holds a slot for up to 4.2              configuration and consumed by the open. Sections
      million cycles and sends a one-RU packet.                       of an unarmed occasion are discarded and counted
                                                                      on the next packet.
6     The cells were estimated at 5,200 um2, but 8,500      high      Cells estimated at about 6,600 um2 and the die at   first synthesis area,           synthesis gave 9,416 um2 of cells, so
      scan flops alone take 3,100 um2. The 126 x 164 um               about 134 x 175 um. The first synthesis fixes the   floorplan utilization           the die is 154.4 x 200.6 um at 52%
      die would be 57.5% full.                                        figure.                                                                             (placement run 2)
7     With sections of a third occasion on a lane, the      medium    The engine keeps at most two occasions in progress  ``+test=deadline``              passes
      sections that would free a slot wait behind the held            (one if grouped), sends each lane's sections in
      one. Every occasion then drains late with 2 of 32               the order their occasions came into progress, and
      contributions.                                                  the hold of a further occasion is specified.
8     The first sections of one occasion on both lanes,     medium    One open a cycle, lane A first, and the other       ``+test=occasions``             passes
      decoded in the same or adjacent cycles, open it in              lane's header joins the open slot.
      two slots, and both slots drain late as half sums.
9     A grouped occasion that waits for two free slots is   medium    No other occasion opens while a grouped occasion    ``+test=occasions``             passes
      starved by ungrouped occasions that take each slot              waits.
      as it frees.
10    The south band was 48 um tall for 71% of the cells    medium    South band about 63 um, north band about 15 um,     first placement, density map    placed at 54% utilization with the macro
      (61 to 68% local density), while the strips and the             strips about 8 um and a spine of about 20 um.                                       field and strips as planned (placement
      north band sat at 13 to 19%.                                                                                                                        run 2); the placer put pipe 0 near the
                                                                                                                                                          spine instead of the west half
11    A 10 um channel cannot hold two bank units with       medium    16 um channels with about 600 delay cells budgeted  first placement, channel        hold met at FF after the clock tree with
      their SRAM pin escapes, and the SRAM's 55 ps derated            there, and LVT in the bank units.                   density, hold at FF after the   3,145 hold buffers, mostly in the
      hold fails at FF by 14 to 19 ps on all 592 inputs.                                                                  clock tree                      channels (clock tree run 1, before
                                                                                                                                                          routing)
12    The credit round trip bound is 15 ns, not 16, since   low       Corrected. The block's share is 6 ns and the        ``+test=workload`` with the 8   passes at 477.3 cycles
      pair 8's first word follows pair 0's last word by 15            engine's 8 ns.                                      ns engine model
      ns.
R1    Starting a drain disarms the entry, which cancels a   high      The arming is consumed when the occasion opens,     ``+test=occasions``             passes
      configuration of the next use that arrived while the            and the record keeps its own copy.
      occasion was open. The whole next use is then
      discarded.
R2    A section whose lane goes dead never completes. A     high      Once the occasion is late, a parser whose FIFO has  ``+test=deadline``              passes
      late occasion then never drains and its slot stays              been empty for 256 cycles aborts the section.
      blocked.
R3    After an aborted section, the next section's samples  high      The next section's first sample waits until its     ``+test=framing``               passes
      fall out of step with those still queued and                    pipe and ``bank_align`` are empty.
      overflow ``bank_align``.
R4    ``rxa_ready`` rises before the write side stops       high      ``rxa_ready`` rises only after the lane side's      ``+test=fast_engine``,          passes
      discarding. An engine that answers within a few ns              synchronized live flag has been seen in the core.   ``+test=lane_reset``
      then loses its first pairs and their credits.
R5    A (0, 1) pair is either dropped without returning     high      The FIFO entry is 38 bits and holds both frame      ``+test=framing``               passes
      its credit or written without its error. The lane               bits. Every written entry returns one credit.
      then loses a credit or takes the error as data.
R6    The start of the deadline is undefined. The model,    medium    The deadline counts from the open.                  ``+test=deadline``              passes
      the RTL and the testbench can then disagree on when
      an occasion is late.
====  ====================================================  ========  ==================================================  ==============================  ========================================


Two-stream drain of ungrouped occasions
=======================================

The change that drains an ungrouped occasion on both drain streams, two
subcarriers a cycle, with both clear streams behind them and a reopen guard
of zero, was reviewed in the same way, from the requirements and the changed
specification only. Its findings are D1 to D6. Their fixes are in the specification and the
RTL, and the outcomes come from the bench on the RTL of commit 848fe42.
The reopen guard with a P that is current, the proof that clear 0 alone gives
a valid P, the output FIFO and reorder bounds under any pattern of
``m_axis_tready``, the last beat, a core reset in mid-drain, deadline drains
and the drain lengths were worked through with the same cases and held.

====  ====================================================  ========  ==================================================  ==============================  ========================================
No.   Failing case                                          Severity  Fix, or reason for none                             Test or run                     Outcome
====  ====================================================  ========  ==================================================  ==============================  ========================================
D1    Slot 1's packet leaves 17 committed beats unaccepted  high      P is 0 while the clearing flag is low and after a   Directed bench case with the    passes (commit 848fe42): the held start
      with ``m_axis_tready`` low. Slot 0's drain starts in            core reset, and P and the flag reach the parsers    drain held at its start by the  in ``+test=stalls``, every packet bit-
      cycle F, a new occasion opens in slot 0, and its                through the same registers, never later than two    room check, and a bench         exact. The bench cannot see inside the
      parser presents sample 0 at F + 2, when the clearing            cycles after the record is freed (Clear position).  assertion that no pipe reads    design, so the assertion on pipe writes
      flag rises. P is 0 from F, but it reaches the parser                                                                word k of a clearing slot       is replaced by the packet comparison,
      through three extra registers, which Clear position                                                                 before the clear of k           which a premature write always breaks.
      allows, so the parser still sees 839 from the slot's
      previous drain and issues sample 0. The pipe adds it
      into the old sum of word 0 before stream 0 can read
      it. The old packet carries the new sample, and clear
      0 then zeroes it.
D2    Throughput says that occasions of two or more         high      The handover is shortened for every occasion shape  ``+test=workload`` phases with  passes: 479.9 cycles for grouped
      sections are limited by the lanes. A grouped                    by the fix of D3, and the specification states      two-section grouped occasions   occasions of one section a lane and
      occasion of two sections, one on each lane, holds               that the same handover applies to grouped           and with two-section ungrouped  475.9 for ungrouped occasions on one
      both slots, so each lane's next section waits for               occasions of one section a lane and to ungrouped    occasions on one lane, at most  lane (commit 848fe42)
      the drain start and the clear of subcarrier 0 in the            occasions whose sections come on one lane (One-     480 cycles a repetition
      same way as one-section occasions (30 to 38 cycles              section occasions).
      on slot 1, where P follows clear 1). Both lanes lose
      about 25 cycles a section, which gives about (948.9
      + 25) / 2 = 487 cycles a repetition. Grouped
      occasions of four sections, and ungrouped occasions
      of two sections that both come on one lane, give
      474.4 + 12.5 / 2 = 480.7.
D3    One-section occasions on both lanes. The drains fit   high      A section that ends normally completes when its     Steady-state one-section run    passes: 477.2 cycles a repetition in the
      (2 x 437 = 874 < 948.9), but from the issue of                  parser issues subcarrier 838, with the bound that   as in D4                        steady state (commit 848fe42), 847.8
      sample 838 to the next section's sample 0 the parser            the drain reaches rows 102 to 104 only after their                                  before
      waits 29 to 37 cycles (pipe 10, ``bank_align`` 1 to             last writes (Occasions). A parser may issue
      8, write 5, drain start 2, first read 6 or 7, clear             subcarriers 0 to 15 once it sees the clearing
      and P 5) against about 7. Less the 1.2 cycles of                flag, and a drain starts only with room for its
      credit slack, each lane loses about 25 cycles a                 first two rows, so those rows are read and cleared
      section, so the steady state is about 974 / 2 = 487             without a pause before any such sample is written
      cycles a repetition, 7 over 480.                                (Reopen guard). The estimated handover cost falls
                                                                      from about 25 to about 2 cycles a lane section.
D4    The bench's one-section figure runs from the first    medium    Adopted as stated: the one-section figure is half   ``+test=workload``, one-        adopted: the workload measures each lane
      to the last ``m_axis_tlast`` of eight occasions and             the longer lane period, measured from each lane's   section phase                   over 20 occasions and reports half the
      contains the one-time shift of about 434 cycles. It             own ``m_axis_tlast`` spacing after its first                                        longer period
      reads (3 x 974 + 434) / 7 = 479 and passes, while               packet over at least 16 occasions a lane (One-
      the steady state is 487. A design with a steady                 section occasions).
      state of 481 cycles (962 a lane) would read (3 x 962
      + 434) / 7 = 474.
D5    Slot 0 drains with ``m_axis_tready`` low, and slot    medium    A drain starts only when no drain is busy and the   Directed case in                passes for both orders (commit 848fe42);
      1's record is ready and waits. A new occasion opens             output stage has room for its first two rows.       ``+test=deadline`` for both     the same-cycle tie cannot be set up from
      in slot 0, and its only section is cut short by a               Ready records start in the order in which they      orders, and the matching model  the ports and is not tested
      start pair right after its header pair, so its abort            became ready, slot 0 first in the same cycle        test
      marker completes it and its record is ready as well.            (Drain order and special cases).
      When slot 0's drain ends, two records are ready and
      no order is given. Drain order and special cases
      also lets a ready record wait only for the other
      slot's drain, which would start a second drain on
      slot 0 while the first still runs. Two records that
      become late in the same cycle meet in the same way.
D6    An ungrouped packet has 105 rows, so it ends with a   low       The merge starts with stream 0 at beat 0 of every   ``+test=workload`` with back-   passes: eight back-to-back ungrouped
      row of stream 0 (beats 416 to 419), and the next                packet (Output stage).                              to-back ungrouped packets       packets under tready bursts (commit
      ungrouped packet starts with one. A merge that keeps                                                                under random ``m_axis_tready``  848fe42)
      alternating four beats from stream 0 and four from
      stream 1 across packets takes the next packet's
      beats 4 to 7 before its beats 0 to 3.
====  ====================================================  ========  ==================================================  ==============================  ========================================


Output rounding of release 1.2
==============================

This is the review of the release 1.2 output rounding change, done from the
requirements and the changed specification before the RTL was patched, and
its findings are E1 to E4. The saturating 32-bit pre-add, the worked example,
the ties, both ends of saturation and the shift hand-over between packets on
both streams held when worked through with concrete cases.

====  ====================================================  ========  ==================================================  ==============================  ========================================
No.   Failing case                                          Severity  Fix, or reason for none                             Test or run                     Outcome
====  ====================================================  ========  ==================================================  ==============================  ========================================
E1    At a shift of 1, with sums of random parity, the      medium    Give the mean offset as -(1 - 2^-shift) / 2 LSB     Model test of the mean output   fixed; see below
      floor of release 1.1 leaves a mean offset of -1/4               for the floor and +2^-(shift+1) LSB for half up     error over uniformly
      LSB, not about -1/2, and the half-up rounding of                (+1/4 at shift 1, +1/8 at shift 2, at most 1/16     distributed sums at shifts 1
      release 1.2 leaves +1/4, since every odd sum rounds             from shift 3), and state that release 1.2 leaves    to 4 against the stated
      up. At shift 1 the offset that the change is meant              it. If the DU needs no offset at shifts 1 and 2,    figures
      to remove keeps its size and only changes sign. At              round half to even has to be asked for instead.
      shift 2 the figures are -3/8 and +1/8. Arithmetic
      gives -1/2 for any shift above 0 and does not
      mention the residual.
E2    Output stage adds the rounding constant 2^(shift-1)   low       State that the constant is 0 for a shift of 0 and   Bench occasions at shift 0      fixed; see below
      to each drain word, but defines it neither for a                2^(shift-1) for a shift of 1 to 15, and that I and  with unsaturated sums of both
      shift of 0 nor per half. A constant formed as 1 <<              Q each get it in a 32-bit addition of their own     signs, and at shift 1 with
      (shift - 1) in 4 bits is 2^15 at shift 0, so a sum              that saturates at 2^31 - 1.                         ties of both signs in I and Q,
      of I = -100 is sent as 32668 instead of -100. One                                                                   grouped and ungrouped
      addition to the 64-bit word (I in [31:0], Q in
      [63:32]) leaves Q without its constant: at shift 1
      the sums (4, 1) are sent as (2, 0) instead of
      (2, 1).
E3    The occasion configuration fields in *prach_combiner  low       Describe the field as the output shift and leave    The bench cases of E2 and the   fixed; see below
      interface* still describe the shift as a right shift            its rounding to AXI4-Stream packets.                worked example's word
      of each sum before saturation to 16 bits, which is                                                                  0x1E7D083E
      the floor of release 1.1. Read from that table, the
      worked example's sum of 8439 at shift 2 gives I =
      2109, where release 1.2 sends 2110.
E4    The plan and the interface give the formulas of       low       State that the frozen RTL, its database and the     Bench expectation selected by   fixed; see below
      releases 1.1 and 1.2 side by side, but neither says             views of v1.1 are release 1.1, that the ECO's       release: 1.1 in the frozen
      which RTL, database and views carry which release,              patched RTL, database and views are release 1.2,    sign-off configuration, 1.2 in
      and no port or register tells them apart. A bench               and which of the two the hand-off carries.          the ECO's, each with the
      with the release 1.2 formula fails on the frozen RTL                                                                worked example's word
      (the worked example's word reads 0x1E7D083D where
      0x1E7D083E is expected), and one with the release
      1.1 formula fails on the ECO's netlist.
====  ====================================================  ========  ==================================================  ==============================  ========================================

Each fix is in the specification. E1's offsets are checked by a model test
of the mean output error at shifts 1 to 4, which passes on the patched model
(``make rounding-model``). E2's cases (ties in I and in Q alone, at shifts 0,
1, 2, 3, 5, 9 and 15, grouped and ungrouped, and rounding into saturation at
both ends) are in the ``arith`` run of the patched bench, which passes on the
patched RTL (``make rounding-bench``). E3's field description is in
*prach_combiner interface*, and the worked example's word 0x1E7D083E is checked
in ``arith``. For E4, each release's configuration runs its own bench, and
``make rounding-bench-bad`` shows the ``arith`` and ``vectors`` runs of the
patched bench failing on release 1.1's RTL.


Drain word select of release 1.2
================================

Release 1.2 takes the select of the drain word multiplexer from each bank's
slot register (slot 4 for stream 0, slot 7 for stream 1) in place of release
1.1's decode of the phase counter, because the decoded select arrived 200 ps
after the data and the rounding addition did not fit behind it. This change
came after review E1 to E4, so it was reviewed on its own from the
requirements, the plan and the patched RTL. Its one finding is S1.

====  ====================================================  ========  ==================================================  ==============================  ========================================
No.   Failing case                                          Severity  Fix, or reason for none                             Test or run                     Outcome
====  ====================================================  ========  ==================================================  ==============================  ========================================
S1    *prach_combiner plan*, section Accumulate loop and    low       Derive the path from its parts in that section,     Sign-off item slack             fixed; see below
      one-cycle paths, budgets the accumulate loop, the               with its margin, and mark it as release 1.2's.      setup/func/SS of the ECO's
      SRAM read and the crossbar, but not the path that               The path meets timing, so the RTL is unchanged.     configuration, whose first
      release 1.2 adds from the slot registers through                                                                    path is this one
      the multiplexer and the rounding addition to the
      stream registers. That path is the block's worst
      setup path (+8.8 ps at SS in run 23), and each
      select bit drives 64 multiplexer cells, so a later
      change in this cone has no budget to be held to.
====  ====================================================  ========  ==================================================  ==============================  ========================================

S1's derivation is in the plan, with run 24's figures (+10.2 ps at SS).

No functional fault was found. After the first core reset, every bank's slot
register equals ``1 << ((tdm_phase - b) mod 8)``, both selects are one-hot,
and the stream words equal the words that release 1.1's decoded select gave.
``make rounding-select-proof`` proves this by induction on the patched
accumulator and bank units, with the clock gate as a wire and the SRAM as a
register (the slot rings and the phase counter run on the ungated clock, and
the rule holds for any read data). ``make rounding-select-proof-bad`` shows
the proof failing with a counterexample when stream 0 takes slot 3. Both run
in CI. Because the select depends on the phase alone, the rule covers normal
and late drains, grouped and ungrouped occasions, both slots, back-pressure
on ``m_axis_tready`` and a drain that overlaps accumulation. Latency, drain
times and rate are unchanged (the workload run gives 475.3 and 477.2 cycles a
repetition, as in release 1.1).

The output shift register that selects the rounding constant changes at
least 3 cycles after a packet's last stream load and at least 4 cycles before
the next packet's first load. This rests on cycles worked by hand and on a
checker that compared the shift at every load in thirteen runs of the patched
bench. The checker is not kept in the repository, and the bench never made
the 3-cycle case of grouped occasions. Behaviour after a scan shift without a
core reset was not reviewed; release 1.1 already needs the slot rings and the
phase counter to agree after every core reset.
