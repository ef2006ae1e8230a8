// ============================================================================
// bist_request_tb.sv : BIST request takes around pixel words and runs
// ============================================================================

`timescale 1ns/1ps

module bist_request_tb;

  import band_compressor_pkg::HISTORY_ROWS;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real         CLK_PERIOD_NS     = 8.33;
  localparam real         TCK_PERIOD_NS     = 40.0;
  localparam int          CASE_DEPTH        = 512;
  localparam int          READY_LIMIT       = 640;
  localparam int          WAIT_LIMIT        = 4000;
  localparam int          IDLE_CYCLES       = 40;
  localparam int          PLANE_WIDTH       = 8;
  localparam int          MAX_MISMATCHES    = 4;

  // Run phases in core cycles
  localparam int          SETTLE_CYCLES     = 4;
  localparam int          MARCH_CYCLES      = (HISTORY_ROWS == 32) ? 20480 : 10240;
  localparam int          CLOSE_CYCLES      = 11;
  localparam int          HEAD_CLEAR_CYCLES = 512;
  localparam int          RUN_CYCLES        = SETTLE_CYCLES + MARCH_CYCLES + CLOSE_CYCLES
                                              + HEAD_CLEAR_CYCLES;
  localparam logic [31:0] IDCODE_VALUE      = (HISTORY_ROWS == 32) ? 32'h0B4C2001 : 32'h2B4C1001;

  // Edges from a BIST_CTRL update to the core, and from the core to a
  // STATUS capture (two tck synchronizer stages, with margin)
  localparam int          REQUEST_SYNC      = 2;
  localparam int          STATUS_LAG_MIN    = 8;
  localparam int          STATUS_LAG_MAX    = 16;

  // Request lows: tck cycles between the two writes, and the checks after
  localparam int          LOW_TCK           = 2;
  localparam int          SECOND_RUN_LIMIT  = 64;
  localparam int          THIRD_RUN_CYCLES  = 300;
  localparam int          NO_RUN_CYCLES     = 2000;
  localparam int          SAMPLE_LEAD       = 60;
  localparam int          SAMPLE_SPAN       = 80;
  localparam int          AFTER_RUN_WINDOW  = 500;
  localparam int          DRAIN_LEAD_TCK    = 8;

  localparam int          FIRST_OFFSET      = -4;
  localparam int          LAST_OFFSET       = 1;

  localparam logic [3:0]  IR_IDCODE         = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL      = 4'b0010;
  localparam logic [3:0]  IR_STATUS         = 4'b0011;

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

  always #(CLK_PERIOD_NS / 2.0)  clk     = ~clk;
  always #5.0                    vid_clk = ~vid_clk;
  always #(TCK_PERIOD_NS / 2.0)  tck     = ~tck;

  // Rising clk edge n lies at (n - 0.5) periods, so this is the number of
  // the first edge after time t.
  function automatic int first_edge_after(input real t);
    return int'($floor(t / CLK_PERIOD_NS + 0.5)) + 1;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  int error_count = 0;

  task automatic fail(input string message);
    error_count++;
    $display("ERROR %s", message);
  endtask

  // Edge offset from a take named E
  function automatic string edge_name(input int offset);
    if (offset == 0)
      return "E";
    return offset < 0 ? $sformatf("E%0d", offset) : $sformatf("E+%0d", offset);
  endfunction

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  // Edge numbers count rising clk edges. The monitor samples the ports
  // before the edge acts, and the bench drives them on falling edges, so at
  // a falling edge cycle is the number of the edge just passed.
  typedef struct {
    int take;
    int length;
  } span_t;

  int          cycle          = 0;
  logic        core_ready     = 1'b0;
  logic        ready_before   = 1'b0;
  int          low_from       = -1;
  int          taken_edge     = -1;
  int          last_out_edge  = -1;
  span_t       spans [$];
  logic [32:0] received [$];

  // pix_ready falls on the edge after a take, so every low span names the
  // take one edge before its fall.
  always @(posedge clk) begin
    cycle++;
    if (core_ready) begin
      if (pix_ready !== 1'b1 && ready_before)
        low_from = cycle - 1;
      if (pix_ready === 1'b1 && !ready_before && low_from >= 0) begin
        spans.push_back('{take: low_from - 1, length: cycle - 1 - low_from});
        low_from = -1;
      end
    end
    ready_before = (pix_ready === 1'b1);
    if (pix_valid === 1'b1 && pix_ready === 1'b1)
      taken_edge = cycle;
    if (cmp_tvalid === 1'b1 && cmp_tready === 1'b1) begin
      received.push_back({cmp_tlast, cmp_tdata});
      last_out_edge = cycle;
    end
  end

  // Returns on the falling edge after the given edge, or on the next one
  task automatic wait_edge(input int target);
    @(negedge clk);
    while (cycle < target)
      @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    wait_edge(cycle + count);
  endtask

  // Take of the first low span whose take is at or after the given edge
  function automatic int take_after(input int target);
    foreach (spans[i])
      if (spans[i].take >= target)
        return spans[i].take;
    if (low_from >= 0 && low_from - 1 >= target)
      return low_from - 1;
    return -1;
  endfunction

  function automatic int span_length(input int take);
    foreach (spans[i])
      if (spans[i].take == take)
        return spans[i].length;
    return -1;
  endfunction

  task automatic wait_take(input int after, input int limit, output int take);
    take = take_after(after);
    while (take < 0 && cycle < limit) begin
      @(negedge clk);
      take = take_after(after);
    end
  endtask

  task automatic wait_span_end(input string label, input int take, output int length);
    int limit;
    limit  = take + RUN_CYCLES + WAIT_LIMIT;
    length = span_length(take);
    while (length < 0 && cycle < limit) begin
      @(negedge clk);
      length = span_length(take);
    end
    if (length < 0)
      fail($sformatf("%s: pix_ready still low %0d cycles after the take at edge %0d",
                     label, cycle - take, take));
  endtask

  // ==========================================================================
  // Case
  // ==========================================================================

  // Entries are {pix_config, pix_band_start, pix_row_end, pix_plane_end, pix_data}
  string       case_folder    = "tests/cases";
  logic [35:0] input_words    [0:CASE_DEPTH-1];
  logic [32:0] output_words   [0:CASE_DEPTH-1];
  int          input_count    = 0;
  int          output_count   = 0;
  int          plane_first    = 0;
  int          prefix_outputs = 0;

  task automatic load_case(input string name);
    string base;
    base = {case_folder, "/", name};
    input_words[0]  = 'x;
    output_words[0] = 'x;
    $readmemh({base, ".in.hex"}, input_words);
    $readmemh({base, ".out.hex"}, output_words);
    if (!$isunknown(input_words[0]) && input_words[0] < CASE_DEPTH)
      input_count = int'(input_words[0]);
    if (!$isunknown(output_words[0]) && output_words[0] < CASE_DEPTH)
      output_count = int'(output_words[0]);

    // The last plane is the one placed around the take
    for (int i = 1; i < input_count; i++)
      if (!input_words[i][35] && input_words[i][32])
        plane_first = i + 1;
    for (int i = 1; i < output_count; i++)
      if (output_words[i][32])
        prefix_outputs = i;
    if (input_count == 0 || output_count == 0 || plane_first == 0 || prefix_outputs == 0)
      fail($sformatf("case %s: no input or output words, or a single plane", base));
  endtask

  // Drives an entry from a falling edge until it is taken, and returns on
  // the falling edge after the take, so that entries follow back to back
  task automatic send_entry(input logic [35:0] entry, output int taken);
    int waited;
    {pix_config, pix_band_start, pix_row_end, pix_plane_end, pix_data} = entry;
    pix_valid = 1'b1;
    waited    = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (taken_edge != cycle && waited <= WAIT_LIMIT);
    taken = (taken_edge == cycle) ? taken_edge : -1;
    if (taken < 0)
      fail($sformatf("word %09h not taken in %0d cycles", entry, WAIT_LIMIT));
  endtask

  task automatic send_entries(input int first, input int last, output int first_taken);
    int taken;
    for (int i = first; i <= last; i++) begin
      send_entry(input_words[i], taken);
      if (i == first)
        first_taken = taken;
    end
    pix_valid = 1'b0;
  endtask

  task automatic wait_outputs(input string label, input int count);
    int limit;
    limit = cycle + WAIT_LIMIT;
    while (received.size() < count && cycle < limit)
      @(negedge clk);
    if (received.size() < count)
      fail($sformatf("%s: %0d of %0d output words arrived", label, received.size(), count));
  endtask

  function automatic string word_text(input logic [32:0] word);
    string text;
    text = $sformatf("%08h", word[31:0]);
    if (word[32])
      text = {text, " with cmp_tlast"};
    return text;
  endfunction

  task automatic compare_outputs(input string label, input int first);
    int mismatches;
    mismatches = 0;
    for (int i = 0; i < output_count && first + i < received.size(); i++)
      if (received[first + i] !== output_words[i + 1]) begin
        mismatches++;
        if (mismatches <= MAX_MISMATCHES)
          fail($sformatf("%s: output word %0d reads %s, expected %s", label, i,
                         word_text(received[first + i]), word_text(output_words[i + 1])));
      end
    if (mismatches > MAX_MISMATCHES)
      fail($sformatf("%s: %0d output words differ in all", label, mismatches));
  endtask

  // One row of white words as a plane of its own
  task automatic send_white_plane();
    int taken;
    for (int column = 0; column < PLANE_WIDTH; column++)
      send_entry({1'b0, 1'b0, column == PLANE_WIDTH - 1, column == PLANE_WIDTH - 1, 32'h0}, taken);
    pix_valid = 1'b0;
  endtask

  // ==========================================================================
  // TAP access
  // ==========================================================================

  typedef struct {
    int          capture;
    int          length;
    logic [31:0] value;
  } read_t;

  logic [3:0] selected     = IR_IDCODE;
  int         capture_edge = 0;
  int         update_edge  = 0;
  int         planned_edge = 0;
  read_t      reads [$];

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
    selected = code;
  endtask

  // Run-Test/Idle to Shift-DR, shift, and back. The capture takes place on
  // the third rising tck edge and the update on the last one, which is the
  // sixth for a one-bit register.
  task automatic tap_data(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic sampled;
    data_out = '0;
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    capture_edge = cycle;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], sampled);
      data_out[i] = sampled;
    end
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    update_edge = cycle + 1;
  endtask

  task automatic select(input logic [3:0] code);
    if (selected != code)
      tap_instruction(code);
  endtask

  // Writes BIST_CTRL so that the first clk edge after the update is at or
  // after not_before. planned_edge names that edge lead_tck tck cycles and
  // six steps ahead, so that another thread can time the ports by it.
  task automatic write_request(input logic level, input int not_before = 0, input int lead_tck = 0);
    logic [31:0] unused;
    select(IR_BIST_CTRL);
    @(posedge tck);
    while (first_edge_after($realtime + (lead_tck + 6) * TCK_PERIOD_NS) < not_before)
      @(posedge tck);
    planned_edge = first_edge_after($realtime + (lead_tck + 6) * TCK_PERIOD_NS);
    repeat (lead_tck)
      @(posedge tck);
    tap_data(1, {31'b0, level}, unused);
    if (update_edge != planned_edge)
      fail($sformatf("bench: BIST_CTRL update before edge %0d, planned before %0d",
                     update_edge, planned_edge));
  endtask

  // A read of one bit shifts BIST_DONE alone, so reads can follow each
  // other every six tck cycles around a change of the result.
  task automatic read_status(input int length = 32);
    logic [31:0] value;
    select(IR_STATUS);
    tap_data(length, '0, value);
    reads.push_back('{capture: capture_edge, length: length, value: value});
  endtask

  task automatic check_idcode();
    logic [31:0] value;
    tap_instruction(IR_IDCODE);
    tap_data(32, '0, value);
    $display("NOTE IDCODE %08h, %0d history rows", value, HISTORY_ROWS);
    if (value !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads %08h, expected %08h", value, IDCODE_VALUE));
  endtask

  // ==========================================================================
  // BIST result
  // ==========================================================================

  // BIST_DONE after the given edge, from the runs seen at pix_ready. A run
  // that marched clears it on its last settle edge and sets it at the end
  // of its close. An abandoned run changes nothing.
  function automatic logic done_after(input int target);
    logic done;
    done = 1'b0;
    foreach (spans[i])
      if (spans[i].length > MARCH_CYCLES) begin
        if (target >= spans[i].take + SETTLE_CYCLES)
          done = 1'b0;
        if (target >= spans[i].take + SETTLE_CYCLES + MARCH_CYCLES + CLOSE_CYCLES)
          done = 1'b1;
      end
    return done;
  endfunction

  // Every read whose synchronizer window sees one BIST_DONE value must show
  // it, with no fail bit.
  task automatic judge_reads(input string label);
    logic first;
    logic last;
    logic wrong;
    foreach (reads[i]) begin
      first = done_after(reads[i].capture - STATUS_LAG_MAX);
      last  = done_after(reads[i].capture - STATUS_LAG_MIN);
      wrong = (reads[i].length == 1) ? reads[i].value[0] !== first
                                     : reads[i].value[14:0] !== {14'b0, first};
      if (first == last && wrong)
        fail($sformatf("%s: STATUS captured at edge %0d reads %08h, expected BIST_DONE %b without fail",
                       label, reads[i].capture, reads[i].value, first));
    end
    reads.delete();
  endtask

  // Reads BIST_DONE from a little before the given edge until a capture
  // sees the core after it
  task automatic sample_around(input int target);
    select(IR_STATUS);
    wait_edge(target - SAMPLE_LEAD);
    do
      read_status(1);
    while (capture_edge - STATUS_LAG_MAX <= target);
  endtask

  function automatic logic read_between(input int first, input int last, input logic value);
    foreach (reads[i])
      if (reads[i].capture - STATUS_LAG_MAX >= first && reads[i].capture - STATUS_LAG_MIN < last
          && reads[i].value[0] === value)
        return 1'b1;
    return 1'b0;
  endfunction

  // Follows a run that marches from its take to the end of its head clear.
  // With a fall window, reads within it on either side of the march's
  // start must show the last result and then BIST_DONE low.
  task automatic follow_run(input string label, input int take, input int fall_window);
    int    fall;
    int    rise;
    int    length;
    string text;
    fall = take + SETTLE_CYCLES;
    rise = fall + MARCH_CYCLES + CLOSE_CYCLES;
    wait_edge(fall + STATUS_LAG_MAX);
    read_status();
    sample_around(rise);
    read_status();
    wait_span_end(label, take, length);

    text = "";
    foreach (reads[i])
      text = {text, $sformatf(", %b at %s", reads[i].value[0], edge_name(reads[i].capture - take))};
    $display("NOTE %s: run taken at edge E = %0d, pix_ready low %0d cycles, BIST_DONE captured%s",
             label, take, length, text);
    if (length >= 0 && length != RUN_CYCLES)
      fail($sformatf("%s: pix_ready low %0d cycles in the run, expected %0d", label, length,
                     RUN_CYCLES));
    if (fall_window > 0 && !(read_between(fall - fall_window, fall, 1'b1)
                             && read_between(fall, fall + fall_window, 1'b0)))
      fail($sformatf("%s: no STATUS reads showed BIST_DONE falling within %0d cycles of edge %0d",
                     label, fall_window, fall));
    if (!read_between(fall, rise, 1'b0))
      fail($sformatf("%s: no STATUS read showed BIST_DONE low in the march", label));
    if (!(read_between(rise - SAMPLE_SPAN, rise, 1'b0) && read_between(rise, rise + SAMPLE_SPAN, 1'b1)))
      fail($sformatf("%s: no STATUS reads showed BIST_DONE rising within %0d cycles of edge %0d",
                     label, SAMPLE_SPAN, rise));
    judge_reads(label);
  endtask

  // ==========================================================================
  // Take lags
  // ==========================================================================

  // Edges from the first clk edge after a BIST_CTRL update to the take,
  // with the core idle, and from the receiver's take of the last output
  // word to the take, with the request pending. Both are measured once.
  int update_lag = -1;
  int drain_lag  = -1;

  // The block holds one output word with the request pending
  task automatic hold_output_word(input string label);
    int words_before;
    write_request(1'b0);
    @(negedge clk);
    cmp_tready = 1'b0;
    words_before = received.size();
    send_white_plane();
    wait_cycles(IDLE_CYCLES);
    write_request(1'b1);
    wait_cycles(IDLE_CYCLES);
    if (cmp_tvalid !== 1'b1 || received.size() != words_before)
      fail($sformatf("%s: the white plane's word is not waiting at the output", label));
    if (take_after(update_edge) >= 0)
      fail($sformatf("%s: a run was taken with a word waiting at the output", label));
  endtask

  task automatic release_output(input string label, input int target);
    wait_edge(target - 1);
    cmp_tready = 1'b1;
    @(negedge clk);
    cmp_tready = 1'b0;
    if (last_out_edge != target)
      fail($sformatf("bench: %s: output word taken at edge %0d, planned %0d", label, last_out_edge,
                     target));
  endtask

  // ==========================================================================
  // Word taken around the take of a run
  // ==========================================================================

  // The band up to its last plane is sent with the request low. The request
  // is written high with the block idle, and the last plane is offered so
  // that its first word, which has a hash hit, is taken on edge E + offset,
  // E being the edge on which the idle core takes the run.
  task automatic test_word_at(input int offset);
    string label;
    int    first_output;
    int    take_edge;
    int    first_taken;
    int    near_take;
    int    take;
    label = $sformatf("word taken at %s", edge_name(offset));

    write_request(1'b0);
    first_output = received.size();
    send_entries(1, plane_first - 1, first_taken);
    wait_outputs(label, first_output + prefix_outputs);
    wait_cycles(IDLE_CYCLES);
    read_status();

    take_edge = -1;
    fork
      write_request(1'b1);
      begin
        wait (planned_edge > update_edge);
        take_edge = planned_edge + update_lag;
        wait_edge(take_edge + offset - 1);
        send_entries(plane_first, input_count, first_taken);
      end
    join
    if (first_taken != take_edge + offset)
      fail($sformatf("bench: %s: first word taken at edge %0d, planned %0d", label, first_taken,
                     take_edge + offset));

    // Takes during the plane
    near_take = take_after(take_edge - 3);
    if (near_take >= 0 && near_take <= take_edge + 1) begin
      $display("NOTE %s: first word taken at edge %0d, run taken at edge %0d (%s), pix_ready low %0d cycles",
               label, first_taken, near_take, edge_name(near_take - take_edge), span_length(near_take));
      if (span_length(near_take) != SETTLE_CYCLES)
        fail($sformatf("%s: the run taken at edge %0d was not abandoned after its settle phase",
                       label, near_take));
    end else begin
      $display("NOTE %s: first word taken at edge %0d, no run taken during the plane (E = %0d)",
               label, first_taken, take_edge);
    end
    if (offset > 0 && near_take != take_edge)
      fail($sformatf("bench: %s: the idle core took no run at edge %0d", label, take_edge));

    // Output words
    wait_outputs(label, first_output + output_count);
    compare_outputs(label, first_output);

    // The pending request still leads to a run
    wait_take(last_out_edge, last_out_edge + SECOND_RUN_LIMIT, take);
    if (take < 0) begin
      fail($sformatf("%s: no run after the plane, with the request pending", label));
      return;
    end
    follow_run($sformatf("%s, run after the plane", label), take, 0);
  endtask

  // ==========================================================================
  // Request written low during a run
  // ==========================================================================

  localparam int IN_SETTLE     = 0;
  localparam int EARLY_MARCH   = 1;
  localparam int MID_MARCH     = 2;
  localparam int MARCH_END     = 3;
  localparam int AFTER_CLOSE   = 4;
  localparam int HEAD_CLEARING = 5;

  function automatic string point_name(input int point);
    case (point)
      IN_SETTLE:   return "in the settle phase";
      EARLY_MARCH: return "early in the march";
      MID_MARCH:   return "in mid march";
      MARCH_END:   return "shortly before the march's end";
      AFTER_CLOSE: return "after the close";
      default:     return "during head clearing";
    endcase
  endfunction

  // Writes 0 and then 1. The core sees the low from two edges after the
  // first update to one edge after the second.
  task automatic pulse_request(input int not_before, output int low_first, output int low_last);
    write_request(1'b0, not_before);
    low_first = update_edge + REQUEST_SYNC;
    repeat (LOW_TCK)
      @(posedge tck);
    write_request(1'b1);
    low_last = update_edge + REQUEST_SYNC - 1;
  endtask

  // A second run must follow the first once its heads are clear, and no
  // third one after it
  task automatic expect_second_run(input string label, input int first_take);
    int run_end;
    int length;
    int take;
    run_end = first_take + 1 + RUN_CYCLES;
    wait_edge(run_end - RUN_CYCLES / 2);
    read_status();
    sample_around(run_end);
    take = take_after(first_take + 1);
    while ((take < 0 && cycle < run_end + SECOND_RUN_LIMIT)
           || (take >= 0 && capture_edge - STATUS_LAG_MAX <= take + SETTLE_CYCLES)) begin
      read_status(1);
      take = take_after(first_take + 1);
    end
    wait_span_end(label, first_take, length);
    if (length < 0)
      return;
    if (take < 0)
      wait_take(first_take + 1, first_take + length + 1 + SECOND_RUN_LIMIT, take);
    if (take < 0) begin
      fail($sformatf("%s: no second run", label));
      judge_reads(label);
      return;
    end
    $display("NOTE %s: second run taken %0d cycles after pix_ready rose", label,
             take - (first_take + length + 1));
    follow_run($sformatf("%s, second run", label), take, SAMPLE_SPAN);
    wait_cycles(THIRD_RUN_CYCLES);
    if (take_after(take + 1) >= 0)
      fail($sformatf("%s: a third run was taken at edge %0d", label, take_after(take + 1)));
  endtask

  task automatic test_low(input int point);
    string label;
    int    first_take;
    int    release_edge;
    int    march_end;
    int    close_end;
    int    low_first;
    int    low_last;
    int    first;
    int    last;
    label = $sformatf("request low %s", point_name(point));

    // First run. For the settle phase it starts behind a waiting output
    // word, released to suit the write of 0, because the low must reach the
    // core within four edges of the take and a write takes six tck cycles.
    if (point == IN_SETTLE) begin
      hold_output_word(label);
      fork
        write_request(1'b0, 0, DRAIN_LEAD_TCK);
        begin
          wait (planned_edge > update_edge);
          release_edge = planned_edge - 1 - drain_lag;
          release_output(label, release_edge);
        end
      join
      low_first = update_edge + REQUEST_SYNC;
      repeat (LOW_TCK)
        @(posedge tck);
      write_request(1'b1);
      low_last = update_edge + REQUEST_SYNC - 1;
      wait_take(release_edge, release_edge + WAIT_LIMIT, first_take);
    end else if (point == EARLY_MARCH) begin
      hold_output_word(label);
      release_edge = cycle + IDLE_CYCLES;
      release_output(label, release_edge);
      wait_take(release_edge, release_edge + WAIT_LIMIT, first_take);
      drain_lag = first_take - release_edge;
      $display("NOTE take %0d edges after the last output word", drain_lag);
    end else begin
      write_request(1'b0);
      write_request(1'b1);
      wait_take(update_edge, update_edge + WAIT_LIMIT, first_take);
    end
    @(negedge clk);
    cmp_tready = 1'b1;
    if (first_take < 0) begin
      fail($sformatf("%s: no first run", label));
      return;
    end

    // Low point
    march_end = first_take + SETTLE_CYCLES + MARCH_CYCLES;
    close_end = march_end + CLOSE_CYCLES;
    case (point)
      IN_SETTLE:     begin first = first_take + 1;                last = first_take + SETTLE_CYCLES; end
      EARLY_MARCH:   begin first = first_take + SETTLE_CYCLES + 1; last = first + MARCH_CYCLES / 8; end
      MID_MARCH:     begin first = first_take + MARCH_CYCLES / 2; last = first + MARCH_CYCLES / 8; end
      MARCH_END:     begin first = march_end - 80;                last = march_end - 20; end
      AFTER_CLOSE:   begin first = close_end + 1;                 last = close_end + 80; end
      default:       begin first = close_end + 200;               last = close_end + 400; end
    endcase
    if (point != IN_SETTLE)
      pulse_request(point == MARCH_END ? first - REQUEST_SYNC : first + 4 - REQUEST_SYNC,
                    low_first, low_last);
    $display("NOTE %s: first run taken at edge E = %0d, request low at the core from E+%0d to E+%0d (%0d cycles); march E+%0d to E+%0d, close to E+%0d, heads clear to E+%0d",
             label, first_take, low_first - first_take, low_last - first_take, low_last - low_first + 1,
             SETTLE_CYCLES + 1, SETTLE_CYCLES + MARCH_CYCLES, SETTLE_CYCLES + MARCH_CYCLES + CLOSE_CYCLES,
             RUN_CYCLES);
    if (low_first < first || (point == IN_SETTLE ? low_first : low_last) > last)
      fail($sformatf("bench: %s: the low from E+%0d to E+%0d misses E+%0d to E+%0d", label,
                     low_first - first_take, low_last - first_take, first - first_take,
                     last - first_take));

    expect_second_run(label, first_take);
  endtask

  // No low after a run, then a low after it
  task automatic test_after_run();
    int take;
    int first_take;
    int low_first;
    int low_last;
    string label;

    write_request(1'b1);
    wait_take(update_edge, update_edge + WAIT_LIMIT, first_take);
    if (first_take < 0) begin
      fail("first run: no run taken with the core idle");
      return;
    end
    update_lag = first_take - update_edge;
    $display("NOTE take %0d edges after the BIST_CTRL update", update_lag);
    follow_run("first run", first_take, 0);

    label = "request held high after a run";
    wait_cycles(NO_RUN_CYCLES);
    read_status();
    judge_reads(label);
    take = take_after(first_take + 1);
    if (take >= 0)
      fail($sformatf("%s: a second run was taken at edge %0d", label, take));
    else
      $display("NOTE %s: no second run in %0d cycles", label, NO_RUN_CYCLES);

    label = "request low after the run";
    read_status();
    pulse_request(0, low_first, low_last);
    $display("NOTE %s: request low at the core from edge %0d to %0d, %0d cycles after pix_ready rose",
             label, low_first, low_last, low_first - (first_take + span_length(first_take) + 1));
    wait_take(first_take + 1, update_edge + WAIT_LIMIT, take);
    if (take < 0) begin
      fail($sformatf("%s: no second run", label));
      return;
    end
    follow_run(label, take, AFTER_RUN_WINDOW);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic unused;
    int   waited;

    if ($value$plusargs("case_folder=%s", case_folder))
      $display("NOTE cases from %s", case_folder);
    load_case("bist_take");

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
    core_ready = 1'b1;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    check_idcode();
    write_request(1'b0);
    wait_cycles(IDLE_CYCLES);

    // Runs from an idle core, and the lags of the take
    test_after_run();

    // Word taken around the take
    if (update_lag >= 0)
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
        test_word_at(offset);

    // Request low during a run. The early march comes first, because it
    // measures the lag behind the output.
    test_low(EARLY_MARCH);
    if (drain_lag >= 0)
      test_low(IN_SETTLE);
    test_low(MID_MARCH);
    test_low(MARCH_END);
    test_low(AFTER_CLOSE);
    test_low(HEAD_CLEARING);

    $display("NOTE %0d cycles", cycle);
    repeat (20) @(posedge clk);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog, at about twice the longest run
  initial begin
    #(CLK_PERIOD_NS * 44.0 * RUN_CYCLES);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
