--- a/tb/band_compressor_tb.sv
+++ b/tb/band_compressor_tb.sv
@@ -24,12 +24,20 @@
   localparam int          SCAN_CHAINS       = 8;
   localparam int          SCAN_MAX_LENGTH   = 2048;
   localparam int          SCAN_WINDOW       = 64;
-  localparam logic [31:0] IDCODE_VALUE      = 32'h1B4C1001;
+  localparam logic [31:0] IDCODE_VALUE      = 32'h2B4C1001;
   localparam int          CODE_SYMBOLS      = 32;
   localparam int          BAND_WIDTH        = 4;
   localparam logic [15:0] RUN_CODE          = 16'h0053;
   localparam int          RUN_CODE_BITS     = 7;
   localparam logic [20:0] SHIFT_VALUES [3]  = '{21'd511, 21'd512, 21'h1F_FFFF};
+  localparam int          HOLD_SETTLE       = 20;
+  localparam int          HOLD_LIMIT        = 12000;
+  localparam int          DRAIN_CYCLES      = 8;
+  localparam int          BLOCK_CYCLES      = 60;
+  localparam int          BLOCK_PLANES      = 64;
+  localparam int          WINDOW_STEPS      = 24;
+  localparam real         WINDOW_STEP_NS    = 13.0;
+  localparam real         EDGE_MARGIN_NS    = 2.0;
 
   localparam logic [3:0]  IR_IDCODE         = 4'b0001;
   localparam logic [3:0]  IR_BIST_CTRL      = 4'b0010;
@@ -276,6 +284,158 @@
   endtask
 
   // ==========================================================================
