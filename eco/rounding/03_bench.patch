diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -11,6 +11,12 @@
 ``combiner_model_pkg`` computes from the samples, exponents and RU settings
 that the bench sent.
 
+This is the bench of release 1.2. Its reference rounds every output half up,
+o = sat_16((sum + 2^(shift-1)) >>> shift) with the sum exact, and takes
+o = sat_16(sum) at a shift of 0. The frozen bench of release 1.1 keeps the
+floor, o = sat_16(sum >>> shift), so each bench fails on the other release's
+RTL.
+
 Running the bench
 =================
 
@@ -22,6 +28,13 @@
 
    signoff run signoff/prach_combiner.toml --only lock,design,bench --out OUT
 
+Release 1.2's bench lives in the patched copy of the sources that ``make
+rounding-source`` writes, and its sign-off configuration is
+``signoff/prach_combiner_rounding.toml``. The bench runs from the project
+root, so the ``vectors`` run reads its files from the folder given by
+``+cases=DIR`` (``tests/cases`` by default), and the copy's design description
+points it at the copy's vectors.
+
 A run is chosen with ``+test=NAME``, and ``+seed=N`` reseeds the random
 content and the ``m_axis_tready`` patterns. A run passes when its last line
 is ``BENCH PASS``. The first failed check prints ``BENCH FAIL`` with the
@@ -73,7 +86,10 @@
                    every packet. It gives the activity for power.
 ``arith``          Steps 0, 0x4000, 0xffff and random, gains 1 to 0xffff, exponent 15, extreme
                    mantissas, shift 0 to 15, an RU configured and used back to back, sums that
-                   saturate and sums that saturate and come back into range.
+                   saturate and sums that saturate and come back into range. Then the output
+                   rounding cases below: the worked example, ties at shifts 1, 2, 3, 5, 9 and 15,
+                   unsaturated sums at shift 0, the output saturation thresholds and sums next
+                   to 2^31 and -2^31, ungrouped and grouped.
 ``stalls``         Random ``m_axis_tready`` and long stalls on ungrouped and grouped packets.
                    ``m_axis_tready`` held low while a new occasion opens behind the paused clear.
                    Eight back-to-back ungrouped packets under short bursts, two back-to-back
@@ -104,10 +120,73 @@
                    from random states, then clean occasions.
 ``fast_engine``    An engine that reacts within 2 ns, with a core reset and a lane reset in
                    mid-section.
-``vectors``        Lane words and beats of the reference model in ``tests/cases``, compared beat
-                   by beat under random ``m_axis_tready``.
+``vectors``        Lane words and beats of the reference model in ``tests/cases``, or in the
+                   folder of ``+cases``, compared beat by beat under random ``m_axis_tready``.
 =================  =================================================================================
 
