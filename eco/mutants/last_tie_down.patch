deliberate test bug: only the tie at 31/32 rounded down, so N = D alone reaches 16
--- a/rtl/cpr_bps_search.sv
+++ b/rtl/cpr_bps_search.sv
@@ -200,7 +200,7 @@
     margin[0] = scaled_remainder - {5'b0, denominator};
     margin[1] = scaled_remainder - {4'b0, denominator, 1'b0} - {5'b0, denominator};
     margin[2] = scaled_remainder - {3'b0, denominator, 2'b0} - {5'b0, denominator};
-    margin[3] = scaled_remainder - {2'b0, denominator, 3'b0} + {5'b0, denominator};
+    margin[3] = scaled_remainder - {2'b0, denominator, 3'b0} + {5'b0, denominator} - 17'd1;
     for (int j = 0; j < 4; j++)
       reached[j] = ~margin[j][16];
 
