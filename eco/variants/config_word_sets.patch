diff -ru a/rtl/input_stage.sv b/rtl/input_stage.sv
--- a/rtl/input_stage.sv
+++ b/rtl/input_stage.sv
@@ -505,7 +505,7 @@
 
   // A pixel word offered and not taken. The flag sits on the framing gate,
   // whose enable takes the set term while the flag is clear.
-  assign input_held = pix_valid & ~pix_config & ~pix_ready;
+  assign input_held = pix_valid & ~pix_ready;
 
   always_ff @(posedge framing_clock or negedge reset_n) begin
     if (!reset_n)