+Output rounding cases
+=====================
+
+The second half of the ``arith`` run places its sums exactly. With step 0 the
+rotation leaves a sample x = m << e unchanged while its magnitude is below
+2^14, so RUs 0 and 10 (gain 0x0100) add x, and RUs 11 and 12 (gain 0x8000) add
+128 x. The bench brings every sum to its target with sections of these RUs in
+steps of 8192, 64 and 1, each step with the sign of the difference that
+remains, so no running sum passes its target and the order of the two lanes
+cannot change a sum. RUs 6 and 13 (gain 0xffff, full-scale samples, step 0)
+add 8,387,968 in I and -8,388,224 in Q a section and reach the ends of the
+32-bit range in 256 sections. RUs 0, 6 and 11 are in group 0 and RUs 10, 12
+and 13 in group 1. The run fails if a sum misses its target, and if a tie
+pattern lacks a tie of either sign in I or in Q, or a tie in one half alone.
+
+In the tie pattern, with h = 2^(shift-1) and t an odd multiple of h up to
+127 h, subcarrier k holds these sums (I, Q), chosen by k mod 8: (t, a multiple
+of 2h), (-t, a multiple of 2h), (t - 1, t), (-t + 1, -t), (t, -t), (-t, t),
+(-t - 1, t + 1) and (t, t). At shifts 1 to 4, subcarriers 800 to 807 hold the
+output saturation thresholds instead:
+
+==================  ================  ====================================
+Sum                 Output            Case
+==================  ================  ====================================
+65533 h - 1         32766             below the last rounding step
+65533 h             32767             rounded up to the top
+65535 h - 1         32767             top, unsaturated
+65535 h             32767             32768 before saturation
+-65535 h            -32767            negative tie next to the bottom
+-65535 h - 1        -32768            rounded down to the bottom
+-65537 h            -32768            tie at -32768.5, unsaturated
+-65537 h - 1        -32768            -32769 before saturation
+==================  ================  ====================================
+
+The edge sums lie on subcarriers 0 to 7 of short sections that end in an
+abort, so their packets carry the partial flag. Full-scale sections bring each
+sum close to its target first. In I the sums are 2^31 - h - 1, 2^31 - h (the
+rounding constant carries into bit 31), 2^31 - 1, 2^31 - 3 h and the four
+positive thresholds above. In Q they are -2^31, -2^31 + 1, -2^31 + h,
+-2^31 + 3 h and the four negative thresholds. In group 1 of a grouped
+occasion I and Q swap these roles.
+
+========  =========  =====  ===========================================================
+Occasion  Packet     Shift  Sums
+========  =========  =====  ===========================================================
+7         ungrouped  2      worked example: RUs 5 and 9 give subcarrier 3 the sum
+                            (8439, 31221), which the reference must send as 0x1E7D083E
+                            in ``m_axis_tdata[63:32]`` of beat 1
+0         ungrouped  1      tie pattern and thresholds
+1         grouped    1      tie pattern and thresholds, other ties in each group
+2         ungrouped  2      tie pattern and thresholds
+3         grouped    3      tie pattern and thresholds
+4         ungrouped  5      tie pattern
+5         grouped    9      tie pattern
+6         ungrouped  15     tie pattern
+7         ungrouped  0      random sums from -32768 to 32767, with -100, -1, 0, 1,
+                            32767, -32768, 32768 and -32769
+0         grouped    0      the same in each group
+1         ungrouped  3      edge sums
+2         ungrouped  15     edge sums
+3         grouped    1      edge sums
+========  =========  =====  ===========================================================
+
 Rates and drain time
 ====================
 
@@ -152,6 +231,10 @@
 * Clock-gate activity and the reset values of registers that no port shows,
   for example the step of an RU whose gain is 0. The surviving mutants below
   change only such behaviour.
+* The shift with which the stream registers round. Taking it from the
+  tracker's ``packet_shift`` in place of the output stage's packet register
+  passes every run, because the tracker changes ``packet_shift`` only at a
+  drain start, which waits until both stream registers are empty.
 
 Results
 =======
@@ -213,10 +296,53 @@
 check. No run catches the merge fault through a packet, because the output
 stage's assertion stops the run first.
 
+Release 1.1's RTL
+-----------------
+
+``make rounding-bench-bad`` runs this bench, its model and its vectors on the
+RTL of release 1.1, which takes the floor of the shifted sum. The target
+passes only if sign-off reports the ``arith`` and ``vectors`` runs failing
+with a data mismatch. Nine other runs fail on their first packet at a shift
+above 0 (``framing`` and ``lane_reset`` as a cut section that no prefix
+explains), and ``core_reset`` passes:
+
+.. code-block:: text
+
+   fail run/test=arith: BENCH FAIL 5091000 ps arith: packet arith grouped occasion 2: 711 beats differ: beat 1: tdata 7fff8000efdbfe64, expected 7fff8000efdbfe65; ...
+   fail run/test=vectors,cases=cases: BENCH FAIL 3952000 ps vectors: vectors: beat 0 got 00ff0045040dfe7f04b0012e, expected 00ff0045040dfe7f04b0012f, ...
+
+The ``arith`` run stops at occasion 2. Its command from that sign-off run,
+repeated with ``+verilator+error+limit+1000``, goes on past each failure and
+shows which packets tell the releases apart:
+
+===============================================  ==================================================
+Packet                                           Result on release 1.1's RTL
+===============================================  ==================================================
+occasions 1 and 5 (shift 15, saturated sums)     match
+occasions 2, 3 and 4, saturating occasion 6      differ
+worked example                                   differs, beat 1 carries 0x1E7D083D in
+                                                 ``m_axis_tdata[63:32]``
+ties at shifts 1, 2, 3, 5, 9 and 15              differ
+shift 0, ungrouped and grouped                   match, as the rule at shift 0 is the same
+edges at shifts 3 and 15, grouped edges          differ at the output saturation thresholds only
+===============================================  ==================================================
+
+Each of these faults, made by hand in a copy of release 1.2's RTL, fails the
+``arith`` run (run with the same flag):
+
+==================================================================  ==============================================
+Fault                                                               Failing packets
+==================================================================  ==============================================
+constant formed as 1 << (shift - 1) in 4 bits, 2^15 at shift 0      occasion 1, shift 0 ungrouped and grouped
+Q without its constant (bits [63:32] of each stream word)           every packet at a shift above 0 but the
+                                                                    saturated occasion 5
+addition of the constant that wraps instead of saturating           saturating occasion 5, the three edge packets
+==================================================================  ==============================================
+
 Surviving mutants
 =================
 
