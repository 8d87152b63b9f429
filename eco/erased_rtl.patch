diff --git a/rtl/cpr_lane_rx.sv b/rtl/cpr_lane_rx.sv
--- a/rtl/cpr_lane_rx.sv
+++ b/rtl/cpr_lane_rx.sv
@@ -4,7 +4,9 @@
 // block commits as many as its count shows were lost, or a slip entry when the gap
 // can't be explained. After lost rows the history is unknown, so the next data block
 // is written as erased too. A slip entry and its block take two writes, so blocks
-// that arrive meanwhile wait in a two-entry queue behind them.
+// that arrive meanwhile wait in a two-entry queue behind them, and the erased rows
+// of blocks missing meanwhile are written ahead once nothing is owed, or queued
+// before the next block.
 module cpr_lane_rx #(
   parameter logic [7:0] LANE = 8'd0
 ) (
@@ -107,15 +109,17 @@
   logic        next_dropping;
 
   // Owed entries
-  // Blocks wait in queue entry 0, then 1, each behind the slip entries owed before it. Slip entries owed
-  // with no block behind them yet follow the queue.
+  // Blocks wait in queue entry 0, then 1, each behind the slip entries and then the erased rows owed before
+  // it. Slip entries owed with no block behind them yet follow the queue.
   logic [1:0]       queue_valid;
   logic [1:0][1:0]  queue_slips;
+  logic [1:0][3:0]  queue_erased;
   logic [1:0][63:0] queue_entry;
   logic [1:0]       tail_slips;
 
   logic [1:0]       next_queue_valid;
   logic [1:0][1:0]  next_queue_slips;
+  logic [1:0][3:0]  next_queue_erased;
   logic [1:0][63:0] next_queue_entry;
   logic [1:0]       next_tail_slips;
 
@@ -134,6 +138,7 @@
   logic [3:0]  rows_lost;
   logic        rows_jumped;
   logic        slip_before;
+  logic [3:0]  rows_erased;
   logic        unread;
   logic [59:0] plain;
   logic [63:0] row_entry;
@@ -158,6 +163,7 @@
     next_dropping = dropping;
     next_queue_valid = queue_valid;
     next_queue_slips = queue_slips;
+    next_queue_erased = queue_erased;
     next_queue_entry = queue_entry;
     next_tail_slips = tail_slips;
 
@@ -180,12 +186,17 @@
         room = room - 7'd1;
         if (queue_slips[0] != 2'd0) begin
           next_queue_slips[0] = queue_slips[0] - 2'd1;
+        end else if (queue_erased[0] != 4'd0) begin
+          slot_entry = {queue_entry[0][63:62] - queue_erased[0][1:0], ENTRY_ERASED, 60'd0};
+          next_queue_erased[0] = queue_erased[0] - 4'd1;
         end else begin
           slot_entry = queue_entry[0];
           next_queue_valid = {1'b0, queue_valid[1]};
           next_queue_slips[0] = queue_slips[1];
+          next_queue_erased[0] = queue_erased[1];
           next_queue_entry[0] = queue_entry[1];
           next_queue_slips[1] = 2'd0;
+          next_queue_erased[1] = 4'd0;
         end
       end
     end else if (tail_slips != 2'd0) begin
@@ -204,9 +215,11 @@
     queue_tail = next_queue_valid[0];
 
     // Rows lost before this block
+    // While the count is known, missing_count is at most eight.
     rows_lost = blk_count - last_count - 4'd1;
     rows_jumped = count_known && (rows_lost != 4'd0);
-    slip_before = rows_jumped && (rows_lost > ahead_count);
+    slip_before = rows_jumped && (rows_lost > missing_count);
+    rows_erased = (rows_jumped && !slip_before) ? rows_lost : 4'd0;
 
     // After a slip entry the deskew drops data blocks up to the next marker unread
     unread = blk_data && (dropping || slip_before);
@@ -246,15 +259,19 @@
         end else begin
           next_tail_slips = owe_slip(next_tail_slips);
         end
-      end else if (count_known && !slot_busy && (7'(ahead_count) < room)) begin
-        // Speculative erased row, visible only once committed
-        slot_en = 1'b1;
-        slot_offset = ahead_count;
-        slot_entry = {2'(last_count + ahead_count + 4'd1), ENTRY_ERASED, 60'd0};
-        next_ahead_count = ahead_count + 4'd1;
       end
     end
 
+    // Erased rows of missing blocks, one a cycle once nothing is owed. They are speculative, visible only
+    // once the next row block commits them.
+    if (!slot_busy && !blk_row && next_count_known && (ahead_count < next_missing_count)
+        && (7'(ahead_count) < room)) begin
+      slot_en = 1'b1;
+      slot_offset = ahead_count;
+      slot_entry = {2'(last_count + ahead_count + 4'd1), ENTRY_ERASED, 60'd0};
+      next_ahead_count = ahead_count + 4'd1;
+    end
+
     // Good row block
     if (blk_row) begin
       next_missing_count = 4'd0;
@@ -281,12 +298,24 @@
         next_queue_slips[0] = 2'd0;
         next_queue_entry[0] = row_entry;
         next_dropping = blk_data;
-      end else if (!slot_busy && !slip_before && (7'(row_offset) < room)) begin
+      end else if (!slot_busy && !slip_before && (7'(row_offset) < room) && (rows_erased <= ahead_count)) begin
         slot_en = 1'b1;
         slot_offset = row_offset;
         slot_entry = row_entry;
         slot_commit = row_offset + 4'd1;
         next_dropping = dropping && blk_data;
+      end else if (!slot_busy && !slip_before && (7'(row_offset) < room)) begin
+        // Not every erased row was written ahead: the next one now, committed with those before it, and
+        // the block behind the rest
+        slot_en = 1'b1;
+        slot_offset = ahead_count;
+        slot_entry = {2'(last_count + ahead_count + 4'd1), ENTRY_ERASED, 60'd0};
+        slot_commit = ahead_count + 4'd1;
+        next_queue_valid[0] = 1'b1;
+        next_queue_slips[0] = 2'd0;
+        next_queue_erased[0] = rows_erased - ahead_count - 4'd1;
+        next_queue_entry[0] = row_entry;
+        next_dropping = dropping && blk_data;
       end else if (slot_written && unread) begin
         // A block that the deskew drops unread is left out while entries are owed, so that only a marker
         // row's slip entry can make the queue grow. Its own slip entry still follows.
@@ -295,6 +324,7 @@
         // Behind the entries owed, and behind any slip entries owed after them
         next_queue_valid[queue_tail] = 1'b1;
         next_queue_slips[queue_tail] = add_slip(next_tail_slips, slip_before);
+        next_queue_erased[queue_tail] = rows_erased;
         next_queue_entry[queue_tail] = row_entry;
         next_tail_slips = 2'd0;
         next_dropping = 1'b0;
@@ -319,6 +349,7 @@
       dropping <= 1'b0;
       queue_valid <= 2'd0;
       queue_slips <= '0;
+      queue_erased <= '0;
       tail_slips <= 2'd0;
       wr_en <= 1'b0;
       wr_offset <= 4'd0;
@@ -332,6 +363,7 @@
       dropping <= next_dropping;
       queue_valid <= next_queue_valid;
       queue_slips <= next_queue_slips;
+      queue_erased <= next_queue_erased;
       tail_slips <= next_tail_slips;
       wr_en <= slot_en;
       wr_offset <= slot_offset;
