deliberate test bug: est_valid held at 1 after reset
--- a/rtl/cpr_bps_search.sv
+++ b/rtl/cpr_bps_search.sv
@@ -67,7 +67,7 @@
       valid_13 <= window_valid;
       valid_14 <= valid_13;
       valid_15 <= valid_14;
-      est_valid <= valid_15;
+      est_valid <= 1'b1;
     end
   end
 
