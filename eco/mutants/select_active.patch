diff -ruN a/rtl/cir_correlator.sv b/rtl/cir_correlator.sv
--- a/rtl/cir_correlator.sv
+++ b/rtl/cir_correlator.sv
@@ -325,7 +325,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .clear     (frame_start),
-    .write     (select_write),
+    .write     (select_active),
     .shift     (select_shift),
     .sum_i_top (select_top_i),
     .sum_q_top (select_top_q),
