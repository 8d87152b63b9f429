deliberate test bug: the 3D threshold taken as 2D
--- a/rtl/cpr_bps_search.sv
+++ b/rtl/cpr_bps_search.sv
@@ -198,7 +198,7 @@
   always_comb begin
     scaled_remainder = {2'b00, remainder_15, 3'b000};
     margin[0] = scaled_remainder - {5'b0, denominator};
-    margin[1] = scaled_remainder - {4'b0, denominator, 1'b0} - {5'b0, denominator};
+    margin[1] = scaled_remainder - {4'b0, denominator, 1'b0};
     margin[2] = scaled_remainder - {3'b0, denominator, 2'b0} - {5'b0, denominator};
     margin[3] = scaled_remainder - {2'b0, denominator, 3'b0} + {5'b0, denominator};
     for (int j = 0; j < 4; j++)
