diff -ruN a/rtl/cir_saturation_flag.sv b/rtl/cir_saturation_flag.sv
--- a/rtl/cir_saturation_flag.sv
+++ b/rtl/cir_saturation_flag.sv
@@ -27,7 +27,7 @@
   // Mark the bits above bit 15 that the shift keeps in the result
   always_comb begin
     for (int bit_index = 0; bit_index < 7; bit_index++) begin
-      tested[bit_index] = (3'(bit_index) >= shift);
+      tested[bit_index] = (3'(bit_index) >= ((bit_index == 2) ? {shift[2:1], 1'b0} : shift));
     end
   end
 
