deliberate test bug: ties of 32 N / D rounded down instead of up
--- a/rtl/cpr_bps_search.sv
+++ b/rtl/cpr_bps_search.sv
@@ -202,7 +202,7 @@
     margin[2] = scaled_remainder - {3'b0, denominator, 2'b0} - {5'b0, denominator};
     margin[3] = scaled_remainder - {2'b0, denominator, 3'b0} + {5'b0, denominator};
     for (int j = 0; j < 4; j++)
-      reached[j] = ~margin[j][16];
+      reached[j] = ~margin[j][16] && margin[j] != 17'd0;
 
     high_next = best_phase[9:OFFSET_BITS] + 1'b1;
     high_previous = best_phase[9:OFFSET_BITS] - 1'b1;
