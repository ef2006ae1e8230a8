diff -ru a/rtl/input_stage.sv b/rtl/input_stage.sv
--- a/rtl/input_stage.sv
+++ b/rtl/input_stage.sv
@@ -509,7 +509,7 @@
 
   always_ff @(posedge framing_clock or negedge reset_n) begin
     if (!reset_n)
-      status_input_held <= 1'b0;
+      status_input_held <= 1'b1;
     else
       status_input_held <= (band_opened ? 1'b0 : status_input_held) | input_held;
   end
