deliberate test bug: the remainder scaled by 4 instead of 8
--- a/rtl/cpr_bps_search.sv
+++ b/rtl/cpr_bps_search.sv
@@ -196,7 +196,7 @@
   logic [9:0]             est_next;
 
   always_comb begin
-    scaled_remainder = {2'b00, remainder_15, 3'b000};
+    scaled_remainder = {3'b000, remainder_15, 2'b00};
     margin[0] = scaled_remainder - {5'b0, denominator};
     margin[1] = scaled_remainder - {4'b0, denominator, 1'b0} - {5'b0, denominator};
     margin[2] = scaled_remainder - {3'b0, denominator, 2'b0} - {5'b0, denominator};
