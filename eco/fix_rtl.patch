diff --git a/rtl/cpr_lane_rx.sv b/rtl/cpr_lane_rx.sv
index 0805387..6de27be 100644
--- a/rtl/cpr_lane_rx.sv
+++ b/rtl/cpr_lane_rx.sv
@@ -3,7 +3,8 @@
 // are missing we write erased entries ahead of the write pointer, and the next good
 // block commits as many as its count shows were lost, or a slip entry when the gap
 // can't be explained. After lost rows the history is unknown, so the next data block
-// is written as erased too.
+// is written as erased too. A slip entry and its block take two writes, so blocks
+// that arrive meanwhile wait in a two-entry queue behind them.
 module cpr_lane_rx #(
   parameter logic [7:0] LANE = 8'd0
 ) (
@@ -95,9 +96,7 @@ module cpr_lane_rx #(
   logic [3:0]  ahead_count;
   logic        history_known;
   logic [57:0] history;
-  logic        slip_owed;
-  logic        held_valid;
-  logic [63:0] held_entry;
+  logic        dropping;
 
   logic        next_count_known;
   logic [3:0]  next_last_count;
@@ -105,9 +104,20 @@ module cpr_lane_rx #(
   logic [3:0]  next_ahead_count;
   logic        next_history_known;
   logic [57:0] next_history;
-  logic        next_slip_owed;
-  logic        next_held_valid;
-  logic [63:0] next_held_entry;
+  logic        next_dropping;
+
+  // Owed entries
+  // Blocks wait in queue entry 0, then 1, each behind the slip entries owed before it. Slip entries owed
+  // with no block behind them yet follow the queue.
+  logic [1:0]       queue_valid;
+  logic [1:0][1:0]  queue_slips;
+  logic [1:0][63:0] queue_entry;
+  logic [1:0]       tail_slips;
+
+  logic [1:0]       next_queue_valid;
+  logic [1:0][1:0]  next_queue_slips;
+  logic [1:0][63:0] next_queue_entry;
+  logic [1:0]       next_tail_slips;
 
   // Write slot of this cycle
   logic        slot_en;
@@ -118,14 +128,26 @@ module cpr_lane_rx #(
   // Decision terms
   logic [6:0]  room;
   logic        slot_busy;
-  logic        slot_queued;
+  logic        slot_written;
+  logic        queue_open;
+  logic        queue_tail;
   logic [3:0]  rows_lost;
   logic        rows_jumped;
   logic        slip_before;
+  logic        unread;
   logic [59:0] plain;
   logic [63:0] row_entry;
   logic [3:0]  row_offset;
 
+  function automatic logic [1:0] add_slip(input logic [1:0] slips, input logic slip);
+    return (slips == 2'd3) ? 2'd3 : slips + 2'(slip);
+  endfunction
+
+  // Blocks lost in a row owe one slip entry together
+  function automatic logic [1:0] owe_slip(input logic [1:0] slips);
+    return (slips == 2'd0) ? 2'd1 : slips;
+  endfunction
+
   always_comb begin
     next_count_known = count_known;
     next_last_count = last_count;
@@ -133,9 +155,11 @@ module cpr_lane_rx #(
     next_ahead_count = ahead_count;
     next_history_known = history_known;
     next_history = history;
-    next_slip_owed = slip_owed;
-    next_held_valid = held_valid;
-    next_held_entry = held_entry;
+    next_dropping = dropping;
+    next_queue_valid = queue_valid;
+    next_queue_slips = queue_slips;
+    next_queue_entry = queue_entry;
+    next_tail_slips = tail_slips;
 
     slot_en = 1'b0;
     slot_offset = 4'd0;
@@ -144,35 +168,49 @@ module cpr_lane_rx #(
 
     room = wr_free;
     slot_busy = 1'b0;
-    slot_queued = 1'b0;
+    slot_written = 1'b0;
 
     // Entries owed from earlier cycles go first, in stream order
-    if (held_valid) begin
+    if (queue_valid[0]) begin
       slot_busy = 1'b1;
       if (room != 7'd0) begin
         slot_en = 1'b1;
-        slot_entry = held_entry;
         slot_commit = 4'd1;
-        next_held_valid = 1'b0;
-        slot_queued = !slip_owed;
+        slot_written = 1'b1;
         room = room - 7'd1;
+        if (queue_slips[0] != 2'd0) begin
+          next_queue_slips[0] = queue_slips[0] - 2'd1;
+        end else begin
+          slot_entry = queue_entry[0];
+          next_queue_valid = {1'b0, queue_valid[1]};
+          next_queue_slips[0] = queue_slips[1];
+          next_queue_entry[0] = queue_entry[1];
+          next_queue_slips[1] = 2'd0;
+        end
       end
-    end else if (slip_owed) begin
+    end else if (tail_slips != 2'd0) begin
       slot_busy = 1'b1;
       if (room != 7'd0) begin
         slot_en = 1'b1;
         slot_commit = 4'd1;
-        next_slip_owed = 1'b0;
-        slot_queued = 1'b1;
+        slot_written = 1'b1;
         room = room - 7'd1;
+        next_tail_slips = tail_slips - 2'd1;
       end
     end
 
+    // A block may join the queue only behind an entry written in this cycle
+    queue_open = slot_written && !next_queue_valid[1];
+    queue_tail = next_queue_valid[0];
+
     // Rows lost before this block
     rows_lost = blk_count - last_count - 4'd1;
     rows_jumped = count_known && (rows_lost != 4'd0);
     slip_before = rows_jumped && (rows_lost > ahead_count);
 
+    // After a slip entry the deskew drops data blocks up to the next marker unread
+    unread = blk_data && (dropping || slip_before);
+
     plain = descramble(blk_payload[59:0], history);
 
     if (!blk_data) begin
@@ -201,11 +239,12 @@ module cpr_lane_rx #(
         next_count_known = 1'b0;
         next_history_known = 1'b0;
         next_ahead_count = 4'd0;
+        next_dropping = 1'b1;
         if (!slot_busy && (room != 7'd0)) begin
           slot_en = 1'b1;
           slot_commit = 4'd1;
         end else begin
-          next_slip_owed = 1'b1;
+          next_tail_slips = owe_slip(next_tail_slips);
         end
       end else if (count_known && !slot_busy && (7'(ahead_count) < room)) begin
         // Speculative erased row, visible only once committed
@@ -231,30 +270,41 @@ module cpr_lane_rx #(
       end
 
       if (slip_before) begin
-        if (!slot_busy && (room != 7'd0)) begin
-          slot_en = 1'b1;
-          slot_commit = 4'd1;
-          next_held_valid = 1'b1;
-          next_held_entry = row_entry;
-        end else begin
-          next_slip_owed = 1'b1;
-          next_count_known = 1'b0;
-          next_history_known = 1'b0;
-        end
-      end else if (!slot_busy && (7'(row_offset) < room)) begin
+        next_dropping = 1'b1;
+      end
+
+      if (!slot_busy && slip_before && (room != 7'd0)) begin
+        // Slip entry now, the block in the next cycle
+        slot_en = 1'b1;
+        slot_commit = 4'd1;
+        next_queue_valid[0] = 1'b1;
+        next_queue_slips[0] = 2'd0;
+        next_queue_entry[0] = row_entry;
+        next_dropping = blk_data;
+      end else if (!slot_busy && !slip_before && (7'(row_offset) < room)) begin
         slot_en = 1'b1;
         slot_offset = row_offset;
         slot_entry = row_entry;
         slot_commit = row_offset + 4'd1;
-      end else if (slot_queued) begin
-        next_held_valid = 1'b1;
-        next_held_entry = row_entry;
+        next_dropping = dropping && blk_data;
+      end else if (slot_written && unread) begin
+        // A block that the deskew drops unread is left out while entries are owed, so that only a marker
+        // row's slip entry can make the queue grow. Its own slip entry still follows.
+        next_tail_slips = add_slip(next_tail_slips, slip_before);
+      end else if (queue_open) begin
+        // Behind the entries owed, and behind any slip entries owed after them
+        next_queue_valid[queue_tail] = 1'b1;
+        next_queue_slips[queue_tail] = add_slip(next_tail_slips, slip_before);
+        next_queue_entry[queue_tail] = row_entry;
+        next_tail_slips = 2'd0;
+        next_dropping = 1'b0;
       end else begin
         // No room: the block is lost and a slip entry follows. Without a count the next row cannot show
         // a row lost before it, so the history is dropped too.
-        next_slip_owed = 1'b1;
+        next_tail_slips = owe_slip(next_tail_slips);
         next_count_known = 1'b0;
         next_history_known = 1'b0;
+        next_dropping = 1'b1;
       end
     end
   end
@@ -266,8 +316,10 @@ module cpr_lane_rx #(
       missing_count <= 4'd0;
       ahead_count <= 4'd0;
       history_known <= 1'b0;
-      slip_owed <= 1'b0;
-      held_valid <= 1'b0;
+      dropping <= 1'b0;
+      queue_valid <= 2'd0;
+      queue_slips <= '0;
+      tail_slips <= 2'd0;
       wr_en <= 1'b0;
       wr_offset <= 4'd0;
       wr_commit <= 4'd0;
@@ -277,14 +329,16 @@ module cpr_lane_rx #(
       missing_count <= next_missing_count;
       ahead_count <= next_ahead_count;
       history_known <= next_history_known;
-      slip_owed <= next_slip_owed;
-      held_valid <= next_held_valid;
+      dropping <= next_dropping;
+      queue_valid <= next_queue_valid;
+      queue_slips <= next_queue_slips;
+      tail_slips <= next_tail_slips;
       wr_en <= slot_en;
       wr_offset <= slot_offset;
       wr_commit <= slot_commit;
     end
     history <= next_history;
-    held_entry <= next_held_entry;
+    queue_entry <= next_queue_entry;
     wr_data <= slot_entry;
   end
 
diff --git a/rtl/cpr_reset_ctrl.sv b/rtl/cpr_reset_ctrl.sv
index b2f0097..811ed60 100644
--- a/rtl/cpr_reset_ctrl.sv
+++ b/rtl/cpr_reset_ctrl.sv
@@ -2,7 +2,8 @@
 // Each lane's reset state reaches the core through a reset synchronizer and two
 // plain flops, and the core side's state of each buffer goes back the same way,
 // so both edges land on the receiving clock. A lane's write side starts only
-// after its buffer's read side has been seen to leave reset.
+// after its buffer's read side has been seen to leave reset, and a read side
+// leaves a core reset only after its write side has had time to enter it.
 module cpr_reset_ctrl (
   input  logic       core_clk,
   input  logic       core_rst_n,
@@ -27,6 +28,26 @@ module cpr_reset_ctrl (
 
   assign core_rst = !core_rst_n_sync;
 
+  // Read side hold
+  // A core reset can end within three lane cycles, before a lane's write side has seen it and reset its
+  // pointer. The read sides therefore stay in reset for 16 more core cycles, so that each write side has
+  // entered reset and its zero pointer has crossed before the read side reads it. That covers lane clocks
+  // down to about 210 MHz.
+  localparam int READ_HOLD_CYCLES = 16;
+
+  logic [4:0] read_hold_count;
+  logic       read_hold;
+
+  always_ff @(posedge core_clk) begin
+    if (core_rst) begin
+      read_hold_count <= 5'(READ_HOLD_CYCLES);
+    end else if (read_hold_count != 5'd0) begin
+      read_hold_count <= read_hold_count - 5'd1;
+    end
+  end
+
+  assign read_hold = core_rst || (read_hold_count != 5'd0);
+
   for (genvar k = 0; k < 4; k++) begin : g_lane
 
     // Lane domain
@@ -55,7 +76,7 @@ module cpr_reset_ctrl (
     end
 
     assign lane_up[k] = lane_seen_stage[1];
-    assign read_rst[k] = core_rst || !lane_up[k];
+    assign read_rst[k] = read_hold || !lane_up[k];
 
     // Read side state seen by the lane
     logic       read_running;