+  // Input hold prediction
+  // ==========================================================================
+
+  // STATUS bit 20 as the pixel port shows it. The band-start word that opens
+  // a plane clears the bit in the cycle in which the input stage takes it.
+  // That is the cycle after the handshake when the previous plane has left
+  // the output port and no word was taken in the DRAIN_CYCLES before, so the
+  // input buffer is empty. Otherwise it lies somewhere up to the handshake
+  // of the second word after the band start, because the port does not show
+  // how full the buffer is, and a hold in that span leaves the bit unknown.
+  logic    held_bit        = 1'b0;
+  logic    held_known      = 1'b1;
+  longint  clear_cycle     = 0;
+  longint  last_take_cycle = 0;
+  logic    band_pending    = 1'b0;
+  logic    band_hold       = 1'b0;
+  int      band_words      = 0;
+  logic    band_drained    = 1'b0;
+  realtime band_take_ns    = 0.0;
+  int      release_edges   = 0;
+  int      pixel_holds     = 0;
+  int      config_holds    = 0;
+  realtime hold_first_ns   = 0.0;
+
+  // Framing seen at the port
+  int      frame_width     = 256;
+  logic    frame_open      = 1'b0;
+  logic    frame_cutting   = 1'b0;
+  int      frame_column    = 0;
+  int      planes_in       = 0;
+  int      planes_out      = 0;
+
+  task clear_hold_prediction();
+    held_bit       = 1'b0;
+    held_known     = 1'b1;
+    clear_cycle    = 0;
+    band_pending   = 1'b0;
+    band_hold      = 1'b0;
+    release_edges  = 0;
+    frame_width    = 256;
+    frame_open     = 1'b0;
+    frame_cutting  = 1'b0;
+    frame_column   = 0;
+    planes_in      = 0;
+    planes_out     = 0;
+  endtask
+
+  // Returns whether the word taken opens a plane with pix_band_start
+  task frame_word(input logic [35:0] entry, output logic opens_band);
+    logic end_of_row;
+    opens_band = 1'b0;
+    end_of_row = entry[33] | entry[32];
+
+    // Configuration words apply only between planes
+    if (entry[35]) begin
+      if (!frame_open && entry[31:28] == 4'd0 && entry[27:21] == 7'd0
+          && entry[20:0] >= 1 && entry[20:0] <= 256)
+        frame_width = int'(entry[20:0]);
+      return;
+    end
+
+    // Words dropped from a long row
+    if (frame_cutting) begin
+      if (end_of_row) begin
+        frame_cutting = 1'b0;
+        frame_column  = 0;
+      end
+    end else begin
+      opens_band = !frame_open && entry[34];
+      frame_open = 1'b1;
+      if (end_of_row) begin
+        frame_column = 0;
+      end else if (frame_column >= frame_width - 1) begin
+        frame_cutting = 1'b1;
+        frame_column  = 0;
+      end else begin
+        frame_column++;
+      end
+    end
+    if (entry[32] && !frame_cutting) begin
+      frame_open = 1'b0;
+      planes_in++;
+    end
+  endtask
+
+  task watch_input_edge();
+    logic hold;
+    logic opens_band;
+    int   planes_before;
+    if (release_edges < 4)
+      release_edges++;
+
+    // Holds. The core leaves reset on the second edge after rst_n, or on the
+    // third after a release close to an edge, and a hold sets nothing up to it.
+    hold = pix_valid === 1'b1 && pix_config === 1'b0 && pix_ready === 1'b0;
+    if (pix_valid === 1'b1 && pix_config === 1'b1 && pix_ready === 1'b0)
+      config_holds++;
+    if (hold) begin
+      if (pixel_holds == 0)
+        hold_first_ns = $realtime;
+      pixel_holds++;
+      if (band_pending) begin
+        band_hold = 1'b1;
+      end else if (cycle < clear_cycle || release_edges <= 2) begin
+        // cleared by the band start still in the input buffer, or in reset
+      end else if (release_edges == 3) begin
+        held_known = held_known && held_bit;
+        held_bit   = 1'b1;
+      end else begin
+        held_bit   = 1'b1;
+        held_known = 1'b1;
+      end
+    end
+
+    // Words taken
+    if (pix_valid === 1'b1 && pix_ready === 1'b1) begin
+      planes_before = planes_in;
+      frame_word({pix_config, pix_band_start, pix_row_end, pix_plane_end, pix_data}, opens_band);
+      if (opens_band) begin
+        band_take_ns = $realtime;
+        band_drained = planes_before == planes_out && cycle - last_take_cycle >= DRAIN_CYCLES;
+        band_pending = !band_drained;
+        band_hold    = 1'b0;
+        band_words   = 0;
+        held_bit     = 1'b0;
+        held_known   = 1'b1;
+        clear_cycle  = cycle + 1;
+      end else if (band_pending) begin
+        band_words++;
+        if (band_words == 2) begin
+          band_pending = 1'b0;
+          held_bit     = band_hold;
+          held_known   = !band_hold;
+        end
+      end
+      last_take_cycle = cycle;
+    end
+  endtask
+
+  // Bit 20 once the last band-start word has left the input buffer, which
+  // holds by the time its plane's output has arrived
+  task automatic predicted_held(output logic value, output logic known);
+    if (band_pending) begin
+      value = band_hold;
+      known = !band_hold;
+    end else begin
+      value = held_bit;
+      known = held_known;
+    end
+  endtask
+
+  // ==========================================================================
   // Core port monitor
   // ==========================================================================
 
@@ -299,7 +459,9 @@
         held_valid      = 1'b0;
         core_ready_seen = 1'b0;
         release_cycles  = 0;
+        clear_hold_prediction();
       end else begin
+        watch_input_edge();
 
         // Known levels
         if ($isunknown(pix_ready))
@@ -339,6 +501,8 @@
         // Output words against the case
         if (cmp_tvalid === 1'b1 && cmp_tready === 1'b1) begin
           last_output_cycle = cycle;
+          if (cmp_tlast === 1'b1)
+            planes_out++;
           if (!expect_active)
             fail($sformatf("unexpected output word %09h", {cmp_tlast, cmp_tdata}));
           else if (output_index >= output_count)
@@ -368,6 +532,7 @@
     held_valid      = 1'b0;
     core_ready_seen = 1'b0;
     release_cycles  = 0;
+    clear_hold_prediction();
   end
 
   // Outputs move only on clock edges, so a change between edges shows a
@@ -735,6 +900,21 @@
       fail($sformatf("BIST result: STATUS %08h, expected done without fail", status));
   endtask
 
+  // Bit 20 against the holds seen at the pixel port, and the reserved bits
+  task automatic check_held_bit(input string where, input logic [31:0] status);
+    logic  value;
+    logic  known;
+    string predicted;
+    predicted_held(value, known);
+    predicted = !known ? "either" : value ? "1" : "0";
+    $display("NOTE %s: STATUS bit 20 %b, predicted %s", where, status[20], predicted);
+    if (known && status[20] !== value)
+      fail($sformatf("%s: STATUS bit 20 (INPUT_HELD) is %b, the holds at the pixel port give %b",
+                     where, status[20], value));
+    if (status[31:21] !== '0)
+      fail($sformatf("%s: STATUS %08h has reserved bits 31:21 set", where, status));
+  endtask
+
   // ==========================================================================
   // Status prediction
   // ==========================================================================
@@ -939,6 +1119,7 @@
     if ((status[19:15] & status_mask) !== (flags & status_mask))
       fail($sformatf("case %s: STATUS bits 19:15 are %05b, expected %05b",
                      case_name, status[19:15], flags));
+    check_held_bit($sformatf("case %s", case_name), status);
   endtask
 
   task automatic test_stalls();
@@ -1096,7 +1277,7 @@
   // The TAP reset is released through a synchronizer, and IEEE 1149.1 asks
   // for TMS high while TRST* rises, so the access starts with three cycles
   // in Test-Logic-Reset.
-  task automatic tap_reset_then_idcode();
+  task automatic pulse_tap_reset();
     logic unused;
     @(posedge tck);
     #10.0;
@@ -1107,6 +1288,10 @@
     trst_n = 1'b1;
     repeat (3) tap_step(1'b1, 1'b0, unused);
     tap_step(1'b0, 1'b0, unused);
+  endtask
+
+  task automatic tap_reset_then_idcode();
+    pulse_tap_reset();
     check_idcode("in the first cycles after trst_n");
   endtask
 
@@ -1283,8 +1468,9 @@
     $display("NOTE STATUS %08h, predicted bits 19:15 %05b, checked %05b", status, flags, status_mask);
     if ((status[19:15] & status_mask) !== (flags & status_mask))
       fail($sformatf("STATUS bits 19:15 are %05b, expected %05b", status[19:15], flags));
-    if (status[14:0] !== '0 || status[31:20] !== '0)
+    if (status[14:0] !== '0 || status[31:21] !== '0)
       fail($sformatf("STATUS %08h has BIST or reserved bits set", status));
+    check_held_bit("case mixed", status);
     read_status(status);
     if ((status[19:15] & status_mask) !== (flags & status_mask))
       fail("STATUS bits 19:15 did not hold on a second read");
@@ -1321,6 +1507,12 @@
     end
   endtask
 
+  // WIDTH and the length code of a row's white run
+  task automatic join_band_packet();
+    join_word(config_entry(4'd0, 7'd0, 21'(BAND_WIDTH), 1'b0));
+    join_word(config_entry(4'd1, 7'(BAND_WIDTH - 1), {5'(RUN_CODE_BITS), RUN_CODE}, 1'b1));
+  endtask
+
   // A row of white words, short or long when words differs from BAND_WIDTH,
   // with pix_band_start on band_column (none if negative)
   task automatic join_white_row(input int words, input int band_column, input logic plane_end);
@@ -1341,13 +1533,21 @@
   // Plays the joined words and checks the whole STATUS word after them
   task automatic play_band_words(input string name, input logic [4:0] flags);
     logic [31:0] status;
+    logic [31:0] expected;
+    logic [31:0] checked;
+    logic        held;
+    logic        known;
     start_joined(name);
     play_case(0, 0);
     wait_output_done();
     read_status(status);
-    $display("NOTE %s: STATUS %08h, expected bits 19:15 %05b", name, status, flags);
-    if (status !== {12'h000, flags, 15'h0000})
-      fail($sformatf("%s: STATUS %08h, expected %08h", name, status, {12'h000, flags, 15'h0000}));
+    predicted_held(held, known);
+    expected = {11'h000, held, flags, 15'h0000};
+    checked  = known ? 32'hFFFF_FFFF : 32'hFFEF_FFFF;
+    $display("NOTE %s: STATUS %08h, expected %08h, checked %08h", name, status, expected, checked);
+    if ((status & checked) !== (expected & checked))
+      fail($sformatf("%s: STATUS %08h, expected %08h (bit 20 %s)", name, status, expected,
+                     known ? "from the holds at the pixel port" : "either"));
     joined_inputs  = 0;
     joined_outputs = 0;
   endtask
@@ -1357,8 +1557,7 @@
     joined_outputs = 0;
 
     // Every flag in one band, the last from a packet after its plane
-    join_word(config_entry(4'd0, 7'd0, 21'(BAND_WIDTH), 1'b0));
-    join_word(config_entry(4'd1, 7'(BAND_WIDTH - 1), {5'(RUN_CODE_BITS), RUN_CODE}, 1'b1));
+    join_band_packet();
     join_white_row(BAND_WIDTH, 0, 1'b0);
     join_word(config_entry(4'd0, 7'd1, 21'd2, 1'b1));
     join_white_row(1, -1, 1'b0);
@@ -1485,6 +1684,489 @@
   endtask
 
   // ==========================================================================
+  // Input hold flag
+  // ==========================================================================
+
+  // Offers the loaded words up to last. A polite source offers a pixel word
+  // only while pix_ready is high, so it never holds the port, and it stops
+  // with blocked set once pix_ready has stayed low for BLOCK_CYCLES cycles.
+  // Configuration words are offered at once in either case. A word may wait
+  // through a whole BIST run, hence HOLD_LIMIT.
+  task automatic offer_words(input int last, input logic polite, output logic blocked);
+    logic [35:0] entry;
+    int          low;
+    blocked = 1'b0;
+    low     = 0;
+    core_negedge();
+    while (input_index <= last) begin
+      entry = input_words[input_index];
+      if (polite && !entry[35] && pix_ready !== 1'b1) begin
+        pix_valid = 1'b0;
+        if (low >= BLOCK_CYCLES) begin
+          blocked = 1'b1;
+          break;
+        end
+      end else begin
+        {pix_config, pix_band_start, pix_row_end, pix_plane_end, pix_data} = entry;
+        pix_valid = 1'b1;
+      end
+      core_posedge();
+      if (pix_valid === 1'b1 && pix_ready === 1'b1 && rst_n === 1'b1) begin
+        input_index++;
+        low = 0;
+      end else begin
+        low++;
+        if (low > HOLD_LIMIT) begin
+          fail($sformatf("case %s: input word %0d not taken for %0d cycles", case_name, input_index, low));
+          break;
+        end
+      end
+      core_negedge();
+    end
+    pix_valid = 1'b0;
+  endtask
+
+  task automatic offer_entry(input logic [35:0] entry);
+    int waited;
+    waited = 0;
+    core_negedge();
+    {pix_config, pix_band_start, pix_row_end, pix_plane_end, pix_data} = entry;
+    pix_valid = 1'b1;
+    do begin
+      core_posedge();
+      waited++;
+    end while (!(pix_ready === 1'b1 && rst_n === 1'b1) && waited <= HOLD_LIMIT);
+    if (waited > HOLD_LIMIT)
+      fail($sformatf("word %09h not taken for %0d cycles", entry, waited));
+    core_negedge();
+    pix_valid = 1'b0;
+  endtask
+
+  task automatic play_joined(input string name, input logic polite);
+    logic blocked;
+    start_joined(name);
+    offer_words(input_count, polite, blocked);
+    if (blocked)
+      fail($sformatf("%s: pix_ready stayed low %0d cycles with cmp_tready high", name, BLOCK_CYCLES));
+    wait_output_done();
+    joined_inputs  = 0;
+    joined_outputs = 0;
+  endtask
+
+  // A white row of the reset width under the reset tables, one plane. The
+  // run of 256 words takes symbol N-1 and then the length less one.
+  task automatic join_reset_width_row(input int words, input logic band_start);
+    localparam int RESET_CODE_BITS = $clog2(CODE_SYMBOLS);
+    for (int column = 0; column < words; column++)
+      join_word({1'b0, band_start && column == 0, column == words - 1, column == words - 1, 32'h0000_0000});
+    pack_bits(32'b110, 3);
+    pack_bits(32'(CODE_SYMBOLS - 1), RESET_CODE_BITS);
+    pack_bits(32'd255, 8);
+    pack_bits(32'b1111, 4);
+    join_output({1'b1, packed_word << (32 - packed_count)});
+    packed_count = 0;
+  endtask
+
+  // STATUS selected already. The capture edge is the one that leaves Capture-DR.
+  task automatic capture_status(output logic [31:0] status, output realtime capture_ns);
+    logic sampled;
+    tap_step(1'b1, 1'b0, sampled);
+    tap_step(1'b0, 1'b0, sampled);
+    tap_step(1'b0, 1'b0, sampled);
+    capture_ns = $realtime;
+    for (int i = 0; i < 32; i++) begin
+      tap_step(i == 31, 1'b0, sampled);
+      status[i] = sampled;
+    end
+    tap_step(1'b1, 1'b0, sampled);
+    tap_step(1'b0, 1'b0, sampled);
+  endtask
+
+  task automatic check_held_value(input string where, input logic [31:0] status, input logic expected);
+    logic value;
+    logic known;
+    $display("NOTE %s: STATUS %08h", where, status);
+    if (status[20] !== expected)
+      fail($sformatf("%s: STATUS bit 20 (INPUT_HELD) reads %b, expected %b (STATUS %08h)",
+                     where, status[20], expected, status));
+    if (status[31:21] !== '0)
+      fail($sformatf("%s: STATUS %08h has reserved bits 31:21 set", where, status));
+    predicted_held(value, known);
+    if (known && value !== expected)
+      fail($sformatf("%s: the holds at the pixel port give bit 20 %b, the case expects %b",
+                     where, value, expected));
+  endtask
+
+  task automatic expect_held(input string where, input logic expected);
+    logic [31:0] status;
+    read_status(status);
+    check_held_value(where, status, expected);
+  endtask
+
+  // The STATUS bit 20 cases follow a run of the release bench in the same
+  // simulation, from a fresh core and TAP reset, because the sign-off bench
+  // takes at most 12 runs.
+  task automatic restart_for_held();
+    wait_output_done();
+    ready_mode = READY_HIGH;
+    reset_core();
+    tap_reset();
+  endtask
+
+  task automatic test_held();
+    logic [63:0] value;
+    logic        blocked;
+    int          holds_before;
+
+    // Version 2 in the IDCODE
+    tap_data(32, '0, value);
+    if (value[31:0] !== IDCODE_VALUE || value[31:28] !== 4'd2)
+      fail($sformatf("IDCODE reads %08h, expected %08h (version 2)", value[31:0], IDCODE_VALUE));
+    expect_held("after reset", 1'b0);
+
+    // Pixel words held mid-band by cmp_tready low
+    start_case("literals");
+    fork
+      play_case(0, FULL_FROM_WORD);
+      begin
+        wait_input_blocked(FULL_LOW_CYCLES);
+        ready_mode = READY_HIGH;
+      end
+    join
+    wait_output_done();
+    expect_held("after words were held mid-band by cmp_tready", 1'b1);
+
+    // The packet of the next band leaves the bit, and its band start clears it
+    joined_inputs  = 0;
+    joined_outputs = 0;
+    join_band_packet();
+    play_joined("packet of the next band", 1'b0);
+    expect_held("after the packet of the next band", 1'b1);
+    for (int row = 0; row < 4; row++)
+      join_white_row(BAND_WIDTH, row == 0 ? 0 : -1, row == 3);
+    holds_before = pixel_holds;
+    play_joined("band without a hold", 1'b1);
+    if (pixel_holds != holds_before)
+      fail("the polite source held a pixel word");
+    expect_held("after a band without a hold", 1'b0);
+
+    // A configuration word held behind a stalled output sets nothing
+    for (int plane = 0; plane < BLOCK_PLANES; plane++)
+      join_white_row(1, -1, 1'b1);
+    start_joined("one-word planes behind a stalled output");
+    ready_mode = READY_LOW;
+    offer_words(input_count, 1'b1, blocked);
+    if (!blocked)
+      fail($sformatf("the input did not stop in %0d one-word planes with cmp_tready low", BLOCK_PLANES));
+    $display("NOTE input stopped at word %0d of %0d with cmp_tready low", input_index, input_count);
+    holds_before = config_holds;
+    fork
+      offer_entry(config_entry(4'd0, 7'd0, 21'(BAND_WIDTH), 1'b1));
+      begin
+        wait (config_holds >= holds_before + HOLD_SETTLE);
+        expect_held("while a configuration word is held", 1'b0);
+        ready_mode = READY_HIGH;
+      end
+    join
+
+    // A band-start word held behind a stalled output, then taken
+    ready_mode = READY_LOW;
+    offer_words(input_count, 1'b1, blocked);
+    if (!blocked)
+      fail("the input did not stop again with cmp_tready low");
+    $display("NOTE input stopped again at word %0d of %0d", input_index, input_count);
+    input_words[input_index][34] = 1'b1;
+    holds_before = pixel_holds;
+    fork
+      offer_words(input_index, 1'b0, blocked);
+      begin
+        wait (pixel_holds >= holds_before + HOLD_SETTLE);
+        expect_held("while a band-start word is held", 1'b1);
+        ready_mode = READY_HIGH;
+      end
+    join
+    holds_before = pixel_holds;
+    offer_words(input_count, 1'b1, blocked);
+    wait_output_done();
+    if (pixel_holds != holds_before)
+      fail("the polite source held a pixel word");
+    expect_held("after the held band-start word was taken", 1'b0);
+    joined_inputs  = 0;
+    joined_outputs = 0;
+  endtask
+
+  task automatic test_held_resets();
+    logic [31:0] status;
+    realtime     capture_ns;
+    logic        blocked;
+    int          holds_before;
+
+    joined_inputs  = 0;
+    joined_outputs = 0;
+    join_band_packet();
+    join_white_row(BAND_WIDTH, 0, 1'b1);
+    play_joined("band without a hold", 1'b1);
+    expect_held("after a band without a hold", 1'b0);
+
+    // A BIST run with the bit set and no word offered leaves the bit
+    join_white_row(1, -1, 1'b0);
+    join_white_row(BAND_WIDTH, -1, 1'b1);
+    play_joined("hold behind a short row", 1'b0);
+    expect_held("after a hold behind a short row", 1'b1);
+    write_bist_request(1'b1);
+    wait_bist_done(status);
+    check_bist_pass(status);
+    write_bist_request(1'b0);
+    wait_ready_high();
+    expect_held("after a BIST run with no word offered", 1'b1);
+    join_white_row(BAND_WIDTH, 0, 1'b1);
+    play_joined("band without a hold", 1'b1);
+    expect_held("after a band without a hold", 1'b0);
+
+    // A word held through a BIST run and its head clear. It opens a plane
+    // without a band start, so nothing clears the bit after it.
+    write_bist_request(1'b1);
+    for (int waited = 0; waited < 200 && pix_ready !== 1'b0; waited++)
+      core_posedge();
+    if (pix_ready !== 1'b0)
+      fail("pix_ready did not fall within 200 cycles of the BIST request");
+    join_white_row(1, -1, 1'b1);
+    start_joined("word held through a BIST run");
+    holds_before = pixel_holds;
+    fork
+      offer_words(input_count, 1'b0, blocked);
+      begin
+        wait (pixel_holds >= holds_before + HOLD_SETTLE);
+        expect_held("while a word is held in a BIST run", 1'b1);
+        wait_bist_done(status);
+        check_bist_pass(status);
+        write_bist_request(1'b0);
+      end
+    join
+    wait_output_done();
+    joined_inputs  = 0;
+    joined_outputs = 0;
+    expect_held("after a BIST run that held a word", 1'b1);
+
+    // trst_n alone in mid-traffic, with IDCODE read in the first cycles after it
+    for (int row = 0; row < 40; row++)
+      join_white_row(BAND_WIDTH, -1, row == 39);
+    start_joined("plane under trst_n");
+    fork
+      play_case(30, 0);
+      begin
+        wait (input_index > 8);
+        fork
+          tap_reset_then_idcode();
+          begin
+            @(posedge trst_n);
+            if (input_index > input_count)
+              fail("the plane ended before trst_n was released, so the reset was not in mid-traffic");
+          end
+        join
+      end
+    join
+    wait_output_done();
+    joined_inputs  = 0;
+    joined_outputs = 0;
+    expect_held("after trst_n in mid-traffic", 1'b1);
+
+    // STATUS selected straight after trst_n
+    pulse_tap_reset();
+    expect_held("in the first STATUS capture after trst_n", 1'b1);
+
+    // vid_rst_n alone in mid-traffic, with STATUS captured in the first tck cycle after it
+    video_traffic = 1'b1;
+    video_words   = 0;
+    for (int row = 0; row < 40; row++)
+      join_white_row(BAND_WIDTH, -1, row == 39);
+    start_joined("plane under vid_rst_n");
+    fork
+      play_case(30, 0);
+      begin
+        wait (input_index > 8);
+        @(posedge vid_clk);
+        #3.0;
+        vid_rst_n = 1'b0;
+        repeat (8) @(posedge vid_clk);
+        #3.0;
+        vid_rst_n = 1'b1;
+        if (input_index > input_count)
+          fail("the plane ended before vid_rst_n was released, so the reset was not in mid-traffic");
+        capture_status(status, capture_ns);
+        check_held_value("in the first TAP access after vid_rst_n", status, 1'b1);
+      end
+    join
+    wait_output_done();
+    joined_inputs  = 0;
+    joined_outputs = 0;
+    repeat (100) @(posedge vid_clk);
+    video_traffic = 1'b0;
+    if (video_words < 100)
+      fail($sformatf("only %0d video words were checked around vid_rst_n", video_words));
+
+    // rst_n alone in mid-traffic, with STATUS captured in the first tck cycle after it
+    start_case("literals");
+    fork
+      play_case(0, FULL_FROM_WORD);
+      begin
+        wait_input_blocked(FULL_LOW_CYCLES);
+        capture_status(status, capture_ns);
+        check_held_value("with the input stopped before rst_n", status, 1'b1);
+        assert_core_reset();
+        expect_active = 1'b0;
+        stop_input    = 1'b1;
+      end
+    join
+    ready_mode = READY_HIGH;
+    repeat (40) core_posedge();
+    release_core_reset();
+    capture_status(status, capture_ns);
+    check_held_value("in the first TAP access after rst_n", status, 1'b0);
+    if (status !== 32'h0000_0000)
+      fail($sformatf("STATUS %08h in the first TAP access after rst_n, expected 0", status));
+    wait_core_ready();
+
+    // A word offered from the first cycle after rst_n waits for the head clear
+    expect_active = 1'b0;
+    assert_core_reset();
+    repeat (8) core_posedge();
+    join_reset_width_row(1, 1'b0);
+    start_joined("word held in the head clear");
+    release_core_reset();
+    offer_words(input_count, 1'b0, blocked);
+    wait_output_done();
+    joined_inputs  = 0;
+    joined_outputs = 0;
+    expect_held("after a word was held in the head clear", 1'b1);
+
+    // A band-start word held in the head clear, then taken
+    expect_active = 1'b0;
+    assert_core_reset();
+    repeat (8) core_posedge();
+    join_reset_width_row(256, 1'b1);
+    start_joined("band-start word held in the head clear");
+    release_core_reset();
+    holds_before = pixel_holds;
+    fork
+      begin
+        offer_words(1, 1'b0, blocked);
+        offer_words(input_count, 1'b1, blocked);
+      end
+      begin
+        wait (pixel_holds >= holds_before + HOLD_SETTLE);
+        capture_status(status, capture_ns);
+        check_held_value("while a band-start word waits for the head clear", status, 1'b1);
+      end
+    join
+    wait_output_done();
+    joined_inputs  = 0;
+    joined_outputs = 0;
+    expect_held("after the band-start word held in the head clear was taken", 1'b0);
+  endtask
+
+  // The status synchronizer samples the core's bit two or three tck edges
+  // before Capture-DR. Whether Capture-DR means the edge that enters the state
+  // or the one that leaves it is not settled, so either value is accepted
+  // from four to two edges before the capture edge.
+  int window_old = 0;
+  int window_new = 0;
+
+  task automatic judge_window(input string what, input logic value, input logic old_value,
+                              input realtime change_ns, input realtime capture_ns);
+    realtime earliest;
+    realtime latest;
+    earliest = capture_ns - 4.0 * TCK_PERIOD_NS - EDGE_MARGIN_NS;
+    latest   = capture_ns - 2.0 * TCK_PERIOD_NS + EDGE_MARGIN_NS;
+    $display("NOTE %s %.1f ns before the capture edge: bit 20 %b", what, capture_ns - change_ns, value);
+    if (value !== 1'b0 && value !== 1'b1)
+      fail($sformatf("%s: bit 20 captured as %b", what, value));
+    else if (change_ns < earliest && value !== !old_value)
+      fail($sformatf("%s %.1f ns before the capture edge: bit 20 reads the old value %b",
+                     what, capture_ns - change_ns, value));
+    else if (change_ns > latest && value !== old_value)
+      fail($sformatf("%s %.1f ns before the capture edge: bit 20 reads the new value %b",
+                     what, capture_ns - change_ns, value));
+    else if (change_ns >= earliest && change_ns <= latest) begin
+      if (value === old_value)
+        window_old++;
+      else
+        window_new++;
+    end
+  endtask
+
+  task automatic test_held_window();
+    logic [31:0] status;
+    realtime     capture_ns;
+    realtime     unused_ns;
+    logic        blocked;
+
+    joined_inputs  = 0;
+    joined_outputs = 0;
+    join_band_packet();
+    join_white_row(BAND_WIDTH, 0, 1'b1);
+    play_joined("band without a hold", 1'b1);
+    expect_held("after a band without a hold", 1'b0);
+
+    // The change is moved across the capture edge in steps that are a
+    // multiple of neither clock period.
+    for (int step = 0; step < WINDOW_STEPS; step++) begin
+
+      // Set by a hold behind the padding of a short row
+      join_white_row(1, -1, 1'b0);
+      join_white_row(BAND_WIDTH, -1, 1'b1);
+      start_joined($sformatf("set, step %0d", step));
+      pixel_holds = 0;
+      @(negedge tck);
+      fork
+        begin
+          #160.0;
+          capture_status(status, capture_ns);
+        end
+        begin
+          #(step * WINDOW_STEP_NS);
+          offer_words(input_count, 1'b0, blocked);
+        end
+      join
+      wait_output_done();
+      joined_inputs  = 0;
+      joined_outputs = 0;
+      if (pixel_holds == 0)
+        fail($sformatf("set, step %0d: the short row held no word", step));
+      judge_window("set", status[20], 1'b0, hold_first_ns, capture_ns);
+      capture_status(status, unused_ns);
+      check_held_value($sformatf("capture after the set, step %0d", step), status, 1'b1);
+
+      // Cleared by a band start taken from a drained input
+      join_white_row(BAND_WIDTH, 0, 1'b1);
+      start_joined($sformatf("clear, step %0d", step));
+      @(negedge tck);
+      fork
+        begin
+          #160.0;
+          capture_status(status, capture_ns);
+        end
+        begin
+          #(step * WINDOW_STEP_NS);
+          offer_words(input_count, 1'b1, blocked);
+        end
+      join
+      wait_output_done();
+      joined_inputs  = 0;
+      joined_outputs = 0;
+      if (!band_drained || blocked)
+        fail($sformatf("clear, step %0d: the band start did not meet a drained input", step));
+      judge_window("clear", status[20], 1'b1, band_take_ns + clk_period_ns, capture_ns);
+      capture_status(status, unused_ns);
+      check_held_value($sformatf("capture after the clear, step %0d", step), status, 1'b0);
+    end
+
+    $display("NOTE captures inside the synchronizer window: %0d old, %0d new", window_old, window_new);
+    if (window_old + window_new == 0)
+      fail("no capture fell inside the synchronizer window");
+  endtask
+
+  // ==========================================================================
   // Sequence
   // ==========================================================================
 
@@ -1528,13 +2210,25 @@
       "white":       test_white();
       "idle":        test_idle();
       "config":      test_config();
-      "stalls":      test_stalls();
+      "stalls": begin
+        test_stalls();
+        restart_for_held();
+        test_held();
+      end
       "literals":    test_literals();
-      "reset_core":  test_reset_core();
+      "reset_core": begin
+        test_reset_core();
+        restart_for_held();
+        test_held_resets();
+      end
       "reset_video": test_reset_video();
       "reset_tap":   test_reset_tap();
       "bist":        test_bist();
-      "tap":         test_tap();
+      "tap": begin
+        test_tap();
+        restart_for_held();
+        test_held_window();
+      end
       "video":       test_video();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
