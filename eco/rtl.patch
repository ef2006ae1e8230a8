diff -ru a/rtl/band_compressor.sv b/rtl/band_compressor.sv
--- a/rtl/band_compressor.sv
+++ b/rtl/band_compressor.sv
@@ -200,7 +200,7 @@
   logic                            heads_clearing;
   logic                            plane_open;
   logic                            drain_done;
-  logic [4:0]                      status_flags;
+  logic [5:0]                      status_flags;
 
   // Activity
   logic                            input_active;
diff -ru a/rtl/input_stage.sv b/rtl/input_stage.sv
--- a/rtl/input_stage.sv
+++ b/rtl/input_stage.sv
@@ -31,7 +31,7 @@
   input  logic        drain_done,
   input  logic [5:0]  queue_free,
   output logic        plane_open,
-  output logic [4:0]  status_flags,
+  output logic [5:0]  status_flags,
   output logic        active,
 
   // Slot bus
@@ -88,6 +88,8 @@
   logic [15:0] row_valid;
   logic [15:0] row_valid_next;
   logic [4:0]  status;
+  logic        input_held;
+  logic        status_input_held;
   logic        config_write_q;
   logic [31:0] config_word_q;
 
@@ -346,6 +348,7 @@
   logic framing_clock;
 
   assign framing_enable = config_write_q | width_changed | bist_flush | config_error
+                        | (input_held & ~status_input_held)
                         | (slot_valid & slot_row_end)
                         | (~stall & (column_last | marker_pending
                                      | (head_valid & (head_config | head_band_start | word_end | cutting | ~plane_active))));
@@ -500,7 +503,18 @@
       status <= (band_opened ? 5'd0 : status) | {flag_band, config_error, flag_long, flag_short, flag_in_plane};
   end
 
-  assign status_flags = status;
+  // A pixel word offered and not taken. The flag sits on the framing gate,
+  // whose enable takes the set term while the flag is clear.
+  assign input_held = pix_valid & ~pix_config & ~pix_ready;
+
+  always_ff @(posedge framing_clock or negedge reset_n) begin
+    if (!reset_n)
+      status_input_held <= 1'b0;
+    else
+      status_input_held <= (band_opened ? 1'b0 : status_input_held) | input_held;
+  end
+
+  assign status_flags = {status_input_held, status};
   assign plane_open   = plane_active | padding | marker_pending;
   assign active       = head_valid | slot_valid | padding | marker_pending | config_write_q;
 
diff -ru a/rtl/jtag_tap.sv b/rtl/jtag_tap.sv
--- a/rtl/jtag_tap.sv
+++ b/rtl/jtag_tap.sv
@@ -5,7 +5,7 @@
 module jtag_tap
   import band_compressor_pkg::MACRO_COUNT;
 #(
-  parameter logic [31:0] IDCODE_VALUE = 32'h1B4C1001
+  parameter logic [31:0] IDCODE_VALUE = 32'h2B4C1001
 ) (
   input  logic                   tck,
   input  logic                   reset_n,
@@ -18,7 +18,7 @@
   input  logic                   bist_done,
   input  logic                   bist_fail,
   input  logic [MACRO_COUNT-1:0] bist_macro_fail,
-  input  logic [4:0]             status_flags
+  input  logic [5:0]             status_flags
 );
 
   // ------------------------------------------------------------------------
@@ -88,7 +88,7 @@
   logic                   done_sync;
   logic                   fail_sync;
   logic [MACRO_COUNT-1:0] macro_fail_sync;
-  logic [4:0]             flags_sync;
+  logic [5:0]             flags_sync;
 
   sync_cell u_done_sync (
     .clock    (tck),
@@ -113,7 +113,7 @@
     );
   end
 
-  for (genvar flag = 0; flag < 5; flag++) begin : g_flag_sync
+  for (genvar flag = 0; flag < 6; flag++) begin : g_flag_sync
     sync_cell u_sync (
       .clock    (tck),
       .reset_n  (reset_n),
@@ -126,7 +126,7 @@
   // marks them as stable.
   logic [31:0] status;
 
-  assign status = {12'd0,
+  assign status = {11'd0,
                    flags_sync,
                    macro_fail_sync & {MACRO_COUNT{done_sync}},
                    fail_sync & done_sync,
