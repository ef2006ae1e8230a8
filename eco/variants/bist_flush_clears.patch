diff -ru a/rtl/input_stage.sv b/rtl/input_stage.sv
--- a/rtl/input_stage.sv
+++ b/rtl/input_stage.sv
@@ -511,7 +511,7 @@
     if (!reset_n)
       status_input_held <= 1'b0;
     else
-      status_input_held <= (band_opened ? 1'b0 : status_input_held) | input_held;
+      status_input_held <= (band_opened | bist_flush ? 1'b0 : status_input_held) | input_held;
   end
 
   assign status_flags = {status_input_held, status};
