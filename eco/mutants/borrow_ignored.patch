deliberate test bug: the borrow of the low offset bits dropped going down, which also loses the wrap below 0
--- a/rtl/cpr_bps_search.sv
+++ b/rtl/cpr_bps_search.sv
@@ -211,7 +211,7 @@
       low_up[k] = {1'b0, best_phase[OFFSET_BITS-1:0]} + {1'b0, offset[k]};
       low_down[k] = {1'b0, best_phase[OFFSET_BITS-1:0]} - {1'b0, offset[k]};
       if (downward)
-        candidate[k] = {low_down[k][OFFSET_BITS] ? high_previous : best_phase[9:OFFSET_BITS],
+        candidate[k] = {best_phase[9:OFFSET_BITS],
                         low_down[k][OFFSET_BITS-1:0]};
       else
         candidate[k] = {low_up[k][OFFSET_BITS] ? high_next : best_phase[9:OFFSET_BITS],
