deliberate test bug: the stage 13 flag held at 1
--- a/rtl/cpr_bps_search.sv
+++ b/rtl/cpr_bps_search.sv
@@ -64,7 +64,7 @@
       valid_15 <= 1'b0;
       est_valid <= 1'b0;
     end else begin
-      valid_13 <= window_valid;
+      valid_13 <= 1'b1;
       valid_14 <= valid_13;
       valid_15 <= valid_14;
       est_valid <= valid_15;
