diff --git a/model/datapath.py b/model/datapath.py
index 3d603d7..865ecd9 100644
--- a/model/datapath.py
+++ b/model/datapath.py
@@ -98,9 +98,12 @@ def interpolate(window, table):
         direction, near, far = 1, plus, minus
     numerator = far - near
     denominator = far - window[best]
-    fraction = 0 if denominator == 0 else min(16 * numerator // denominator, 15)
+
+    # q is 16 N / D rounded with ties up, so it reaches 16 at N = D
+    fraction = 0 if denominator == 0 else (32 * numerator + denominator) // (2 * denominator)
     half_step = round_half_up(512 / count)
-    return (table[best][0] + direction * ((fraction * half_step) >> 4)) % 1024
+    offset = (fraction * half_step + 8) >> 4
+    return (table[best][0] + direction * offset) % 1024
 
 
 def unwrap(estimate, previous):
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 70c4969..0732c38 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -55,6 +55,9 @@ def reset_core():
     builder = LinkBuilder(source_for(setup, 13, phase=0.9, **MILD), 13, first_count=2, first_marker=200)
     builder.send_until(4096 - 100)
     builder.reset("core", builder.row_line[0][4096 - 101] + 1, CORE_RESET_CYCLES)
+    # The carrier phase moves while the core is in reset, so that an estimate left over from
+    # before the reset would put the unwrapped phase a quarter turn away from the model's.
+    builder.source.phase -= 0.6
     builder.send_until(4096 + 300)
     return builder, setup
 
@@ -214,10 +217,12 @@ def buffer_full():
 
 
 def ctrl():
-    # Adaptation is off, so the written coefficients stay and must undo the mixer exactly.
+    # Adaptation is off, so the written coefficients stay and must undo the mixer exactly. The
+    # carrier phase leaves the last estimate on test phase 3 (341) with the rounded quotient at 0
+    # and the direction upward, so that PHASE read at the end shows the estimate's lowest bit.
     setup = [(0x02, 0x01), (0x03, 0x0C0A), (0x04, 0xFFFFFF38), (0x05, 0xABCD0096),
              (0x06, 0x0F000), (0x07, 0xFFFFFC00)]
-    source = source_for(setup, 16, noise=3.0, phase=-1.1, walk=0.001,
+    source = source_for(setup, 16, noise=3.0, phase=-1.087, walk=0.001,
                         gain=0x0F000 / 65536, cross=-1024 / 65536, dc_i=-200 / 64, dc_q=150 / 64)
     builder = LinkBuilder(source, 16, first_count=11)
     builder.send_rows(600)
diff --git a/model/test_model.py b/model/test_model.py
index 11bddb4..777eee5 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -8,11 +8,13 @@ import sys
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
-from datapath import DISTANCE_SHIFT, LEVELS, SINE_TABLE, Datapath, decide, folded_distance, point_label, quadrant, sin_cos
+from datapath import (DISTANCE_SHIFT, LEVELS, SINE_TABLE, Datapath, decide, folded_distance, interpolate, phase_table,
+                      point_label, quadrant, sin_cos)
 from lanes import LinkBuilder, SymbolSource, descramble, row_count_of, scramble
 from receiver import DATA, ERASED, MARKER, SLIP, Deskew, LaneReceiver
 
 FINE_STEP = 4
+TEST_PHASES = 9
 
 
 # Scrambler and descrambler
@@ -107,10 +109,60 @@ def check_slicer_labels(label=point_label):
             assert [(word >> (24 * j)) & 0x3F for j in range(4)] == labels, modulation
 
 
+# Interpolation
+
+def divide_and_round(numerator, denominator):
+    # four restoring steps, then the round bit from twice the remainder
+    remainder = numerator
+    quotient = 0
+    for _ in range(4):
+        remainder <<= 1
+        quotient <<= 1
+        if remainder >= denominator:
+            remainder -= denominator
+            quotient |= 1
+    return quotient + (2 * remainder >= denominator)
+
+
+def interpolation_reference(window, table):
+    count = len(table)
+    least = min(window)
+    best = window.index(least)
+    minus = window[best - 1]
+    plus = window[(best + 1) % count]
+    direction = -1 if minus < plus else 1
+    near = min(minus, plus)
+    far = max(minus, plus)
+    fraction = divide_and_round(far - near, far - least) if far > least else 0
+    half_step = int(512 / count + 0.5)
+    offset = math.floor(fraction * half_step / 16 + 0.5)
+    return (table[best][0] + direction * offset) % 1024
+
+
+def check_interpolation(estimate=interpolate):
+    # Worked out by hand at 9 test phases (H = 57): all sums equal, q = 11,
+    # a tie at 16 N / D = 1/2 that rounds up, and N = D at the wrap, which is
+    # the midpoint between test phases 0 and 8.
+    table = phase_table(9)
+    known = [([100] * 9, 0),
+             ([90, 20, 10, 42, 60, 70, 80, 90, 95], 189),
+             ([90, 80, 70, 32, 0, 31, 60, 80, 90], 459),
+             ([5, 50, 60, 70, 80, 90, 80, 60, 5], 967)]
+    for window, expected in known:
+        assert estimate(window, table) == expected, (window, estimate(window, table), expected)
+
+    rand = random.Random(3)
+    for count in (6, 8, 9, 12):
+        table = phase_table(count)
+        for _ in range(20000):
+            window = [rand.randrange(rand.choice((8, 64, 4096))) for _ in range(count)]
+            assert estimate(window, table) == interpolation_reference(window, table), (count, window)
+
+
 # Phase tracking
 
 @functools.lru_cache(maxsize=None)
-def tracking_errors(modulation, offsets, test_phases=8, groups=40):
+def tracking_errors(modulation, offsets, test_phases=TEST_PHASES, groups=40):
     errors = []
     for units in offsets:
         source = SymbolSource(modulation, 5, phase=2 * math.pi * units / 4096)
@@ -121,11 +173,14 @@ def tracking_errors(modulation, offsets, test_phases=8, groups=40):
     return errors
 
 
-def check_phase_tracking(tolerance=FINE_STEP, reported_offset=0):
+def check_phase_tracking(tolerance=FINE_STEP, reported_offset=0, test_phases=TEST_PHASES):
     offsets = tuple(range(0, 1024, 2))
-    for modulation in (0, 1):
-        worst = max(abs(e - reported_offset) for e in tracking_errors(modulation, offsets))
-        assert worst <= tolerance, f"modulation {modulation}: worst error {worst} binary units"
+    over = []
+    for modulation, name in ((0, "QPSK"), (1, "16-QAM")):
+        worst = max(abs(e - reported_offset) for e in tracking_errors(modulation, offsets, test_phases))
+        if worst > tolerance:
+            over.append(f"{name} {worst}")
+    assert not over, f"{test_phases} test phases: worst error {', '.join(over)} binary units"
 
 
 # Lane receiver
@@ -281,6 +336,10 @@ def test_slicer_labels():
     check_slicer_labels()
 
 
+def test_interpolation():
+    check_interpolation()
+
+
 def test_phase_tracking_one_fine_step():
     check_phase_tracking()
 
@@ -289,6 +348,10 @@ def test_phase_tracking_two_fine_steps():
     check_phase_tracking(tolerance=2 * FINE_STEP)
 
 
+def test_phase_tracking_one_fine_step_eight_phases():
+    check_phase_tracking(test_phases=8)
+
+
 def test_lane_receiver():
     check_lane_receiver()
 
@@ -305,11 +368,12 @@ def test_deskew_stale_marker():
     check_deskew()
 
 
-# The plan's interpolation floors q, which biases the estimate toward the
-# best test phase, and the 2-bit shift in the QPSK and 16-QAM distances adds
-# to it. Noiseless, the error reaches 6 binary units at some offsets.
+# Noiseless QPSK at 9 test phases is still 5 binary units off at 4 of the
+# 512 offsets. The same windows with exact division give 4.2, and 3.1 without
+# the 2-bit shift of the QPSK distance, so the coarser sums take it past one
+# fine step, not the rounding of q.
 KNOWN_MISSES = {
-    "test_phase_tracking_one_fine_step": "interpolation error up to 1.5 fine steps (floor of q)",
+    "test_phase_tracking_one_fine_step": "QPSK error up to 5 binary units at 9 test phases (2-bit distance shift)",
 }
 
 
