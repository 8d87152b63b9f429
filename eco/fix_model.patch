diff --git a/model/gen_cases.py b/model/gen_cases.py
index d4c4491..af38ec0 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -10,11 +10,12 @@ import time
 
 from datapath import OUTPUT_GROUPS, unwrap
 from lanes import LANES, NOMINAL_PERIOD_FS, LinkBuilder, SymbolSource
-from receiver import (BUFFER_ENTRIES, CORE_CYCLES_PER_LINE, DRAIN_LINES, READ_LINES, RESTART_LINES,
-                      STOP_RESTART_LINES, STOP_SETTLE_LINES, Link)
+from receiver import (BUFFER_ENTRIES, CORE_CYCLES_PER_LINE, COUNTER_READ_LINES, DRAIN_LINES, READ_LINES,
+                      RESTART_LINES, STOP_RESTART_LINES, STOP_SETTLE_LINES, Link)
 
 FORMAT_VERSION = 2
 CORE_RESET_CYCLES = 40
+SHORT_CORE_RESET_CYCLES = 8
 RESET_LINES = -(-CORE_RESET_CYCLES // CORE_CYCLES_PER_LINE)
 STALL_MARGIN_LINES = 16
 STARTUP_READ_ROWS = (4, 5, 16, 17)
@@ -24,6 +25,11 @@ FLOWING_STOP_LINES = 240
 STOP_LEAD_LINES = 150
 STOP_MARKER_LINES = 300
 PPM_200_FS = 545
+RESTART_CHECK_LINES = 80
+COUNTER_CHECK_ROWS = 60
+REG_SLIP_COUNT = 0x14
+REG_REALIGN_COUNT = 0x18
+REG_MARKER_COUNT = 0x19
 CHECKED_REGISTERS = (0x02, 0x03, 0x04, 0x05, 0x06, 0x07, 0x08, 0x09,
                      0x10, 0x11, 0x12, 0x13, 0x14, 0x15, 0x16, 0x17, 0x18, 0x19, 0x1A)
 
@@ -59,6 +65,34 @@ def start_up(builder, marker, poll_line):
     poll["hold"] = builder.row_line[0][marker + POLL_ROWS]
 
 
+def read_counters(builder, row, lanes=range(LANES)):
+    """SLIP_COUNT of some lanes, REALIGN_COUNT and MARKER_COUNT read in traffic from a row on, spaced so that
+    each read is answered before the next one's line."""
+    line = max(builder.row_line[lane][row] for lane in range(LANES))
+    addresses = [REG_SLIP_COUNT + lane for lane in lanes] + [REG_REALIGN_COUNT, REG_MARKER_COUNT]
+    reads = []
+    for address in addresses:
+        builder.read_counter(line, address)
+        reads.append(builder.events[-1])
+        line += COUNTER_READ_LINES // 2
+    return reads
+
+
+def expect_marker_restart(builder, marker):
+    """Output must resume with the start flag soon after every lane has sent a marker row."""
+    builder.expect_restart(max(builder.row_line[lane][marker] for lane in range(LANES)), RESTART_CHECK_LINES)
+
+
+def count_steps(name, before, after, steps):
+    """Counter reads after a fault against those before it, to hold a case to what it tests."""
+    for first, last in zip(before, after):
+        got = last["value"] - (first["value"] if first else 0)
+        want = steps.get(last["address"], 0)
+        if got != want:
+            raise ValueError(f"{name}: register 0x{last['address']:02x} steps by {got} at line {last['line']}, "
+                             f"the case asks for {want}")
+
+
 # Cases
 
 def workload():
@@ -106,6 +140,20 @@ def reset_core():
     builder.source.phase -= radians(570)
     start_up(builder, 2 * 4096, line + RESET_LINES + 1)
     builder.send_until(2 * 4096 + 300)
+
+    # Core resets of the shortest length in flowing traffic, one in mid-period and one 30 rows after a
+    # marker row. The write sides see such a reset late, so a read side that left it with them would
+    # read entries written before it. No group may come out and no slip entry may be counted until the
+    # next marker row, and every counter starts from zero.
+    builder.checks = []
+    for row, marker in ((2 * 4096 + 2048, 3 * 4096), (4 * 4096 + 30, 5 * 4096)):
+        builder.send_until(row)
+        builder.reset("core", builder.row_line[0][row - 1] + 1, SHORT_CORE_RESET_CYCLES)
+        builder.send_until(marker + COUNTER_CHECK_ROWS + 40)
+        expect_marker_restart(builder, marker)
+        after = read_counters(builder, marker + COUNTER_CHECK_ROWS)
+        builder.checks.append(([None] * len(after), after, {REG_MARKER_COUNT: 1}))
+    builder.send_until(5 * 4096 + 300)
     return builder, setup
 
 
@@ -195,8 +243,61 @@ def errors():
 
     # Lane 3's marker is lost while the deskew is still unaligned.
     # The other three markers go stale, and every lane aligns a marker period later.
-    builder.send_until(4 * 4096 + 300)
+    builder.send_until(8 * 4096 + 300)
     builder.marker_type_error(3, 3 * 4096, 0x78)
+
+    # Row counts hit on the link. A count jump with no missing block is a slip, and so is the count of
+    # the block after it, so each hit gives two slip entries. Each lane carries its own receiver, so the
+    # hits go on every lane.
+    builder.checks = []
+
+    # Two hits two rows apart while aligned, with no idle among them: the second finds the queue taken,
+    # and four slip entries are owed on each lane. Output resumes at the next marker row.
+    rows = [builder.unbroken_rows(lane, 4 * 4096 + 1000, 4) for lane in range(LANES)]
+    before = read_counters(builder, min(rows) - 200)
+    for lane, row in enumerate(rows):
+        builder.count_error(lane, row, lane)
+        builder.count_error(lane, row + 2, (lane + 1) % 4)
+    after = read_counters(builder, max(rows) + 200)
+    builder.checks.append((before, after, {**{REG_SLIP_COUNT + lane: 4 for lane in range(LANES)}, REG_REALIGN_COUNT: 1}))
+
+    # A hit in the last data block before a marker row, with the marker right behind it, puts the marker
+    # behind a slip entry and the hit block, and the deskew must still align on that marker row. On three
+    # lanes at marker row 20480 while the deskew is unaligned, and on lane 2 alone at marker row 28672
+    # while it is aligned. Each check has a marker period before it, so that a design that misses one
+    # has aligned again before the next.
+    for marker, lanes in ((5 * 4096, (0, 1, 3)), (7 * 4096, (2,))):
+        for lane in lanes:
+            if builder.row_line[lane][marker] != builder.row_line[lane][marker - 1] + 1:
+                raise ValueError(f"errors: lane {lane} has an idle before marker row {marker}")
+            builder.count_error(lane, marker - 1, 3 - lane % 4)
+        before = read_counters(builder, marker - 300)
+        expect_marker_restart(builder, marker)
+        after = read_counters(builder, marker + COUNTER_CHECK_ROWS)
+        steps = {REG_SLIP_COUNT + lane: 2 for lane in lanes}
+        steps[REG_MARKER_COUNT] = 1
+        if marker == 7 * 4096:
+            steps[REG_REALIGN_COUNT] = 1
+        builder.checks.append((before, after, steps))
+
+    # Hits in the last two data blocks before the first marker row from 36864 on that has no idle on any
+    # lane from the first hit to three rows after it. The second hit block arrives while the first is written
+    # after its slip entry, so it is left out and only its slip entry is owed. The marker then joins the
+    # queue behind its own slip entry, and no block after it is lost. The first slip entry ends the
+    # alignment, the deskew aligns again on the marker row and output resumes after it.
+    marker = 9 * 4096
+    builder.send_until(marker + 300)
+    while any(builder.row_line[lane][marker + 3] != builder.row_line[lane][marker - 2] + 5 for lane in range(LANES)):
+        marker += 4096
+        builder.send_until(marker + 300)
+    for lane in range(LANES):
+        builder.count_error(lane, marker - 2, lane)
+        builder.count_error(lane, marker - 1, (lane + 2) % 4)
+    before = read_counters(builder, marker - 300)
+    expect_marker_restart(builder, marker)
+    after = read_counters(builder, marker + COUNTER_CHECK_ROWS)
+    builder.checks.append((before, after, {**{REG_SLIP_COUNT + lane: 3 for lane in range(LANES)},
+                                           REG_REALIGN_COUNT: 1, REG_MARKER_COUNT: 1}))
     return builder, setup
 
 
@@ -437,8 +538,10 @@ def write_case(folder, name, test_phases):
         raise ValueError(f"{name}: writes would be lost at the core reset")
 
     check_polls(name, events)
-    resets = [event for event in events if event["kind"] not in ("scan", "phase_poll")]
+    resets = [event for event in events if event["kind"] not in ("scan", "phase_poll", "restart")]
     link = Link(test_phases, setup).run(builder.lines, resets)
+    for before, after, steps in getattr(builder, "checks", ()):
+        count_steps(name, before, after, steps)
     words = link.output()
     phases = link.all_phases()
     core = [event for event in events if event["kind"] == "core"]
@@ -457,7 +560,8 @@ def write_case(folder, name, test_phases):
     write_lines(os.path.join(path, "expected.hex"), ((start << 96) | word for start, word in words), 25)
     write_lines(os.path.join(path, "setup.hex"), ((address << 32) | (value & 0xFFFFFFFF) for address, value in setup), 10)
     write_lines(os.path.join(path, "checks.hex"), ((address << 32) | value for address, value in checks), 10)
-    kinds = {"core": 1, "lane": 2, "scan": 3, "stop": 4, "stop_flowing": 5, "phase_read": 6, "phase_poll": 7}
+    kinds = {"core": 1, "lane": 2, "scan": 3, "stop": 4, "stop_flowing": 5, "phase_read": 6, "phase_poll": 7,
+             "counter_read": 8, "restart": 9}
     write_lines(os.path.join(path, "events.hex"),
                 ((kinds[e["kind"]] << 68) | (e["lane"] << 64) | (e["line"] << 32) | event_hold(e) for e in events), 18)
     write_lines(os.path.join(path, "breaks.hex"), break_list, 8)
@@ -485,9 +589,12 @@ def write_case(folder, name, test_phases):
 
 
 def event_hold(event):
-    # A PHASE read carries its quiet lines in bits 31:12 and the expected value in bits 11:0.
+    # A PHASE read carries its quiet lines in bits 31:12 and the expected value in bits 11:0, a counter
+    # read its address in bits 31:24 and the expected value in bits 15:0.
     if event["kind"] == "phase_read":
         return (event["hold"] << 12) | event["phase"]
+    if event["kind"] == "counter_read":
+        return (event["address"] << 24) | event["value"]
     return event["hold"]
 
 
diff --git a/model/lanes.py b/model/lanes.py
index 00f50c5..127f384 100644
--- a/model/lanes.py
+++ b/model/lanes.py
@@ -237,6 +237,14 @@ class LinkBuilder:
         """The core clock stops at a line of lane 0 and runs again hold lines later."""
         self.events.append({"kind": "stop_flowing" if flowing else "stop", "lane": 0, "line": line, "hold": hold})
 
+    def read_counter(self, line, address):
+        """A counter read in traffic once every lane has reached a line, against the model's value there."""
+        self.events.append({"kind": "counter_read", "lane": 0, "line": line, "hold": 0, "address": address})
+
+    def expect_restart(self, line, lines):
+        """A group with the start flag must come out within some lines after every lane has reached a line."""
+        self.events.append({"kind": "restart", "lane": 0, "line": line, "hold": lines})
+
     def pause(self, until_line):
         """Every lane sends idles up to a line. No row is lost, the rows only wait."""
         for lane in range(LANES):
@@ -297,6 +305,12 @@ class LinkBuilder:
         valid, block = self.lines[lane][line]
         self.lines[lane][line] = (valid, (block & ~(0xFF << 10)) | (wrong_lane << 10))
 
+    def count_error(self, lane, row, bit):
+        """One bit of a data block's row count flipped on the link (block bit 62 + bit)."""
+        line = self.row_line[lane][row]
+        valid, block = self.lines[lane][line]
+        self.lines[lane][line] = (valid, block ^ (1 << (62 + bit)))
+
     def drop(self, lane, line, length):
         for index in range(line, line + length):
             self.lines[lane][index] = (0, self.random.getrandbits(66))
diff --git a/model/receiver.py b/model/receiver.py
index c444286..043f7db 100644
--- a/model/receiver.py
+++ b/model/receiver.py
@@ -7,8 +7,14 @@ from lanes import (HEADER_CONTROL, HEADER_DATA, LANES, MASK_64, TYPE_IDLE, TYPE_
                    descramble, row_count_of, unpack_symbols)
 
 DATA, ERASED, MARKER, SLIP = 0, 1, 2, 3
+SLIP_ENTRY = (SLIP, None, 0)
 MAX_GAP = 8
 
+# Blocks wait behind owed entries in a queue of two, and up to three slip
+# entries can be owed before each queued block and after the last one.
+QUEUE_ENTRIES = 2
+OWED_SLIPS_MAX = 3
+
 # While unaligned, a marker with this many entries behind it is stale if
 # another lane still has no marker. The model tests this before any crossing
 # delay. That gives the same rows as long as lane skew stays at eight blocks
@@ -35,6 +41,11 @@ CORE_CYCLES_PER_LINE = 3
 # so the lanes stay quiet that long after it.
 READ_LINES = 16
 
+# A counter read in traffic is answered within this many lines of its
+# request, and the crossing delays move counting by a few lines, so the
+# counter must hold this long on either side of it.
+COUNTER_READ_LINES = 32
+
 # Lanes are quiet from STOP_SETTLE_LINES before a restart of the core clock,
 # so that the receivers have settled, to STOP_RESTART_LINES after it, so that
 # the core has read the 64 queued rows and the slip entry.
@@ -63,9 +74,13 @@ class LaneReceiver:
     it is, and a data block is erased until one data block has given the
     descrambler its history. The receiver writes one entry a cycle, or the
     erased rows of a gap together with the row after them. Erased rows are
-    counted as written ahead, one for each missing block while there is
-    room. A row that finds the write slot taken waits in a one-entry
-    register, and a slip entry that finds no room is owed until there is.
+    counted as written ahead, one for each missing block while nothing is
+    owed and there is room. Blocks that arrive while entries are owed wait
+    in a two-entry queue, each behind the slip entries owed before it, and
+    slip entries owed after the last queued block wait in tail_slips. A
+    data block that the deskew will drop unread (after a slip entry, up to
+    the next marker) is left out instead of queued while entries are owed,
+    with its count and history kept.
     """
 
     def __init__(self, lane):
@@ -77,13 +92,19 @@ class LaneReceiver:
         self.missing = 0
         self.ahead = 0
         self.history = None
-        self.slip_owed = False
-        self.held = None
+        self.queue = deque()
+        self.tail_slips = 0
+        self.dropping = False
+
+    def owe_slip(self):
+        # blocks lost one after another owe one slip entry together
+        self.tail_slips = max(self.tail_slips, 1)
 
     def lose_row(self):
-        self.slip_owed = True
+        self.owe_slip()
         self.last_count = None
         self.history = None
+        self.dropping = True
 
     def receive(self, valid, block, room=None):
         """Entries that one lane line adds to the buffer.
@@ -95,22 +116,21 @@ class LaneReceiver:
         free = UNLIMITED if room is None else room
         entries = []
 
-        # entries owed from earlier lines go first
-        busy = queued = False
-        if self.held is not None:
-            busy = True
-            if free > 0:
-                entries.append(self.held)
-                self.held = None
-                free -= 1
-                queued = not self.slip_owed
-        elif self.slip_owed:
-            busy = True
-            if free > 0:
-                entries.append((SLIP, None, 0))
-                self.slip_owed = False
-                free -= 1
-                queued = True
+        # entries owed from earlier lines go first, in stream order
+        busy = bool(self.queue) or self.tail_slips > 0
+        written = False
+        if busy and free > 0:
+            if not self.queue:
+                entries.append(SLIP_ENTRY)
+                self.tail_slips -= 1
+            elif self.queue[0][0] > 0:
+                entries.append(SLIP_ENTRY)
+                self.queue[0][0] -= 1
+            else:
+                entries.append(self.queue.popleft()[1])
+            free -= 1
+            written = True
+        queue_open = written and len(self.queue) < QUEUE_ENTRIES
 
         if kind == "error":
             self.missing = min(self.missing + 1, MAX_GAP + 1)
@@ -120,10 +140,11 @@ class LaneReceiver:
                 self.last_count = None
                 self.history = None
                 self.ahead = 0
+                self.dropping = True
                 if not busy and free > 0:
-                    entries.append((SLIP, None, 0))
+                    entries.append(SLIP_ENTRY)
                 else:
-                    self.slip_owed = True
+                    self.owe_slip()
             elif not busy and self.ahead < free:
                 self.ahead += 1
             return entries
@@ -152,16 +173,24 @@ class LaneReceiver:
         self.missing = 0
         self.ahead = 0
 
-        if slip:
-            if not busy and free > 0:
-                entries.append((SLIP, None, 0))
-                self.held = row
-            else:
-                self.lose_row()
-        elif not busy and len(erased) < free:
+        # The deskew drops data blocks from a slip entry up to the next marker unread.
+        unread = kind == "data" and (self.dropping or slip)
+        if not busy and slip and free > 0:
+            entries.append(SLIP_ENTRY)
+            self.queue.append([0, row])
+            self.dropping = kind == "data"
+        elif not busy and not slip and len(erased) < free:
             entries.extend(erased + [row])
-        elif queued:
-            self.held = row
+            self.dropping = self.dropping and kind == "data"
+        elif written and unread:
+            # Left out whenever an owed entry is written, so that only a marker row's slip entry can make the
+            # queue grow. Its own slip entry is still owed.
+            self.tail_slips = min(self.tail_slips + slip, OWED_SLIPS_MAX)
+            self.dropping = True
+        elif queue_open:
+            self.queue.append([min(self.tail_slips + slip, OWED_SLIPS_MAX), row])
+            self.tail_slips = 0
+            self.dropping = False
         else:
             self.lose_row()
         return entries
@@ -253,7 +282,9 @@ class Link:
     that enter around it depend on timing, so a core reset must follow it
     before the next marker row, and only rows that arrived DRAIN_LINES
     before the stop count as sure. A PHASE read in a pause (kind
-    "phase_read") gets the value for the groups entered by its line.
+    "phase_read") gets the value for the groups entered by its line, and a
+    counter read (kind "counter_read") the value of its register, which must
+    not change within COUNTER_READ_LINES of the read either way.
     """
 
     def __init__(self, test_phases=8, setup=()):
@@ -336,17 +367,32 @@ class Link:
         self.quiet(lines, index - DRAIN_LINES, index + event["hold"], "around a PHASE read")
         event["phase"] = self.datapath.registers()["phase"]
 
+    def read_counter(self, event, when):
+        """A counter read in traffic: the value at its line, the same as on either side of it."""
+        value = self.registers()[event["address"]]
+        if value != event.setdefault("value", value):
+            raise ValueError(f"register 0x{event['address']:02x} read at line {event['line']} "
+                             f"changes within {COUNTER_READ_LINES} lines {when} it")
+
     def run(self, lines, events=()):
         total = max(len(lane_lines) for lane_lines in lines)
         starts = {}
+        counter_reads = {}
         for event in events:
             if event["line"] in starts:
                 raise ValueError(f"two events at line {event['line']}")
             starts[event["line"]] = event
+            if event["kind"] == "counter_read":
+                counter_reads.setdefault(event["line"] - COUNTER_READ_LINES, []).append((event, "before"))
+                counter_reads.setdefault(event["line"] + COUNTER_READ_LINES, []).append((event, "after"))
         held = {}
         for index in range(total):
+            for read, when in counter_reads.get(index, ()):
+                self.read_counter(read, when)
             event = starts.get(index)
-            if event is not None and event["kind"] == "stop_flowing":
+            if event is not None and event["kind"] == "counter_read":
+                self.read_counter(event, "read")
+            elif event is not None and event["kind"] == "stop_flowing":
                 self.uncertain = (index, self.deskew.marker_count)
             elif event is not None and event["kind"] == "phase_read":
                 self.read_phase(lines, event, index, held)
@@ -368,10 +414,12 @@ class Link:
                 valid, block = lines[lane][index]
                 if not valid or classify(block, lane) == "error":
                     self.missing_lines.add(index)
+                # A core reset holds every write side in reset.
+                if "core" in held:
+                    self.receivers[lane].reset()
+                    continue
                 room = BUFFER_ENTRIES - len(self.deskew.buffers[lane]) if "stop" in held else None
-                entries = self.receivers[lane].receive(valid, block, room)
-                if "core" not in held:
-                    self.deskew.buffers[lane].extend(entries)
+                self.deskew.buffers[lane].extend(self.receivers[lane].receive(valid, block, room))
 
             if not stopped and max(len(buffer) for buffer in self.deskew.buffers) > BUFFER_LIMIT:
                 raise ValueError(f"a buffer would fill near line {index}")
diff --git a/model/test_model.py b/model/test_model.py
index 777eee5..b1c3b56 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -11,7 +11,7 @@ sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 from datapath import (DISTANCE_SHIFT, LEVELS, SINE_TABLE, Datapath, decide, folded_distance, interpolate, phase_table,
                       point_label, quadrant, sin_cos)
 from lanes import LinkBuilder, SymbolSource, descramble, row_count_of, scramble
-from receiver import DATA, ERASED, MARKER, SLIP, Deskew, LaneReceiver
+from receiver import DATA, ERASED, MARKER, SLIP, Deskew, LaneReceiver, Link
 
 FINE_STEP = 4
 TEST_PHASES = 9
@@ -249,24 +249,144 @@ def check_full_buffer():
     before = [ERASED] + [DATA] * 18 + [DATA] * 8
 
     # However the first row that finds no room arrives, it and the rest of
-    # the stop are lost, and one slip entry goes before row 45. Without a
-    # row count the history is dropped too, so row 45 is erased and the rows
-    # after it are data.
+    # the stop are lost, and one slip entry is owed. Row 45 arrives as it is
+    # written, so row 45 is left out. It keeps its count and history, so
+    # the rows after it are data.
     for name, fault in FULL_BUFFER_FAULTS.items():
-        assert full_buffer_entries(fault, 8) == before + [SLIP, ERASED] + [DATA] * 15, name
+        assert full_buffer_entries(fault, 8) == before + [SLIP] + [DATA] * 15, name
 
     # Room for two of three erased rows: a slip entry, then row 31 (erased)
-    # and row 32 from the one-entry register. Row 33 is lost, so is row 45,
-    # which arrives while the register empties, and a second slip entry
-    # goes before row 46, which is erased.
+    # from the queue. Row 32 arrives as row 31 is written and is left out.
+    # Rows 33 to 44 are lost and owe one slip entry together, and row 45
+    # is left out as that slip entry is written.
     three_rows = FULL_BUFFER_FAULTS["three rows dropped"]
-    assert full_buffer_entries(three_rows, 10) == before + [SLIP, ERASED, DATA, SLIP, ERASED] + [DATA] * 14
+    assert full_buffer_entries(three_rows, 10) == before + [SLIP, ERASED, SLIP] + [DATA] * 15
 
     # Room for the three erased rows but not for row 31: the erased rows
     # are never committed and the row is lost. The room is still there, so
-    # the slip entry follows at once, then rows 32 (erased) and 33, and row
-    # 34 waits in the register until the restart. Row 45 is lost as above.
-    assert full_buffer_entries(three_rows, 11) == before + [SLIP, ERASED, DATA, DATA, SLIP, ERASED] + [DATA] * 14
+    # the slip entry follows at once and row 32 is left out. Rows 33 and 34
+    # are written as data with row 32's history, and row 45 follows as
+    # above.
+    assert full_buffer_entries(three_rows, 11) == before + [SLIP, DATA, DATA, SLIP] + [DATA] * 15
+
+
+def count_hit_entries(hits, unbroken=0):
+    # Rows -20 to 39 on lane 0, with a marker row at 0, and one bit of the
+    # row count flipped in each hit row, counted from the first run of
+    # unbroken rows after the marker. Gives the entries and the row lines.
+    lane = 0
+    builder = LinkBuilder(SymbolSource(1, 5), 5, first_row=-20, preamble=0)
+    builder.send_rows(60)
+    builder.finish()
+    base = builder.unbroken_rows(lane, 1, unbroken) if unbroken else 0
+    for row, bit in hits:
+        builder.count_error(lane, base + row, bit)
+    receiver = LaneReceiver(lane)
+    entries = []
+    for valid, block in builder.lines[lane]:
+        entries.extend(receiver.receive(valid, block))
+    return entries, builder.row_line[lane]
+
+
+def check_count_hit_before_marker():
+    # A count hit in the last data block before the marker, with no idle
+    # between them. The hit block jumps against row -2 and the marker against
+    # the hit block, so each gets a slip entry, and the marker waits in the
+    # queue behind the hit block and its slip entry. After the marker the
+    # history is unknown, so row 1 is erased.
+    entries, lines = count_hit_entries([(-1, 3)])
+    assert lines[0] == lines[-1] + 1, "an idle between row -1 and the marker"
+    kinds = [kind for kind, _, _ in entries]
+    assert kinds == [ERASED] + [DATA] * 18 + [SLIP, ERASED, SLIP, MARKER, ERASED] + [DATA] * 38, kinds
+    assert entries[22][2] == 0 and entries[23][2] == 1
+
+
+def check_count_hits_before_marker():
+    # Hits in the last two data blocks before the marker. Row -2 is written
+    # after its slip entry, and row -1 arrives as row -2 is written, so it
+    # is left out and only its slip entry is owed. The marker jumps against
+    # row -1 and joins the queue behind the marker's own slip entry, so the
+    # queue holds one block and row 1 is written after the marker, erased
+    # for want of history. No row after the marker is lost.
+    entries, lines = count_hit_entries([(-2, 0), (-1, 2)])
+    assert lines[3] == lines[-2] + 5, "an idle among rows -2 to 3"
+    kinds = [kind for kind, _, _ in entries]
+    first = kinds.index(SLIP)
+    assert kinds[first:first + 8] == [SLIP, ERASED, SLIP, SLIP, MARKER, ERASED, DATA, DATA], kinds
+    assert len(kinds) == 60 + 3 - 1, "row -1 must be left out, and no other row"
+    assert entries[first + 4][2] == 0 and entries[first + 5][2] == 1
+
+
+def check_count_hits_queue_full():
+    # Hits in rows 0 and 2 of a run of 12 rows with no idle among them. Rows
+    # 0 to 3 each jump, so four slip entries are owed. Row 0 is written
+    # after its slip entry, and rows 1 to 4 each arrive as an owed entry is
+    # written and are left out, still with their counts and history, so
+    # row 5 is no jump and comes out as data.
+    entries, _ = count_hit_entries([(0, 1), (2, 2)], unbroken=12)
+    kinds = [kind for kind, _, _ in entries]
+    assert kinds.count(SLIP) == 4, kinds
+    first = kinds.index(SLIP)
+    assert kinds[first:first + 7] == [SLIP, ERASED, SLIP, SLIP, SLIP, DATA, DATA], kinds
+    assert len(kinds) == 60 + 4 - 4, "rows 1 to 4 must be left out, and no other row"
+
+
+def check_count_hits_restart(lanes=range(4), marker=4096):
+    # Hits in the last two data blocks before marker row 4096 on some
+    # lanes, while the deskew is aligned. The first slip entry read ends
+    # the alignment, and the deskew aligns again on that marker row, so
+    # output resumes with a start group after it and REALIGN_COUNT is 1.
+    builder = LinkBuilder(SymbolSource(1, 11), 11, first_row=-4)
+    builder.send_rows(4096 + 60)
+    builder.finish()
+    for lane in lanes:
+        if builder.row_line[lane][marker - 1] != builder.row_line[lane][marker - 2] + 1:
+            raise ValueError(f"lane {lane} has an idle between rows {marker - 2} and {marker - 1}")
+        builder.count_error(lane, marker - 2, lane)
+        builder.count_error(lane, marker - 1, (lane + 2) % 4)
+    link = Link(TEST_PHASES).run(builder.lines)
+    marker_line = max(builder.row_line[lane][marker] for lane in range(4))
+    starts = [line for _, _, start, line in link.segments[-1] if start]
+    assert any(line >= marker_line for line in starts), f"no start group after marker row {marker}"
+    registers = link.registers()
+    assert (registers[0x18], registers[0x19]) == (1, 2), (registers[0x18], registers[0x19])
+    assert [registers[0x14 + lane] for lane in range(4)] == [3 if lane in lanes else 0 for lane in range(4)]
+
+
+def check_lost_rows_one_slip():
+    # With no room for six rows in a row, one slip entry follows them. Row
+    # 11 arrives as it is written and is left out, and row 12 has row 11's
+    # count and history, so it is data.
+    lane = 3
+    builder = LinkBuilder(SymbolSource(1, 6), 6, first_row=1, preamble=0)
+    builder.send_rows(20)
+    builder.finish()
+    stop, restart = builder.row_line[lane][5], builder.row_line[lane][11]
+    receiver = LaneReceiver(lane)
+    kinds = []
+    for line, (valid, block) in enumerate(builder.lines[lane]):
+        kinds.extend(kind for kind, _, _ in receiver.receive(valid, block, 0 if stop <= line < restart else None))
+    assert kinds == [ERASED] + [DATA] * 3 + [SLIP] + [DATA] * 9, kinds
+
+
+def check_short_core_reset(hold=8, row=2000):
+    # Traffic on every lane from marker row 0, and a core reset of eight
+    # core cycles in mid-period. Nothing written before the reset is read
+    # after it: the first group after it is the first after marker row
+    # 4096, with the start flag, no slip entry is counted, and MARKER_COUNT
+    # reads 1.
+    builder = LinkBuilder(SymbolSource(1, 8), 8, first_row=-4)
+    builder.send_rows(4096 + 60)
+    builder.finish()
+    line = builder.row_line[0][row]
+    link = Link(TEST_PHASES).run(builder.lines, [{"kind": "core", "lane": 0, "line": line, "hold": hold}])
+    after = link.segments[-1]
+    marker_line = max(builder.row_line[lane][4096] for lane in range(4))
+    assert after, "no group after the reset"
+    assert after[0][2] and after[0][3] >= marker_line, f"first group after the reset at line {after[0][3]}"
+    registers = link.registers()
+    assert [registers[0x14 + lane] for lane in range(4)] == [0] * 4, "slip entries counted"
+    assert (registers[0x18], registers[0x19]) == (0, 1)
 
 
 def check_full_buffer_marker_restart():
@@ -368,6 +488,34 @@ def test_deskew_stale_marker():
     check_deskew()
 
 
+def test_lane_receiver_count_hit_before_marker():
+    check_count_hit_before_marker()
+
+
+def test_lane_receiver_count_hits_before_marker():
+    check_count_hits_before_marker()
+
+
+def test_lane_receiver_count_hits_queue_full():
+    check_count_hits_queue_full()
+
+
+def test_count_hits_before_marker_restart():
+    check_count_hits_restart()
+
+
+def test_count_hit_lane_before_marker_restart():
+    check_count_hits_restart(lanes=(1,))
+
+
+def test_lane_receiver_lost_rows_one_slip():
+    check_lost_rows_one_slip()
+
+
+def test_short_core_reset():
+    check_short_core_reset()
+
+
 # Noiseless QPSK at 9 test phases is still 5 binary units off at 4 of the
 # 512 offsets. The same windows with exact division give 4.2, and 3.1 without
 # the 2-bit shift of the QPSK distance, so the coarser sums take it past one
