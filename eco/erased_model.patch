diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-22 21:50:01.023682739 +0000
+++ b/model/gen_cases.py	2026-12-22 22:14:13.343469876 +0000
@@ -27,6 +27,7 @@
 PPM_200_FS = 545
 RESTART_CHECK_LINES = 80
 COUNTER_CHECK_ROWS = 60
+REG_ERASED_COUNT = 0x10
 REG_SLIP_COUNT = 0x14
 REG_REALIGN_COUNT = 0x18
 REG_MARKER_COUNT = 0x19
@@ -65,11 +66,12 @@
     poll["hold"] = builder.row_line[0][marker + POLL_ROWS]
 
 
-def read_counters(builder, row, lanes=range(LANES)):
-    """SLIP_COUNT of some lanes, REALIGN_COUNT and MARKER_COUNT read in traffic from a row on, spaced so that
-    each read is answered before the next one's line."""
+def read_counters(builder, row, lanes=range(LANES), erased=()):
+    """SLIP_COUNT and ERASED_COUNT of some lanes, REALIGN_COUNT and MARKER_COUNT read in traffic from a row
+    on, spaced so that each read is answered before the next one's line."""
     line = max(builder.row_line[lane][row] for lane in range(LANES))
-    addresses = [REG_SLIP_COUNT + lane for lane in lanes] + [REG_REALIGN_COUNT, REG_MARKER_COUNT]
+    addresses = [REG_SLIP_COUNT + lane for lane in lanes] + [REG_ERASED_COUNT + lane for lane in erased]
+    addresses += [REG_REALIGN_COUNT, REG_MARKER_COUNT]
     reads = []
     for address in addresses:
         builder.read_counter(line, address)
@@ -298,6 +300,38 @@
     after = read_counters(builder, marker + COUNTER_CHECK_ROWS)
     builder.checks.append((before, after, {**{REG_SLIP_COUNT + lane: 3 for lane in range(LANES)},
                                            REG_REALIGN_COUNT: 1, REG_MARKER_COUNT: 1}))
+
+    # Blocks missing right after a marker that waits behind a slip entry. The last row before the marker
+    # row has its count hit (lanes 0 and 2) or is lost with a good idle in its place (lanes 1 and 3), and
+    # the gap after the marker is missing, as block errors or with rx_valid low. The missing blocks still
+    # count, so the row after the gap follows their erased rows, erased itself, with no slip entry. On
+    # lanes 2 and 3 the gap outlasts the owed entries. The marker row is the first one a period after the
+    # last check with no idle among the rows used, and the deskew must align again on it.
+    faults = ((True, 1, False), (False, 1, True), (True, 3, True), (False, 2, False))
+    marker += 4096
+    builder.send_until(marker + 300)
+    while any(builder.row_line[lane][marker + gap + 1] != builder.row_line[lane][marker - 1] + gap + 2
+              for lane, (_, gap, _) in enumerate(faults)):
+        marker += 4096
+        builder.send_until(marker + 300)
+    for lane, (hit, gap, valid_low) in enumerate(faults):
+        if hit:
+            builder.count_error(lane, marker - 1, (lane + 1) % 4)
+        else:
+            builder.idles_for_rows(lane, marker - 1, 1)
+        for row in range(marker + 1, marker + gap + 1):
+            if valid_low:
+                builder.drop_blocks(lane, row, 1)
+            else:
+                builder.header_error(lane, row)
+    before = read_counters(builder, marker - 300, erased=range(LANES))
+    expect_marker_restart(builder, marker)
+    after = read_counters(builder, marker + COUNTER_CHECK_ROWS, erased=range(LANES))
+    steps = {REG_REALIGN_COUNT: 1, REG_MARKER_COUNT: 1}
+    for lane, (hit, gap, _) in enumerate(faults):
+        steps[REG_SLIP_COUNT + lane] = 2 if hit else 1
+        steps[REG_ERASED_COUNT + lane] = gap + 1
+    builder.checks.append((before, after, steps))
     return builder, setup
 
 
diff -ruN a/model/receiver.py b/model/receiver.py
--- a/model/receiver.py	2026-12-22 21:50:01.023813564 +0000
+++ b/model/receiver.py	2026-12-22 22:01:09.852407285 +0000
@@ -10,8 +10,9 @@
 SLIP_ENTRY = (SLIP, None, 0)
 MAX_GAP = 8
 
