diff -ruN a/rtl/cir_saturation_flag.sv b/rtl/cir_saturation_flag.sv
--- a/rtl/cir_saturation_flag.sv
+++ b/rtl/cir_saturation_flag.sv
@@ -22,12 +22,14 @@
 );
 
   logic [6:0] tested;
+  logic [6:0] tested_up;
   logic [15:0] clamped;
 
   // Mark the bits above bit 15 that the shift keeps in the result
   always_comb begin
     for (int bit_index = 0; bit_index < 7; bit_index++) begin
       tested[bit_index] = (3'(bit_index) >= shift);
+      tested_up[bit_index] = (3'(bit_index) > shift);
     end
   end
 
@@ -41,7 +43,7 @@
 
     cir_clamp_detect u_sum_q (
       .top     (sum_q_top[lane]),
-      .tested  (tested),
+      .tested  ((lane == 6) ? tested_up : tested),
       .clamped (clamped[2 * lane + 1])
     );
   end
