deliberate test bug: the stage 15 flag reset to 1
--- a/rtl/cpr_bps_search.sv
+++ b/rtl/cpr_bps_search.sv
@@ -61,7 +61,7 @@
     if (rst) begin
       valid_13 <= 1'b0;
       valid_14 <= 1'b0;
-      valid_15 <= 1'b0;
+      valid_15 <= 1'b1;
       est_valid <= 1'b0;
     end else begin
       valid_13 <= window_valid;
