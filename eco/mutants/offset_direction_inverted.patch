deliberate test bug: the rounded offset applied in the wrong direction
--- a/rtl/cpr_bps_search.sv
+++ b/rtl/cpr_bps_search.sv
@@ -210,7 +210,7 @@
       offset[k] = OFFSET_BITS'(((4 * int'(quotient_high) + k) * HALF_STEP + 8) >> 4);
       low_up[k] = {1'b0, best_phase[OFFSET_BITS-1:0]} + {1'b0, offset[k]};
       low_down[k] = {1'b0, best_phase[OFFSET_BITS-1:0]} - {1'b0, offset[k]};
-      if (downward)
+      if (!downward)
         candidate[k] = {low_down[k][OFFSET_BITS] ? high_previous : best_phase[9:OFFSET_BITS],
                         low_down[k][OFFSET_BITS-1:0]};
       else
