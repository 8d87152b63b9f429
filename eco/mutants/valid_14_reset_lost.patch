deliberate test bug: the stage 14 valid flag kept through reset
--- a/rtl/cpr_bps_search.sv
+++ b/rtl/cpr_bps_search.sv
@@ -60,7 +60,6 @@
   always_ff @(posedge clk_stall) begin
     if (rst) begin
       valid_13 <= 1'b0;
-      valid_14 <= 1'b0;
       valid_15 <= 1'b0;
       est_valid <= 1'b0;
     end else begin
