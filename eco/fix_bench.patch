diff --git a/tb/eggshell_cpr_tb.sv b/tb/eggshell_cpr_tb.sv
index d24a15d..7f19181 100644
--- a/tb/eggshell_cpr_tb.sv
+++ b/tb/eggshell_cpr_tb.sv
@@ -5,7 +5,7 @@ module eggshell_cpr_tb;
   timeprecision 1ps;
 
   localparam int LaneLinesMax = 65536;
-  localparam int GroupsMax = 65536;
+  localparam int GroupsMax = 131072;
   localparam int ListMax = 256;
   localparam int MetaWords = 32;
   localparam int PacketMax = 8;
@@ -22,6 +22,10 @@ module eggshell_cpr_tb;
   localparam int StopReadLines = 40;
   localparam int StopSettleCycles = 600;
 
+  // A counter read in traffic must be answered within this many lines of its own, where the model holds
+  // the counter still.
+  localparam int CounterReadLines = 32;
+
   // Register map
   localparam logic [7:0] RegId = 8'h00;
   localparam logic [7:0] RegConfig = 8'h01;
@@ -141,6 +145,19 @@ module eggshell_cpr_tb;
   bit          loop_reported = 1'b0;
   int          x_reports = 0;
   int          errors_printed = 0;
+  longint      start_groups = 0;
+  int          counter_reads = 0;
+  int          counter_value [int];
+  int          counter_model [int];
+  int          counter_line [int];
+  int          restart_checks = 0;
+
+  // From a core reset in mid-traffic until every lane has sent the next marker row, the deskew is
+  // unaligned and the datapath empty, so any group on sym_out was written before the reset.
+  bit          restart_pending = 1'b0;
+  int          restart_reset = 0;
+  int          restart_marker_line [4];
+  int          early_groups = 0;
 
   function automatic void fail(string message);
     errors++;
@@ -341,6 +358,27 @@ module eggshell_cpr_tb;
     groups_out++;
     total_groups++;
     valid_cycles++;
