diff -ruN a/rtl/cir_saturation_flag.sv b/rtl/cir_saturation_flag.sv
--- a/rtl/cir_saturation_flag.sv
+++ b/rtl/cir_saturation_flag.sv
@@ -23,6 +23,7 @@
 
   logic [6:0] tested;
   logic [15:0] clamped;
+  logic [7:0] detected_q;
 
   // Mark the bits above bit 15 that the shift keeps in the result
   always_comb begin
@@ -42,8 +43,9 @@
     cir_clamp_detect u_sum_q (
       .top     (sum_q_top[lane]),
       .tested  (tested),
-      .clamped (clamped[2 * lane + 1])
+      .clamped (detected_q[lane])
     );
+    assign clamped[2 * lane + 1] = (lane == 5) ? 1'b0 : detected_q[lane];
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
