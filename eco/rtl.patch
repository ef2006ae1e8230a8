Release 1.1: status bits 15 to 19 clear when a band starts, and the IDCODE
version becomes 1.

--- a/rtl/input_stage.sv
+++ b/rtl/input_stage.sv
@@ -435,11 +435,17 @@
   // Status
   // ==========================================================================
 
+  // The word that opens a band clears the flags of the band before, and
+  // any flag that it raises itself is kept.
+  logic band_opened;
+
+  assign band_opened = enter & enter_plane_start & word_band;
+
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n)
       status <= 5'd0;
     else
-      status <= status | {flag_band, config_error, flag_long, flag_short, flag_in_plane};
+      status <= (band_opened ? 5'd0 : status) | {flag_band, config_error, flag_long, flag_short, flag_in_plane};
   end
 
   assign status_flags = status;
--- a/rtl/jtag_tap.sv
+++ b/rtl/jtag_tap.sv
@@ -5,7 +5,7 @@
 module jtag_tap
   import band_compressor_pkg::MACRO_COUNT;
 #(
-  parameter logic [31:0] IDCODE_VALUE = 32'h0B4C1001
+  parameter logic [31:0] IDCODE_VALUE = 32'h1B4C1001
 ) (
   input  logic                   tck,
   input  logic                   reset_n,