+    if (actual[96]) start_groups++;
+
+    // Output after a core reset
+    if (restart_pending) begin
+      int late_lane;
+      late_lane = -1;
+      for (int k = 0; k < 4; k++)
+        if (late_lane < 0 && int'(lane_driven[k]) < restart_marker_line[k]) late_lane = k;
+      if (late_lane >= 0) begin
+        early_groups++;
+        if (early_groups <= 3)
+          fail($sformatf("group on sym_out (start %0d) after core reset %0d before lane %0d sent the next marker row at line %0d, so an entry from before the reset was read",
+                         actual[96], restart_reset, late_lane, restart_marker_line[late_lane]));
+        else
+          errors++;
+        previous_group = actual;
+        return;
+      end
+      restart_pending = 1'b0;
+      if (!actual[96]) fail($sformatf("first group after core reset %0d carries no start flag", restart_reset));
+    end
     if (first_output_cycle < 0) begin
       first_output_cycle = cycle;
       first_output_ps = $time;
@@ -459,6 +497,12 @@ module eggshell_cpr_tb;
           fail($sformatf("more groups before core reset %0d than the model lists", core_resets_done));
         expected_next = int'(reset_list[core_resets_done][95:64]);
       end
+      restart_pending = 1'b1;
+      restart_reset = core_resets_done;
+      counter_value.delete();
+      counter_model.delete();
+      counter_line.delete();
+      for (int k = 0; k < 4; k++) restart_marker_line[k] = next_marker_line(k, int'(lane_driven[k]) + 1);
       core_resets_done++;
       expected_limit = (core_resets_done < reset_count) ? int'(reset_list[core_resets_done][95:64]) : expected_count;
       loop_pulses.delete();
@@ -505,6 +549,16 @@ module eggshell_cpr_tb;
     out_ready_driven = ctrl_out_ready;
   end
 
+  // Next marker block of a lane from a line on
+  function automatic int next_marker_line(int k, int from);
+    for (int line = from; line < lane_count[k]; line++) begin
+      logic [66:0] word;
+      word = lane_lines[k * LaneLinesMax + line];
+      if (word[66] && word[1:0] == 2'b10 && word[9:2] == 8'h4B && word[17:10] == 8'(k)) return line;
+    end
+    return lane_count[k];
+  endfunction
+
   // Control requests
   function automatic logic [31:0] make_header(logic [3:0] opcode, logic [7:0] address);
     logic [31:0] header;
@@ -944,6 +998,68 @@ module eggshell_cpr_tb;
     if (!output_seen) fail($sformatf("PHASE poll from line %0d to %0d ended before any group came out", first, last));
   endtask
 
+  // Counters in traffic, against the model's value at the read's line
+  // Each read is judged by its step since the last read of the same counter, so that a fault is reported by
+  // the check in whose lines it happened and not again by every later one.
+  task automatic counter_read(input int trigger, input logic [7:0] address, input logic [15:0] expected);
+    logic [31:0] value;
+    string       name;
+    string       fault;
+    int          step;
+    int          model_step;
+    int          since;
+    wait (int'(lane_driven[0]) >= trigger && int'(lane_driven[1]) >= trigger && int'(lane_driven[2]) >= trigger
+          && int'(lane_driven[3]) >= trigger);
+    read_register(address, value);
+    counter_reads++;
+    case (address)
+      RegRealignCount: name = "REALIGN_COUNT";
+      RegMarkerCount: name = "MARKER_COUNT";
+      default: name = $sformatf("SLIP_COUNT_%0d", address - RegSlipCount);
+    endcase
+    if (!lanes_reached(trigger) || lanes_reached(trigger + CounterReadLines))
+      fail($sformatf("%s read for line %0d answered with lane 0 at line %0d, outside the model's window", name,
+                     trigger, lane_driven[0]));
+
+    if ($isunknown(value) || value[31:16] != 16'h0)
+      fail($sformatf("%s read %h at line %0d, the model gives %0d", name, value, trigger, expected));
+    since = counter_line.exists(int'(address)) ? counter_line[int'(address)] : -1;
+    step = int'(value) - (counter_value.exists(int'(address)) ? counter_value[int'(address)] : 0);
+    model_step = int'(expected) - (counter_model.exists(int'(address)) ? counter_model[int'(address)] : 0);
+    counter_value[int'(address)] = int'(value);
+    counter_model[int'(address)] = int'(expected);
+    counter_line[int'(address)] = trigger;
+    if (step == model_step) return;
+
+    case (address)
+      RegRealignCount: fault = (step > model_step) ? "alignment was lost where the stream gives no cause"
+                                                   : "a loss of alignment that the stream causes did not happen";
+      RegMarkerCount: fault = (step > model_step) ? "marker rows were consumed that the model drops"
+                                                  : "the deskew did not align on a marker row that the model aligns on";
+      default: fault = (step > model_step) ? "slip entries were read that the lane's stream does not owe"
+                                           : "slip entries that the lane's stream owes were not read";
+    endcase
+    fail($sformatf("%s read %0d at line %0d, the model gives %0d (a step of %0d since %s, the model's %0d): %s",
+                   name, value, trigger, expected, step,
+                   (since < 0) ? "reset" : $sformatf("line %0d", since), model_step, fault));
+  endtask
+
+  // Output must resume with a start group within some lines after every lane has sent a marker row.
+  task automatic restart_check(input int trigger, input int lines);
+    longint starts_before;
+    int     last_line;
+    wait (int'(lane_driven[0]) >= trigger && int'(lane_driven[1]) >= trigger && int'(lane_driven[2]) >= trigger
+          && int'(lane_driven[3]) >= trigger);
+    starts_before = start_groups;
+    last_line = trigger + lines;
+    wait (int'(lane_driven[0]) >= last_line && int'(lane_driven[1]) >= last_line && int'(lane_driven[2]) >= last_line
+          && int'(lane_driven[3]) >= last_line);
+    restart_checks++;
+    if (start_groups == starts_before)
+      fail($sformatf("no group with the start flag within %0d lines of the marker row at line %0d, so output did not resume at that marker row",
+                     lines, trigger));
+  endtask
+
   // Mid-run resets, captures and core clock stops
   task automatic run_events();
     logic [31:0] value;
@@ -1009,6 +1125,10 @@ module eggshell_cpr_tb;
         pause_read(trigger, int'(event_list[i][31:12]), event_list[i][11:0]);
       end else if (kind == 4'd7) begin
         phase_poll(i, trigger, hold);
+      end else if (kind == 4'd8) begin
+        counter_read(trigger, hold[31:24], hold[15:0]);
+      end else if (kind == 4'd9) begin
+        restart_check(trigger, hold);
       end else begin
         fail($sformatf("event %0d has unknown kind %0d", i, kind));
       end
@@ -1103,7 +1223,9 @@ module eggshell_cpr_tb;
     end
 
     // Case files
-    folder = {"build/eco/tests/cases/", test_name, "/"};
+    // The cases stand in the same source copy as this file, whichever copy it is.
+    folder = `__FILE__;
+    folder = {folder.substr(0, folder.len() - 22), "tests/cases/", test_name, "/"};
     $readmemh({folder, "meta.hex"}, meta);
     for (int k = 0; k < 4; k++) begin
       lane_count[k] = int'(meta[1 + k]);
@@ -1221,6 +1343,10 @@ module eggshell_cpr_tb;
     end
     if (core_resets_done != reset_count)
       fail($sformatf("%0d core resets in mid-traffic, the case lists %0d", core_resets_done, reset_count));
+    if (restart_pending) fail($sformatf("no group came out after core reset %0d", restart_reset));
+    if (counter_reads + restart_checks > 0)
+      $display("%s: %0d counter reads in traffic, %0d restarts at a marker row checked", test_name, counter_reads,
+               restart_checks);
     if (pause_reads + poll_reads > 0)
       $display("%s PHASE: %0d reads in pauses, %0d polled, %0d of them nonzero; polled group from G1 + %0d to G2 + %0d",
                test_name, pause_reads, poll_reads, poll_nonzero, poll_lead_min, poll_lag_max);
