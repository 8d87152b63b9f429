deliberate test bug: the carry of the low offset bits dropped going up
--- a/rtl/cpr_bps_search.sv
+++ b/rtl/cpr_bps_search.sv
@@ -214,7 +214,7 @@
         candidate[k] = {low_down[k][OFFSET_BITS] ? high_previous : best_phase[9:OFFSET_BITS],
                         low_down[k][OFFSET_BITS-1:0]};
       else
-        candidate[k] = {low_up[k][OFFSET_BITS] ? high_next : best_phase[9:OFFSET_BITS],
+        candidate[k] = {best_phase[9:OFFSET_BITS],
                         low_up[k][OFFSET_BITS-1:0]};
     end
 
