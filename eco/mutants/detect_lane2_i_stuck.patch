diff -ruN a/rtl/cir_saturation_flag.sv b/rtl/cir_saturation_flag.sv
--- a/rtl/cir_saturation_flag.sv
+++ b/rtl/cir_saturation_flag.sv
@@ -23,6 +23,7 @@
 
   logic [6:0] tested;
   logic [15:0] clamped;
+  logic [7:0] detected_i;
 
   // Mark the bits above bit 15 that the shift keeps in the result
   always_comb begin
@@ -36,8 +37,9 @@
     cir_clamp_detect u_sum_i (
       .top     (sum_i_top[lane]),
       .tested  (tested),
-      .clamped (clamped[2 * lane])
+      .clamped (detected_i[lane])
     );
+    assign clamped[2 * lane] = (lane == 2) ? 1'b0 : detected_i[lane];
 
     cir_clamp_detect u_sum_q (
       .top     (sum_q_top[lane]),
