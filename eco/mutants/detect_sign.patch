diff -ruN a/rtl/cir_clamp_detect.sv b/rtl/cir_clamp_detect.sv
--- a/rtl/cir_clamp_detect.sv
+++ b/rtl/cir_clamp_detect.sv
@@ -11,6 +11,6 @@
 );
 
   // Look for a tested bit that differs from the sign
-  assign clamped = top[7] ? |(~top[6:0] & tested) : |(top[6:0] & tested);
+  assign clamped = |(top[6:0] & tested);
 
 endmodule
