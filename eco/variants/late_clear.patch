diff -ru a/rtl/input_stage.sv b/rtl/input_stage.sv
--- a/rtl/input_stage.sv
+++ b/rtl/input_stage.sv
@@ -90,6 +90,7 @@
   logic [4:0]  status;
   logic        input_held;
   logic        status_input_held;
+  logic        band_opened_late;
   logic        config_write_q;
   logic [31:0] config_word_q;
 
@@ -511,7 +512,14 @@
     if (!reset_n)
       status_input_held <= 1'b0;
     else
-      status_input_held <= (band_opened ? 1'b0 : status_input_held) | input_held;
+      status_input_held <= (band_opened_late ? 1'b0 : status_input_held) | input_held;
+  end
+
+  always_ff @(posedge framing_clock or negedge reset_n) begin
+    if (!reset_n)
+      band_opened_late <= 1'b0;
+    else
+      band_opened_late <= band_opened;
   end
 
   assign status_flags = {status_input_held, status};