-Two sign-off runs of lock, design, bench, coverage and mutants measured the
+Three sign-off runs of lock, design, bench, coverage and mutants measured the
 bench:
 
 =============================================  ==============  ================  ==================  ===================
@@ -224,9 +350,19 @@
 =============================================  ==============  ================  ==================  ===================
 commit 596a65d, bench before the two-stream    100% (1115)     100% (601)        26 of 30            18 of 20
 drain checks
-commit fbb13e5, this bench                     100% (1155)     100% (636)        27 of 30            17 of 20
+commit fbb13e5, release 1.1's bench            100% (1155)     100% (636)        27 of 30            17 of 20
+release 1.2 (the patches in ``eco/rounding``   100% (1165)     100% (637)        27 of 30            17 of 20
+on commit 2378666), this bench
 =============================================  ==============  ================  ==================  ===================
 
+In the run of release 1.2 the survivors are those of the second run, 12, 15,
+27, 99, 107 and 109, and no mutant of its draw lies in the rounding logic.
+Another draw (``--seed 2``) of mutants alone gave 24 of 30 for all and 19 of
+20 for control, below the bar of 26 for all, on release 1.2 and equally on
+release 1.1. Its seven survivors all lie in release 1.1's logic (occasion
+and RU table writes, the output stage's reset, parser B's pop, a bank align
+reset), none in the rounding, and they are not analysed here.
+
 The survivors are listed below with the numbers of the first run. In the
 second run 28 is drawn as 27 and 106 as 107, 30 is not drawn because its
 expression changed, and 109 is new. None of them changes a port in any cycle.
diff -ruN a/tb/combiner_model_pkg.sv b/tb/combiner_model_pkg.sv
--- a/tb/combiner_model_pkg.sv
+++ b/tb/combiner_model_pkg.sv
@@ -43,6 +43,13 @@
     return value >>> amount;
   endfunction
 
