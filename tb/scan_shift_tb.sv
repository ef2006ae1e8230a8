// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain in the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS     = 8;
  localparam real TCK_PERIOD = 40.0;
  localparam int  MAX_CYCLES = 4096;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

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
  logic          trst_n         = 1'b0;
  logic          tms            = 1'b1;
  logic          tdi            = 1'b0;
  logic          tdo;
  logic          test_mode      = 1'b1;
  logic          scan_en        = 1'b1;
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

  // Undisturbed copy, for the synchronizer check
  logic          twin_tdo;
  logic [7:0]    twin_scan_out;

  band_compressor twin (
    .clk            (clk),
    .rst_n          (rst_n),
    .pix_data       (pix_data),
    .pix_valid      (pix_valid),
    .pix_ready      (),
    .pix_config     (pix_config),
    .pix_band_start (pix_band_start),
    .pix_row_end    (pix_row_end),
    .pix_plane_end  (pix_plane_end),
    .cmp_tdata      (),
    .cmp_tvalid     (),
    .cmp_tready     (cmp_tready),
    .cmp_tlast      (),
    .vid_clk        (vid_clk),
    .vid_rst_n      (vid_rst_n),
    .vid_in_data    (vid_in_data),
    .vid_in_side    (vid_in_side),
    .vid_out_data   (),
    .vid_out_side   (),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (twin_tdo),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (twin_scan_out)
  );

  always #(TCK_PERIOD / 2.0) tck = ~tck;

  // --------------------------------------------------------------------------
  // Chain lengths
  // --------------------------------------------------------------------------

  int length [CHAINS];
  int cycles;

  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $fatal(1, "scan shift: no +length%0d", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    // Every flop sees both values of a full pattern after the chain is
    // flushed once.
    cycles = 2 * (longest + 2) + 64;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan shift: chains of %0d flops exceed the bench", longest);
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // One Fibonacci generator a chain, each from its own seed
  logic [15:0] pattern  [CHAINS];
  logic        sent     [CHAINS][MAX_CYCLES];
  logic        received [CHAINS][MAX_CYCLES];
  bit          shifting = 1'b0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 16'hACE1 ^ (16'h1357 * (chain + 1));
    end

    // Cycle n's bit is set up while tck is low and taken at rising edge n.
    #1;
    shifting = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain]       = pattern[chain][0];
        sent[chain][cycle]   = pattern[chain][0];
        pattern[chain]       = {pattern[chain][0] ^ pattern[chain][2] ^ pattern[chain][3] ^ pattern[chain][5],
                                pattern[chain][15:1]};
      end
      @(posedge tck);
      @(negedge tck);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
      end
    end

    shifting = 1'b0;
    check();
    check_disturbance();
    $finish;
  end

  // --------------------------------------------------------------------------
  // Synchronizer disturbance
  // --------------------------------------------------------------------------

  `include "scan_probes.svh"

  // Synthesis may invert a state flop, so Test-Logic-Reset is taken as the
  // state flops' value in reset.
  logic [3:0] test_logic_reset;

  // The TAP is reset before the first edge. With tms high it then holds
  // Test-Logic-Reset, and the synchronizer check relies on that.
  initial begin
    #(TCK_PERIOD / 4.0);
    test_logic_reset = tap_state;
    trst_n = 1'b1;
  end

  string disturb_group;
  string disturb_name;
  int    disturbed_flops;
  int    disturb_edges    = 0;
  int    disturb_changes  = 0;
  int    disturb_unknown  = 0;
  int    samples          = 0;
  int    scan_differ      = 0;
  int    tdo_differ       = 0;
  int    outside_reset    = 0;
  real   first_difference = -1.0;

  // +disturb=sync is the check. scan and tdo disturb one observed flop
  // instead, to show that the check fails.
  initial begin
    if (!$value$plusargs("disturb=%s", disturb_group)) begin
      disturb_group = "sync";
    end
    case (disturb_group)
      "sync"  : disturbed_flops = SYNC_STAGES;
      "scan"  : disturbed_flops = 1;
      "tdo"   : disturbed_flops = 1;
      default : $fatal(1, "scan shift: +disturb=%s is not sync, scan or tdo", disturb_group);
    endcase
    disturb_name = (disturb_group == "sync") ? "synchronizer first stages"
                 : $sformatf("%s flop (%s)", disturb_group, group_flops(disturb_group));
    force_group(disturb_group);
  end

  // Every disturbed flop takes a random value just after each rising edge,
  // as if it had missed hold and taken either sample, and keeps it for the
  // cycle. The twin's own value of the flop tells whether it changed.
  always @(posedge tck) begin
    #1;
    if (shifting) begin
      logic [SYNC_STAGES-1:0] undisturbed;
      for (int bit_index = 0; bit_index < SYNC_STAGES; bit_index++) begin
        disturb_value[bit_index] = $urandom_range(1, 0);
      end
      case (disturb_group)
        "sync"  : undisturbed = sync_twin;
        "scan"  : undisturbed = scan_twin;
        default : undisturbed = tdo_twin;
      endcase
      for (int flop = 0; flop < disturbed_flops; flop++) begin
        if (undisturbed[flop] === 1'bx) begin
          disturb_unknown++;
        end else if (disturb_value[flop] !== undisturbed[flop]) begin
          disturb_changes++;
        end
      end
      disturb_edges++;
    end
  end

  // Outputs are sampled in the middle of each phase of tck.
  always @(tck) begin
    #(TCK_PERIOD / 4.0);
    if (shifting) begin
      samples++;
      if (scan_out !== twin_scan_out) begin
        scan_differ++;
      end
      if (tdo !== twin_tdo || tdo !== 1'b0) begin
        tdo_differ++;
      end
      if (tap_state !== test_logic_reset) begin
        outside_reset++;
      end
      if (first_difference < 0.0 && (scan_out !== twin_scan_out || tdo !== twin_tdo || tdo !== 1'b0
                                     || tap_state !== test_logic_reset)) begin
        first_difference = $realtime;
      end
    end
  end

  task automatic check_disturbance();
    release_group(disturb_group);
    if (scan_differ == 0 && tdo_differ == 0 && outside_reset == 0 && disturb_edges > 0
        && !$isunknown(test_logic_reset)) begin
      $display("SYNC DISTURB PASS: %0d %s disturbed on %0d edges, %0d values flipped and %0d set where unknown, scan_out and tdo unchanged in %0d samples, TAP in Test-Logic-Reset (%b)",
               disturbed_flops, disturb_name, disturb_edges, disturb_changes, disturb_unknown, samples,
               test_logic_reset);
    end else begin
      $display("SYNC DISTURB FAIL: %0d %s disturbed on %0d edges, %0d values flipped and %0d set where unknown, of %0d samples scan_out differs in %0d, tdo in %0d, TAP out of Test-Logic-Reset (%b) in %0d, first at %0.1f ns",
               disturbed_flops, disturb_name, disturb_edges, disturb_changes, disturb_unknown, samples,
               scan_differ, tdo_differ, test_logic_reset, outside_reset, first_difference);
      $error("scan shift: disturbed %s changed the outputs or the TAP state", disturb_group);
    end
  endtask

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------

  // A bit taken at rising edge n leaves the tail register at edge
  // n + length + 1, so it crosses length + 2 registers.
  function automatic int match_count(int chain, int latency);
    int count;
    count = 0;
    for (int cycle = latency - 1; cycle < cycles; cycle++) begin
      if (received[chain][cycle] === sent[chain][cycle - latency + 1]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit all_match(int chain, int latency);
    for (int cycle = latency - 1; cycle < cycles; cycle++) begin
      if (received[chain][cycle] !== sent[chain][cycle - latency + 1]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int expected;
      int checked;
      int errors;
      int seen;

      expected = length[chain] + 2;
      checked  = cycles - expected + 1;
      errors   = checked - match_count(chain, expected);

      // Latency seen at the pins, for the report
      seen = 0;
      for (int latency = 1; latency < cycles - 32 && seen == 0; latency++) begin
        if (all_match(chain, latency)) begin
          seen = latency;
        end
      end

      $display("scan chain %0d: %4d flops, latency %4d expected, %4d seen, %4d bits checked, %4d wrong  %s",
               chain, length[chain], expected, seen, checked, errors, errors == 0 ? "pass" : "FAIL");
      if (errors != 0) begin
        failed++;
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    end
  endtask

endmodule
