deliberate test bug: the stall gate always open, so the pipeline moves while advance is low
--- a/rtl/cpr_bps_search.sv
+++ b/rtl/cpr_bps_search.sv
@@ -47,7 +47,7 @@
 
   cpr_clock_gate u_gate (
     .clk_in      (clk),
-    .enable      (advance | rst),
+    .enable      (1'b1),
     .test_enable (scan_en),
     .clk_out     (clk_stall)
   );
