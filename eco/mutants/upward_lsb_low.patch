deliberate test bug: bit 0 of every upward estimate stuck at 0
--- a/rtl/cpr_bps_search.sv
+++ b/rtl/cpr_bps_search.sv
@@ -209,6 +209,7 @@
     for (int k = 0; k < 5; k++) begin
       offset[k] = OFFSET_BITS'(((4 * int'(quotient_high) + k) * HALF_STEP + 8) >> 4);
       low_up[k] = {1'b0, best_phase[OFFSET_BITS-1:0]} + {1'b0, offset[k]};
+      low_up[k][0] = 1'b0;
       low_down[k] = {1'b0, best_phase[OFFSET_BITS-1:0]} - {1'b0, offset[k]};
       if (downward)
         candidate[k] = {low_down[k][OFFSET_BITS] ? high_previous : best_phase[9:OFFSET_BITS],
