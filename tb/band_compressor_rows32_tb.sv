// ============================================================================
// band_compressor_rows32_tb.sv : testbench of the 32-row history derivative
// ============================================================================

`timescale 1ns/1ps

module band_compressor_rows32_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int          CASE_DEPTH        = 40001;
  localparam int          HEAD_CLEAR_CYCLES = 512;
  localparam int          RESET_SYNC_EDGES  = 2;
  localparam int          READY_LIMIT       = 640;
  localparam int          STALL_LIMIT       = 6000;
  localparam int          BIST_CYCLES       = 21007;
  localparam int          BIST_MARCH_CYCLES = 20480;
  localparam int          SETTLE_CYCLES     = 4;
  localparam int          BIST_POLL_LIMIT   = 300;
  localparam int          PAUSE_PIXEL_WORDS = 20;
  localparam int          RESET_PIXEL_WORD  = 4000;
  localparam int          TAKE_TRIES        = 64;
  localparam int          SPACING_START     = 6;
  localparam int          OPEN_ROWS         = 9;
  localparam int          DEFER_LOW_LIMIT   = 64;
  localparam int          FULL_FROM_WORD    = 200;
  localparam int          FULL_LOW_CYCLES   = 300;
  localparam real         MIN_INPUT_RATE    = 0.75;
  localparam int          SCAN_CHAINS       = 8;
  localparam int          SCAN_MAX_LENGTH   = 2048;
  localparam int          SCAN_WINDOW       = 64;
  localparam logic [31:0] IDCODE_VALUE      = 32'h0B4C2001;
  localparam int          HISTORY_ROWS      = 32;
  localparam int          PY_LIMIT          = 31;
  localparam int          CODE_SYMBOLS      = 32;
  localparam int          BAND_WIDTH        = 4;
  localparam logic [15:0] RUN_CODE          = 16'h0053;
  localparam int          RUN_CODE_BITS     = 7;
  localparam logic [20:0] SHIFT_VALUES [3]  = '{21'd511, 21'd512, 21'h1F_FFFF};
  localparam logic [20:0] REFUSED_PY [4]    = '{21'd32, 21'd33, 21'd0, 21'h1F_FFFF};
  localparam int          FRESH_PY [3]      = '{16, 31, 24};
  localparam int          DEFAULT_CODE_BITS = $clog2(CODE_SYMBOLS);
  localparam int          HOLD_SETTLE       = 20;
  localparam int          HOLD_LIMIT        = 24000;
  localparam int          DRAIN_CYCLES      = 8;
  localparam int          BLOCK_CYCLES      = 60;
  localparam int          BLOCK_PLANES      = 64;
  localparam int          WINDOW_STEPS      = 24;
  localparam real         WINDOW_STEP_NS    = 13.0;
  localparam real         EDGE_MARGIN_NS    = 2.0;

  localparam logic [3:0]  IR_IDCODE         = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL      = 4'b0010;
  localparam logic [3:0]  IR_STATUS         = 4'b0011;
  localparam logic [3:0]  IR_BYPASS         = 4'b1111;

  localparam int          READY_HIGH        = 0;
  localparam int          READY_RANDOM      = 1;
  localparam int          READY_LOW         = 2;
  localparam int          READY_PULSE       = 3;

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

  real clk_period_ns = 8.33;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 8.33;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  always #5.0  vid_clk = ~vid_clk;
  always #20.0 tck     = ~tck;

  // Test mode clocks the core and the video pipe from tck
  localparam real TCK_PERIOD_NS = 40.0;

  function automatic real core_period_ns();
    return test_mode ? TCK_PERIOD_NS : clk_period_ns;
  endfunction

  task automatic core_posedge();
    if (test_mode)
      @(posedge tck);
    else
      @(posedge clk);
  endtask

  task automatic core_negedge();
    if (test_mode)
      @(negedge tck);
    else
      @(negedge clk);
  endtask

  task automatic video_negedge();
    if (test_mode)
      @(negedge tck);
    else
      @(negedge vid_clk);
  endtask

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string       test_name      = "workload";
  string       case_folder    = "tests/cases";
  int unsigned seed           = 1;
  int          error_count    = 0;
  longint      cycle          = 0;

  logic        core_judged    = 1'b0;
  logic        video_judged   = 1'b0;
  logic        tap_judged     = 1'b0;

  task automatic fail(input string message);
    error_count++;
    $error("%s", message);
    if (error_count >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic int unsigned step_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [35:0] input_words  [0:CASE_DEPTH-1];
  logic [32:0] output_words [0:CASE_DEPTH-1];
  int          input_count  = 0;
  int          output_count = 0;
  string       case_name    = "";

  task automatic load_case(input string name);
    string base;
    base = {case_folder, "/", name};
    input_words[0]  = 'x;
    output_words[0] = 'x;
    $readmemh({base, ".in.hex"}, input_words);
    $readmemh({base, ".out.hex"}, output_words);
    case_name = name;
    if ($isunknown(input_words[0]) || input_words[0] == 0 || input_words[0] >= CASE_DEPTH) begin
      fail($sformatf("case %s: no valid entry count in %s.in.hex", name, base));
      input_count = 0;
    end else begin
      input_count = int'(input_words[0]);
    end
    if ($isunknown(output_words[0]) || output_words[0] >= CASE_DEPTH) begin
      fail($sformatf("case %s: no valid entry count in %s.out.hex", name, base));
      output_count = 0;
    end else begin
      output_count = int'(output_words[0]);
    end
    for (int i = 1; i <= input_count; i++)
      if ($isunknown(input_words[i]))
        fail($sformatf("case %s: input entry %0d is missing", name, i));
    for (int i = 1; i <= output_count; i++)
      if ($isunknown(output_words[i]))
        fail($sformatf("case %s: output entry %0d is missing", name, i));
  endtask

  // ==========================================================================
  // Joined cases
  // ==========================================================================

  // Cases played back to back without a reset, with words of the bench's own
  // between them. Each case after the first must start a band.
  logic [35:0] joined_input   [0:CASE_DEPTH-1];
  logic [32:0] joined_output  [0:CASE_DEPTH-1];
  int          joined_inputs  = 0;
  int          joined_outputs = 0;

  function automatic logic [35:0] config_entry(input logic [3:0] target, input logic [6:0] index,
                                               input logic [20:0] value, input logic last);
    return {1'b1, 1'b0, last, 1'b0, target, index, value};
  endfunction

  task automatic join_word(input logic [35:0] entry);
    if (joined_inputs >= CASE_DEPTH - 1) begin
      fail("joined case is longer than the case arrays");
      return;
    end
    joined_inputs++;
    joined_input[joined_inputs] = entry;
  endtask

  task automatic join_inputs(input int first, input int last);
    for (int i = first; i <= last; i++)
      join_word(input_words[i]);
  endtask

  task automatic join_output(input logic [32:0] entry);
    if (joined_outputs >= CASE_DEPTH - 1) begin
      fail("joined output is longer than the case arrays");
      return;
    end
    joined_outputs++;
    joined_output[joined_outputs] = entry;
  endtask

  task automatic join_outputs();
    if (joined_outputs + output_count >= CASE_DEPTH) begin
      fail("joined output is longer than the case arrays");
      return;
    end
    for (int i = 1; i <= output_count; i++)
      joined_output[joined_outputs + i] = output_words[i];
    joined_outputs += output_count;
  endtask

  task automatic start_joined(input string name);
    for (int i = 1; i <= joined_inputs; i++)
      input_words[i] = joined_input[i];
    for (int i = 1; i <= joined_outputs; i++)
      output_words[i] = joined_output[i];
    input_count  = joined_inputs;
    output_count = joined_outputs;
    case_name    = name;
    rewind_case();
  endtask

  // ==========================================================================
  // Input hold prediction
  // ==========================================================================

  // STATUS bit 20 as the pixel port shows it. The band-start word that opens
  // a plane clears the bit in the cycle in which the input stage takes it.
  // That is the cycle after the handshake when the previous plane has left
  // the output port and no word was taken in the DRAIN_CYCLES before, so the
  // input buffer is empty. Otherwise it lies somewhere up to the handshake
  // of the second word after the band start, because the port does not show
  // how full the buffer is, and a hold in that span leaves the bit unknown.
  logic    held_bit        = 1'b0;
  logic    held_known      = 1'b1;
  longint  clear_cycle     = 0;
  longint  last_take_cycle = 0;
  logic    band_pending    = 1'b0;
  logic    band_hold       = 1'b0;
  int      band_words      = 0;
  logic    band_drained    = 1'b0;
  realtime band_take_ns    = 0.0;
  int      release_edges   = 0;
  int      pixel_holds     = 0;
  int      config_holds    = 0;
  realtime hold_first_ns   = 0.0;

  // Framing seen at the port
  int      frame_width     = 256;
  logic    frame_open      = 1'b0;
  logic    frame_cutting   = 1'b0;
  int      frame_column    = 0;
  int      planes_in       = 0;
  int      planes_out      = 0;

  task clear_hold_prediction();
    held_bit       = 1'b0;
    held_known     = 1'b1;
    clear_cycle    = 0;
    band_pending   = 1'b0;
    band_hold      = 1'b0;
    release_edges  = 0;
    frame_width    = 256;
    frame_open     = 1'b0;
    frame_cutting  = 1'b0;
    frame_column   = 0;
    planes_in      = 0;
    planes_out     = 0;
  endtask

  // Returns whether the word taken opens a plane with pix_band_start
  task frame_word(input logic [35:0] entry, output logic opens_band);
    logic end_of_row;
    opens_band = 1'b0;
    end_of_row = entry[33] | entry[32];

    // Configuration words apply only between planes
    if (entry[35]) begin
      if (!frame_open && entry[31:28] == 4'd0 && entry[27:21] == 7'd0
          && entry[20:0] >= 1 && entry[20:0] <= 256)
        frame_width = int'(entry[20:0]);
      return;
    end

    // Words dropped from a long row
    if (frame_cutting) begin
      if (end_of_row) begin
        frame_cutting = 1'b0;
        frame_column  = 0;
      end
    end else begin
      opens_band = !frame_open && entry[34];
      frame_open = 1'b1;
      if (end_of_row) begin
        frame_column = 0;
      end else if (frame_column >= frame_width - 1) begin
        frame_cutting = 1'b1;
        frame_column  = 0;
      end else begin
        frame_column++;
      end
    end
    if (entry[32] && !frame_cutting) begin
      frame_open = 1'b0;
      planes_in++;
    end
  endtask

  task watch_input_edge();
    logic hold;
    logic opens_band;
    int   planes_before;
    if (release_edges < 4)
      release_edges++;

    // Holds. The core leaves reset on the second edge after rst_n, or on the
    // third after a release close to an edge, and a hold sets nothing up to it.
    hold = pix_valid === 1'b1 && pix_config === 1'b0 && pix_ready === 1'b0;
    if (pix_valid === 1'b1 && pix_config === 1'b1 && pix_ready === 1'b0)
      config_holds++;
    if (hold) begin
      if (pixel_holds == 0)
        hold_first_ns = $realtime;
      pixel_holds++;
      if (band_pending) begin
        band_hold = 1'b1;
      end else if (cycle < clear_cycle || release_edges <= 2) begin
        // cleared by the band start still in the input buffer, or in reset
      end else if (release_edges == 3) begin
        held_known = held_known && held_bit;
        held_bit   = 1'b1;
      end else begin
        held_bit   = 1'b1;
        held_known = 1'b1;
      end
    end

    // Words taken
    if (pix_valid === 1'b1 && pix_ready === 1'b1) begin
      planes_before = planes_in;
      frame_word({pix_config, pix_band_start, pix_row_end, pix_plane_end, pix_data}, opens_band);
      if (opens_band) begin
        band_take_ns = $realtime;
        band_drained = planes_before == planes_out && cycle - last_take_cycle >= DRAIN_CYCLES;
        band_pending = !band_drained;
        band_hold    = 1'b0;
        band_words   = 0;
        held_bit     = 1'b0;
        held_known   = 1'b1;
        clear_cycle  = cycle + 1;
      end else if (band_pending) begin
        band_words++;
        if (band_words == 2) begin
          band_pending = 1'b0;
          held_bit     = band_hold;
          held_known   = !band_hold;
        end
      end
      last_take_cycle = cycle;
    end
  endtask

  // Bit 20 once the last band-start word has left the input buffer, which
  // holds by the time its plane's output has arrived
  task automatic predicted_held(output logic value, output logic known);
    if (band_pending) begin
      value = band_hold;
      known = !band_hold;
    end else begin
      value = held_bit;
      known = held_known;
    end
  endtask

  // ==========================================================================
  // Core port monitor
  // ==========================================================================

  logic        expect_active     = 1'b0;
  int          output_index      = 0;
  longint      last_output_cycle = 0;
  logic        held_valid        = 1'b0;
  logic [32:0] held_word         = '0;
  logic        core_ready_seen   = 1'b0;
  int          release_cycles    = 0;
  int          ready_low_cycles  = 0;

  // The core leaves reset on the second edge after rst_n, clears the heads
  // over the next 512 and raises pix_ready on the edge after them, so the
  // first edge that sees it high is 516. Test mode bypasses the synchronizer.
  // Every release in this bench lies well away from a clock edge.
  function automatic int first_ready_edge();
    return (test_mode ? 0 : RESET_SYNC_EDGES) + HEAD_CLEAR_CYCLES + 2;
  endfunction

  task check_core_edge();
    cycle <= cycle + 1;
    if (core_judged) begin
      if (rst_n !== 1'b1) begin
        if (pix_ready !== 1'b0)
          fail("pix_ready is not low while rst_n is asserted");
        if (cmp_tvalid !== 1'b0)
          fail("cmp_tvalid is not low while rst_n is asserted");
        held_valid      = 1'b0;
        core_ready_seen = 1'b0;
        release_cycles  = 0;
        clear_hold_prediction();
      end else begin
        watch_input_edge();

        // Known levels
        if ($isunknown(pix_ready))
          fail("pix_ready is unknown");
        if ($isunknown(cmp_tvalid))
          fail("cmp_tvalid is unknown");
        if (cmp_tvalid === 1'b1 && $isunknown({cmp_tlast, cmp_tdata}))
          fail("cmp_tdata or cmp_tlast is unknown while cmp_tvalid is high");

        // Head clear after reset
        if (!core_ready_seen) begin
          release_cycles++;
          if (cmp_tvalid === 1'b1)
            fail("cmp_tvalid rose before the core was ready");
          if (pix_ready === 1'b1) begin
            core_ready_seen = 1'b1;
            $display("NOTE pix_ready rose %0d cycles after rst_n was released", release_cycles);
            if (release_cycles != first_ready_edge())
              fail($sformatf("pix_ready was first seen high on edge %0d after rst_n, expected edge %0d",
                             release_cycles, first_ready_edge()));
          end
        end
        if (pix_ready !== 1'b1)
          ready_low_cycles++;

        // Output handshake rules
        if (held_valid) begin
          if (cmp_tvalid !== 1'b1)
            fail("cmp_tvalid fell before the word was taken");
          else if ({cmp_tlast, cmp_tdata} !== held_word)
            fail($sformatf("cmp_tdata changed before the word was taken: %09h then %09h",
                           held_word, {cmp_tlast, cmp_tdata}));
        end
        held_valid = (cmp_tvalid === 1'b1) && (cmp_tready !== 1'b1);
        held_word  = {cmp_tlast, cmp_tdata};

        // Output words against the case
        if (cmp_tvalid === 1'b1 && cmp_tready === 1'b1) begin
          last_output_cycle = cycle;
          if (cmp_tlast === 1'b1)
            planes_out++;
          if (!expect_active)
            fail($sformatf("unexpected output word %09h", {cmp_tlast, cmp_tdata}));
          else if (output_index >= output_count)
            fail($sformatf("case %s: extra output word %0d (%09h) after %0d expected words",
                           case_name, output_index, {cmp_tlast, cmp_tdata}, output_count));
          else if ({cmp_tlast, cmp_tdata} !== output_words[output_index + 1])
            fail($sformatf("case %s: output word %0d expected %09h, got %09h (tlast in bit 32)",
                           case_name, output_index, output_words[output_index + 1],
                           {cmp_tlast, cmp_tdata}));
          output_index++;
        end
      end
    end
  endtask

  always @(posedge clk)
    if (!test_mode)
      check_core_edge();

  always @(posedge tck)
    if (test_mode)
      check_core_edge();

  // In test mode rst_n reaches the registers directly, so a pulse between
  // two tck edges is never seen by check_core_edge and is noted here.
  always @(negedge rst_n) begin
    held_valid      = 1'b0;
    core_ready_seen = 1'b0;
    release_cycles  = 0;
    clear_hold_prediction();
  end

  // Outputs move only on clock edges, so a change between edges shows a
  // combinational path from pix_valid, cmp_tready or the other inputs.
  realtime last_clk_edge = 0.0;

  always @(posedge clk)
    if (!test_mode)
      last_clk_edge = $realtime;

  always @(posedge tck)
    if (test_mode)
      last_clk_edge = $realtime;

  always @(pix_ready or cmp_tvalid or cmp_tlast or cmp_tdata)
    if (core_judged && rst_n === 1'b1 && $realtime != last_clk_edge)
      fail($sformatf("core output changed between clock edges at %.3f ns", $realtime));

  // ==========================================================================
  // Output backpressure
  // ==========================================================================

  int          ready_mode    = READY_HIGH;
  int          ready_percent = 100;
  int unsigned ready_random  = 32'h1F2E3D4C;
  int          pulse_phase   = 0;

  task drive_ready();
    case (ready_mode)
      READY_RANDOM: cmp_tready <= (step_random(ready_random) % 100) < ready_percent;
      READY_LOW:    cmp_tready <= 1'b0;
      READY_PULSE: begin
        pulse_phase = (pulse_phase + 1) % 24;
        cmp_tready <= (pulse_phase == 0);
      end
      default:      cmp_tready <= 1'b1;
    endcase
  endtask

  always @(negedge clk)
    if (!test_mode)
      drive_ready();

  always @(negedge tck)
    if (test_mode)
      drive_ready();

  // ==========================================================================
  // Video pipe
  // ==========================================================================

  logic         video_traffic   = 1'b0;
  int unsigned  video_random    = 32'h6A09E667;
  logic [135:0] video_history_0 = '0;
  logic [135:0] video_history_1 = '0;
  int           video_release   = 0;
  int           video_words     = 0;
  logic         vid_rst_n_pulsed  = 1'b0;
  int           video_first_words = 0;

  task drive_video();
    if (video_traffic) begin
      vid_in_data <= {step_random(video_random), step_random(video_random),
                      step_random(video_random), step_random(video_random)};
      vid_in_side <= 8'(step_random(video_random));
    end else begin
      vid_in_data <= '0;
      vid_in_side <= '0;
    end
  endtask

  always @(negedge vid_clk)
    if (!test_mode)
      drive_video();

  always @(negedge tck)
    if (test_mode)
      drive_video();

  // The pipe leaves reset on the second edge after vid_rst_n and passes the
  // word sampled on the third, which leaves on the fourth. Outputs are
  // judged as they stood before the edge, so edges 1 to 4 see zero and edge 5
  // the first word. Test mode bypasses the synchronizer.
  function automatic int first_video_edge();
    return (test_mode ? 0 : RESET_SYNC_EDGES) + 3;
  endfunction

  task check_video_edge();
    if (video_judged) begin
      if (vid_rst_n !== 1'b1) begin
        video_release = 0;
        if ({vid_out_side, vid_out_data} !== '0)
          fail($sformatf("video output %034h is not zero while vid_rst_n is asserted",
                         {vid_out_side, vid_out_data}));
      end else begin
        if (video_release < first_video_edge())
          video_release++;
        if (video_release < first_video_edge()) begin
          if ({vid_out_side, vid_out_data} !== '0)
            fail($sformatf("video output %034h on edge %0d after vid_rst_n, expected zero",
                           {vid_out_side, vid_out_data}, video_release));
        end else if ({vid_out_side, vid_out_data} !== video_history_1) begin
          fail($sformatf("video output %034h, expected %034h from two cycles earlier",
                         {vid_out_side, vid_out_data}, video_history_1));
        end else if (video_traffic) begin
          video_words++;
          if (video_release == first_video_edge() && vid_rst_n_pulsed) begin
            vid_rst_n_pulsed = 1'b0;
            video_first_words++;
          end
        end
      end
    end
    video_history_1 = video_history_0;
    video_history_0 = {vid_in_side, vid_in_data};
  endtask

  always @(posedge vid_clk)
    if (!test_mode)
      check_video_edge();

  always @(posedge vid_rst_n)
    vid_rst_n_pulsed = video_traffic && video_judged;

  always @(posedge tck)
    if (test_mode)
      check_video_edge();

  // ==========================================================================
  // TAP and scan outputs
  // ==========================================================================

  typedef enum logic [3:0] {
    TAP_RESET, TAP_IDLE,
    TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR, TAP_UPDATE_DR,
    TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic mode);
    case (state)
      TAP_RESET:      return mode ? TAP_RESET     : TAP_IDLE;
      TAP_IDLE:       return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return mode ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return mode ? TAP_EXIT2_DR  : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return mode ? TAP_RESET     : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return mode ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return mode ? TAP_EXIT2_IR  : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // The controller as the pins drive it. It stays in Test-Logic-Reset up to
  // the second edge after trst_n, whatever tms says, and tdo is low outside
  // Shift-IR and Shift-DR.
  tap_state_t  tap_state        = TAP_RESET;
  int          tap_release      = 0;
  int          scan_low_edges   = 0;
  realtime     last_tck_rise    = 0.0;
  realtime     last_tck_fall    = 0.0;
  int unsigned scan_random      = 32'h9E3779B9;

  always @(posedge tck) begin
    last_tck_rise = $realtime;
    if (tap_judged) begin
      if (trst_n !== 1'b1) begin
        tap_state   = TAP_RESET;
        tap_release = 0;
        if (tdo !== 1'b0)
          fail($sformatf("tdo is %b while trst_n is asserted", tdo));
        if (scan_out !== '0)
          fail($sformatf("scan_out %02h while trst_n is asserted", scan_out));
      end else begin
        if (tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0)
          fail($sformatf("tdo is %b in TAP state %s", tdo, tap_state.name()));
        if ($isunknown(tdo))
          fail("tdo is unknown");
        if (tap_release < (test_mode ? 0 : RESET_SYNC_EDGES))
          tap_release++;
        else
          tap_state = tap_next(tap_state, tms);
        if (scan_low_edges > 0 && scan_out !== '0)
          fail($sformatf("scan_out %02h with scan_en low", scan_out));
      end
    end
    scan_low_edges = scan_en === 1'b0 ? 1 : 0;
  end

  always @(negedge tck)
    last_tck_fall = $realtime;

  always @(tdo)
    if (tap_judged && trst_n === 1'b1 && $realtime != last_tck_fall)
      fail($sformatf("tdo changed away from a falling tck edge at %.3f ns", $realtime));

  always @(scan_out)
    if (tap_judged && trst_n === 1'b1 && $realtime != last_tck_rise)
      fail($sformatf("scan_out changed away from a rising tck edge at %.3f ns", $realtime));

  // The chain inputs toggle whenever they are not shifting, and must reach
  // nothing that the bench sees.
  always @(negedge tck)
    if (scan_en === 1'b0)
      scan_in <= 8'(step_random(scan_random));

  // ==========================================================================
  // Pixel input
  // ==========================================================================

  logic        stop_input       = 1'b0;
  int          input_index      = 0;
  int          pixel_words      = 0;
  longint      first_pixel_cycle = 0;
  longint      last_pixel_cycle = 0;
  realtime     first_pixel_ns   = 0.0;
  realtime     last_pixel_ns    = 0.0;
  int unsigned input_random     = 32'h3C6EF372;

  task automatic start_case(input string name);
    load_case(name);
    rewind_case();
  endtask

  task automatic rewind_case();
    output_index  = 0;
    expect_active = 1'b1;
    input_index   = 1;
    pixel_words   = 0;
    stop_input    = 1'b0;
  endtask

  // Words are driven on the falling edge and taken on the rising edge. A word
  // once offered is held until it is taken.
  task automatic play_case(input int gap_percent, input int hold_ready_from);
    logic offered;
    int   stalled;
    offered = 1'b0;
    stalled = 0;
    core_negedge();
    while (input_index <= input_count && !stop_input) begin
      if (input_index == hold_ready_from)
        ready_mode = READY_LOW;
      if (!offered && gap_percent > 0 && (step_random(input_random) % 100) < gap_percent) begin
        pix_valid = 1'b0;
        core_posedge();
        core_negedge();
        continue;
      end
      {pix_config, pix_band_start, pix_row_end, pix_plane_end, pix_data} = input_words[input_index];
      pix_valid = 1'b1;
      offered = 1'b1;
      core_posedge();
      if (stop_input)
        break;
      if (pix_ready === 1'b1 && rst_n === 1'b1) begin
        if (!input_words[input_index][35]) begin
          if (pixel_words == 0) begin
            first_pixel_cycle = cycle;
            first_pixel_ns    = $realtime;
          end
          pixel_words++;
          last_pixel_cycle = cycle;
          last_pixel_ns    = $realtime;
        end
        input_index++;
        offered = 1'b0;
        stalled = 0;
      end else begin
        stalled++;
        if (stalled > STALL_LIMIT) begin
          fail($sformatf("case %s: input word %0d not taken for %0d cycles",
                         case_name, input_index, stalled));
          break;
        end
      end
      core_negedge();
    end
    pix_valid = 1'b0;
  endtask

  task automatic wait_output_done();
    int quiet;
    int seen;
    quiet = 0;
    seen  = output_index;
    while (output_index < output_count && quiet < STALL_LIMIT) begin
      core_posedge();
      if (output_index != seen) begin
        seen  = output_index;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    if (output_index < output_count)
      fail($sformatf("case %s: %0d of %0d output words arrived", case_name, output_index, output_count));
    repeat (100) core_posedge();
  endtask

  task automatic run_case(input string name, input int gap_percent);
    start_case(name);
    play_case(gap_percent, 0);
    wait_output_done();
    $display("NOTE case %s: %0d input and %0d output words", name, input_count, output_index);
  endtask

  function automatic real input_rate();
    if (pixel_words == 0)
      return 0.0;
    return real'(pixel_words) / real'(last_pixel_cycle - first_pixel_cycle + 1);
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic assert_core_reset();
    core_posedge();
    #(core_period_ns() * 0.3);
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    core_posedge();
    #(core_period_ns() * 0.3);
    rst_n = 1'b1;
  endtask

  // Test mode only. The pulse lies inside one low phase of tck.
  task automatic pulse_core_reset();
    @(negedge tck);
    #(TCK_PERIOD_NS * 0.125);
    rst_n = 1'b0;
    #(TCK_PERIOD_NS * 0.25);
    if (pix_ready !== 1'b0 || cmp_tvalid !== 1'b0)
      fail($sformatf("pix_ready %b and cmp_tvalid %b during a reset pulse between tck edges",
                     pix_ready, cmp_tvalid));
    rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (!core_ready_seen && waited <= READY_LIMIT) begin
      core_posedge();
      waited++;
    end
    if (!core_ready_seen)
      fail($sformatf("pix_ready still low %0d cycles after reset", waited));
  endtask

  task automatic wait_ready_high();
    int waited;
    waited = 0;
    while (pix_ready !== 1'b1 && waited < STALL_LIMIT) begin
      core_posedge();
      waited++;
    end
    if (pix_ready !== 1'b1)
      fail($sformatf("pix_ready still low %0d cycles after the BIST ended", waited));
  endtask

  task automatic reset_core();
    expect_active = 1'b0;
    assert_core_reset();
    repeat (8) core_posedge();
    release_core_reset();
    wait_core_ready();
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

  task automatic tap_reset();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Run-Test/Idle to Shift-IR, shift, and back to Run-Test/Idle
  task automatic tap_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic sampled;
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], sampled);
      captured[i] = sampled;
    end
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
  endtask

  // Run-Test/Idle to Shift-DR, shift least significant bit first, and back
  task automatic tap_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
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

  task automatic tap_select(input logic [3:0] code);
    logic [3:0] captured;
    tap_instruction(code, captured);
  endtask

  task automatic check_idcode(input string where);
    logic [63:0] value;
    tap_data(32, '0, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %s: read %08h, expected %08h", where, value[31:0], IDCODE_VALUE));
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [63:0] value;
    tap_select(IR_STATUS);
    tap_data(32, '0, value);
    status = value[31:0];
  endtask

  task automatic write_bist_request(input logic level);
    logic [63:0] value;
    tap_select(IR_BIST_CTRL);
    tap_data(1, {63'b0, level}, value);
  endtask

  // Polls STATUS until BIST_DONE and returns the last value read
  task automatic wait_bist_done(output logic [31:0] status);
    logic [63:0] value;
    int polls;
    polls = 0;
    tap_select(IR_STATUS);
    do begin
      tap_data(32, '0, value);
      polls++;
      if (value[0] === 1'b0 && value[14:1] !== '0)
        fail($sformatf("STATUS %08h shows a result before BIST_DONE", value[31:0]));
    end while (value[0] !== 1'b1 && polls < BIST_POLL_LIMIT);
    status = value[31:0];
    if (value[0] !== 1'b1)
      fail($sformatf("BIST_DONE not seen after %0d STATUS reads", polls));
  endtask

  task automatic check_bist_pass(input logic [31:0] status);
    if (status[0] !== 1'b1 || status[1] !== 1'b0 || status[14:2] !== '0)
      fail($sformatf("BIST result: STATUS %08h, expected done without fail", status));
  endtask

  // Bit 20 against the holds seen at the pixel port, and the reserved bits
  task automatic check_held_bit(input string where, input logic [31:0] status);
    logic  value;
    logic  known;
    string predicted;
    predicted_held(value, known);
    predicted = !known ? "either" : value ? "1" : "0";
    $display("NOTE %s: STATUS bit 20 %b, predicted %s", where, status[20], predicted);
    if (known && status[20] !== value)
      fail($sformatf("%s: STATUS bit 20 (INPUT_HELD) is %b, the holds at the pixel port give %b",
                     where, status[20], value));
    if (status[31:21] !== '0)
      fail($sformatf("%s: STATUS %08h has reserved bits 31:21 set", where, status));
  endtask

  // ==========================================================================
  // Status prediction
  // ==========================================================================

  // Bits 19:15 that the framing and configuration rules give for the loaded
  // case, and a mask of the bits that the rules decide without doubt.
  logic [4:0] status_mask = 5'b11111;

  function automatic logic [4:0] predicted_status();
    logic [4:0]  flags;
    logic        plane_open;
    logic        cutting;
    int          width;
    int          column;
    logic [35:0] entry;
    logic [3:0]  target;
    logic [6:0]  index;
    logic [20:0] value;
    flags       = '0;
    plane_open  = 1'b0;
    cutting     = 1'b0;
    width       = 256;
    column      = 0;
    status_mask = 5'b11111;
    for (int i = 1; i <= input_count; i++) begin
      entry = input_words[i];

      // Configuration words. Every pixel word ends a packet, so a word is
      // dropped if and only if a plane is open.
      if (entry[35]) begin
        if (plane_open) begin
          flags[0] = 1'b1;
        end else begin
          target = entry[31:28];
          index  = entry[27:21];
          value  = entry[20:0];
          case (target)
            4'd0:
              case (index)
                7'd0:    if (value == 0 || value > 256) flags[3] = 1'b1; else width = int'(value);
                7'd1:    if (value == 0 || value > PY_LIMIT) flags[3] = 1'b1;
                7'd2,
                7'd3:    if (value > 511) flags[3] = 1'b1;
                default: flags[3] = 1'b1;
              endcase
            4'd1,
            4'd2:    if (index >= CODE_SYMBOLS || value[20:16] > 16) flags[3] = 1'b1;
            default: flags[3] = 1'b1;
          endcase
        end
        continue;
      end

      // Words dropped from a long row
      if (cutting) begin
        if (entry[34])
          status_mask[4] = 1'b0;
        if (entry[32] || entry[33]) begin
          cutting = 1'b0;
          column  = 0;
          if (entry[32])
            plane_open = 1'b0;
        end
        continue;
      end

      // Pixel words. A word that opens a plane with pix_band_start clears
      // the flags of the words before it, but not its own short row.
      if (!plane_open) begin
        plane_open = 1'b1;
        if (entry[34]) begin
          flags       = '0;
          status_mask = 5'b11111;
        end
      end else if (entry[34]) begin
        flags[4] = 1'b1;
      end
      if (entry[32] || entry[33]) begin
        if (column < width - 1)
          flags[1] = 1'b1;
        column = 0;
        if (entry[32])
          plane_open = 1'b0;
      end else if (column >= width - 1) begin
        flags[2] = 1'b1;
        cutting  = 1'b1;
        column   = 0;
      end else begin
        column++;
      end
    end
    return flags;
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  // The halftone band at PY 24, which gives the activity for power
  task automatic test_workload();
    start_case("rows32_halftone");
    play_case(0, 0);
    wait_output_done();
    $display("FIGURE input_words_per_cycle %.3f", input_rate());
    $display("FIGURE cycles %0d", last_output_cycle - first_pixel_cycle + 1);
    $display("FIGURE workload_start_ns %.1f", first_pixel_ns);
    $display("FIGURE workload_end_ns %.1f", last_pixel_ns);
    if (pixel_words < 10000)
      fail($sformatf("halftone case has %0d pixel words, fewer than 10000", pixel_words));
    if (input_rate() < MIN_INPUT_RATE)
      fail($sformatf("halftone input rate %.3f words a cycle is below %.2f", input_rate(), MIN_INPUT_RATE));
  endtask

  task automatic test_white();
    start_case("white");
    play_case(0, 0);
    wait_output_done();
    $display("FIGURE white_words_per_cycle %.3f", input_rate());
    $display("FIGURE white_start_ns %.1f", first_pixel_ns);
    $display("FIGURE white_end_ns %.1f", last_pixel_ns);
  endtask

  task automatic test_idle();
    realtime start_ns;
    repeat (100) @(posedge clk);
    start_ns = $realtime;
    repeat (3000) begin
      @(posedge clk);
      if (cmp_tvalid !== 1'b0)
        fail("cmp_tvalid is not low while the core idles");
    end
    $display("FIGURE idle_start_ns %.1f", start_ns);
    $display("FIGURE idle_end_ns %.1f", $realtime);
    run_case("small", 0);
  endtask

  task automatic test_config();
    int cut;

    run_case("mixed", 0);

    // A plane of literals at full rate
    reset_core();
    test_literals();

    // New tables between the planes of one band, the last packet cut short
    reset_core();
    run_case("tables", 0);
    check_status_flags();

    // Packet cut short inside a plane, then a WIDTH change between planes.
    // Dropped words change nothing and the second case starts a band, so
    // the expected output is that of the two cases in turn.
    reset_core();
    joined_inputs  = 0;
    joined_outputs = 0;

    // Table symbol out of range
    join_word(config_entry(4'd1, 7'(CODE_SYMBOLS + 8), 21'h4_0003, 1'b1));

    // Two words without pix_row_end after row 1, column 3
    load_case("small");
    cut = 1;
    while (cut < input_count && input_words[cut][35])
      cut++;
    cut += 19;
    if (cut >= input_count || input_words[cut][35] || input_words[cut][32])
      fail("case small has no pixel word inside its plane to cut a packet after");
    join_inputs(1, cut);
    join_word(config_entry(4'd0, 7'd0, 21'd20, 1'b0));
    join_word(config_entry(4'd0, 7'd1, 21'd2, 1'b0));
    join_inputs(cut + 1, input_count);
    join_outputs();

    // WIDTH 16 to 256 in the packet of the next case
    load_case("literals");
    join_inputs(1, input_count);
    join_outputs();
    start_joined("small with a cut packet, then literals");
    play_case(0, 0);
    wait_output_done();
    $display("NOTE case %s: %0d input and %0d output words", case_name, input_count, output_index);
    check_status_flags();

    // S0 and S1 at the top of their range and beyond, one word after each reset
    foreach (SHIFT_VALUES[i])
      for (int index = 2; index <= 3; index++) begin
        reset_core();
        joined_inputs  = 0;
        joined_outputs = 0;
        join_word(config_entry(4'd0, 7'(index), SHIFT_VALUES[i], 1'b1));
        start_joined($sformatf("S%0d written with %0d", index - 2, SHIFT_VALUES[i]));
        play_case(0, 0);
        wait_output_done();
        check_status_flags();
      end
  endtask

  // STATUS bits 19:15 against the rules for the case just played
  task automatic check_status_flags();
    logic [31:0] status;
    logic [4:0]  flags;
    flags = predicted_status();
    read_status(status);
    $display("NOTE case %s: STATUS %08h, predicted bits 19:15 %05b, checked %05b",
             case_name, status, flags, status_mask);
    if ((status[19:15] & status_mask) !== (flags & status_mask))
      fail($sformatf("case %s: STATUS bits 19:15 are %05b, expected %05b",
                     case_name, status[19:15], flags));
    check_held_bit($sformatf("case %s", case_name), status);
  endtask

  task automatic test_stalls();
    ready_mode    = READY_RANDOM;
    ready_percent = 60;
    run_case("halftone", 35);
    reset_core();
    ready_percent = 30;
    run_case("mixed", 60);

    // Literals fill the FIFO, so backpressure reaches pix_ready
    reset_core();
    ready_percent = 25;
    run_case("literals", 10);

    // Long screens give the same words at any input and output rate
    reset_core();
    ready_percent = 45;
    run_case("rows32_py24", 40);
    reset_core();
    ready_percent = 20;
    run_case("rows32_py16", 15);
    reset_core();
    ready_percent = 70;
    run_case("rows32_py31", 70);

    // Backpressure across a plane end into idle
    ready_mode = READY_HIGH;
    reset_core();
    start_case("small");
    play_case(0, input_count > 8 ? input_count - 8 : 1);
    repeat (300) @(posedge clk);
    ready_mode = READY_PULSE;
    repeat (1500) @(posedge clk);
    ready_mode = READY_HIGH;
    wait_output_done();
  endtask

  task automatic test_literals();
    run_case("literals", 0);
    $display("FIGURE literal_words_per_cycle %.3f", input_rate());
  endtask

  logic tap_reads_done = 1'b0;

  task automatic test_reset_core();

    // The configuration and both code tables as they leave reset. The hash
    // heads keep entries across bands, which a fresh model does not have,
    // so the next case starts from a reset too.
    run_case("defaults", 0);
    reset_core();

    // The long-screen band is cut in row 25, when slots 16 to 24 hold rows
    // of the band and the screen streams read them.
    video_traffic = 1'b1;
    start_case("rows32_halftone");
    fork
      begin
        wait (pixel_words >= RESET_PIXEL_WORD - 100);
        repeat (4)
          check_idcode("around the core reset");
        tap_reads_done = 1'b1;
      end
    join_none

    // Reset lands while a word is offered
    fork
      play_case(0, 0);
      begin
        wait (pixel_words >= RESET_PIXEL_WORD);
        assert_core_reset();
        expect_active = 1'b0;
        stop_input    = 1'b1;
      end
    join
    repeat (20) @(posedge clk);
    release_core_reset();

    // The first word is offered in the first cycle after release and must
    // wait for the head clear.
    start_case("rows32_py31");
    play_case(0, 0);
    wait_output_done();
    wait (tap_reads_done);

    // Reset lands with the output stalled, the FIFO full and the coder
    // holding a token. Nothing of the stalled case may follow the reset.
    start_case("literals");
    fork
      play_case(0, FULL_FROM_WORD);
      begin
        wait_input_blocked(FULL_LOW_CYCLES);
        if (cmp_tvalid !== 1'b1)
          fail("cmp_tvalid is low while the output is stalled");
        $display("NOTE core reset after %0d of %0d input words and %0d output words",
                 input_index - 1, input_count, output_index);
        assert_core_reset();
        expect_active = 1'b0;
        stop_input    = 1'b1;
      end
    join
    ready_mode = READY_HIGH;
    repeat (20) @(posedge clk);
    release_core_reset();
    run_case("small", 0);
    video_traffic = 1'b0;

    // A core reset after written tables restores those of reset
    reset_core();
    run_case("defaults", 0);

    // Test mode takes rst_n past the synchronizer, so a pulse between two
    // tck edges is the whole reset. It must clear a coder that holds a code
    // for a full packer, as the reset above does.
    set_test_mode(1'b1);
    start_case("literals");
    fork
      play_case(0, FULL_FROM_WORD);
      begin
        wait_input_blocked(FULL_LOW_CYCLES);
        $display("NOTE test-mode reset pulse after %0d of %0d input words and %0d output words",
                 input_index - 1, input_count, output_index);
        expect_active = 1'b0;
        pulse_core_reset();
        ready_mode = READY_HIGH;
        stop_input = 1'b1;
      end
    join
    wait_core_ready();
    run_case("small", 0);
    set_test_mode(1'b0);
  endtask

  // Returns once pix_ready has stayed low for the given number of cycles
  // with a word offered and cmp_tready held low
  task automatic wait_input_blocked(input int cycles);
    int low;
    low = 0;
    while (low < cycles) begin
      core_posedge();
      if (ready_mode == READY_LOW && pix_valid === 1'b1 && pix_ready !== 1'b1)
        low++;
      else
        low = 0;
    end
  endtask

  task automatic test_reset_video();
    video_traffic = 1'b1;
    fork
      run_case("small", 0);
      begin
        repeat (60) @(posedge vid_clk);
        #3.0;
        vid_rst_n = 1'b0;
        repeat (8) @(posedge vid_clk);
        #3.0;
        vid_rst_n = 1'b1;
        repeat (60) @(posedge vid_clk);
      end
    join
    video_traffic = 1'b0;
    if (video_words < 100)
      fail($sformatf("only %0d video words were checked", video_words));
    if (video_first_words == 0)
      fail("no video word was checked on the first edge that passes one after vid_rst_n");
  endtask

  // The TAP leaves reset on the second tck edge after trst_n, so the access
  // moves it to Run-Test/Idle on the third. A TAP that left reset any later
  // would miss that step and read the wrong register. tms stays high while
  // trst_n rises, as IEEE 1149.1 asks.
  task automatic pulse_tap_reset();
    logic unused;
    @(posedge tck);
    #10.0;
    trst_n = 1'b0;
    repeat (3) tap_step(1'b1, 1'b0, unused);
    @(posedge tck);
    #10.0;
    trst_n = 1'b1;
    repeat (RESET_SYNC_EDGES) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset_then_idcode();
    pulse_tap_reset();
    check_idcode("in the first cycles after trst_n");
  endtask

  task automatic test_reset_tap();
    logic [31:0] status;
    logic        unused;

    // TAP reset under core traffic, in the middle of a scan
    fork
      run_case("small", 0);
      begin
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        repeat (12) tap_step(1'b0, 1'b1, unused);
        tap_reset_then_idcode();
      end
    join

    // TAP reset during a BIST run
    write_bist_request(1'b1);
    repeat (1000) @(posedge clk);
    if (pix_ready !== 1'b0)
      fail("pix_ready is high 1000 cycles after the BIST request");
    ready_low_cycles = 0;
    tap_reset_then_idcode();
    wait_bist_done(status);
    check_bist_pass(status);
    if (ready_low_cycles < 100)
      fail("pix_ready rose soon after trst_n, so the BIST did not go on");
    wait_ready_high();
    run_case("small", 0);
  endtask

  // One white word a row at WIDTH 1, coded as a run of one with symbol 0 of
  // the length table, which the packet sets to its reset code
  task automatic pack_single_white(input logic plane_end);
    pack_bits(32'b110, 3);
    pack_bits(32'd0, DEFAULT_CODE_BITS);
    if (plane_end) begin
      pack_bits(32'b1111, 4);
      join_output({1'b1, packed_word << (32 - packed_count)});
      packed_count = 0;
    end
  endtask

  // A word taken in the cycle in which the core takes a run. The request is
  // written inside a plane, so the run waits for the core to go idle. Each
  // one-word plane after that is offered one cycle later after the word
  // before than the last, so the first ones keep the core busy and one of
  // them meets the take. That word goes on, and the run stops after its
  // settle phase and is taken again once the core is idle.
  task automatic check_abandoned_run();
    logic [31:0] status;
    int          full_count;
    int          open_outputs;
    int          spacing;
    int          low;
    int          taken;
    longint      taken_cycle;
    logic        abandoned;
    logic        held;
    logic        blocked;

    joined_inputs  = 0;
    joined_outputs = 0;
    join_word(config_entry(4'd0, 7'd0, 21'd1, 1'b0));
    join_word(config_entry(4'd1, 7'd0, {5'(DEFAULT_CODE_BITS), 16'd0}, 1'b1));
    for (int row = 0; row < OPEN_ROWS; row++) begin
      join_word({1'b0, row == 0, 1'b1, row == OPEN_ROWS - 1, 32'h0000_0000});
      pack_single_white(row == OPEN_ROWS - 1);
    end
    open_outputs = joined_outputs;
    for (int plane = 0; plane < TAKE_TRIES; plane++) begin
      join_word({1'b0, 1'b1, 1'b1, 1'b1, 32'h0000_0000});
      pack_single_white(1'b1);
    end
    start_joined("one-word planes against the take of a run");
    full_count = input_count;

    // The request inside an open plane, then the plane end
    input_count = OPEN_ROWS + 1;
    play_case(0, 0);
    ready_low_cycles = 0;
    write_bist_request(1'b1);
    repeat (100) core_posedge();
    if (ready_low_cycles != 0)
      fail("pix_ready fell with the request high inside a plane");
    input_count = OPEN_ROWS + 2;
    play_case(0, 0);
    input_count = full_count;

    // One cycle later each time
    abandoned   = 1'b0;
    held        = 1'b0;
    spacing     = SPACING_START;
    taken       = 0;
    low         = 0;
    taken_cycle = last_pixel_cycle;
    while (!abandoned && !held && input_index <= input_count) begin
      do begin
        core_negedge();
        if (taken > 0 && pix_ready !== 1'b1)
          low++;
      end while (cycle < taken_cycle + spacing);
      abandoned = low > 0;
      if (abandoned)
        break;
      {pix_config, pix_band_start, pix_row_end, pix_plane_end, pix_data} = input_words[input_index];
      pix_valid = 1'b1;
      core_posedge();
      if (pix_ready === 1'b1) begin
        taken_cycle = cycle;
        input_index++;
        taken++;
        spacing++;
        core_negedge();
        pix_valid = 1'b0;
      end else begin
        held = 1'b1;
      end
    end
    output_count = open_outputs + taken + held;
    if (held) begin
      fail($sformatf("no one-word plane met the take of the run, the word %0d cycles after the last was held",
                     spacing));
      offer_words(input_index, 1'b0, blocked);
    end else if (!abandoned) begin
      fail($sformatf("no one-word plane met the take of the run in %0d tries", TAKE_TRIES));
    end else begin
      $display("NOTE one-word plane %0d, %0d cycles after the one before, met the take; pix_ready low %0d cycles",
               taken, spacing - 1, low);
      if (taken < 3 || low > SETTLE_CYCLES + 2)
        fail($sformatf("abandoned run after %0d planes with pix_ready low %0d cycles", taken, low));
    end
    wait_output_done();

    // The run taken again once the core is idle
    ready_low_cycles = 0;
    wait_bist_done(status);
    check_bist_pass(status);
    wait_ready_high();
    if (ready_low_cycles < BIST_MARCH_CYCLES)
      fail($sformatf("pix_ready was low only %0d cycles for the run after the abandoned one", ready_low_cycles));
    write_bist_request(1'b0);
    joined_inputs  = 0;
    joined_outputs = 0;
  endtask

  task automatic test_bist();
    logic [31:0] status;
    int          start_low;
    int          full_count;
    int          split_index;
    int          pixels_before;

    repeat (100) @(posedge clk);
    read_status(status);
    if (status[1:0] !== 2'b00)
      fail($sformatf("STATUS %08h shows a BIST result before any run", status));

    // BIST from idle
    ready_low_cycles = 0;
    write_bist_request(1'b1);
    wait_bist_done(status);
    check_bist_pass(status);

    // Settle, march over 1,024 words on both ports, close and head clear,
    // with the request still high and no second run
    wait_ready_high();
    $display("FIGURE bist_ready_low_cycles %0d", ready_low_cycles);
    if (ready_low_cycles != BIST_CYCLES)
      fail($sformatf("pix_ready was low %0d cycles for a BIST from idle, expected %0d",
                     ready_low_cycles, BIST_CYCLES));
    start_low = ready_low_cycles;
    repeat (400) @(posedge clk);
    if (ready_low_cycles != start_low)
      fail("pix_ready fell with the request still high after the BIST");
    read_status(status);
    check_bist_pass(status);

    // Long screens after the run, which overwrote every history word
    write_bist_request(1'b0);
    run_case("rows32_py31", 0);
    check_status_flags();
    check_abandoned_run();
    reset_core();
    run_case("small", 0);

    // rst_n in the march, with a long-screen case offered from the first
    // cycle after it. The result is cleared and the request, still high,
    // is not taken again.
    write_bist_request(1'b1);
    repeat (BIST_MARCH_CYCLES / 2) @(posedge clk);
    read_status(status);
    if (pix_ready !== 1'b0 || status[0] !== 1'b0)
      fail($sformatf("pix_ready %b and STATUS %08h half way through the march", pix_ready, status));
    expect_active = 1'b0;
    assert_core_reset();
    repeat (8) core_posedge();
    release_core_reset();
    start_case("rows32_py16");
    ready_low_cycles = 0;
    fork
      play_case(0, 0);
      begin
        read_status(status);
        if (status[14:0] !== '0)
          fail($sformatf("STATUS %08h after rst_n stopped a BIST run", status));
      end
    join
    wait_output_done();
    if (ready_low_cycles >= BIST_MARCH_CYCLES)
      fail($sformatf("pix_ready was low %0d cycles after rst_n in a BIST run, so the run was taken again",
                     ready_low_cycles));

    // A full run once the request has been seen low
    write_bist_request(1'b0);
    ready_low_cycles = 0;
    write_bist_request(1'b1);
    wait_bist_done(status);
    check_bist_pass(status);
    wait_ready_high();
    if (ready_low_cycles != BIST_CYCLES)
      fail($sformatf("pix_ready was low %0d cycles for the run after rst_n, expected %0d",
                     ready_low_cycles, BIST_CYCLES));
    write_bist_request(1'b0);
    run_case("small", 0);

    // rst_n alone with the request high again
    expect_active = 1'b0;
    assert_core_reset();
    write_bist_request(1'b1);
    release_core_reset();
    wait_core_ready();
    run_case("small", 0);
    repeat (400) @(posedge clk);
    read_status(status);
    if (status[1:0] !== 2'b00)
      fail($sformatf("STATUS %08h after rst_n, so the BIST was restarted", status));
    write_bist_request(1'b0);

    // Request in a pause inside a row. The small case pauses after pixel
    // word 20 (row 1, column 3), where its tokens fill whole output words, so
    // the packer holds no bits and only the open plane keeps the core busy.
    start_case("small");
    full_count    = input_count;
    split_index   = 0;
    pixels_before = 0;
    for (int i = 1; i <= full_count && split_index == 0; i++) begin
      if (!input_words[i][35])
        pixels_before++;
      if (pixels_before == PAUSE_PIXEL_WORDS)
        split_index = i;
    end
    input_count = split_index;
    play_case(0, 0);
    input_count = full_count;

    repeat (200) @(posedge clk);
    ready_low_cycles = 0;
    write_bist_request(1'b1);
    repeat (200) @(posedge clk);
    read_status(status);
    if (status[0] !== 1'b0)
      fail($sformatf("STATUS %08h: the BIST ran inside an open plane", status));
    if (ready_low_cycles != 0)
      fail($sformatf("pix_ready was low %0d cycles in the pause with the request high",
                     ready_low_cycles));

    // The rest of the plane and its output go through first
    ready_low_cycles = 0;
    fork
      play_case(0, 0);
      wait (output_index >= output_count);
    join
    $display("NOTE pix_ready low %0d cycles from the pause to the last output word", ready_low_cycles);
    if (ready_low_cycles > DEFER_LOW_LIMIT)
      fail($sformatf("pix_ready was low %0d cycles before the plane's output had left",
                     ready_low_cycles));
    wait_output_done();
    $display("NOTE case small split after pixel word %0d: %0d output words",
             pixels_before, output_index);

    // Then the deferred run
    ready_low_cycles = 0;
    wait_bist_done(status);
    check_bist_pass(status);
    wait_ready_high();
    if (ready_low_cycles < BIST_MARCH_CYCLES)
      fail($sformatf("pix_ready was low only %0d cycles during the deferred BIST", ready_low_cycles));
    write_bist_request(1'b0);
  endtask

  // IDCODE read across two pauses, an instruction shifted across two
  // pauses, and Update-IR straight after Capture-IR, which loads the
  // captured 0001 and so selects IDCODE
  task automatic walk_tap_states();
    logic        sampled;
    logic [31:0] value;
    logic [31:0] status;
    logic [3:0]  captured;
    logic [3:0]  code;

    // DR scan
    value = '0;
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 11 || i == 31, 1'b0, sampled);
      value[i] = sampled;
      if (i == 11) begin
        tap_step(1'b0, 1'b0, sampled);
        tap_step(1'b0, 1'b0, sampled);
        tap_step(1'b1, 1'b0, sampled);
        tap_step(1'b0, 1'b0, sampled);
      end
    end
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    if (value !== IDCODE_VALUE)
      fail($sformatf("IDCODE read across Pause-DR: %08h", value));

    // IR scan of STATUS
    code = IR_STATUS;
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 1 || i == 3, code[i], sampled);
      captured[i] = sampled;
      if (i == 1) begin
        tap_step(1'b0, 1'b0, sampled);
        tap_step(1'b0, 1'b0, sampled);
        tap_step(1'b1, 1'b0, sampled);
        tap_step(1'b0, 1'b0, sampled);
      end
    end
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    if (captured !== 4'b0001)
      fail($sformatf("instruction capture across Pause-IR: %04b", captured));
    tap_data(32, '0, value);
    if (value[31:21] !== '0 || value[14:0] !== '0)
      fail($sformatf("STATUS selected across Pause-IR reads %08h", value));

    // Capture-IR to Update-IR, then Capture-DR to Update-DR twice without
    // Run-Test/Idle, the second time through Shift-DR
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0, sampled);
      value[i] = sampled;
    end
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    if (value !== IDCODE_VALUE)
      fail($sformatf("IDCODE after Update-IR straight from Capture-IR: %08h", value));
  endtask

  task automatic test_tap();
    logic [3:0]  captured;
    logic [63:0] value;
    logic [63:0] pattern;
    logic [31:0] status;
    logic [4:0]  flags;

    // IDCODE straight after trst_n, then the register length
    tap_data(64, 64'hA5C3_0F96_0000_0000, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE after trst_n: read %08h", value[31:0]));
    if (value[63:32] !== 32'h0000_0000)
      fail($sformatf("IDCODE register is not 32 bits long: %016h", value));

    // Instruction capture and BYPASS on every other code
    pattern = 64'h0000_0000_0000_B38D;
    for (int code = 0; code < 16; code++) begin
      if (code == IR_IDCODE || code == IR_BIST_CTRL || code == IR_STATUS)
        continue;
      tap_instruction(4'(code), captured);
      if (captured[1:0] !== 2'b01)
        fail($sformatf("instruction capture %04b does not end in 01", captured));
      tap_data(17, pattern, value);
      if (value[0] !== 1'b0 || value[16:1] !== pattern[15:0])
        fail($sformatf("code %04b: BYPASS gave %05h for %04h", code[3:0], value[16:0], pattern[15:0]));
    end

    // Test-Logic-Reset through TMS selects IDCODE again
    tap_reset();
    check_idcode("after Test-Logic-Reset by TMS");

    // Pause and exit states
    walk_tap_states();

    // BIST_CTRL is one bit long and ends low
    tap_select(IR_BIST_CTRL);
    tap_data(3, 64'b001, value);
    if (value[1] !== 1'b1)
      fail($sformatf("BIST_CTRL is not one bit long: %03b", value[2:0]));

    // Status bits after the mixed case
    run_case("mixed", 0);
    flags = predicted_status();
    read_status(status);
    $display("NOTE STATUS %08h, predicted bits 19:15 %05b, checked %05b", status, flags, status_mask);
    if ((status[19:15] & status_mask) !== (flags & status_mask))
      fail($sformatf("STATUS bits 19:15 are %05b, expected %05b", status[19:15], flags));
    if (status[14:0] !== '0 || status[31:21] !== '0)
      fail($sformatf("STATUS %08h has BIST or reserved bits set", status));
    check_held_bit("case mixed", status);
    read_status(status);
    if ((status[19:15] & status_mask) !== (flags & status_mask))
      fail("STATUS bits 19:15 did not hold on a second read");

    // rst_n clears them
    reset_core();
    read_status(status);
    if (status !== 32'h0000_0000)
      fail($sformatf("STATUS %08h after rst_n", status));
    tap_select(IR_IDCODE);
    check_idcode("after rst_n");

    // Bits 19:15 cleared by each band start
    check_band_status();
  endtask

  // ==========================================================================
  // Status of each band
  // ==========================================================================

  // The band words are all white, so every row gives one white run of
  // BAND_WIDTH words. The first packet sets the length code of that run.
  logic [31:0] packed_word  = '0;
  int          packed_count = 0;

  task automatic pack_bits(input logic [31:0] value, input int count);
    for (int i = count - 1; i >= 0; i--) begin
      if (packed_count == 32) begin
        join_output({1'b0, packed_word});
        packed_count = 0;
      end
      packed_word = {packed_word[30:0], value[i]};
      packed_count++;
    end
  endtask

  // WIDTH and the length code of a row's white run
  task automatic join_band_packet();
    join_word(config_entry(4'd0, 7'd0, 21'(BAND_WIDTH), 1'b0));
    join_word(config_entry(4'd1, 7'(BAND_WIDTH - 1), {5'(RUN_CODE_BITS), RUN_CODE}, 1'b1));
  endtask

  // A row of white words, short or long when words differs from BAND_WIDTH,
  // with pix_band_start on band_column (none if negative)
  task automatic join_white_row(input int words, input int band_column, input logic plane_end);
    logic last;
    for (int column = 0; column < words; column++) begin
      last = column == words - 1;
      join_word({1'b0, column == band_column, last, plane_end && last, 32'h0000_0000});
    end
    pack_bits(32'b110, 3);
    pack_bits(32'(RUN_CODE), RUN_CODE_BITS);
    if (plane_end) begin
      pack_bits(32'b1111, 4);
      join_output({1'b1, packed_word << (32 - packed_count)});
      packed_count = 0;
    end
  endtask

  // Plays the joined words and checks the whole STATUS word after them
  task automatic play_band_words(input string name, input logic [4:0] flags);
    logic [31:0] status;
    logic [31:0] expected;
    logic [31:0] checked;
    logic        held;
    logic        known;
    start_joined(name);
    play_case(0, 0);
    wait_output_done();
    read_status(status);
    predicted_held(held, known);
    expected = {11'h000, held, flags, 15'h0000};
    checked  = known ? 32'hFFFF_FFFF : 32'hFFEF_FFFF;
    $display("NOTE %s: STATUS %08h, expected %08h, checked %08h", name, status, expected, checked);
    if ((status & checked) !== (expected & checked))
      fail($sformatf("%s: STATUS %08h, expected %08h (bit 20 %s)", name, status, expected,
                     known ? "from the holds at the pixel port" : "either"));
    joined_inputs  = 0;
    joined_outputs = 0;
  endtask

  task automatic check_band_status();
    joined_inputs  = 0;
    joined_outputs = 0;

    // Every flag in one band, the last from a packet after its plane
    join_band_packet();
    join_white_row(BAND_WIDTH, 0, 1'b0);
    join_word(config_entry(4'd0, 7'd1, 21'd2, 1'b1));
    join_white_row(1, -1, 1'b0);
    join_white_row(BAND_WIDTH + 1, -1, 1'b0);
    join_white_row(BAND_WIDTH, 1, 1'b1);
    join_word(config_entry(4'd0, 7'd1, 21'd0, 1'b1));
    play_band_words("band with every flag", 5'b11111);

    // Band start on a short row keeps its own flag
    join_white_row(1, 0, 1'b0);
    join_white_row(BAND_WIDTH, -1, 1'b1);
    play_band_words("band start on a short row", 5'b00010);

    // Error between planes, cleared by the next band start
    join_word(config_entry(4'd0, 7'd2, 21'd5, 1'b0));
    join_word(config_entry(4'd0, 7'd1, 21'(PY_LIMIT + 1), 1'b1));
    play_band_words("error before a band", 5'b01010);
    join_white_row(BAND_WIDTH, 0, 1'b0);
    join_white_row(2, -1, 1'b0);
    join_white_row(BAND_WIDTH, 0, 1'b1);
    play_band_words("band start inside a plane", 5'b10010);

    // A plane that continues the band clears nothing
    join_word(config_entry(4'd3, 7'd0, 21'd0, 1'b1));
    join_white_row(BAND_WIDTH, -1, 1'b1);
    play_band_words("plane without band start", 5'b11010);
  endtask

  // The clocks change only while both resets are asserted, so a glitch at
  // the clock mux reaches no register that is out of reset.
  task automatic set_test_mode(input logic level);
    expect_active = 1'b0;
    assert_core_reset();
    vid_rst_n = 1'b0;
    repeat (4) @(posedge tck);
    core_judged  = 1'b1;
    video_judged = 1'b1;
    test_mode    = level;
    repeat (4) @(posedge tck);
    video_negedge();
    vid_rst_n = 1'b1;
    release_core_reset();
    wait_core_ready();
  endtask

  // Every chain must return its own input unchanged after a fixed number of
  // cycles. The length is not known to the testbench, because the netlist
  // holds far more scan flops than the RTL, so the lag is searched for.
  task automatic shift_scan_chains();
    logic [SCAN_CHAINS-1:0] sent [SCAN_MAX_LENGTH + SCAN_WINDOW];
    logic [SCAN_CHAINS-1:0] seen [SCAN_MAX_LENGTH + SCAN_WINDOW];
    int unsigned            pattern;
    int                     lag [SCAN_CHAINS];
    int                     shortest;
    int                     longest;
    logic                   equal;

    // Shift a random pattern with the outputs unjudged
    core_judged  = 1'b0;
    video_judged = 1'b0;
    pattern      = input_random ^ 32'h85EBCA6B;
    @(negedge tck);
    scan_en = 1'b1;
    for (int n = 0; n < SCAN_MAX_LENGTH + SCAN_WINDOW; n++) begin
      @(negedge tck);
      seen[n] = scan_out;
      scan_in = SCAN_CHAINS'(step_random(pattern));
      sent[n] = scan_in;
    end
    @(negedge tck);
    scan_en = 1'b0;
    scan_in = '0;

    // Lag of each chain over the last window
    shortest = SCAN_MAX_LENGTH;
    longest  = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      lag[chain] = 0;
      for (int candidate = 1; candidate <= SCAN_MAX_LENGTH && lag[chain] == 0; candidate++) begin
        equal = 1'b1;
        for (int n = SCAN_MAX_LENGTH; n < SCAN_MAX_LENGTH + SCAN_WINDOW; n++)
          if (seen[n][chain] !== sent[n - candidate][chain])
            equal = 1'b0;
        if (equal)
          lag[chain] = candidate;
      end
      if (lag[chain] == 0) begin
        fail($sformatf("scan_out[%0d] does not repeat scan_in[%0d] within %0d cycles",
                       chain, chain, SCAN_MAX_LENGTH));
      end else begin
        shortest = lag[chain] < shortest ? lag[chain] : shortest;
        longest  = lag[chain] > longest ? lag[chain] : longest;
      end
    end
    $display("NOTE scan chains shift in %0d to %0d cycles", shortest, longest);
    if (longest > shortest + 1)
      fail($sformatf("scan chains of %0d and %0d cycles are not balanced", shortest, longest));
  endtask

  task automatic test_video();

    // Core and video pipe on tck, with clk still running
    video_traffic = 1'b1;
    set_test_mode(1'b1);
    fork
      run_case("small", 0);
      repeat (100) @(posedge tck);
    join
    if (video_words < 100)
      fail($sformatf("only %0d video words were checked in test mode", video_words));
    $display("NOTE test mode: %0d video words and %0d output words on tck", video_words, output_index);
    shift_scan_chains();

    // Back to the functional clocks
    video_words = 0;
    set_test_mode(1'b0);
    fork
      run_case("small", 0);
      repeat (400) @(posedge vid_clk);
    join
    video_traffic = 1'b0;
    if (video_words < 300)
      fail($sformatf("only %0d video words were checked", video_words));
  endtask

  // ==========================================================================
  // Input hold flag
  // ==========================================================================

  // Offers the loaded words up to last. A polite source offers a pixel word
  // only while pix_ready is high, so it never holds the port, and it stops
  // with blocked set once pix_ready has stayed low for BLOCK_CYCLES cycles.
  // Configuration words are offered at once in either case. A word may wait
  // through a whole BIST run, hence HOLD_LIMIT.
  task automatic offer_words(input int last, input logic polite, output logic blocked);
    logic [35:0] entry;
    int          low;
    blocked = 1'b0;
    low     = 0;
    core_negedge();
    while (input_index <= last) begin
      entry = input_words[input_index];
      if (polite && !entry[35] && pix_ready !== 1'b1) begin
        pix_valid = 1'b0;
        if (low >= BLOCK_CYCLES) begin
          blocked = 1'b1;
          break;
        end
      end else begin
        {pix_config, pix_band_start, pix_row_end, pix_plane_end, pix_data} = entry;
        pix_valid = 1'b1;
      end
      core_posedge();
      if (pix_valid === 1'b1 && pix_ready === 1'b1 && rst_n === 1'b1) begin
        input_index++;
        low = 0;
      end else begin
        low++;
        if (low > HOLD_LIMIT) begin
          fail($sformatf("case %s: input word %0d not taken for %0d cycles", case_name, input_index, low));
          break;
        end
      end
      core_negedge();
    end
    pix_valid = 1'b0;
  endtask

  task automatic offer_entry(input logic [35:0] entry);
    int waited;
    waited = 0;
    core_negedge();
    {pix_config, pix_band_start, pix_row_end, pix_plane_end, pix_data} = entry;
    pix_valid = 1'b1;
    do begin
      core_posedge();
      waited++;
    end while (!(pix_ready === 1'b1 && rst_n === 1'b1) && waited <= HOLD_LIMIT);
    if (waited > HOLD_LIMIT)
      fail($sformatf("word %09h not taken for %0d cycles", entry, waited));
    core_negedge();
    pix_valid = 1'b0;
  endtask

  task automatic play_joined(input string name, input logic polite);
    logic blocked;
    start_joined(name);
    offer_words(input_count, polite, blocked);
    if (blocked)
      fail($sformatf("%s: pix_ready stayed low %0d cycles with cmp_tready high", name, BLOCK_CYCLES));
    wait_output_done();
    joined_inputs  = 0;
    joined_outputs = 0;
  endtask

  // A white row of the reset width under the reset tables, one plane. The
  // run of 256 words takes symbol N-1 and then the length less one.
  task automatic join_reset_width_row(input int words, input logic band_start);
    localparam int RESET_CODE_BITS = $clog2(CODE_SYMBOLS);
    for (int column = 0; column < words; column++)
      join_word({1'b0, band_start && column == 0, column == words - 1, column == words - 1, 32'h0000_0000});
    pack_bits(32'b110, 3);
    pack_bits(32'(CODE_SYMBOLS - 1), RESET_CODE_BITS);
    pack_bits(32'd255, 8);
    pack_bits(32'b1111, 4);
    join_output({1'b1, packed_word << (32 - packed_count)});
    packed_count = 0;
  endtask

  // STATUS selected already. The capture edge is the one that leaves Capture-DR.
  task automatic capture_status(output logic [31:0] status, output realtime capture_ns);
    logic sampled;
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    capture_ns = $realtime;
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0, sampled);
      status[i] = sampled;
    end
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
  endtask

  task automatic check_held_value(input string where, input logic [31:0] status, input logic expected);
    logic value;
    logic known;
    $display("NOTE %s: STATUS %08h", where, status);
    if (status[20] !== expected)
      fail($sformatf("%s: STATUS bit 20 (INPUT_HELD) reads %b, expected %b (STATUS %08h)",
                     where, status[20], expected, status));
    if (status[31:21] !== '0)
      fail($sformatf("%s: STATUS %08h has reserved bits 31:21 set", where, status));
    predicted_held(value, known);
    if (known && value !== expected)
      fail($sformatf("%s: the holds at the pixel port give bit 20 %b, the case expects %b",
                     where, value, expected));
  endtask

  task automatic expect_held(input string where, input logic expected);
    logic [31:0] status;
    read_status(status);
    check_held_value(where, status, expected);
  endtask

  // The STATUS bit 20 cases follow another test in the same simulation,
  // from a fresh core and TAP reset, because the sign-off bench takes at
  // most 12 runs.
  task automatic restart_for_held();
    wait_output_done();
    ready_mode = READY_HIGH;
    reset_core();
    tap_reset();
  endtask

  task automatic test_held();
    logic [63:0] value;
    logic        blocked;
    int          holds_before;

    // Version 0 of part 0xB4C2
    tap_data(32, '0, value);
    if (value[31:0] !== IDCODE_VALUE || value[31:28] !== 4'd0 || value[27:12] !== 16'hB4C2)
      fail($sformatf("IDCODE reads %08h, expected %08h (version 0, part B4C2)", value[31:0], IDCODE_VALUE));
    expect_held("after reset", 1'b0);

    // Pixel words held mid-band by cmp_tready low
    start_case("literals");
    fork
      play_case(0, FULL_FROM_WORD);
      begin
        wait_input_blocked(FULL_LOW_CYCLES);
        ready_mode = READY_HIGH;
      end
    join
    wait_output_done();
    expect_held("after words were held mid-band by cmp_tready", 1'b1);

    // The packet of the next band leaves the bit, and its band start clears it
    joined_inputs  = 0;
    joined_outputs = 0;
    join_band_packet();
    play_joined("packet of the next band", 1'b0);
    expect_held("after the packet of the next band", 1'b1);
    for (int row = 0; row < 4; row++)
      join_white_row(BAND_WIDTH, row == 0 ? 0 : -1, row == 3);
    holds_before = pixel_holds;
    play_joined("band without a hold", 1'b1);
    if (pixel_holds != holds_before)
      fail("the polite source held a pixel word");
    expect_held("after a band without a hold", 1'b0);

    // A configuration word held behind a stalled output sets nothing
    for (int plane = 0; plane < BLOCK_PLANES; plane++)
      join_white_row(1, -1, 1'b1);
    start_joined("one-word planes behind a stalled output");
    ready_mode = READY_LOW;
    offer_words(input_count, 1'b1, blocked);
    if (!blocked)
      fail($sformatf("the input did not stop in %0d one-word planes with cmp_tready low", BLOCK_PLANES));
    $display("NOTE input stopped at word %0d of %0d with cmp_tready low", input_index, input_count);
    holds_before = config_holds;
    fork
      offer_entry(config_entry(4'd0, 7'd0, 21'(BAND_WIDTH), 1'b1));
      begin
        wait (config_holds >= holds_before + HOLD_SETTLE);
        expect_held("while a configuration word is held", 1'b0);
        ready_mode = READY_HIGH;
      end
    join

    // A band-start word held behind a stalled output, then taken
    ready_mode = READY_LOW;
    offer_words(input_count, 1'b1, blocked);
    if (!blocked)
      fail("the input did not stop again with cmp_tready low");
    $display("NOTE input stopped again at word %0d of %0d", input_index, input_count);
    input_words[input_index][34] = 1'b1;
    holds_before = pixel_holds;
    fork
      offer_words(input_index, 1'b0, blocked);
      begin
        wait (pixel_holds >= holds_before + HOLD_SETTLE);
        expect_held("while a band-start word is held", 1'b1);
        ready_mode = READY_HIGH;
      end
    join
    holds_before = pixel_holds;
    offer_words(input_count, 1'b1, blocked);
    wait_output_done();
    if (pixel_holds != holds_before)
      fail("the polite source held a pixel word");
    expect_held("after the held band-start word was taken", 1'b0);
    joined_inputs  = 0;
    joined_outputs = 0;
  endtask

  task automatic test_held_resets();
    logic [31:0] status;
    realtime     capture_ns;
    logic        blocked;
    int          holds_before;

    joined_inputs  = 0;
    joined_outputs = 0;
    join_band_packet();
    join_white_row(BAND_WIDTH, 0, 1'b1);
    play_joined("band without a hold", 1'b1);
    expect_held("after a band without a hold", 1'b0);

    // A BIST run with the bit set and no word offered leaves the bit
    join_white_row(1, -1, 1'b0);
    join_white_row(BAND_WIDTH, -1, 1'b1);
    play_joined("hold behind a short row", 1'b0);
    expect_held("after a hold behind a short row", 1'b1);
    write_bist_request(1'b1);
    wait_bist_done(status);
    check_bist_pass(status);
    write_bist_request(1'b0);
    wait_ready_high();
    expect_held("after a BIST run with no word offered", 1'b1);
    join_white_row(BAND_WIDTH, 0, 1'b1);
    play_joined("band without a hold", 1'b1);
    expect_held("after a band without a hold", 1'b0);

    // A word held through a BIST run and its head clear. It opens a plane
    // without a band start, so nothing clears the bit after it.
    write_bist_request(1'b1);
    for (int waited = 0; waited < 200 && pix_ready !== 1'b0; waited++)
      core_posedge();
    if (pix_ready !== 1'b0)
      fail("pix_ready did not fall within 200 cycles of the BIST request");
    join_white_row(1, -1, 1'b1);
    start_joined("word held through a BIST run");
    holds_before = pixel_holds;
    fork
      offer_words(input_count, 1'b0, blocked);
      begin
        wait (pixel_holds >= holds_before + HOLD_SETTLE);
        expect_held("while a word is held in a BIST run", 1'b1);
        wait_bist_done(status);
        check_bist_pass(status);
        write_bist_request(1'b0);
      end
    join
    wait_output_done();
    joined_inputs  = 0;
    joined_outputs = 0;
    expect_held("after a BIST run that held a word", 1'b1);

    // trst_n alone in mid-traffic, with IDCODE read in the first cycles after it
    for (int row = 0; row < 40; row++)
      join_white_row(BAND_WIDTH, -1, row == 39);
    start_joined("plane under trst_n");
    fork
      play_case(30, 0);
      begin
        wait (input_index > 8);
        fork
          tap_reset_then_idcode();
          begin
            @(posedge trst_n);
            if (input_index > input_count)
              fail("the plane ended before trst_n was released, so the reset was not in mid-traffic");
          end
        join
      end
    join
    wait_output_done();
    joined_inputs  = 0;
    joined_outputs = 0;
    expect_held("after trst_n in mid-traffic", 1'b1);

    // STATUS selected straight after trst_n
    pulse_tap_reset();
    expect_held("in the first STATUS capture after trst_n", 1'b1);

    // vid_rst_n alone in mid-traffic, with STATUS captured in the first tck cycle after it
    video_traffic = 1'b1;
    video_words   = 0;
    for (int row = 0; row < 40; row++)
      join_white_row(BAND_WIDTH, -1, row == 39);
    start_joined("plane under vid_rst_n");
    fork
      play_case(30, 0);
      begin
        wait (input_index > 8);
        @(posedge vid_clk);
        #3.0;
        vid_rst_n = 1'b0;
        repeat (8) @(posedge vid_clk);
        #3.0;
        vid_rst_n = 1'b1;
        if (input_index > input_count)
          fail("the plane ended before vid_rst_n was released, so the reset was not in mid-traffic");
        capture_status(status, capture_ns);
        check_held_value("in the first TAP access after vid_rst_n", status, 1'b1);
      end
    join
    wait_output_done();
    joined_inputs  = 0;
    joined_outputs = 0;
    repeat (100) @(posedge vid_clk);
    video_traffic = 1'b0;
    if (video_words < 100)
      fail($sformatf("only %0d video words were checked around vid_rst_n", video_words));
    if (video_first_words == 0)
      fail("no video word was checked on the first edge that passes one after vid_rst_n");

    // rst_n alone in mid-traffic, with STATUS captured in the first tck cycle after it
    start_case("literals");
    fork
      play_case(0, FULL_FROM_WORD);
      begin
        wait_input_blocked(FULL_LOW_CYCLES);
        capture_status(status, capture_ns);
        check_held_value("with the input stopped before rst_n", status, 1'b1);
        assert_core_reset();
        expect_active = 1'b0;
        stop_input    = 1'b1;
      end
    join
    ready_mode = READY_HIGH;
    repeat (40) core_posedge();
    release_core_reset();
    capture_status(status, capture_ns);
    check_held_value("in the first TAP access after rst_n", status, 1'b0);
    if (status !== 32'h0000_0000)
      fail($sformatf("STATUS %08h in the first TAP access after rst_n, expected 0", status));
    wait_core_ready();

    // A word offered from the first cycle after rst_n waits for the head clear
    expect_active = 1'b0;
    assert_core_reset();
    repeat (8) core_posedge();
    join_reset_width_row(1, 1'b0);
    start_joined("word held in the head clear");
    release_core_reset();
    offer_words(input_count, 1'b0, blocked);
    wait_output_done();
    joined_inputs  = 0;
    joined_outputs = 0;
    expect_held("after a word was held in the head clear", 1'b1);

    // A band-start word held in the head clear, then taken
    expect_active = 1'b0;
    assert_core_reset();
    repeat (8) core_posedge();
    join_reset_width_row(256, 1'b1);
    start_joined("band-start word held in the head clear");
    release_core_reset();
    holds_before = pixel_holds;
    fork
      begin
        offer_words(1, 1'b0, blocked);
        offer_words(input_count, 1'b1, blocked);
      end
      begin
        wait (pixel_holds >= holds_before + HOLD_SETTLE);
        capture_status(status, capture_ns);
        check_held_value("while a band-start word waits for the head clear", status, 1'b1);
      end
    join
    wait_output_done();
    joined_inputs  = 0;
    joined_outputs = 0;
    expect_held("after the band-start word held in the head clear was taken", 1'b0);
  endtask

  // The status synchronizer samples the core's bit two or three tck edges
  // before Capture-DR. Whether Capture-DR means the edge that enters the state
  // or the one that leaves it is not settled, so either value is accepted
  // from four to two edges before the capture edge.
  int window_old = 0;
  int window_new = 0;

  task automatic judge_window(input string what, input logic value, input logic old_value,
                              input realtime change_ns, input realtime capture_ns);
    realtime earliest;
    realtime latest;
    earliest = capture_ns - 4.0 * TCK_PERIOD_NS - EDGE_MARGIN_NS;
    latest   = capture_ns - 2.0 * TCK_PERIOD_NS + EDGE_MARGIN_NS;
    $display("NOTE %s %.1f ns before the capture edge: bit 20 %b", what, capture_ns - change_ns, value);
    if (value !== 1'b0 && value !== 1'b1)
      fail($sformatf("%s: bit 20 captured as %b", what, value));
    else if (change_ns < earliest && value !== !old_value)
      fail($sformatf("%s %.1f ns before the capture edge: bit 20 reads the old value %b",
                     what, capture_ns - change_ns, value));
    else if (change_ns > latest && value !== old_value)
      fail($sformatf("%s %.1f ns before the capture edge: bit 20 reads the new value %b",
                     what, capture_ns - change_ns, value));
    else if (change_ns >= earliest && change_ns <= latest) begin
      if (value === old_value)
        window_old++;
      else
        window_new++;
    end
  endtask

  task automatic test_held_window();
    logic [31:0] status;
    realtime     capture_ns;
    realtime     unused_ns;
    logic        blocked;

    joined_inputs  = 0;
    joined_outputs = 0;
    join_band_packet();
    join_white_row(BAND_WIDTH, 0, 1'b1);
    play_joined("band without a hold", 1'b1);
    expect_held("after a band without a hold", 1'b0);

    // The change is moved across the capture edge in steps that are a
    // multiple of neither clock period.
    for (int step = 0; step < WINDOW_STEPS; step++) begin

      // Set by a hold behind the padding of a short row
      join_white_row(1, -1, 1'b0);
      join_white_row(BAND_WIDTH, -1, 1'b1);
      start_joined($sformatf("set, step %0d", step));
      pixel_holds = 0;
      @(negedge tck);
      fork
        begin
          #160.0;
          capture_status(status, capture_ns);
        end
        begin
          #(step * WINDOW_STEP_NS);
          offer_words(input_count, 1'b0, blocked);
        end
      join
      wait_output_done();
      joined_inputs  = 0;
      joined_outputs = 0;
      if (pixel_holds == 0)
        fail($sformatf("set, step %0d: the short row held no word", step));
      judge_window("set", status[20], 1'b0, hold_first_ns, capture_ns);
      capture_status(status, unused_ns);
      check_held_value($sformatf("capture after the set, step %0d", step), status, 1'b1);

      // Cleared by a band start taken from a drained input
      join_white_row(BAND_WIDTH, 0, 1'b1);
      start_joined($sformatf("clear, step %0d", step));
      @(negedge tck);
      fork
        begin
          #160.0;
          capture_status(status, capture_ns);
        end
        begin
          #(step * WINDOW_STEP_NS);
          offer_words(input_count, 1'b1, blocked);
        end
      join
      wait_output_done();
      joined_inputs  = 0;
      joined_outputs = 0;
      if (!band_drained || blocked)
        fail($sformatf("clear, step %0d: the band start did not meet a drained input", step));
      judge_window("clear", status[20], 1'b1, band_take_ns + clk_period_ns, capture_ns);
      capture_status(status, unused_ns);
      check_held_value($sformatf("capture after the clear, step %0d", step), status, 1'b0);
    end

    $display("NOTE captures inside the synchronizer window: %0d old, %0d new", window_old, window_new);
    if (window_old + window_new == 0)
      fail("no capture fell inside the synchronizer window");
  endtask

  // ==========================================================================
  // Long screens
  // ==========================================================================

  // Plays a case's packet with refused PY writes after it, reads STATUS
  // before the band start clears it, then plays the planes against the
  // case's own words, which show that a refused write changed nothing.
  task automatic play_screen_case(input string name, input int refused);
    int          first;
    logic [31:0] status;
    logic [4:0]  flags;

    // Packet and refused writes
    load_case(name);
    first = 1;
    while (first <= input_count && input_words[first][35])
      first++;
    if (first == 1 || first > input_count)
      fail($sformatf("case %s has no packet ahead of its first pixel word", name));
    joined_inputs  = 0;
    joined_outputs = 0;
    join_inputs(1, first - 1);
    for (int i = 0; i < refused; i++)
      join_word(config_entry(4'd0, 7'd1, REFUSED_PY[i], 1'b1));
    start_joined($sformatf("%s packet", name));
    play_case(0, 0);
    wait_output_done();
    flags = predicted_status();
    read_status(status);
    $display("NOTE case %s after its packet and %0d refused PY writes: STATUS %08h", name, refused, status);
    if (status[19:15] !== flags || status[18] !== (refused > 0))
      fail($sformatf("case %s: STATUS bits 19:15 after the packet are %05b, expected %05b",
                     name, status[19:15], flags));

    // Planes
    load_case(name);
    joined_inputs  = 0;
    joined_outputs = 0;
    join_inputs(first, input_count);
    join_outputs();
    start_joined(name);
    play_case(0, 0);
    wait_output_done();
    $display("NOTE case %s: %0d input and %0d output words", name, input_count, output_index);
    load_case(name);
    check_status_flags();
    joined_inputs  = 0;
    joined_outputs = 0;
  endtask

  // Runs with the length table of reset, as the fresh bands write it
  task automatic pack_run(input logic black, input int words);
    if (black)
      pack_bits(32'b1110, 4);
    else
      pack_bits(32'b110, 3);
    if (words < CODE_SYMBOLS) begin
      pack_bits(32'(words - 1), DEFAULT_CODE_BITS);
    end else begin
      pack_bits(32'(CODE_SYMBOLS - 1), DEFAULT_CODE_BITS);
      pack_bits(32'(words - 1), 8);
    end
  endtask

  // A row that no stream matches: literals and runs, then the plane end
  task automatic pack_unmatched_row(input logic [31:0] words [256], input int width);
    int   run_words;
    logic run_black;
    logic black;
    run_words = 0;
    run_black = 1'b0;
    for (int column = 0; column < width; column++) begin
      if (words[column] == '0 || words[column] == '1) begin
        black = words[column] == '1;
        if (run_words > 0 && black != run_black) begin
          pack_run(run_black, run_words);
          run_words = 0;
        end
        run_black = black;
        run_words++;
      end else begin
        if (run_words > 0) begin
          pack_run(run_black, run_words);
          run_words = 0;
        end
        pack_bits(32'b0, 1);
        pack_bits(words[column], 32);
      end
    end
    if (run_words > 0)
      pack_run(run_black, run_words);
    pack_bits(32'b1111, 4);
    join_output({1'b1, packed_word << (32 - packed_count)});
    packed_count = 0;
  endtask

  // One-row bands on a history that still holds the rows of the band
  // before. Row 0 of each repeats the stored row that PY points to (slots
  // 16, 1 and 8), with both shifts 0, so a row-valid flag left set by the
  // band start would make its words a copy. The old band has no row tagged
  // 125 or 127, so row 0 has no hash hit and every match word is a literal.
  task automatic check_fresh_bands();
    logic [31:0] slot_words [HISTORY_ROWS][256];
    logic [31:0] row_words [256];
    int          slot_row [HISTORY_ROWS];
    logic [35:0] entry;
    logic [31:0] status;
    logic        plane_open;
    int          width;
    int          row;
    int          column;
    int          slot;

    // Rows of the band just played, by history slot
    width      = 256;
    row        = 0;
    column     = 0;
    plane_open = 1'b0;
    for (int i = 0; i < HISTORY_ROWS; i++)
      slot_row[i] = -1;
    for (int i = 1; i <= input_count; i++) begin
      entry = input_words[i];
      if (entry[35]) begin
        if (!plane_open && entry[31:21] == 11'd0)
          width = int'(entry[20:0]);
        continue;
      end
      if (!plane_open && entry[34])
        row = 0;
      plane_open = !entry[32];
      slot_words[row % HISTORY_ROWS][column] = entry[31:0];
      column++;
      if (entry[33] || entry[32]) begin
        if (column != width)
          fail($sformatf("case %s: row %0d has %0d words, not %0d", case_name, row, column, width));
        slot_row[row % HISTORY_ROWS] = row;
        row++;
        column = 0;
      end
    end
    if (row >= 125)
      fail($sformatf("case %s ends at row %0d, so row 0 of a new band may find hash entries", case_name, row));

    joined_inputs  = 0;
    joined_outputs = 0;
    for (int band = 0; band < $size(FRESH_PY); band++) begin
      slot = (HISTORY_ROWS - FRESH_PY[band]) % HISTORY_ROWS;
      if (slot_row[slot] < 0)
        fail($sformatf("case %s left no row in slot %0d", case_name, slot));
      $display("NOTE fresh band at PY %0d repeats row %0d of slot %0d", FRESH_PY[band], slot_row[slot], slot);

      // Packet: PY, then both shifts and the length table of reset once
      join_word(config_entry(4'd0, 7'd1, 21'(FRESH_PY[band]), band != 0));
      if (band == 0) begin
        join_word(config_entry(4'd0, 7'd2, 21'd0, 1'b0));
        join_word(config_entry(4'd0, 7'd3, 21'd0, 1'b0));
        for (int symbol = 0; symbol < CODE_SYMBOLS; symbol++)
          join_word(config_entry(4'd1, 7'(symbol), {5'(DEFAULT_CODE_BITS), 16'(symbol)},
                                 symbol == CODE_SYMBOLS - 1));
      end

      // The row, and its expected tokens
      for (column = 0; column < width; column++) begin
        row_words[column] = slot_words[slot][column];
        join_word({1'b0, column == 0, column == width - 1, column == width - 1, row_words[column]});
      end
      pack_unmatched_row(row_words, width);
    end

    start_joined("fresh bands");
    play_case(0, 0);
    wait_output_done();
    $display("NOTE case %s: %0d input and %0d output words", case_name, input_count, output_index);
    read_status(status);
    if (status[19:15] !== '0)
      fail($sformatf("fresh bands: STATUS %08h, expected bits 19:15 clear", status));
    joined_inputs  = 0;
    joined_outputs = 0;
  endtask

  task automatic test_screen();

    // PY 8, whose tokens are those of the 16-row products
    run_case("halftone", 0);

    // PY 16 and 31 accepted, each from reset
    reset_core();
    play_screen_case("rows32_py16", 0);
    reset_core();
    play_screen_case("rows32_py31", 0);

    // PY 32 and other values out of range refused after PY 24, which stays
    reset_core();
    play_screen_case("rows32_py24", $size(REFUSED_PY));

    // Band starts clear the flags of all 32 slots
    check_fresh_bands();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic unused;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));
    if ($value$plusargs("seed=%d", seed) && seed != 0)
      input_random = seed;
    ready_random = input_random ^ 32'h5BD1E995;
    video_random = input_random ^ 32'h27D4EB2F;

    // Every domain starts in reset
    #1.0;
    vid_rst_n = 1'b0;
    trst_n    = 1'b0;

    // The core reset waits until its synchronizer output has risen, so that
    // the internal reset falls. A two-state simulator starts every flop at 0
    // and otherwise never clears a flop whose clock is gated off in reset,
    // such as the code tables, WIDTH and PY.
    repeat (3) @(posedge clk);
    #1.0;
    rst_n     = 1'b0;
    repeat (4) @(posedge clk);
    core_judged = 1'b1;
    repeat (4) @(posedge vid_clk);
    video_judged = 1'b1;
    tap_judged = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge vid_clk);
    vid_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    release_core_reset();
    wait_core_ready();
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);

    case (test_name)
      "workload":    test_workload();
      "white":       test_white();
      "idle":        test_idle();
      "config":      test_config();
      "stalls": begin
        test_stalls();
        restart_for_held();
        test_held();
      end
      "screen":      test_screen();
      "reset_core": begin
        test_reset_core();
        restart_for_held();
        test_held_resets();
      end
      "reset_video": test_reset_video();
      "reset_tap":   test_reset_tap();
      "bist":        test_bist();
      "tap": begin
        test_tap();
        restart_for_held();
        test_held_window();
      end
      "video":       test_video();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge clk);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    fail($sformatf("watchdog: run %s did not finish", test_name));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
