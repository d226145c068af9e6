diff -ruN a/rtl/cir_saturation_flag.sv b/rtl/cir_saturation_flag.sv
--- a/rtl/cir_saturation_flag.sv
+++ b/rtl/cir_saturation_flag.sv
@@ -22,12 +22,14 @@
 );
 
   logic [6:0] tested;
+  logic [6:0] tested_even;
   logic [15:0] clamped;
 
   // Mark the bits above bit 15 that the shift keeps in the result
   always_comb begin
     for (int bit_index = 0; bit_index < 7; bit_index++) begin
       tested[bit_index] = (3'(bit_index) >= shift);
+      tested_even[bit_index] = (3'(bit_index) >= {shift[2:1], 1'b0});
     end
   end
 
@@ -35,7 +37,7 @@
   for (genvar lane = 0; lane < 8; lane++) begin : g_detect
     cir_clamp_detect u_sum_i (
       .top     (sum_i_top[lane]),
-      .tested  (tested),
+      .tested  ((lane == 0) ? tested_even : tested),
       .clamped (clamped[2 * lane])
     );
 
