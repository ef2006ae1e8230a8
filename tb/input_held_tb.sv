// ============================================================================
// input_held_tb.sv : STATUS bit 20 around band starts
// ============================================================================

`timescale 1ns/1ps

module input_held_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real         CLK_PERIOD_NS = 8.33;
  localparam int          BAND_WIDTH    = 4;
  localparam int          READY_LIMIT   = 640;
  localparam int          WAIT_LIMIT    = 2000;
  localparam int          DRAIN_CYCLES  = 16;
  localparam logic [3:0]  IR_STATUS     = 4'b0011;
  localparam logic [31:0] ROW_SHORT     = 32'h0001_0000;
  localparam logic [31:0] ROW_LONG      = 32'h0002_0000;
  localparam logic [31:0] INPUT_HELD    = 32'h0010_0000;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic          clk            = 1'b0;
  logic          rst_n          = 1'b1;
  logic [31:0]   pix_data       = '0;
  logic          pix_valid      = 1'b0;
  logic          pix_ready;
  logic          pix_config     = 1'b0;
  logic          pix_band_start = 1'b0;
  logic          pix_row_end    = 1'b0;
  logic          pix_plane_end  = 1'b0;
  logic [31:0]   cmp_tdata;
  logic          cmp_tvalid;
  logic          cmp_tready     = 1'b1;
  logic          cmp_tlast;
  logic          vid_clk        = 1'b0;
  logic          vid_rst_n      = 1'b1;
  logic [127:0]  vid_in_data    = '0;
  logic [7:0]    vid_in_side    = '0;
  logic [127:0]  vid_out_data;
  logic [7:0]    vid_out_side;
  logic          tck            = 1'b0;
  logic          trst_n         = 1'b1;
  logic          tms            = 1'b1;
  logic          tdi            = 1'b0;
  logic          tdo;
  logic          test_mode      = 1'b0;
  logic          scan_en        = 1'b0;
  logic [7:0]    scan_in        = '0;
  logic [7:0]    scan_out;

  band_compressor dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pix_data       (pix_data),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_config     (pix_config),
    .pix_band_start (pix_band_start),
    .pix_row_end    (pix_row_end),
    .pix_plane_end  (pix_plane_end),
    .cmp_tdata      (cmp_tdata),
    .cmp_tvalid     (cmp_tvalid),
    .cmp_tready     (cmp_tready),
    .cmp_tlast      (cmp_tlast),
    .vid_clk        (vid_clk),
    .vid_rst_n      (vid_rst_n),
    .vid_in_data    (vid_in_data),
    .vid_in_side    (vid_in_side),
    .vid_out_data   (vid_out_data),
    .vid_out_side   (vid_out_side),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #5.0                   vid_clk = ~vid_clk;
  always #20.0                  tck     = ~tck;

  // ==========================================================================
  // Checks
  // ==========================================================================

  int error_count = 0;

  task automatic fail(input string message);
    error_count++;
    $display("ERROR %s", message);
  endtask

  // Port monitor
  int pixel_holds = 0;
  int planes_out  = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && pix_valid === 1'b1 && pix_config === 1'b0 && pix_ready === 1'b0)
      pixel_holds++;
    if (cmp_tvalid === 1'b1 && cmp_tready === 1'b1 && cmp_tlast === 1'b1)
      planes_out++;
  end

  // ==========================================================================
  // Pixel port
  // ==========================================================================

  // Entries are {pix_config, pix_band_start, pix_row_end, pix_plane_end, pix_data}
  function automatic logic [35:0] config_entry(input logic [3:0] target, input logic [6:0] index,
                                               input logic [20:0] value, input logic last);
    return {1'b1, 1'b0, last, 1'b0, target, index, value};
  endfunction

  function automatic logic [35:0] white_entry(input logic band_start, input logic row_end,
                                              input logic plane_end);
    return {1'b0, band_start, row_end, plane_end, 32'h0000_0000};
  endfunction

  int planes_in = 0;

  // One core cycle. Inputs change on the falling edge, and pix_ready is read
  // there because it only moves on the rising edge. A polite source offers
  // the word only while pix_ready is high, so it never holds the port.
  task automatic cycle_word(input logic valid, input logic polite, input logic [35:0] entry,
                            output logic taken);
    @(negedge clk);
    {pix_config, pix_band_start, pix_row_end, pix_plane_end, pix_data} = entry;
    pix_valid = valid && (!polite || pix_ready === 1'b1);
    taken     = pix_valid && pix_ready === 1'b1;
    @(posedge clk);
    if (taken && !entry[35] && entry[32])
      planes_in++;
  endtask

  task automatic idle_cycles(input int count);
    logic taken;
    repeat (count)
      cycle_word(1'b0, 1'b0, '0, taken);
  endtask

  // Offered in every cycle until taken
  task automatic offer(input logic [35:0] entry);
    logic taken;
    int   waited;
    waited = 0;
    do begin
      cycle_word(1'b1, 1'b0, entry, taken);
      waited++;
    end while (!taken && waited <= WAIT_LIMIT);
    if (!taken)
      fail($sformatf("word %09h not taken in %0d cycles", entry, WAIT_LIMIT));
  endtask

  task automatic send(input logic [35:0] entry);
    logic taken;
    int   waited;
    waited = 0;
    do begin
      cycle_word(1'b1, 1'b1, entry, taken);
      waited++;
    end while (!taken && waited <= WAIT_LIMIT);
    if (!taken)
      fail($sformatf("pix_ready stayed low %0d cycles before word %09h", WAIT_LIMIT, entry));
  endtask

  task automatic send_row(input int words, input logic band_start, input logic plane_end);
    for (int column = 0; column < words; column++)
      send(white_entry(band_start && column == 0, column == words - 1,
                       plane_end && column == words - 1));
  endtask

  task automatic wait_drained();
    int waited;
    waited = 0;
    while (planes_out < planes_in && waited < WAIT_LIMIT) begin
      idle_cycles(1);
      waited++;
    end
    if (planes_out < planes_in)
      fail($sformatf("%0d of %0d planes left the output port", planes_out, planes_in));
    idle_cycles(DRAIN_CYCLES);
  endtask

  // ==========================================================================
  // TAP access
  // ==========================================================================

  task automatic tap_step(input logic mode, input logic data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  // Run-Test/Idle to Shift-IR, shift, and back to Run-Test/Idle
  task automatic tap_instruction(input logic [3:0] code);
    logic sampled;
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], sampled);
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
  endtask

  // Run-Test/Idle to Shift-DR, shift 32 bits, and back
  task automatic tap_data_32(output logic [31:0] data_out);
    logic sampled;
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0, sampled);
      data_out[i] = sampled;
    end
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
  endtask

  task automatic check_status(input string where, input logic [31:0] expected);
    logic [31:0] status;
    tap_instruction(IR_STATUS);
    tap_data_32(status);
    $display("NOTE %s: STATUS %08h, expected %08h", where, status, expected);
    if (status !== expected)
      fail($sformatf("%s: STATUS %08h, expected %08h (INPUT_HELD reads %b, expected %b)",
                     where, status, expected, status[20], expected[20]));
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // A plane without band start that holds a word behind the padding of a
  // short row, after a long row
  task automatic hold_in_plane();
    int holds_before;
    send_row(BAND_WIDTH + 1, 1'b0, 1'b0);
    send_row(2, 1'b0, 1'b0);
    holds_before = pixel_holds;
    for (int column = 0; column < BAND_WIDTH; column++)
      offer(white_entry(1'b0, column == BAND_WIDTH - 1, column == BAND_WIDTH - 1));
    idle_cycles(1);
    if (pixel_holds == holds_before)
      fail("no word was held behind the padding of a short row");
    wait_drained();
  endtask

  task automatic band_without_hold(input string where);
    int holds_before;
    holds_before = pixel_holds;
    send_row(BAND_WIDTH, 1'b1, 1'b0);
    send_row(BAND_WIDTH, 1'b0, 1'b1);
    wait_drained();
    if (pixel_holds != holds_before)
      fail($sformatf("%s: %0d words held", where, pixel_holds - holds_before));
  endtask

  task automatic test_no_hold();
    check_status("after reset", 32'h0);
    offer(config_entry(4'd0, 7'd0, 21'(BAND_WIDTH), 1'b1));
    band_without_hold("band without a hold");
    check_status("after a band without a hold", 32'h0);
  endtask

  task automatic test_hold_before_band();
    hold_in_plane();
    check_status("after a hold in a plane", ROW_LONG | ROW_SHORT | INPUT_HELD);
    band_without_hold("band after the hold");
    check_status("after the band that followed the hold", 32'h0);
  endtask

  // The input is drained, so the band-start word meets an empty buffer and
  // is taken out of it in the cycle after its handshake. It is a short row,
  // so pix_ready falls in the cycle after that, and a word is offered in
  // exactly that cycle and then withdrawn. The flag was set before the band,
  // so a clear that lands after the hold loses it.
  task automatic test_hold_after_take();
    logic taken;
    int   holds_before;
    hold_in_plane();
    check_status("before the band-start take", ROW_LONG | ROW_SHORT | INPUT_HELD);
    holds_before = pixel_holds;
    send(white_entry(1'b1, 1'b1, 1'b0));
    idle_cycles(1);
    cycle_word(1'b1, 1'b0, white_entry(1'b0, 1'b0, 1'b0), taken);
    if (taken)
      fail("pix_ready was high in the cycle after the band-start take, so no hold was made");
    idle_cycles(1);
    if (pixel_holds != holds_before + 1)
      fail($sformatf("%0d holds after the band-start take, expected exactly 1",
                     pixel_holds - holds_before));
    send_row(BAND_WIDTH, 1'b0, 1'b1);
    wait_drained();
    if (pixel_holds != holds_before + 1)
      fail("a word was held after the withdrawn word");
    check_status("after a hold in the cycle after the band-start take", ROW_SHORT | INPUT_HELD);
  endtask

  // The previous plane ends on a short row. The band-start word is taken
  // in the next cycle and waits behind the padding and the end marker of
  // that plane, while the word after it is held by the padding. That hold
  // ends before the band-start word leaves the buffer.
  task automatic test_hold_ends_before_take();
    logic taken;
    int   holds_before;
    int   held_cycles;
    send(white_entry(1'b0, 1'b1, 1'b1));
    cycle_word(1'b1, 1'b0, white_entry(1'b1, 1'b0, 1'b0), taken);
    if (!taken)
      fail("the band-start word was not taken in the cycle after the short row");
    holds_before = pixel_holds;
    offer(white_entry(1'b0, 1'b0, 1'b0));
    idle_cycles(1);
    held_cycles = pixel_holds - holds_before;
    $display("NOTE word after the band start held %0d cycles", held_cycles);
    if (held_cycles == 0)
      fail("the word after the band-start word was not held");
    if (held_cycles > BAND_WIDTH - 1)
      fail($sformatf("the word after the band-start word was held %0d cycles, longer than the padding",
                     held_cycles));
    for (int column = 2; column < BAND_WIDTH; column++)
      send(white_entry(1'b0, column == BAND_WIDTH - 1, 1'b0));
    send_row(BAND_WIDTH, 1'b0, 1'b1);
    wait_drained();
    if (pixel_holds != holds_before + held_cycles)
      fail("a word was held after the band-start word left the buffer");
    check_status("after a hold that ended before the band-start take", 32'h0);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic unused;
    int   waited;

    // Every domain starts in reset
    #1.0;
    vid_rst_n = 1'b0;
    trst_n    = 1'b0;

    // rst_n falls only after the core's reset synchronizer has risen. A
    // two-state simulator starts every flop at 0 and otherwise never clears
    // a flop whose clock is gated off in reset.
    repeat (3) @(posedge clk);
    #1.0;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge vid_clk);
    vid_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    #(CLK_PERIOD_NS * 0.3);
    rst_n = 1'b1;

    waited = 0;
    while (pix_ready !== 1'b1 && waited <= READY_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (pix_ready !== 1'b1)
      fail($sformatf("pix_ready still low %0d cycles after reset", waited));
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);

    // Cases
    test_no_hold();
    test_hold_before_band();
    test_hold_after_take();
    test_hold_ends_before_take();

    repeat (20) @(posedge clk);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #1ms;
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
