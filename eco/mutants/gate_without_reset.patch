deliberate test bug: the stall gate opened by advance alone, so a reset without traffic clears nothing
--- a/rtl/cpr_bps_search.sv
+++ b/rtl/cpr_bps_search.sv
@@ -47,7 +47,7 @@
 
   cpr_clock_gate u_gate (
     .clk_in      (clk),
-    .enable      (advance | rst),
+    .enable      (advance),
     .test_enable (scan_en),
     .clk_out     (clk_stall)
   );
