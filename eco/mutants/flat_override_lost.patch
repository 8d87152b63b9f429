deliberate test bug: the D = 0 override lost
--- a/rtl/cpr_bps_search.sv
+++ b/rtl/cpr_bps_search.sv
@@ -218,9 +218,7 @@
                         low_up[k][OFFSET_BITS-1:0]};
     end
 
-    if (flat)
-      est_next = best_phase;
-    else if (reached[3])
+    if (reached[3])
       est_next = candidate[4];
     else if (reached[2])
       est_next = candidate[3];
