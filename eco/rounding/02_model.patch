diff -ruN a/model/prach_model.py b/model/prach_model.py
--- a/model/prach_model.py
+++ b/model/prach_model.py
@@ -99,7 +99,9 @@
 
 
 def output_value(total, shift):
-    return sat16(total >> shift)
+    if shift == 0:
+        return sat16(total)
+    return sat16((total + (1 << (shift - 1))) >> shift)
 
 
 def contribution(exponents, i_mantissas, q_mantissas, step, gain):
diff -ruN a/tests/model/test_model.py b/tests/model/test_model.py
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -2,6 +2,7 @@
 
 import math
 import sys
+from fractions import Fraction
 from pathlib import Path
 
 import pytest
@@ -139,8 +140,153 @@
     assert m.output_value((32767 << 3) + 8, 3) == 32767
     assert m.output_value(32768 << 3, 3) == 32767
     assert m.output_value(-(32769 << 2), 2) == -32768
-    assert m.output_value(-1, 4) == -1
-    assert m.output_value(-17, 4) == -2
+    assert m.output_value(-1, 4) == 0
+    assert m.output_value(-17, 4) == -1
+
+
+# Output rounding, half up
+
+def floor_output(total, shift):
+    return m.sat16(total >> shift)
+
+
+@pytest.mark.parametrize("shift", [1, 2, 3, 7, 14, 15])
+def test_output_ties_round_up(shift):
+    half = 1 << (shift - 1)
+    print(f"checking ties of both signs at shift {shift}")
+    for n in (0, 1, 2, 5, 1000, 16383):
+        tie = (2 * n + 1) * half
+        assert m.output_value(tie, shift) == n + 1
+        assert m.output_value(tie - 1, shift) == n
+        assert m.output_value(-tie, shift) == -n
+        assert m.output_value(-tie - 1, shift) == -n - 1
+
+
+def test_output_tie_example():
+    print("checking the ties of 6 and -6 at shift 2")
+    assert m.output_value(6, 2) == 2
+    assert m.output_value(-6, 2) == -1
+    assert m.output_value(7, 2) == 2
+    assert m.output_value(-7, 2) == -2
+
+
+def test_output_shift_0_saturates_only():
+    print("checking shift 0: no rounding constant, only sat16")
+    for total in (0, 1, -1, 100, -100, 32767, -32768, 12345, -23456):
+        assert m.output_value(total, 0) == total
+    assert m.output_value(32768, 0) == 32767
+    assert m.output_value(-32769, 0) == -32768
+    assert m.output_value(2**31 - 1, 0) == 32767
+    assert m.output_value(-2**31, 0) == -32768
+
+
+def test_output_shift_15():
+    print("checking shift 15 around zero and at both ends")
+    assert m.output_value(2**14, 15) == 1
+    assert m.output_value(2**14 - 1, 15) == 0
+    assert m.output_value(-2**14, 15) == 0
+    assert m.output_value(-2**14 - 1, 15) == -1
+    assert m.output_value(3 * 2**14, 15) == 2
+    assert m.output_value(-3 * 2**14, 15) == -1
+    assert m.output_value(32766 * 2**15 + 2**14, 15) == 32767
+    assert m.output_value(32766 * 2**15 + 2**14 - 1, 15) == 32766
+    assert m.output_value(-2**31, 15) == -32768
+    assert m.output_value(-2**30 - 2**14, 15) == -32768
+    assert m.output_value(-2**30 + 2**14 - 1, 15) == -32768
+    assert m.output_value(-2**30 + 2**14, 15) == -32767
+
+
+@pytest.mark.parametrize("shift", [1, 2, 4, 9, 15])
+def test_output_rounds_into_saturation(shift):
+    half = 1 << (shift - 1)
+    print(f"checking rounding into saturation at shift {shift}")
+
+    # Positive end: 32767 is reached by rounding up, 32768 is clamped
+    low_threshold = (2 * 32766 + 1) * half
+    assert m.output_value(low_threshold - 1, shift) == 32766
+    assert m.output_value(low_threshold, shift) == 32767
+    high_threshold = (2 * 32767 + 1) * half
+    assert m.output_value(high_threshold - 1, shift) == 32767
+    assert m.output_value(high_threshold, shift) == 32767
+    assert floor_output(high_threshold, shift) == 32767
+
+    # Negative end: the tie at -32768.5 rounds to -32768, one below it clamps
+    tie = -(2 * 32768 + 1) * half
+    assert m.output_value(tie, shift) == -32768
+    assert m.output_value(tie - 1, shift) == -32768
+    assert m.output_value(tie + 2 * half, shift) == -32767
+    assert floor_output(tie + 2 * half, shift) == -32768
+    assert m.output_value(-2**31, shift) == -32768
+    assert m.output_value(-2**31 + 1, shift) == -32768
+
+
+@pytest.mark.parametrize("shift", [1, 2, 3, 8, 15])
+def test_output_carry_into_bit_31(shift):
+    half = 1 << (shift - 1)
+    print(f"checking sums whose rounding carries past 2^31 - 1 at shift {shift}")
+    for total in (2**31 - 1, 2**31 - half, 2**31 - half - 1):
+        assert m.output_value(total, shift) == 32767
+
+    # A 32-bit sum that wraps would turn these negative
+    wrapped = m.signed(2**31 - 1 + half, 32)
+    assert floor_output(wrapped, shift) == -32768
+
+
+@pytest.mark.parametrize("shift", range(1, 16))
+def test_saturated_pre_add_matches_exact_sum(shift):
+    half = 1 << (shift - 1)
+    print(f"checking sat_32(sum + 2^(shift-1)) >>> shift against the exact sum at shift {shift}")
+    edges = [2**31 - 1 - d for d in range(0, 3 * half + 3)] + [-2**31 + d for d in range(0, 3 * half + 3)]
+    edges += [(2 * n + 1) * half + d for n in (-70000, -32769, -32768, -1, 0, 32766, 32767, 65535)
+              for d in (-1, 0, 1)]
+    for total in edges:
+        total = m.sat32(total)
+        assert m.sat16(m.sat32(total + half) >> shift) == m.output_value(total, shift)
+
+
+@pytest.mark.parametrize("shift", [1, 2, 3, 4])
+def test_mean_output_error(shift):
+    print(f"measuring the mean output error over uniformly distributed sums at shift {shift}")
+    sums = range(-2**14, 2**14)
+    scale = 1 << shift
+    floor_error = sum(Fraction(floor_output(total, shift)) - Fraction(total, scale) for total in sums) / len(sums)
+    round_error = sum(Fraction(m.output_value(total, shift)) - Fraction(total, scale) for total in sums) / len(sums)
+    print(f"floor {float(floor_error):+.4f} LSB, half up {float(round_error):+.4f} LSB")
+    assert floor_error == -(1 - Fraction(1, scale)) / 2
+    assert round_error == Fraction(1, 2 * scale)
+
+
+# Worked example
+
+def test_worked_example_infinite_deadline():
+    print("running the worked example: RUs 5 and 9 on subcarrier 3, shift 2")
+    ru5 = m.contribution([4] * m.PRBS, [0, 0, 0, 100], [0, 0, 0, -37], 0x0400, 0x0180)
+    ru9 = m.contribution([8] * m.PRBS, [0, 0, 0, -200], [0, 0, 0, 25], 0xC000, 0x0100)
+    assert m.expand(100, 4) == 1600 and m.expand(-37, 4) == -592
+    assert m.expand(-200, 8) == -32768 and m.expand(25, 8) == 6400
+    assert m.phase_index(3 * 0x0400) == 48 and m.phase_index((3 * 0xC000) & 0xFFFF) == 256
+    assert m.sine_cosine(48) == (9512, 31356) and m.sine_cosine(256) == (32767, 0)
+    assert m.rotate(1600, -592, 48) == (1359, -1031)
+    assert m.rotate(-32768, 6400, 256) == (6400, 32767)
+    assert ru5[3] == (2039, -1546)
+    assert ru9[3] == (6400, 32767)
+    assert floor_output(8439, 2) == 2109 and floor_output(31221, 2) == 7805
+    assert m.output_value(8439, 2) == 2110 and m.output_value(31221, 2) == 7805
+    assert m.half_word(8439, 31221, 2) == 0x1E7D083E
+
+    # Through the lanes, as packet beat 1
+    section_5 = sparse_section(5, 0, {0: 4}, {3: (100, -37)})
+    section_9 = sparse_section(9, 0, {0: 8}, {3: (-200, 25)})
+    assert section_5[m.sample_position(3)] == 0x0C9DB
+    assert section_9[m.sample_position(3)] == 0x27019
+    words = lane(m.ru_config_section(5, 0x0400, 0x0180, 0),
+                 m.ru_config_section(9, 0xC000, 0x0100, 0),
+                 m.occasion_config_section(0, 2, DEADLINE, 2, 0),
+                 section_5, section_9)
+    packets = m.run_lanes(words, [])
+    assert len(packets) == 1
+    assert ungrouped_subcarrier(packets[0], 3) == (2110, 7805)
+    assert packets[0].beats[1].tdata >> 32 == 0x1E7D083E
 
 
 # Hand-computed section
@@ -157,8 +303,8 @@
     assert len(packet.beats) == 420
     assert ungrouped_subcarrier(packet, 0) == (15, -9)
     assert ungrouped_subcarrier(packet, 1) == (6, 21)
-    assert ungrouped_subcarrier(packet, 13) == (18, -38)
-    assert ungrouped_subcarrier(packet, 838) == (12287, -12288)
+    assert ungrouped_subcarrier(packet, 13) == (19, -37)
+    assert ungrouped_subcarrier(packet, 838) == (12288, -12287)
     nonzero = [k for k in range(m.SAMPLES) if ungrouped_subcarrier(packet, k) != (0, 0)]
     assert nonzero == [0, 1, 13, 838]
     last = packet.beats[-1]
