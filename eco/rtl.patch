--- a/rtl/cpr_bps_search.sv
+++ b/rtl/cpr_bps_search.sv
@@ -2,10 +2,11 @@
 //
 // A tree of comparators finds the lowest test phase with the least window sum,
 // carrying the sums of its two neighbours along so that no wide select follows
-// it. The nearer neighbour sets the direction, and a four-bit restoring
-// division of the two sum differences gives the fraction of half a test-phase
-// step that is added to or taken from the best phase. Stages 13 and 14 hold
-// the argmin, stages 15 and 16 two quotient bits each, and stage 16 the estimate.
+// it. The nearer neighbour sets the direction, and the quotient of the two sum
+// differences, in sixteenths rounded to nearest, gives the fraction of half a
+// test-phase step that is added to or taken from the best phase. Stages 13 and
+// 14 hold the argmin, stage 15 two quotient bits by restoring division, and
+// stage 16 rounds the rest and holds the estimate.
 
 module cpr_bps_search #(
   parameter int TEST_PHASES = 8
@@ -169,31 +170,66 @@
     best_phase <= best_phase_next;
   end
 
-  // Stage 16 quotient bits 1 and 0 and the estimate
-  // Both estimates for the last quotient bit are formed while that bit is
-  // decided. A zero denominator means that the best sum and both neighbours
-  // are equal, where the restoring steps would give 15, so the quotient is
-  // forced to 0.
-  function automatic logic [9:0] interpolate(input logic [9:0] centre, input logic toward_lower,
-                                             input logic [3:0] quotient);
-    logic [9:0] offset;
-    offset = 10'((quotient * HALF_STEP) >> 4);
-    return toward_lower ? centre - offset : centre + offset;
-  endfunction
-
-  logic [12:0] third_trial;
-  logic [11:0] third_remainder;
-  logic        last_bit;
-  logic [3:0]  quotient_even;
-  logic [9:0]  est_next;
+  // Stage 16 rounded quotient and the estimate
+  // After two quotient bits, 16 N / D = 4 qh + 4 r / D, so the quotient rounded
+  // with ties up is 4 qh plus the number of odd eighths that 8 r reaches (D,
+  // 3D, 5D and 7D). Each comparison is one three-term sum whose sign is taken,
+  // to avoid forming the multiples of D first. At N = D the remainder equals D,
+  // qh is 3 and the count 4, which gives 16. A zero denominator means that the
+  // best sum and both neighbours are equal, and the best phase is taken as it is.
+  //
+  // The estimates for every count and both directions are formed beside the
+  // comparisons. An offset is below 2^OFFSET_BITS, so only the low bits of the
+  // best phase need an adder, and its carry or borrow picks the high bits
+  // from the best phase plus or minus one.
+  localparam int OFFSET_BITS = $clog2(HALF_STEP + 1);
+
+  logic [16:0]            scaled_remainder;
+  logic [16:0]            margin [4];
+  logic [3:0]             reached;
+  logic [9-OFFSET_BITS:0] high_next;
+  logic [9-OFFSET_BITS:0] high_previous;
+  logic [OFFSET_BITS-1:0] offset [5];
+  logic [OFFSET_BITS:0]   low_up [5];
+  logic [OFFSET_BITS:0]   low_down [5];
+  logic [9:0]             candidate [5];
+  logic [9:0]             est_next;
 
   always_comb begin
-    third_trial = {remainder_15, 1'b0} - {1'b0, denominator};
-    third_remainder = third_trial[12] ? remainder_15 << 1 : third_trial[11:0];
-    last_bit = {third_remainder, 1'b0} >= {1'b0, denominator};
-    quotient_even = flat ? 4'd0 : {quotient_high, ~third_trial[12], 1'b0};
-    est_next = (last_bit && !flat) ? interpolate(best_phase, downward, quotient_even | 4'd1)
-                                   : interpolate(best_phase, downward, quotient_even);
+    scaled_remainder = {2'b00, remainder_15, 3'b000};
+    margin[0] = scaled_remainder - {5'b0, denominator};
+    margin[1] = scaled_remainder - {4'b0, denominator, 1'b0} - {5'b0, denominator};
+    margin[2] = scaled_remainder - {3'b0, denominator, 2'b0} - {5'b0, denominator};
+    margin[3] = scaled_remainder - {2'b0, denominator, 3'b0} + {5'b0, denominator};
+    for (int j = 0; j < 4; j++)
+      reached[j] = ~margin[j][16];
+
+    high_next = best_phase[9:OFFSET_BITS] + 1'b1;
+    high_previous = best_phase[9:OFFSET_BITS] - 1'b1;
+    for (int k = 0; k < 5; k++) begin
+      offset[k] = OFFSET_BITS'(((4 * int'(quotient_high) + k) * HALF_STEP + 8) >> 4);
+      low_up[k] = {1'b0, best_phase[OFFSET_BITS-1:0]} + {1'b0, offset[k]};
+      low_down[k] = {1'b0, best_phase[OFFSET_BITS-1:0]} - {1'b0, offset[k]};
+      if (downward)
+        candidate[k] = {low_down[k][OFFSET_BITS] ? high_previous : best_phase[9:OFFSET_BITS],
+                        low_down[k][OFFSET_BITS-1:0]};
+      else
+        candidate[k] = {low_up[k][OFFSET_BITS] ? high_next : best_phase[9:OFFSET_BITS],
+                        low_up[k][OFFSET_BITS-1:0]};
+    end
+
+    if (flat)
+      est_next = best_phase;
+    else if (reached[3])
+      est_next = candidate[4];
+    else if (reached[2])
+      est_next = candidate[3];
+    else if (reached[1])
+      est_next = candidate[2];
+    else if (reached[0])
+      est_next = candidate[1];
+    else
+      est_next = candidate[0];
   end
 
   always_ff @(posedge clk_stall) begin
