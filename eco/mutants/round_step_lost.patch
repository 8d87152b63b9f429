deliberate test bug: the step from 4 qh + 3 to 4 qh + 4 lost
--- a/rtl/cpr_bps_search.sv
+++ b/rtl/cpr_bps_search.sv
@@ -221,7 +221,7 @@
     if (flat)
       est_next = best_phase;
     else if (reached[3])
-      est_next = candidate[4];
+      est_next = candidate[3];
     else if (reached[2])
       est_next = candidate[3];
     else if (reached[1])
