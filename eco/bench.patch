Release 1.1 testbench: IDCODE version 1, status prediction cleared by each
band start, and a directed sequence of the band status rule at the end of
the tap run.

--- a/tb/band_compressor_tb.sv
+++ b/tb/band_compressor_tb.sv
@@ -24,8 +24,11 @@
   localparam int          SCAN_CHAINS       = 8;
   localparam int          SCAN_MAX_LENGTH   = 2048;
   localparam int          SCAN_WINDOW       = 64;
-  localparam logic [31:0] IDCODE_VALUE      = 32'h0B4C1001;
+  localparam logic [31:0] IDCODE_VALUE      = 32'h1B4C1001;
   localparam int          CODE_SYMBOLS      = 32;
+  localparam int          BAND_WIDTH        = 4;
+  localparam logic [15:0] RUN_CODE          = 16'h0053;
+  localparam int          RUN_CODE_BITS     = 7;
   localparam logic [20:0] SHIFT_VALUES [3]  = '{21'd511, 21'd512, 21'h1F_FFFF};
 
   localparam logic [3:0]  IR_IDCODE         = 4'b0001;
@@ -242,6 +245,15 @@
       join_word(input_words[i]);
   endtask
 
+  task automatic join_output(input logic [32:0] entry);
+    if (joined_outputs >= CASE_DEPTH - 1) begin
+      fail("joined output is longer than the case arrays");
+      return;
+    end
+    joined_outputs++;
+    joined_output[joined_outputs] = entry;
+  endtask
+
   task automatic join_outputs();
     if (joined_outputs + output_count >= CASE_DEPTH) begin
       fail("joined output is longer than the case arrays");
@@ -789,11 +801,17 @@
         continue;
       end
 
-      // Pixel words
-      if (!plane_open)
+      // Pixel words. A word that opens a plane with pix_band_start clears
+      // the flags of the words before it, but not its own short row.
+      if (!plane_open) begin
         plane_open = 1'b1;
-      else if (entry[34])
+        if (entry[34]) begin
+          flags       = '0;
+          status_mask = 5'b11111;
+        end
+      end else if (entry[34]) begin
         flags[4] = 1'b1;
+      end
       if (entry[32] || entry[33]) begin
         if (column < width - 1)
           flags[1] = 1'b1;
@@ -1258,7 +1276,7 @@
     if (value[1] !== 1'b1)
       fail($sformatf("BIST_CTRL is not one bit long: %03b", value[2:0]));
 
-    // Sticky bits after the mixed case
+    // Status bits after the mixed case
     run_case("mixed", 0);
     flags = predicted_status();
     read_status(status);
@@ -1278,6 +1296,95 @@
       fail($sformatf("STATUS %08h after rst_n", status));
     tap_select(IR_IDCODE);
     check_idcode("after rst_n");
+
+    // Bits 19:15 cleared by each band start
+    check_band_status();
+  endtask
+
+  // ==========================================================================
+  // Status of each band
+  // ==========================================================================
+
+  // The band words are all white, so every row gives one white run of
+  // BAND_WIDTH words. The first packet sets the length code of that run.
+  logic [31:0] packed_word  = '0;
+  int          packed_count = 0;
+
+  task automatic pack_bits(input logic [31:0] value, input int count);
+    for (int i = count - 1; i >= 0; i--) begin
+      if (packed_count == 32) begin
+        join_output({1'b0, packed_word});
+        packed_count = 0;
+      end
+      packed_word = {packed_word[30:0], value[i]};
+      packed_count++;
+    end
+  endtask
+
+  // A row of white words, short or long when words differs from BAND_WIDTH,
+  // with pix_band_start on band_column (none if negative)
+  task automatic join_white_row(input int words, input int band_column, input logic plane_end);
+    logic last;
+    for (int column = 0; column < words; column++) begin
+      last = column == words - 1;
+      join_word({1'b0, column == band_column, last, plane_end && last, 32'h0000_0000});
+    end
+    pack_bits(32'b110, 3);
+    pack_bits(32'(RUN_CODE), RUN_CODE_BITS);
+    if (plane_end) begin
+      pack_bits(32'b1111, 4);
+      join_output({1'b1, packed_word << (32 - packed_count)});
+      packed_count = 0;
+    end
+  endtask
+
+  // Plays the joined words and checks the whole STATUS word after them
+  task automatic play_band_words(input string name, input logic [4:0] flags);
+    logic [31:0] status;
+    start_joined(name);
+    play_case(0, 0);
+    wait_output_done();
+    read_status(status);
+    $display("NOTE %s: STATUS %08h, expected bits 19:15 %05b", name, status, flags);
+    if (status !== {12'h000, flags, 15'h0000})
+      fail($sformatf("%s: STATUS %08h, expected %08h", name, status, {12'h000, flags, 15'h0000}));
+    joined_inputs  = 0;
+    joined_outputs = 0;
+  endtask
+
+  task automatic check_band_status();
+    joined_inputs  = 0;
+    joined_outputs = 0;
+
+    // Every flag in one band, the last from a packet after its plane
+    join_word(config_entry(4'd0, 7'd0, 21'(BAND_WIDTH), 1'b0));
+    join_word(config_entry(4'd1, 7'(BAND_WIDTH - 1), {5'(RUN_CODE_BITS), RUN_CODE}, 1'b1));
+    join_white_row(BAND_WIDTH, 0, 1'b0);
+    join_word(config_entry(4'd0, 7'd1, 21'd2, 1'b1));
+    join_white_row(1, -1, 1'b0);
+    join_white_row(BAND_WIDTH + 1, -1, 1'b0);
+    join_white_row(BAND_WIDTH, 1, 1'b1);
+    join_word(config_entry(4'd0, 7'd1, 21'd0, 1'b1));
+    play_band_words("band with every flag", 5'b11111);
+
+    // Band start on a short row keeps its own flag
+    join_white_row(1, 0, 1'b0);
+    join_white_row(BAND_WIDTH, -1, 1'b1);
+    play_band_words("band start on a short row", 5'b00010);
+
+    // Error between planes, cleared by the next band start
+    join_word(config_entry(4'd0, 7'd2, 21'd5, 1'b0));
+    join_word(config_entry(4'd0, 7'd1, 21'd16, 1'b1));
+    play_band_words("error before a band", 5'b01010);
+    join_white_row(BAND_WIDTH, 0, 1'b0);
+    join_white_row(2, -1, 1'b0);
+    join_white_row(BAND_WIDTH, 0, 1'b1);
+    play_band_words("band start inside a plane", 5'b10010);
+
+    // A plane that continues the band clears nothing
+    join_word(config_entry(4'd3, 7'd0, 21'd0, 1'b1));
+    join_white_row(BAND_WIDTH, -1, 1'b1);
+    play_band_words("plane without band start", 5'b11010);
   endtask
 
   // The clocks change only while both resets are asserted, so a glitch at
