diff -ru a/rtl/input_stage.sv b/rtl/input_stage.sv
--- a/rtl/input_stage.sv
+++ b/rtl/input_stage.sv
@@ -348,7 +348,6 @@
   logic framing_clock;
 
   assign framing_enable = config_write_q | width_changed | bist_flush | config_error
-                        | (input_held & ~status_input_held)
                         | (slot_valid & slot_row_end)
                         | (~stall & (column_last | marker_pending
                                      | (head_valid & (head_config | head_band_start | word_end | cutting | ~plane_active))));
