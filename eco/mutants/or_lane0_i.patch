diff -ruN a/rtl/cir_saturation_flag.sv b/rtl/cir_saturation_flag.sv
--- a/rtl/cir_saturation_flag.sv
+++ b/rtl/cir_saturation_flag.sv
@@ -51,7 +51,7 @@
       saturated <= 1'b0;
     end else if (clear) begin
       saturated <= 1'b0;
-    end else if (write && (clamped != 16'd0)) begin
+    end else if (write && (clamped[15:1] != 15'd0)) begin
       saturated <= 1'b1;
     end
   end
