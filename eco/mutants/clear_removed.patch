diff -ruN a/rtl/cir_saturation_flag.sv b/rtl/cir_saturation_flag.sv
--- a/rtl/cir_saturation_flag.sv
+++ b/rtl/cir_saturation_flag.sv
@@ -49,8 +49,6 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       saturated <= 1'b0;
-    end else if (clear) begin
-      saturated <= 1'b0;
     end else if (write && (clamped != 16'd0)) begin
       saturated <= 1'b1;
     end
