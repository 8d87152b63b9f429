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
index 70c4969..d4c4491 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -8,12 +8,17 @@ import os
 import sys
 import time
 
-from datapath import OUTPUT_GROUPS
+from datapath import OUTPUT_GROUPS, unwrap
 from lanes import LANES, NOMINAL_PERIOD_FS, LinkBuilder, SymbolSource
-from receiver import BUFFER_ENTRIES, DRAIN_LINES, RESTART_LINES, STOP_RESTART_LINES, STOP_SETTLE_LINES, Link
+from receiver import (BUFFER_ENTRIES, CORE_CYCLES_PER_LINE, DRAIN_LINES, READ_LINES, RESTART_LINES,
+                      STOP_RESTART_LINES, STOP_SETTLE_LINES, Link)
 
-FORMAT_VERSION = 1
+FORMAT_VERSION = 2
 CORE_RESET_CYCLES = 40
+RESET_LINES = -(-CORE_RESET_CYCLES // CORE_CYCLES_PER_LINE)
+STALL_MARGIN_LINES = 16
+STARTUP_READ_ROWS = (4, 5, 16, 17)
+POLL_ROWS = 42
 LANE_RESET_LINES = 12
 FLOWING_STOP_LINES = 240
 STOP_LEAD_LINES = 150
@@ -30,6 +35,30 @@ def source_for(setup, seed, **impairment
     return SymbolSource(control & 3, seed, **impairments)
 
 
+def radians(units):
+    return 2 * math.pi * units / 4096
+
+
+def start_up(builder, marker, poll_line):
+    """Data rows behind the marker row where output starts, with PHASE polled from before it.
+
+    Every lane pauses after data rows 4, 5, 16 and 17, and PHASE is read in
+    each pause. After an alignment no data row enters until every buffer
+    holds 12 entries, which the model leaves out, so in the first two pauses
+    the model counts 12 and 15 groups entered where the design has none, and
+    PHASE reads 0 either way. Rows 16 and 17 come well after that fill, with
+    48 and 51 groups entered. The poll goes on to about 100 groups out.
+    """
+    poll = builder.poll_phase(poll_line)
+    for rows in STARTUP_READ_ROWS:
+        builder.send_until(marker + rows + 1)
+        line = builder.end_line() + DRAIN_LINES
+        builder.pause(line + READ_LINES)
+        builder.read_phase(line, READ_LINES)
+    builder.send_until(marker + POLL_ROWS + 1)
+    poll["hold"] = builder.row_line[0][marker + POLL_ROWS]
+
+
 # Cases
 
 def workload():
@@ -53,9 +82,30 @@ def reset_core():
     # Register writes do not survive a core reset, so this case runs on reset values.
     setup = []
     builder = LinkBuilder(source_for(setup, 13, phase=0.9, **MILD), 13, first_count=2, first_marker=200)
+    start_up(builder, 0, 0)
     builder.send_until(4096 - 100)
-    builder.reset("core", builder.row_line[0][4096 - 101] + 1, CORE_RESET_CYCLES)
+    line = builder.row_line[0][4096 - 101] + 1
+    builder.reset("core", line, CORE_RESET_CYCLES)
+    # The carrier phase moves while the core is in reset, so that an estimate left over from
+    # before the reset would put the unwrapped phase a quarter turn away from the model's.
+    builder.source.phase -= 0.6
+    start_up(builder, 4096, line + RESET_LINES + 1)
     builder.send_until(4096 + 300)
+
+    # A second core reset with every lane idle, so the datapath has stalled and advance is low
+    # throughout it. The carrier is set for estimates near +480 before it and turned back by
+    # 570 units across it (estimates near -100 after it), so that a search unit holding its old
+    # estimates through the reset would put the restarted unwrap a quarter turn away.
+    builder.send_until(2 * 4096 - 130)
+    builder.source.phase = radians(485)
+    builder.send_until(2 * 4096 - 100)
+    line = builder.end_line() + DRAIN_LINES + STALL_MARGIN_LINES
+    builder.pause(line)
+    builder.reset("core", line, CORE_RESET_CYCLES)
+    builder.events[-1]["quadrant_step"] = True
+    builder.source.phase -= radians(570)
+    start_up(builder, 2 * 4096, line + RESET_LINES + 1)
+    builder.send_until(2 * 4096 + 300)
     return builder, setup
 
 
@@ -214,10 +264,12 @@ def buffer_full():
 
 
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
@@ -228,17 +280,22 @@ def qpsk():
     setup = [(0x02, 0x10), (0x03, 0x0B09)]
     builder = LinkBuilder(source_for(setup, 17, noise=8.0, phase=2.0, walk=0.002, gain=1.02, cross=-0.015,
                                      dc_i=-4.0, dc_q=3.0), 17, first_count=3)
-    builder.send_rows(600)
+    start_up(builder, 0, 0)
+    builder.send_until(596)
     return builder, setup
 
 
 def qam16():
     # Four rows lost on every lane near the end, and the one after them erased too, so
     # that PHASE at the end comes from a window of erased groups, where every sum is 0.
+    # The carrier starts at the quarter-turn ambiguity, where an estimate from a window
+    # of fewer groups can fall on the other side and the unwrap then settles a quarter
+    # turn away.
     setup = [(0x02, 0x11)]
-    builder = LinkBuilder(source_for(setup, 18, noise=4.0, phase=-0.7, walk=0.0015, gain=0.985, cross=0.012,
+    builder = LinkBuilder(source_for(setup, 18, noise=4.0, phase=-0.775, walk=0.0015, gain=0.985, cross=0.012,
                                      dc_i=2.0, dc_q=1.0), 18, first_count=0)
-    builder.send_rows(600)
+    start_up(builder, 0, 0)
+    builder.send_until(596)
     for lane in range(LANES):
         builder.drop_row_span(lane, builder.next_row - 9, 4)
     return builder, setup
@@ -246,9 +303,11 @@ def qam16():
 
 def qam64():
     setup = [(0x02, 0x13)]
-    builder = LinkBuilder(source_for(setup, 19, phase=0.15, **dict(MILD, noise=2.0, walk=0.0005)), 19,
+    # The carrier starts at the quarter-turn ambiguity, as in qam16.
+    builder = LinkBuilder(source_for(setup, 19, phase=0.78, **dict(MILD, noise=2.0, walk=0.0005)), 19,
                           first_count=6)
-    builder.send_rows(600)
+    start_up(builder, 0, 0)
+    builder.send_until(596)
     return builder, setup
 
 
@@ -377,10 +436,15 @@ def write_case(folder, name, test_phases
     if any(event["kind"] == "core" for event in events) and setup:
         raise ValueError(f"{name}: writes would be lost at the core reset")
 
-    resets = [event for event in events if event["kind"] != "scan"]
+    check_polls(name, events)
+    resets = [event for event in events if event["kind"] not in ("scan", "phase_poll")]
     link = Link(test_phases, setup).run(builder.lines, resets)
     words = link.output()
-    before_reset = len(link.words) if len(link.segments) > 1 else 0
+    phases = link.all_phases()
+    core = [event for event in events if event["kind"] == "core"]
+    for number, event in enumerate(core):
+        if event.get("quadrant_step"):
+            check_quadrant_step(link, phases, number)
     registers = link.registers()
     checks = [(address, registers[address]) for address in CHECKED_REGISTERS]
     break_list = breaks(link)
@@ -393,15 +457,17 @@ def write_case(folder, name, test_phases
     write_lines(os.path.join(path, "expected.hex"), ((start << 96) | word for start, word in words), 25)
     write_lines(os.path.join(path, "setup.hex"), ((address << 32) | (value & 0xFFFFFFFF) for address, value in setup), 10)
     write_lines(os.path.join(path, "checks.hex"), ((address << 32) | value for address, value in checks), 10)
-    kinds = {"core": 1, "lane": 2, "scan": 3, "stop": 4, "stop_flowing": 5}
+    kinds = {"core": 1, "lane": 2, "scan": 3, "stop": 4, "stop_flowing": 5, "phase_read": 6, "phase_poll": 7}
     write_lines(os.path.join(path, "events.hex"),
-                ((kinds[e["kind"]] << 68) | (e["lane"] << 64) | (e["line"] << 32) | e["hold"] for e in events), 18)
+                ((kinds[e["kind"]] << 68) | (e["lane"] << 64) | (e["line"] << 32) | event_hold(e) for e in events), 18)
     write_lines(os.path.join(path, "breaks.hex"), break_list, 8)
+    write_lines(os.path.join(path, "resets.hex"),
+                ((before << 64) | (least << 32) | phases_before for before, least, phases_before in link.core_resets), 24)
+    write_lines(os.path.join(path, "phases.hex"), phases, 3)
 
     meta = [FORMAT_VERSION]
     meta += [len(lines) for lines in builder.lines]
-    least = link.sure_outputs[0] if link.sure_outputs else 0
-    meta += [len(words), before_reset, least, len(setup), len(checks), len(events), len(break_list)]
+    meta += [len(words), len(link.core_resets), len(phases), len(setup), len(checks), len(events), len(break_list)]
     meta += list(builder.periods_fs)
     meta += [test_phases]
     write_lines(os.path.join(path, "meta.hex"), meta, 8)
@@ -418,6 +484,36 @@ def write_case(folder, name, test_phases
     }
 
 
+def event_hold(event):
+    # A PHASE read carries its quiet lines in bits 31:12 and the expected value in bits 11:0.
+    if event["kind"] == "phase_read":
+        return (event["hold"] << 12) | event["phase"]
+    return event["hold"]
+
+
+def check_polls(name, events):
+    """A poll holds the control port, so nothing but PHASE reads in pauses may fall inside its window."""
+    if name == "ctrl" and any(event["kind"] in ("phase_read", "phase_poll") for event in events):
+        raise ValueError("ctrl: its counter checks run beside the events, so it takes no PHASE reads")
+    for poll in events:
+        if poll["kind"] != "phase_poll":
+            continue
+        if poll["hold"] <= poll["line"]:
+            raise ValueError(f"{name}: PHASE poll from line {poll['line']} has no window")
+        for event in events:
+            if event["kind"] not in ("phase_read", "phase_poll") and poll["line"] <= event["line"] <= poll["hold"]:
+                raise ValueError(f"{name}: {event['kind']} event at line {event['line']} inside a PHASE poll")
+
+
+def check_quadrant_step(link, phases, number):
+    """The estimates left from before a core reset must unwrap a quarter turn away from the restart's."""
+    _, _, before = link.core_resets[number]
+    old = phases[before - 1] % 1024
+    new = phases[before] % 1024
+    if unwrap(new, unwrap(old, 0)) == phases[before]:
+        raise ValueError(f"core reset {number}: estimates {old} before and {new} after unwrap into one quadrant")
+
+
 def signed32(value):
     return value - (1 << 32) if value >> 31 else value
 
@@ -434,9 +530,12 @@ def write_readme(folder):
             "- ``expected.hex``: one {start, sym_out_data} per output group\n"
             "- ``setup.hex``: control writes before traffic\n"
             "- ``checks.hex``: register values read after traffic\n"
-            "- ``events.hex``: resets and scan captures in mid-traffic\n"
+            "- ``events.hex``: resets, scan captures, core clock stops and PHASE reads in mid-traffic\n"
             "- ``breaks.hex``: output groups that follow a stall in traffic\n"
-            "- ``meta.hex``: line counts, lane clock periods and ``TEST_PHASES``\n")
+            "- ``resets.hex``: for each core reset in mid-traffic, the groups out before it, the\n"
+            "  fewest that must have come out, and the group phases before it\n"
+            "- ``phases.hex``: the unwrapped phase of every group, one segment per core reset\n"
+            "- ``meta.hex``: line counts, list lengths, lane clock periods and ``TEST_PHASES``\n")
 
 
 def main():
diff --git a/model/lanes.py b/model/lanes.py
index 94444e2..00f50c5 100644
--- a/model/lanes.py
+++ b/model/lanes.py
@@ -243,6 +243,16 @@ class LinkBuilder:
             while len(self.lines[lane]) < until_line:
                 self.idle(lane)
 
+    def read_phase(self, line, quiet):
+        """PHASE read at a line of a pause, with the lanes quiet for some lines after it."""
+        self.events.append({"kind": "phase_read", "lane": 0, "line": line, "hold": quiet})
+
+    def poll_phase(self, line):
+        """PHASE read back to back from a line on. The caller sets the last line in "hold"."""
+        event = {"kind": "phase_poll", "lane": 0, "line": line, "hold": line}
+        self.events.append(event)
+        return event
+
     def end_line(self):
         return max(len(lines) for lines in self.lines)
 
diff --git a/model/receiver.py b/model/receiver.py
index caffad5..c444286 100644
--- a/model/receiver.py
+++ b/model/receiver.py
@@ -31,6 +31,10 @@ DRAIN_LINES = 24
 RESTART_LINES = 48
 CORE_CYCLES_PER_LINE = 3
 
+# A PHASE read in a pause is answered within this many lines of its request,
+# so the lanes stay quiet that long after it.
+READ_LINES = 16
+
 # Lanes are quiet from STOP_SETTLE_LINES before a restart of the core clock,
 # so that the receivers have settled, to STOP_RESTART_LINES after it, so that
 # the core has read the 64 queued rows and the slip entry.
@@ -248,7 +252,8 @@ class Link:
     flowing traffic (kind "stop_flowing") is left out of the run: the rows
     that enter around it depend on timing, so a core reset must follow it
     before the next marker row, and only rows that arrived DRAIN_LINES
-    before the stop count as sure.
+    before the stop count as sure. A PHASE read in a pause (kind
+    "phase_read") gets the value for the groups entered by its line.
     """
 
     def __init__(self, test_phases=8, setup=()):
@@ -257,8 +262,9 @@ class Link:
         self.deskew = Deskew()
         self.datapath = self.new_datapath(setup)
         self.words = []
+        self.phases = []
         self.segments = [[]]
-        self.sure_outputs = []
+        self.core_resets = []
         self.missing_lines = set()
         self.uncertain = None
 
@@ -323,14 +329,27 @@ class Link:
             if data < 2:
                 raise ValueError(f"lane {lane} has no clean restart after the core reset at line {index}")
 
+    def read_phase(self, lines, event, index, held):
+        """PHASE in a pause: every lane idle from DRAIN_LINES before the read until it is surely answered."""
+        if held.get("core", 0) > index or held.get("stop", 0) > index:
+            raise ValueError(f"PHASE read at line {index} falls in a core reset or clock stop")
+        self.quiet(lines, index - DRAIN_LINES, index + event["hold"], "around a PHASE read")
+        event["phase"] = self.datapath.registers()["phase"]
+
     def run(self, lines, events=()):
         total = max(len(lane_lines) for lane_lines in lines)
-        starts = {event["line"]: event for event in events}
+        starts = {}
+        for event in events:
+            if event["line"] in starts:
+                raise ValueError(f"two events at line {event['line']}")
+            starts[event["line"]] = event
         held = {}
         for index in range(total):
             event = starts.get(index)
             if event is not None and event["kind"] == "stop_flowing":
                 self.uncertain = (index, self.deskew.marker_count)
+            elif event is not None and event["kind"] == "phase_read":
+                self.read_phase(lines, event, index, held)
             elif event is not None:
                 if event["kind"] == "stop":
                     self.check_stop(lines, event, index)
@@ -375,8 +394,10 @@ class Link:
                     raise ValueError(f"a marker row enters between the core clock stop at line {horizon} and the core reset")
                 self.uncertain = None
             sure = sum(1 for group in self.segments[-1] if group[3] < horizon - DRAIN_LINES)
-            self.sure_outputs.append(max(0, sure - OUTPUT_GROUPS))
+            least = len(self.words) + max(0, sure - OUTPUT_GROUPS)
             self.words.extend(self.datapath.output())
+            self.phases.extend(self.datapath.phases)
+            self.core_resets.append((len(self.words), least, len(self.phases)))
             self.segments.append([])
             self.datapath = self.new_datapath(())
             self.deskew = Deskew()
@@ -391,6 +412,10 @@ class Link:
     def output(self):
         return self.words + self.datapath.output()
 
+    def all_phases(self):
+        """Unwrapped phase of every group with an estimate, segment after segment."""
+        return self.phases + self.datapath.phases
+
     def registers(self):
         state = self.datapath.registers()
         deskew = self.deskew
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
@@ -107,10 +109,60 @@ def check_slicer_labels(label=point_labe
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
@@ -121,11 +173,14 @@ def tracking_errors(modulation, offsets,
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
 
@@ -289,6 +348,10 @@ def test_phase_tracking_two_fine_steps()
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
 
 