+  // Output word: half up with the sum exact in 64 bits, no constant at shift 0
+  function automatic longint output_value(longint total, int shift);
+    if (shift == 0)
+      return sat(total, 16);
+    return sat(floor_shift(total + (longint'(1) <<< (shift - 1)), shift), 16);
+  endfunction
+
   // Quarter sine table
   int quarter_table[0:256];
   bit quarter_ready = 0;
@@ -273,8 +280,8 @@
     function bit [31:0] half(int stream, int k);
       bit [15:0] o_i;
       bit [15:0] o_q;
-      o_i = 16'(sat(floor_shift(sums_i[stream][k], shift), 16));
-      o_q = 16'(sat(floor_shift(sums_q[stream][k], shift), 16));
+      o_i = 16'(output_value(sums_i[stream][k], shift));
+      o_q = 16'(output_value(sums_q[stream][k], shift));
       return {o_q, o_i};
     endfunction
 
diff -ruN a/tb/prach_combiner_tb.sv b/tb/prach_combiner_tb.sv
--- a/tb/prach_combiner_tb.sv
+++ b/tb/prach_combiner_tb.sv
@@ -720,11 +720,357 @@
       pass_check();
   endtask
 
+  // Exact sums for the rounding cases
+  // With step 0 a sample x = m << e with |x| < 2^14 leaves the rotation unchanged, so an RU at gain 0x0100
+  // adds x and one at gain 0x8000 adds 128 x. The full-scale RUs at gain 0xffff reach 2^31 in 256 sections.
+  int fine_ru[2] = '{0, 10};
+  int wide_ru[2] = '{11, 12};
+  int full_scale_ru[2] = '{6, 13};
+
+  function automatic contribution flat_part(int ru, int exponent);
+    contribution c;
+    c = make_part(ru);
+    for (int k = 0; k < SUBCARRIERS; k++)
+      c.samples[k] = 0;
+    for (int p = 0; p < 72; p++)
+      c.exponents[p] = exponent;
+    return c;
+  endfunction
+
+  function automatic void set_sample(contribution c, int k, longint i_mantissa, longint q_mantissa);
+    c.samples[k] = ((int'(i_mantissa) & 511) << 9) | (int'(q_mantissa) & 511);
+  endfunction
+
+  // Sums of one slot's contributions, added in order
+  function automatic void slot_sums(contribution parts[$], output longint sum_i[SUBCARRIERS],
+                                    output longint sum_q[SUBCARRIERS]);
+    expected_packet e;
+    e = new(0, 0, 0, "sums");
+    foreach (parts[n])
+      e.parts[0].push_back(parts[n]);
+    e.compute_sums(0);
+    for (int k = 0; k < SUBCARRIERS; k++) begin
+      sum_i[k] = e.sums_i[0][k];
+      sum_q[k] = e.sums_q[0][k];
+    end
+  endfunction
+
+  // Split a difference into 8192s, 64s and units, each with the sign of the difference
+  function automatic void split_rest(longint rest, output longint wide, output longint middle, output longint low);
+    wide = rest / 8192;
+    rest -= wide * 8192;
+    middle = rest / 64;
+    low = rest - middle * 64;
+  endfunction
+
+  function automatic longint clamp_mantissa(longint value);
+    return (value > 255) ? 255 : (value < -255) ? -255 : value;
+  endfunction
+
+  // Slot being aimed: all its contributions, and those added for it
+  contribution slot_parts[$];
+  contribution slot_added[$];
+
+  // Contributions that bring one slot's sums on the first subcarriers to their targets
+  // Every added value has the sign of the remaining difference, so no running sum passes its target and
+  // the order in which the two lanes deliver does not matter.
+  function automatic void aim_sums(string what, int group, int samples, longint target_i[SUBCARRIERS],
+                                   longint target_q[SUBCARRIERS]);
+    longint sum_i[SUBCARRIERS];
+    longint sum_q[SUBCARRIERS];
+    longint wide_i[SUBCARRIERS];
+    longint wide_q[SUBCARRIERS];
+    longint middle_i[SUBCARRIERS];
+    longint middle_q[SUBCARRIERS];
+    longint low_i[SUBCARRIERS];
+    longint low_q[SUBCARRIERS];
+    longint m_i;
+    longint m_q;
+    contribution c;
+    bit more;
+    slot_sums(slot_parts, sum_i, sum_q);
+    for (int k = 0; k < samples; k++) begin
+      split_rest(target_i[k] - sum_i[k], wide_i[k], middle_i[k], low_i[k]);
+      split_rest(target_q[k] - sum_q[k], wide_q[k], middle_q[k], low_q[k]);
+    end
+
+    // Add steps of 8192 at gain 0x8000, at most 255 of them a section
+    do begin
+      c = flat_part(wide_ru[group], 6);
+      more = 0;
+      for (int k = 0; k < samples; k++) begin
+        m_i = clamp_mantissa(wide_i[k]);
+        m_q = clamp_mantissa(wide_q[k]);
+        wide_i[k] -= m_i;
+        wide_q[k] -= m_q;
+        set_sample(c, k, m_i, m_q);
+        more |= (wide_i[k] != 0 || wide_q[k] != 0);
+      end
+      slot_added.push_back(c);
+      slot_parts.push_back(c);
+    end while (more);
+
+    // Add steps of 64, then units
+    c = flat_part(fine_ru[group], 6);
+    for (int k = 0; k < samples; k++)
+      set_sample(c, k, middle_i[k], middle_q[k]);
+    slot_added.push_back(c);
+    slot_parts.push_back(c);
+    c = flat_part(fine_ru[group], 0);
+    for (int k = 0; k < samples; k++)
+      set_sample(c, k, low_i[k], low_q[k]);
+    slot_added.push_back(c);
+    slot_parts.push_back(c);
+
+    // Check that the sums land on the targets
+    slot_sums(slot_parts, sum_i, sum_q);
+    for (int k = 0; k < samples; k++)
+      if (sum_i[k] != target_i[k] || sum_q[k] != target_q[k]) begin
+        fail($sformatf("%s: subcarrier %0d sums to (%0d, %0d), not to the target (%0d, %0d)", what, k, sum_i[k],
+                       sum_q[k], target_i[k], target_q[k]));
+        return;
+      end
+  endfunction
+
+  // Ties of both signs in I and in Q, alone and together, with their neighbours, and the thresholds of
+  // output saturation at both ends where the sums stay below 2^20
+  function automatic void tie_targets(int shift, int offset, output longint target_i[SUBCARRIERS],
+                                      output longint target_q[SUBCARRIERS]);
+    longint half;
+    longint tie;
+    longint high[4];
+    longint low[4];
+    half = longint'(1) <<< (shift - 1);
+    for (int k = 0; k < SUBCARRIERS; k++) begin
+      tie = (2 * longint'((13 * (k / 8) + offset) % 64) + 1) * half;
+      case (k % 8)
+        0: begin target_i[k] = tie; target_q[k] = 4 * half * ((k / 8) % 5); end
+        1: begin target_i[k] = -tie; target_q[k] = -4 * half * ((k / 8) % 7); end
+        2: begin target_i[k] = tie - 1; target_q[k] = tie; end
+        3: begin target_i[k] = -tie + 1; target_q[k] = -tie; end
+        4: begin target_i[k] = tie; target_q[k] = -tie; end
+        5: begin target_i[k] = -tie; target_q[k] = tie; end
+        6: begin target_i[k] = -tie - 1; target_q[k] = tie + 1; end
+        default: begin target_i[k] = tie; target_q[k] = tie; end
+      endcase
+    end
+    if (shift > 4)
+      return;
+
+    // Outputs 32766 and 32767 by rounding, 32767 and 32768 before saturation; -32767, -32768 and -32769
+    high = '{65533 * half - 1, 65533 * half, 65535 * half - 1, 65535 * half};
+    low = '{-65535 * half, -65535 * half - 1, -65537 * half, -65537 * half - 1};
+    for (int j = 0; j < 8; j++) begin
+      target_i[800 + j] = (j < 4) ? high[j % 4] : low[j % 4];
+      target_q[800 + j] = (j < 4) ? low[j % 4] : high[j % 4];
+    end
+  endfunction
+
+  // Sums next to 2^31 and -2^31, and at the output saturation thresholds, on subcarriers 0 to 7
+  // A flipped slot swaps the roles of I and Q.
+  function automatic void edge_targets(int shift, bit flip, output longint target_i[SUBCARRIERS],
+                                       output longint target_q[SUBCARRIERS]);
+    longint half;
+    longint top;
+    longint high[8];
+    longint low[8];
+    half = longint'(1) <<< (shift - 1);
+    top = longint'(1) <<< 31;
+    high = '{top - half - 1, top - half, top - 1, top - 3 * half,
+             65533 * half - 1, 65533 * half, 65535 * half - 1, 65535 * half};
+    low = '{-top, -top + 1, -top + half, -top + 3 * half,
+            -65535 * half, -65535 * half - 1, -65537 * half, -65537 * half - 1};
+    for (int k = 0; k < SUBCARRIERS; k++) begin
+      target_i[k] = 0;
+      target_q[k] = 0;
+    end
+    for (int k = 0; k < 8; k++) begin
+      target_i[k] = flip ? low[k] : high[k];
+      target_q[k] = flip ? high[k] : low[k];
+    end
+  endfunction
+
+  // Count the ties and the saturated outputs of an expected packet, and fail if a required kind is missing
+  function automatic void census(expected_packet e, bit need_ties);
+    longint mask;
+    longint half;
+    longint total;
+    int ties[2][2][2];
+    int alone[2];
+    int saturated;
+    int signs[2];
+    bit tie_i;
+    bit tie_q;
+    saturated = 0;
+    signs = '{0, 0};
+    alone = '{0, 0};
+    for (int stream = 0; stream < 2; stream++)
+      for (int c = 0; c < 2; c++)
+        for (int s = 0; s < 2; s++)
+          ties[stream][c][s] = 0;
+    mask = (longint'(1) <<< e.shift) - 1;
+    half = (e.shift == 0) ? 0 : longint'(1) <<< (e.shift - 1);
+    for (int stream = 0; stream < (e.grouped ? 2 : 1); stream++) begin
+      e.compute_sums(stream);
+      for (int k = 0; k < SUBCARRIERS; k++)
+        for (int c = 0; c < 2; c++) begin
+          total = (c == 0) ? e.sums_i[stream][k] : e.sums_q[stream][k];
+          if (e.shift != 0 && (total & mask) == half)
+            ties[stream][c][total < 0]++;
+          if (output_value(total, e.shift) != floor_shift(total + half, e.shift))
+            saturated++;
+          else if (e.shift == 0 && total != 0)
+            signs[total < 0]++;
+        end
+      for (int k = 0; k < SUBCARRIERS; k++) begin
+        tie_i = e.shift != 0 && (e.sums_i[stream][k] & mask) == half;
+        tie_q = e.shift != 0 && (e.sums_q[stream][k] & mask) == half;
+        if (tie_i && !tie_q)
+          alone[0]++;
+        if (tie_q && !tie_i)
+          alone[1]++;
+      end
+      if (e.shift != 0)
+        progress($sformatf("%s, slot %0d: ties in I %0d positive %0d negative, in Q %0d positive %0d negative",
+                           e.label, stream, ties[stream][0][0], ties[stream][0][1], ties[stream][1][0],
+                           ties[stream][1][1]));
+      if (need_ties && (ties[stream][0][0] == 0 || ties[stream][0][1] == 0 || ties[stream][1][0] == 0 ||
+                        ties[stream][1][1] == 0))
+        fail($sformatf("%s: slot %0d lacks a tie of some sign in I or Q", e.label, stream));
+    end
+    if (e.shift != 0)
+      progress($sformatf("%s: %0d ties in I alone, %0d in Q alone, %0d saturated outputs", e.label, alone[0], alone[1],
+                         saturated));
+    else
+      progress($sformatf("%s: %0d positive and %0d negative unsaturated sums, %0d saturated outputs", e.label,
+                         signs[0], signs[1], saturated));
+    if (need_ties && (alone[0] == 0 || alone[1] == 0))
+      fail($sformatf("%s: no tie in I or Q alone", e.label));
+    if (e.shift == 0 && (signs[0] == 0 || signs[1] == 0))
+      fail($sformatf("%s: no unsaturated sum of some sign at shift 0", e.label));
+  endfunction
+
+  // Send full sections on alternating lanes
+  function automatic void send_full(int occasion, contribution list[$]);
+    foreach (list[n])
+      void'(send_data(n % 2, occasion, list[n]));
+  endfunction
+
+  // Send short sections of eight samples on one lane; an error pair ends the last
+  function automatic void send_short(int lane, int occasion, contribution list[$]);
+    foreach (list[n])
+      push(lane, short_section(occasion, list[n], 8, n == list.size() - 1));
+  endfunction
+
+  // One occasion whose sums land on targets: tie patterns on full sections, edge sums on short ones
+  task automatic aimed_occasion(int occasion, bit grouped, int shift, bit edges, string label);
+    contribution added[2][$];
+    contribution parts[$];
+    contribution c;
+    longint target_i[SUBCARRIERS];
+    longint target_q[SUBCARRIERS];
+    expected_packet e;
+    int counts[8];
+    int most;
+    longint above;
+    longint below;
+    for (int g = 0; g < (grouped ? 2 : 1); g++) begin
+      slot_parts.delete();
+      slot_added.delete();
+      if (!edges) begin
+        tie_targets(shift, 17 * g + shift, target_i, target_q);
+      end else begin
+        edge_targets(shift, g, target_i, target_q);
+
+        // Reach the edge with full-scale sections first, as many on each subcarrier as fit below its target
+        // A full-scale section adds 8,387,968 in I and -8,388,224 in Q, or the reverse in group 1.
+        most = 0;
+        for (int k = 0; k < 8; k++) begin
+          above = (g == 0) ? target_i[k] : target_q[k];
+          below = (g == 0) ? -target_q[k] : -target_i[k];
+          counts[k] = int'(((below < above) ? below : above) / 8388224);
+          if (counts[k] > most)
+            most = counts[k];
+        end
+        for (int n = 0; n < most; n++) begin
+          c = flat_part(full_scale_ru[g], 15);
+          for (int k = 0; k < 8; k++)
+            if (n < counts[k])
+              set_sample(c, k, (g == 0) ? 255 : -256, (g == 0) ? -256 : 255);
+          slot_added.push_back(c);
+          slot_parts.push_back(c);
+        end
+      end
+      aim_sums(label, g, edges ? 8 : SUBCARRIERS, target_i, target_q);
+      foreach (slot_added[n]) begin
+        added[g].push_back(slot_added[n]);
+        parts.push_back(slot_added[n]);
+      end
+    end
+
+    // Configure, send and expect
+    progress($sformatf("%s: %0d sections, shift %0d", label, parts.size(), shift));
+    send_occasion(0, occasion, parts.size(), 16'hffff, shift, grouped);
+    wait_idle({label, " configuration"});
+    for (int g = 0; g < (grouped ? 2 : 1); g++)
+      if (edges)
+        send_short(grouped ? g : occasion % 2, occasion, added[g]);
+      else
+        send_full(occasion, added[g]);
+    e = expect_one(occasion, grouped, shift, label, parts, 0, edges);
+    census(e, !edges && shift != 0);
+    wait_packets(label);
+  endtask
+
+  // Unsaturated sums of both signs at shift 0, with the extremes and the neighbours of saturation
+  task automatic shift_zero_occasion(int occasion, bit grouped, string label);
+    contribution added[2][$];
+    contribution parts[$];
+    longint target_i[SUBCARRIERS];
+    longint target_q[SUBCARRIERS];
+    expected_packet e;
+    for (int g = 0; g < (grouped ? 2 : 1); g++) begin
+      for (int k = 0; k < SUBCARRIERS; k++) begin
+        target_i[k] = longint'($urandom_range(0, 65535)) - 32768;
+        target_q[k] = longint'($urandom_range(0, 65535)) - 32768;
+      end
+      target_i[0] = -100;
+      target_q[0] = 100;
+      target_i[1] = 32767;
+      target_q[1] = -32768;
+      target_i[2] = 0;
+      target_q[2] = 0;
+      target_i[3] = -1;
+      target_q[3] = 1;
+      target_i[4] = 32768;
+      target_q[4] = -32769;
+      target_i[5] = 1;
+      target_q[5] = -1;
+      slot_parts.delete();
+      slot_added.delete();
+      aim_sums(label, g, SUBCARRIERS, target_i, target_q);
+      foreach (slot_added[n]) begin
+        added[g].push_back(slot_added[n]);
+        parts.push_back(slot_added[n]);
+      end
+    end
+    progress($sformatf("%s: %0d sections", label, parts.size()));
+    send_occasion(0, occasion, parts.size(), 16'hffff, 0, grouped);
+    wait_idle({label, " configuration"});
+    for (int g = 0; g < (grouped ? 2 : 1); g++)
+      send_full(occasion, added[g]);
+    e = expect_one(occasion, grouped, 0, label, parts);
+    census(e, 0);
+    wait_packets(label);
+  endtask
+
   // Arithmetic corners
   task automatic run_arith();
     contribution parts[$];
     contribution c;
     lane_section s;
+    expected_packet example;
+    bit [63:0] example_beat;
 
     send_ru(0, 0, 0, 16'h0100, 0);
     send_ru(0, 1, 16'h4000, 16'hffff, 1);
@@ -822,7 +1168,57 @@
       parts.push_back(c);
     end
     void'(expect_one(6, 0, 15, "arith saturating occasion 6", parts, 0, 1));
-    wait_packets("arith");
+    wait_packets("arith occasion 6");
+
+    // Output rounding: RUs of step 0 for exact sums in both groups, and the RUs of the worked example
+    progress("output rounding: exact sums at ties, at shift 0, at the saturation thresholds and next to 2^31");
+    send_ru(0, 5, 16'h0400, 16'h0180, 0);
+    send_ru(0, 9, 16'hc000, 16'h0100, 0);
+    send_ru(0, 10, 0, 16'h0100, 1);
+    send_ru(0, 11, 0, 16'h8000, 0);
+    send_ru(0, 12, 0, 16'h8000, 1);
+    send_ru(0, 13, 0, 16'hffff, 1);
+    send_occasion(1, 7, 2, 16'hffff, 2, 0);
+    wait_idle("arith rounding configuration");
+
+    // Worked example: subcarrier 3 sums to (8439, 31221) and is sent as 0x1E7D083E
+    progress("occasion 7: worked example, shift 2");
+    parts.delete();
+    c = make_part(5, 6);
+    c.exponents[0] = 4;
+    c.samples[3] = 18'h0c9db;
+    void'(send_data(0, 7, c));
+    parts.push_back(c);
+    c = make_part(9, 6);
+    c.exponents[0] = 8;
+    c.samples[3] = 18'h27019;
+    void'(send_data(1, 7, c));
+    parts.push_back(c);
+    example = expect_one(7, 0, 2, "arith worked example", parts);
+    example.compute_sums(0);
+    example_beat = example.beat_data(1);
+    if (example.sums_i[0][3] != 8439 || example.sums_q[0][3] != 31221 || example_beat[63:32] != 32'h1e7d083e)
+      fail($sformatf("arith worked example: subcarrier 3 sums to (%0d, %0d) and is sent as %08h", example.sums_i[0][3],
+                     example.sums_q[0][3], example_beat[63:32]));
+    wait_packets("arith worked example");
+
+    // Ties at several shifts, I and Q separately, ungrouped and grouped
+    aimed_occasion(0, 0, 1, 0, "arith ties at shift 1");
+    aimed_occasion(1, 1, 1, 0, "arith grouped ties at shift 1");
+    aimed_occasion(2, 0, 2, 0, "arith ties at shift 2");
+    aimed_occasion(3, 1, 3, 0, "arith grouped ties at shift 3");
+    aimed_occasion(4, 0, 5, 0, "arith ties at shift 5");
+    aimed_occasion(5, 1, 9, 0, "arith grouped ties at shift 9");
+    aimed_occasion(6, 0, 15, 0, "arith ties at shift 15");
+
+    // Shift 0 adds no constant
+    shift_zero_occasion(7, 0, "arith shift 0");
+    shift_zero_occasion(0, 1, "arith grouped shift 0");
+
+    // Sums next to 2^31 whose rounding carries into bit 31, and rounding into saturation at both ends
+    aimed_occasion(1, 0, 3, 1, "arith edges at shift 3");
+    aimed_occasion(2, 0, 15, 1, "arith edges at shift 15");
+    aimed_occasion(3, 1, 1, 1, "arith grouped edges at shift 1");
   endtask
 
   // Output stalls and a reopen behind the clear
@@ -1865,9 +2261,16 @@
   endfunction
 
   task automatic run_vectors();
-    string names[4] = '{"tests/cases/vectors_count.mem", "tests/cases/vectors_lane_a.mem",
-                        "tests/cases/vectors_lane_b.mem", "tests/cases/vectors_expected.mem"};
+    string folder;
+    string names[4];
     lane_section s;
+
+    // Read the vectors from +cases=DIR, tests/cases by default
+    if (!$value$plusargs("cases=%s", folder))
+      folder = "tests/cases";
+    names = '{{folder, "/vectors_count.mem"}, {folder, "/vectors_lane_a.mem"}, {folder, "/vectors_lane_b.mem"},
+              {folder, "/vectors_expected.mem"}};
+    progress($sformatf("vectors from %s", folder));
     foreach (names[n])
       if (!file_present(names[n])) begin
         fail($sformatf("vectors: %s is missing", names[n]));
