deliberate test bug: q capped at 15, as in release 1.2
--- a/rtl/cpr_bps_search.sv
+++ b/rtl/cpr_bps_search.sv
@@ -221,7 +221,7 @@
     if (flat)
       est_next = best_phase;
     else if (reached[3])
-      est_next = candidate[4];
+      est_next = (quotient_high == 2'b11) ? candidate[3] : candidate[4];
     else if (reached[2])
       est_next = candidate[3];
     else if (reached[1])
