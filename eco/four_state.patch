--- a/tb/four_state_tb.sv
+++ b/tb/four_state_tb.sv
@@ -15,7 +15,7 @@
   localparam int          READY_LIMIT    = 640;
   localparam int          STALL_LIMIT    = 6000;
   localparam int          ERROR_LIMIT    = 20;
-  localparam logic [31:0] IDCODE_VALUE   = 32'h1B4C1001;
+  localparam logic [31:0] IDCODE_VALUE   = 32'h2B4C1001;
   localparam logic [3:0]  IR_STATUS      = 4'b0011;
 
   // ==========================================================================
