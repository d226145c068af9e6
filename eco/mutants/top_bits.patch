diff -ruN a/rtl/cir_correlator.sv b/rtl/cir_correlator.sv
--- a/rtl/cir_correlator.sv
+++ b/rtl/cir_correlator.sv
@@ -317,8 +317,8 @@
   // Flag a clamp of any lag that the sweep writes, for the status word. The
   // flag reads the top bits of the selected sums, which the saturation reads.
   for (genvar lane = 0; lane < 8; lane++) begin : g_top
-    assign select_top_i[lane] = select_sum_i[lane][22:15];
-    assign select_top_q[lane] = select_sum_q[lane][22:15];
+    assign select_top_i[lane] = select_sum_i[lane][21:14];
+    assign select_top_q[lane] = select_sum_q[lane][21:14];
   end
 
   cir_saturation_flag u_saturation (
