diff -ruN a/tb/eggshell_cpr_tb.sv b/tb/eggshell_cpr_tb.sv
--- a/tb/eggshell_cpr_tb.sv	2026-12-22 21:50:01.026458896 +0000
+++ b/tb/eggshell_cpr_tb.sv	2026-12-22 21:57:56.921774723 +0000
@@ -1015,6 +1015,8 @@
     case (address)
       RegRealignCount: name = "REALIGN_COUNT";
       RegMarkerCount: name = "MARKER_COUNT";
+      RegErasedCount, RegErasedCount + 8'd1, RegErasedCount + 8'd2, RegErasedCount + 8'd3:
+        name = $sformatf("ERASED_COUNT_%0d", address - RegErasedCount);
       default: name = $sformatf("SLIP_COUNT_%0d", address - RegSlipCount);
     endcase
     if (!lanes_reached(trigger) || lanes_reached(trigger + CounterReadLines))
@@ -1036,6 +1038,9 @@
                                                    : "a loss of alignment that the stream causes did not happen";
       RegMarkerCount: fault = (step > model_step) ? "marker rows were consumed that the model drops"
                                                   : "the deskew did not align on a marker row that the model aligns on";
+      RegErasedCount, RegErasedCount + 8'd1, RegErasedCount + 8'd2, RegErasedCount + 8'd3:
+        fault = (step > model_step) ? "erased rows were read that the lane's stream does not give"
+                                    : "erased rows that the lane's stream gives were not read while aligned";
       default: fault = (step > model_step) ? "slip entries were read that the lane's stream does not owe"
                                            : "slip entries that the lane's stream owes were not read";
     endcase
