// ============================================================================
// matcher.sv : compare of one candidate window with the word
// ============================================================================

module matcher (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  // Window descriptor in P8
  input  logic        window_valid,
  input  logic [31:0] window_word,
  input  logic        window_loaded,
  input  logic        window_row_ok,
  input  logic [4:0]  window_shift,
  input  logic        window_read_white,
  input  logic        window_trail_white,
  input  logic        window_trail_carry,

  // Read word in P9
  input  logic [31:0] read_data,
  input  logic        read_granted,

  output logic        match,
  output logic        active
);

  // --------------------------------------------------------------------------
  // P8: word rotated onto the history words
  // --------------------------------------------------------------------------

  // The word is rotated left by the shift instead of aligning the window, so
  // the late read word needs only an XOR and a reduction in P9. Its low
  // shift bits face the read word and the rest face the trailing word.
  logic        work;
  logic [31:0] rotated;
  logic [31:0] mask;

  assign work    = window_valid && window_loaded;
  assign rotated = (window_word << window_shift) | (window_word >> (6'd32 - {1'b0, window_shift}));
  assign mask    = (window_shift == 5'd0) ? 32'hFFFF_FFFF : ((32'd1 << window_shift) - 32'd1);

  logic        working;
  logic [31:0] pattern;
  logic [31:1] mask_high;
  logic [31:0] read_mask;
  logic        whole_word;
  logic        row_ok;
  logic        read_white;
  logic        trail_white;
  logic        trail_carry;
  logic        white_read_equal;
  logic        white_trail_equal;
  logic        window_clock;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      working <= 1'b0;
    end else begin
      working <= work;
    end
  end

  clock_gate window_gate (
    .clock       (clock),
    .enable      (work),
    .test_enable (scan_en),
    .gated_clock (window_clock)
  );

  always_ff @(posedge window_clock) begin
    pattern           <= rotated;
    mask_high         <= mask[31:1];
    row_ok            <= window_row_ok;
    read_white        <= window_read_white;
    trail_white       <= window_trail_white;
    trail_carry       <= window_trail_carry;
    white_read_equal  <= (rotated & mask) == 32'd0;
    white_trail_equal <= (rotated & ~mask) == 32'd0;
  end

  // Bit 0 of the mask is set at every shift, and bit 31 only for the whole
  // word, so neither needs a register of its own.
  assign read_mask  = {mask_high, 1'b1};
  assign whole_word = mask_high[31];

  // --------------------------------------------------------------------------
  // P9: compare
  // --------------------------------------------------------------------------

  logic [31:0] stored;
  logic        stored_valid;
  logic        read_equal;
  logic        trail_equal;
  logic        read_ok;
  logic        trail_ok;
  logic        stored_clock;

  assign read_equal  = ((read_data ^ pattern) & read_mask) == 32'd0;
  assign trail_equal = ((stored ^ pattern) & ~read_mask) == 32'd0;
  assign read_ok     = read_white ? white_read_equal : (read_granted && read_equal);
  assign trail_ok    = whole_word || (trail_white ? white_trail_equal : (trail_carry && stored_valid && trail_equal));
  assign match       = working && row_ok && read_ok && trail_ok;

  // Last read word, the trailing word of the next window
  always_ff @(posedge stored_clock or negedge reset_n) begin
    if (!reset_n) begin
      stored_valid <= 1'b0;
    end else if (working) begin
      stored_valid <= read_granted;
    end
  end

  clock_gate stored_gate (
    .clock       (clock),
    .enable      (working),
    .test_enable (scan_en),
    .gated_clock (stored_clock)
  );

  always_ff @(posedge stored_clock) begin
    stored <= read_data;
  end

  assign active = working;

endmodule
