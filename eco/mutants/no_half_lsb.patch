deliberate test bug: the + 8 of the offset left out
--- a/rtl/cpr_bps_search.sv
+++ b/rtl/cpr_bps_search.sv
@@ -207,7 +207,7 @@
     high_next = best_phase[9:OFFSET_BITS] + 1'b1;
     high_previous = best_phase[9:OFFSET_BITS] - 1'b1;
     for (int k = 0; k < 5; k++) begin
-      offset[k] = OFFSET_BITS'(((4 * int'(quotient_high) + k) * HALF_STEP + 8) >> 4);
+      offset[k] = OFFSET_BITS'(((4 * int'(quotient_high) + k) * HALF_STEP) >> 4);
       low_up[k] = {1'b0, best_phase[OFFSET_BITS-1:0]} + {1'b0, offset[k]};
       low_down[k] = {1'b0, best_phase[OFFSET_BITS-1:0]} - {1'b0, offset[k]};
       if (downward)