-# Blocks wait behind owed entries in a queue of two, and up to three slip
-# entries can be owed before each queued block and after the last one.
+# Blocks wait behind owed entries in a queue of two. Up to three slip
+# entries can be owed before each queued block and after the last one, and
+# up to MAX_GAP erased rows before each queued block, after its slip entries.
 QUEUE_ENTRIES = 2
 OWED_SLIPS_MAX = 3
 
@@ -73,14 +74,19 @@
     After reset there is no last count, so the first row block is taken as
     it is, and a data block is erased until one data block has given the
     descrambler its history. The receiver writes one entry a cycle, or the
-    erased rows of a gap together with the row after them. Erased rows are
-    counted as written ahead, one for each missing block while nothing is
-    owed and there is room. Blocks that arrive while entries are owed wait
-    in a two-entry queue, each behind the slip entries owed before it, and
-    slip entries owed after the last queued block wait in tail_slips. A
-    data block that the deskew will drop unread (after a slip entry, up to
-    the next marker) is left out instead of queued while entries are owed,
-    with its count and history kept.
+    erased rows of a gap together with the row after them. Every missing
+    block counts in the gap, and its erased row is counted as written ahead
+    in the first line with no owed entry to write, no row block and room,
+    which for a block that comes while entries are owed is after them.
+    Blocks that arrive while entries are owed wait in a two-entry queue,
+    each behind the slip entries and then the erased rows owed before it,
+    and slip entries owed after the last queued block wait in tail_slips.
+    A row block that finds fewer erased rows written ahead than it needs
+    writes the next one in its own line and waits in the queue behind the
+    rest. A data block that the deskew will drop unread (after a slip
+    entry, up to the next marker) is left out instead of queued while
+    entries are owed, with its count and history kept and the erased rows
+    owed before it dropped too.
     """
 
     def __init__(self, lane):
@@ -126,8 +132,10 @@
             elif self.queue[0][0] > 0:
                 entries.append(SLIP_ENTRY)
                 self.queue[0][0] -= 1
+            elif self.queue[0][1]:
+                entries.append(self.queue[0][1].pop(0))
             else:
-                entries.append(self.queue.popleft()[1])
+                entries.append(self.queue.popleft()[2])
             free -= 1
             written = True
         queue_open = written and len(self.queue) < QUEUE_ENTRIES
@@ -145,16 +153,19 @@
                     entries.append(SLIP_ENTRY)
                 else:
                     self.owe_slip()
-            elif not busy and self.ahead < free:
+                return entries
+
+        # erased rows written ahead, one a line while the write slot is free
+        if kind in ("error", "idle"):
+            if self.last_count is not None and not busy and self.ahead < min(self.missing, free):
                 self.ahead += 1
             return entries
-        if kind == "idle":
-            return entries
 
         scrambled = (block >> 2) & MASK_64
         count = row_count_of(scrambled) if kind == "data" else (block >> 62) & 15
         lost = 0 if self.last_count is None else (count - self.last_count - 1) & 15
-        slip = lost > self.ahead
+        slip = lost > self.missing
+        ahead = self.ahead
 
         if kind == "marker":
             row = (MARKER, None, count & 3)
@@ -177,10 +188,15 @@
         unread = kind == "data" and (self.dropping or slip)
         if not busy and slip and free > 0:
             entries.append(SLIP_ENTRY)
-            self.queue.append([0, row])
+            self.queue.append([0, [], row])
             self.dropping = kind == "data"
         elif not busy and not slip and len(erased) < free:
-            entries.extend(erased + [row])
+            if ahead >= lost:
+                entries.extend(erased + [row])
+            else:
+                # The next erased row takes this line's write slot, so the block waits behind the rest.
+                entries.extend(erased[:ahead + 1])
+                self.queue.append([0, erased[ahead + 1:], row])
             self.dropping = self.dropping and kind == "data"
         elif written and unread:
             # Left out whenever an owed entry is written, so that only a marker row's slip entry can make the
@@ -188,7 +204,7 @@
             self.tail_slips = min(self.tail_slips + slip, OWED_SLIPS_MAX)
             self.dropping = True
         elif queue_open:
-            self.queue.append([min(self.tail_slips + slip, OWED_SLIPS_MAX), row])
+            self.queue.append([min(self.tail_slips + slip, OWED_SLIPS_MAX), erased, row])
             self.tail_slips = 0
             self.dropping = False
         else:
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-22 21:50:01.023841336 +0000
+++ b/model/test_model.py	2026-12-22 21:52:33.040313564 +0000
@@ -10,7 +10,8 @@
 
 from datapath import (DISTANCE_SHIFT, LEVELS, SINE_TABLE, Datapath, decide, folded_distance, interpolate, phase_table,
                       point_label, quadrant, sin_cos)
-from lanes import LinkBuilder, SymbolSource, descramble, row_count_of, scramble
+from lanes import (LinkBuilder, SymbolSource, data_block, data_payload, descramble, idle_block, marker_block,
+                   row_count_of, scramble)
 from receiver import DATA, ERASED, MARKER, SLIP, Deskew, LaneReceiver, Link
 
 FINE_STEP = 4
@@ -255,12 +256,14 @@
     for name, fault in FULL_BUFFER_FAULTS.items():
         assert full_buffer_entries(fault, 8) == before + [SLIP] + [DATA] * 15, name
 
-    # Room for two of three erased rows: a slip entry, then row 31 (erased)
-    # from the queue. Row 32 arrives as row 31 is written and is left out.
-    # Rows 33 to 44 are lost and owe one slip entry together, and row 45
-    # is left out as that slip entry is written.
+    # Room for two of three erased rows: row 31 finds no room for itself
+    # and its erased rows, so it is lost and the row count is forgotten. The
+    # slip entry takes the last room but one as row 32 arrives, so row 32 is
+    # left out and row 33 is data with its history. Rows 34 to 44 are lost
+    # and owe one slip entry together, and row 45 is left out as that slip
+    # entry is written.
     three_rows = FULL_BUFFER_FAULTS["three rows dropped"]
-    assert full_buffer_entries(three_rows, 10) == before + [SLIP, ERASED, SLIP] + [DATA] * 15
+    assert full_buffer_entries(three_rows, 10) == before + [SLIP, DATA, SLIP] + [DATA] * 15
 
     # Room for the three erased rows but not for row 31: the erased rows
     # are never committed and the row is lost. The room is still there, so
@@ -353,6 +356,92 @@
     assert [registers[0x14 + lane] for lane in range(4)] == [3 if lane in lanes else 0 for lane in range(4)]
 
 
+def marker_gap_entries(hit, gap, valid_low=False):
+    # Rows -20 to 39 on lane 0 with a marker row at 0. Row -1 reaches the
+    # lane with one bit of its row count flipped, or is lost with a good
+    # idle in its place. Then the gap blocks from row 1 on are missing, as
+    # block errors or with rx_valid low. Gives the entries from the first
+    # slip entry on.
+    lane = 0
+    builder = LinkBuilder(SymbolSource(1, 5), 5, first_row=-20, preamble=0)
+    builder.send_rows(60)
+    builder.finish()
+    lines = builder.row_line[lane]
+    assert lines[gap + 2] == lines[-1] + gap + 3, "an idle near the marker row"
+    if hit:
+        builder.count_error(lane, -1, 2)
+    else:
+        builder.idles_for_rows(lane, -1, 1)
+    for row in range(1, gap + 1):
+        if valid_low:
+            builder.drop_blocks(lane, row, 1)
+        else:
+            builder.header_error(lane, row)
+    receiver = LaneReceiver(lane)
+    entries = []
+    for valid, block in builder.lines[lane]:
+        entries.extend(receiver.receive(valid, block))
+    kinds = [kind for kind, _, _ in entries]
+    first = kinds.index(SLIP)
+    assert first == 19, kinds
+    return entries[first:]
+
+
+def check_erased_row_behind_marker(hit, valid_low):
+    # The marker waits behind a slip entry, so row 1 goes missing while
+    # entries are owed. It still counts, and row 2 (m = 1) comes after its
+    # erased row, erased itself for want of history, with no slip entry.
+    entries = marker_gap_entries(hit, 1, valid_low)
+    kinds = [kind for kind, _, _ in entries]
+    head = [SLIP, ERASED] if hit else []
+    assert kinds[:len(head) + 6] == head + [SLIP, MARKER, ERASED, ERASED, DATA, DATA], kinds
+    assert kinds.count(SLIP) == len(head) // 2 + 1, kinds
+    assert [count for _, _, count in entries[len(head) + 1:len(head) + 5]] == [0, 1, 2, 3]
+    assert len(kinds) == 39 + len(head) + 1 + 1
+
+
+def check_partly_owed_gap():
+    # Rows 1 and 2 are missing. Behind a lost row -1 only row 1 comes while
+    # the marker is owed, and row 2's erased row is written ahead in its own
+    # line. After a count hit both come while entries are owed, and row 3
+    # writes the first erased row and waits behind the second.
+    kinds = [kind for kind, _, _ in marker_gap_entries(False, 2, valid_low=True)]
+    assert kinds[:7] == [SLIP, MARKER, ERASED, ERASED, ERASED, DATA, DATA], kinds
+    assert kinds.count(SLIP) == 1 and len(kinds) == 39 + 1 + 1, kinds
+    entries = marker_gap_entries(True, 2)
+    kinds = [kind for kind, _, _ in entries]
+    assert kinds[:9] == [SLIP, ERASED, SLIP, MARKER, ERASED, ERASED, ERASED, DATA, DATA], kinds
+    assert kinds.count(SLIP) == 2 and len(kinds) == 39 + 3 + 1, kinds
+    assert [count for _, _, count in entries[3:7]] == [0, 1, 2, 3]
+
+
+def check_erased_rows_after_slip_in_queue():
+    # Lines on lane 0, each a data block or marker with its row count, a
+    # block error, or an idle. The left-out block at count 14 owes a slip
+    # entry while the block at count 11 still waits, and no room in the
+    # next line keeps it waiting. The marker after the missing block then
+    # joins the queue with that slip entry and one erased row before it.
+    lane = 0
+    lines = [("data", 0), ("data", 1), ("data", 7), ("marker", 10), ("data", 11), ("data", 14),
+             ("error", 0), ("marker", 0), ("idle", 0), ("idle", 0), ("idle", 0), ("data", 1)]
+    source = SymbolSource(1, 4)
+    history = 0
+    receiver = LaneReceiver(lane)
+    kinds = []
+    for kind, count in lines:
+        if kind == "data":
+            symbols = [source.symbol()[0] for _ in range(3)]
+            scrambled, history = scramble(data_payload(symbols, count), history)
+            block = data_block(scrambled)
+        elif kind == "marker":
+            block = marker_block(lane, 1, count)
+        else:
+            block = idle_block() & ~(3 if kind == "error" else 0)
+        room = 0 if kind == "error" else None
+        kinds.extend(entry[0] for entry in receiver.receive(True, block, room))
+    assert kinds == [ERASED, DATA, SLIP, ERASED, SLIP, MARKER, ERASED, SLIP, ERASED, MARKER, ERASED], kinds
+
+
 def check_lost_rows_one_slip():
     # With no room for six rows in a row, one slip entry follows them. Row
     # 11 arrives as it is written and is left out, and row 12 has row 11's
@@ -508,6 +597,30 @@
     check_count_hits_restart(lanes=(1,))
 
 
+def test_lane_receiver_erased_row_behind_marker_hit():
+    check_erased_row_behind_marker(True, False)
+
+
+def test_lane_receiver_erased_row_behind_marker_hit_valid_low():
+    check_erased_row_behind_marker(True, True)
+
+
+def test_lane_receiver_erased_row_behind_lost_marker_row():
+    check_erased_row_behind_marker(False, True)
+
+
+def test_lane_receiver_erased_row_behind_lost_marker_row_error():
+    check_erased_row_behind_marker(False, False)
+
+
+def test_lane_receiver_partly_owed_gap():
+    check_partly_owed_gap()
+
+
+def test_lane_receiver_erased_rows_after_slip_in_queue():
+    check_erased_rows_after_slip_in_queue()
+
+
 def test_lane_receiver_lost_rows_one_slip():
     check_lost_rows_one_slip()
 
