diff -ru a/rtl/jtag_tap.sv b/rtl/jtag_tap.sv
--- a/rtl/jtag_tap.sv
+++ b/rtl/jtag_tap.sv
@@ -126,8 +126,8 @@
   // marks them as stable.
   logic [31:0] status;
 
-  assign status = {11'd0,
-                   flags_sync,
+  assign status = {10'd0, flags_sync[5], 1'b0,
+                   flags_sync[4:0],
                    macro_fail_sync & {MACRO_COUNT{done_sync}},
                    fail_sync & done_sync,
                    done_sync};
