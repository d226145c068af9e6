diff -ruN a/rtl/nakara_cir.sv b/rtl/nakara_cir.sv
--- a/rtl/nakara_cir.sv
+++ b/rtl/nakara_cir.sv
@@ -356,7 +356,7 @@
     status_word[161] = dropped_frame;
     status_word[162] = load_refused;
     status_word[163] = res_done;
-    status_word[164] = res_done && results_saturated;
+    status_word[164] = results_saturated;
   end
 
   // result port
