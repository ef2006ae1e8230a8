// ============================================================================
// bist_netlist_rows32_tb.sv : memory BIST of the 32-row derivative's netlist
// ============================================================================

`timescale 1ns/1ps

module bist_netlist_tb;

  localparam real CLK_PERIOD     = 8.33;
  localparam real VID_CLK_PERIOD = 10.0;
  localparam real TCK_PERIOD     = 40.0;

  localparam logic [3:0]  IR_IDCODE    = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL = 4'b0010;
  localparam logic [3:0]  IR_STATUS    = 4'b0011;
  localparam logic [31:0] IDCODE_VALUE = 32'h0B4C2001;

  localparam int MACROS      = 13;
  localparam int READY_LIMIT = 2000;
  localparam int POLL_LIMIT  = 400;

  // Settle, march over 1,024 words on both ports and close, up to BIST_DONE
  localparam int DONE_CYCLES = 4 + 20480 + 11;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic          clk            = 1'b0;
  logic          rst_n          = 1'b0;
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
  logic          vid_rst_n      = 1'b0;
  logic [127:0]  vid_in_data    = '0;
  logic [7:0]    vid_in_side    = '0;
  logic [127:0]  vid_out_data;
  logic [7:0]    vid_out_side;
  logic          tck            = 1'b0;
  logic          trst_n         = 1'b0;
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

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(VID_CLK_PERIOD / 2.0) vid_clk = ~vid_clk;
  always #(TCK_PERIOD / 2.0) tck = ~tck;

  // --------------------------------------------------------------------------
  // Macro names in status order
  // --------------------------------------------------------------------------

  string macro_name [MACROS] = '{
    "history_0", "history_1", "history_2", "history_3",
    "history_4", "history_5", "history_6", "history_7",
    "head_0",    "head_1",    "link_0",    "link_1",
    "fifo"
  };

  // --------------------------------------------------------------------------
  // TAP access
  // --------------------------------------------------------------------------

  task automatic tap_step(input logic mode, input logic data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic tap_idle();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], unused);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Least significant bit first, from Run-Test/Idle back to it
  task automatic tap_data(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic sampled;
    data_out = '0;
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], sampled);
      data_out[i] = sampled;
    end
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  logic [31:0] status;
  logic [31:0] unused;
  int          waited;
  int          polls;
  int          failures;
  realtime     started;

  initial begin

    // Resets
    repeat (4) @(posedge clk);
    trst_n    = 1'b1;
    vid_rst_n = 1'b1;
    #(CLK_PERIOD * 0.3);
    rst_n = 1'b1;

    // The heads are cleared before the core takes traffic or a request.
    waited = 0;
    while (pix_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (pix_ready !== 1'b1) begin
      $display("pix_ready still %b %0d cycles after reset", pix_ready, waited);
      $display("BIST NETLIST FAIL");
      $finish;
    end
    $display("core ready %0d cycles after reset", waited);

    // A 16-row netlist would pass the march over its own 512 words
    tap_idle();
    tap_instruction(IR_IDCODE);
    tap_data(32, '0, status);
    if (status !== IDCODE_VALUE) begin
      $display("idcode %08h, expected %08h", status, IDCODE_VALUE);
      $display("BIST NETLIST FAIL");
      $finish;
    end

    tap_instruction(IR_STATUS);
    tap_data(32, '0, status);
    $display("status before the run %08h", status);

    // Request and poll
    tap_instruction(IR_BIST_CTRL);
    tap_data(1, 32'd1, unused);
    started = $realtime;
    tap_instruction(IR_STATUS);
    polls = 0;
    do begin
      tap_data(32, '0, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < POLL_LIMIT);
    $display("status %08h after %0d reads, %0.1f us", status, polls, ($realtime - started) / 1000.0);
    if ($realtime - started < DONE_CYCLES * CLK_PERIOD)
      $display("run shorter than the %0d cycles of a march over 1024 words", DONE_CYCLES);

    // Result
    failures = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      $display("macro %2d fail %b %s", macro, status[macro + 2], macro_name[macro]);
      if (status[macro + 2] !== 1'b0) begin
        failures++;
      end
    end
    if (status[1:0] === 2'b01 && failures == 0 && $realtime - started >= DONE_CYCLES * CLK_PERIOD) begin
      $display("BIST NETLIST PASS");
    end else begin
      $display("BIST NETLIST FAIL");
    end
    $finish;
  end

endmodule
