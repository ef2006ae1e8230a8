// ============================================================================
// four_state_tb.sv : unknown levels on control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int          CASE_DEPTH     = 40001;
  localparam int          HALFTONE_ROWS  = 8;
  localparam int          READY_LIMIT    = 640;
  localparam int          STALL_LIMIT    = 6000;
  localparam int          ERROR_LIMIT    = 20;
  localparam logic [31:0] IDCODE_VALUE   = 32'h2B4C1001;
  localparam logic [3:0]  IR_STATUS      = 4'b0011;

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

  always #4.165 clk     = ~clk;
  always #5.0   vid_clk = ~vid_clk;
  always #20.0  tck     = ~tck;

  // ==========================================================================
  // Checks
  // ==========================================================================

  int          error_count   = 0;
  longint      checked_core  = 0;
  longint      checked_video = 0;
  longint      checked_tdo   = 0;
  logic        core_judged   = 1'b0;
  logic        video_judged  = 1'b0;
  logic        shifting      = 1'b0;
  int unsigned random_state  = 32'h9E3779B9;

  function automatic int unsigned step_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic report(input string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  always @(posedge clk)
    if (core_judged) begin
      checked_core++;
      if ($isunknown(pix_ready))
        report("pix_ready is unknown");
      if ($isunknown(cmp_tvalid))
        report("cmp_tvalid is unknown");
      if ($isunknown(cmp_tlast))
        report("cmp_tlast is unknown");
      if (cmp_tvalid === 1'b1 && $isunknown(cmp_tdata))
        report($sformatf("cmp_tdata is %08h while cmp_tvalid is high", cmp_tdata));
    end

  always @(posedge vid_clk)
    if (video_judged) begin
      checked_video++;
      if ($isunknown({vid_out_side, vid_out_data}))
        report("vid_out_data or vid_out_side is unknown");
    end

  always @(posedge tck)
    if (shifting) begin
      checked_tdo++;
      if ($isunknown(tdo))
        report("tdo is unknown while shifting");
    end

  // ==========================================================================
  // Video and output traffic
  // ==========================================================================

  always @(negedge vid_clk)
    if (video_judged) begin
      vid_in_data <= {step_random(), step_random(), step_random(), step_random()};
      vid_in_side <= 8'(step_random());
    end

  // The receiver takes three words in four, so the output register also
  // holds words across cycles.
  always @(negedge clk)
    cmp_tready <= (step_random() % 4) != 0;

  int output_words = 0;
  int plane_ends   = 0;

  always @(posedge clk)
    if (core_judged && cmp_tvalid === 1'b1 && cmp_tready === 1'b1) begin
      output_words++;
      if (cmp_tlast === 1'b1)
        plane_ends++;
    end

  // ==========================================================================
  // Pixel input
  // ==========================================================================

  logic [35:0] input_words    [0:CASE_DEPTH-1];
  logic [32:0] expected_words [0:CASE_DEPTH-1];

  // Plays entries 1 to last of the loaded case and marks the last one as
  // the plane's end, so that a cut case still closes its plane.
  task automatic play(input int last);
    int stalled;
    @(negedge clk);
    for (int i = 1; i <= last; i++) begin
      {pix_config, pix_band_start, pix_row_end, pix_plane_end, pix_data} = input_words[i];
      if (i == last)
        pix_plane_end = 1'b1;
      pix_valid = 1'b1;
      stalled   = 0;
      @(posedge clk);
      while (pix_ready !== 1'b1 && stalled < STALL_LIMIT) begin
        stalled++;
        @(posedge clk);
      end
      if (pix_ready !== 1'b1) begin
        report($sformatf("input entry %0d not taken for %0d cycles", i, stalled));
        break;
      end
      @(negedge clk);
    end
    pix_valid = 1'b0;
  endtask

  task automatic wait_plane_end(input int count);
    int waited;
    waited = 0;
    while (plane_ends < count && waited < STALL_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (plane_ends < count)
      report($sformatf("plane %0d: no word with cmp_tlast after %0d cycles", count, waited));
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

  // From Run-Test/Idle through Shift-IR or Shift-DR and back
  task automatic tap_shift(input logic instruction, input int length,
                           input logic [31:0] data_in, output logic [31:0] data_out);
    logic sampled;
    data_out = '0;
    tap_step(1'b1, 1'b0, sampled);
    if (instruction)
      tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    shifting = 1'b1;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], sampled);
      data_out[i] = sampled;
    end
    shifting = 1'b0;
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
  endtask

  task automatic read_idcode();
    logic [31:0] value;
    tap_shift(1'b0, 32, '0, value);
    if (value !== IDCODE_VALUE)
      report($sformatf("IDCODE read %08h, expected %08h", value, IDCODE_VALUE));
  endtask

  task automatic read_status();
    logic [31:0] value;
    tap_shift(1'b1, 4, 32'(IR_STATUS), value);
    tap_shift(1'b0, 32, '0, value);
    $display("NOTE STATUS %08h", value);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int          small_count;
    int          small_outputs;
    int          halftone_last;
    int          rows;
    int          waited;
    logic        unused;

    // Every domain in reset
    #1.0;
    rst_n     = 1'b0;
    vid_rst_n = 1'b0;
    trst_n    = 1'b0;
    @(posedge clk);
    core_judged = 1'b1;
    @(posedge vid_clk);
    video_judged = 1'b1;
    repeat (8) @(posedge clk);
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge vid_clk);
    vid_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // Head clear
    waited = 0;
    while (pix_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (pix_ready !== 1'b1)
      report($sformatf("pix_ready still low %0d cycles after rst_n", waited));
    else
      $display("NOTE pix_ready rose %0d cycles after rst_n", waited);

    // TAP from Test-Logic-Reset
    tap_step(1'b0, 1'b0, unused);
    read_idcode();

    // Small case
    input_words[0] = 'x;
    $readmemh("tests/cases/small.in.hex", input_words);
    $readmemh("tests/cases/small.out.hex", expected_words);
    small_count   = int'(input_words[0]);
    small_outputs = int'(expected_words[0]);
    play(small_count);
    wait_plane_end(1);
    if (output_words != small_outputs)
      report($sformatf("small case gave %0d output words, expected %0d", output_words, small_outputs));

    // Halftone case up to the end of a row
    $readmemh("tests/cases/halftone.in.hex", input_words);
    halftone_last = 0;
    rows          = 0;
    for (int i = 1; i <= int'(input_words[0]) && halftone_last == 0; i++)
      if (!input_words[i][35] && (input_words[i][33] || input_words[i][32])) begin
        rows++;
        if (rows == HALFTONE_ROWS)
          halftone_last = i;
      end
    play(halftone_last);
    wait_plane_end(2);
    read_status();
    repeat (20) @(posedge clk);

    // Result
    $display("NOTE %0d core, %0d video and %0d tdo samples checked, %0d output words",
             checked_core, checked_video, checked_tdo, output_words);
    if (error_count == 0 && plane_ends == 2) begin
      $display("FOUR-STATE PASS");
      $finish;
    end
    $display("FOUR-STATE FAIL: %0d errors", error_count);
    $fatal(1, "unknown or missing levels on the ports");
  end

  // Watchdog
  initial begin
    #2ms;
    $display("FOUR-STATE FAIL: watchdog");
    $fatal(1, "run did not finish");
  end

endmodule
