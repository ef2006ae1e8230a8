// ============================================================================
// match_selector.sv : open run or copy, and token forming
// ============================================================================

module match_selector
  import band_compressor_pkg::*;
(
  input  logic                      clock,
  input  logic                      reset_n,
  input  logic                      scan_en,

  // Word and streams in P9
  input  logic                      word_valid,
  input  logic                      word_marker,
  input  logic [31:0]               word_data,
  input  logic                      word_run,
  input  logic                      word_color,
  input  logic                      word_row_end,
  input  logic [3:0]                stream_reloaded,
  input  logic [3:0][SLOT_BITS-1:0] stream_distance,
  input  logic [3:0][13:0]          stream_shift,
  input  logic [3:0]                match,

  // Match results of the last pixel word
  output logic [3:0]                match_result,

  // Tokens, entry 0 the older
  output logic [1:0]                token_valid,
  output logic [1:0][2:0]           token_kind,
  output logic [1:0][31:0]          token_payload,

  output logic                      active
);

  // --------------------------------------------------------------------------
  // Open token
  // --------------------------------------------------------------------------

  logic                 run_open;
  logic                 run_color;
  logic                 copy_open;
  logic [7:0]           length;
  logic [3:0]           alive;
  logic [SLOT_BITS-1:0] copy_distance;
  logic [13:0]          copy_shift;

  logic pixel;
  logic match_word;
  logic run_word;
  logic marker;

  assign pixel      = word_valid && !word_marker;
  assign match_word = pixel && !word_run;
  assign run_word   = pixel && word_run;
  assign marker     = word_valid && word_marker;

  // --------------------------------------------------------------------------
  // State clocks
  // --------------------------------------------------------------------------

  // A run word that extends the open run emits nothing, so on a white band
  // only the length clocks. The token enable takes the run cases from
  // registered fields and opens on every match word and marker, which keeps
  // the match path out of the gate enable.
  logic run_emits;
  logic token_enable;
  logic length_clock;
  logic token_clock;
  logic copy_clock;

  assign run_emits    = word_row_end || copy_open || (run_open && (run_color != word_color));
  assign token_enable = marker || match_word || (run_word && run_emits);

  clock_gate length_gate (
    .clock       (clock),
    .enable      (pixel),
    .test_enable (scan_en),
    .gated_clock (length_clock)
  );

  clock_gate token_gate (
    .clock       (clock),
    .enable      (token_enable),
    .test_enable (scan_en),
    .gated_clock (token_clock)
  );

  clock_gate copy_gate (
    .clock       (clock),
    .enable      (match_word),
    .test_enable (scan_en),
    .gated_clock (copy_clock)
  );

  // The state clock opens on every match word, to keep the match path out of
  // its enable as well. For any other word the enable compares the next state,
  // which then does not depend on the matches, with the present one.
  logic plain_old_emitted;
  logic plain_new_emitted;
  logic state_enable;
  logic state_clock;

  assign plain_old_emitted = (run_open && (marker || (run_word && (run_color != word_color))))
                             || (copy_open && (run_word || marker));
  assign plain_new_emitted = marker || (run_word && word_row_end);
  assign state_enable      = match_word
                             || (pixel && (|match_result))
                             || (token_valid[0] != (plain_old_emitted || plain_new_emitted))
                             || (token_valid[1] != (plain_old_emitted && plain_new_emitted))
                             || (word_valid && (run_open != (run_word && !word_row_end)))
                             || (word_valid && copy_open);

  clock_gate state_load_gate (
    .clock       (clock),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clock (state_clock)
  );

  // --------------------------------------------------------------------------
  // Copy continuation
  // --------------------------------------------------------------------------

  // A stream reloaded at this word has a new load number, so it no longer
  // extends the copy even when it matches.
  logic [3:0] still_alive;
  logic       copy_grows;
  logic       copy_ends;
  logic       copy_starts;
  logic [3:0] new_alive;
  logic [3:0] lowest;

  assign still_alive = alive & match & ~stream_reloaded;
  assign copy_grows  = match_word && copy_open && (|still_alive);
  assign copy_ends   = match_word && copy_open && !(|still_alive);
  assign copy_starts = match_word && !copy_grows && (|match);
  assign new_alive   = copy_grows ? still_alive : match;

  always_comb begin
    lowest = 4'b0000;
    if (new_alive[0]) begin
      lowest = 4'b0001;
    end else if (new_alive[1]) begin
      lowest = 4'b0010;
    end else if (new_alive[2]) begin
      lowest = 4'b0100;
    end else if (new_alive[3]) begin
      lowest = 4'b1000;
    end
  end

  logic [SLOT_BITS-1:0] new_distance;
  logic [13:0]          new_shift;

  always_comb begin
    new_distance = '0;
    new_shift    = 14'd0;
    for (int i = 0; i < 4; i++) begin
      new_distance = new_distance | ({SLOT_BITS{lowest[i]}} & stream_distance[i]);
      new_shift    = new_shift | ({14{lowest[i]}} & stream_shift[i]);
    end
  end

  // --------------------------------------------------------------------------
  // Tokens
  // --------------------------------------------------------------------------

  logic       run_grows;
  logic       run_starts;
  logic       old_emitted;
  logic [2:0] old_kind;
  logic [31:0] old_payload;

  assign run_grows  = run_word && run_open && (run_color == word_color);
  assign run_starts = run_word && !run_grows;

  // Closing the open token
  assign old_emitted = (run_open && (match_word || run_starts || marker))
                       || (copy_open && (copy_ends || run_word || marker));

  always_comb begin
    if (run_open) begin
      old_kind    = run_color ? TOKEN_BLACK : TOKEN_WHITE;
      old_payload = {24'd0, length};
    end else begin
      old_kind    = TOKEN_COPY;
      old_payload = 32'({length, copy_distance, copy_shift});
    end
  end

  // The word's own token, or the flush at the row end
  logic        new_emitted;
  logic [2:0]  new_kind;
  logic [31:0] new_payload;
  logic [7:0]  next_length;

  assign next_length = (run_grows || copy_grows) ? (length + 8'd1) : 8'd0;

  always_comb begin
    new_emitted = 1'b0;
    new_kind    = TOKEN_LITERAL;
    new_payload = word_data;
    if (marker) begin
      new_emitted = 1'b1;
      new_kind    = TOKEN_END;
      new_payload = 32'd0;
    end else if (run_word) begin
      new_emitted = word_row_end;
      new_kind    = word_color ? TOKEN_BLACK : TOKEN_WHITE;
      new_payload = {24'd0, next_length};
    end else if (match_word) begin
      if (copy_grows || copy_starts) begin
        new_emitted = word_row_end;
        new_kind    = TOKEN_COPY;
        new_payload = 32'({next_length, new_distance, new_shift});
      end else begin
        new_emitted = 1'b1;
      end
    end
  end

  always_ff @(posedge state_clock or negedge reset_n) begin
    if (!reset_n) begin
      token_valid <= 2'b00;
    end else begin
      token_valid[0] <= old_emitted || new_emitted;
      token_valid[1] <= old_emitted && new_emitted;
    end
  end

  always_ff @(posedge token_clock) begin
    if (old_emitted) begin
      token_kind[0]    <= old_kind;
      token_payload[0] <= old_payload;
    end else if (new_emitted) begin
      token_kind[0]    <= new_kind;
      token_payload[0] <= new_payload;
    end
  end

  always_ff @(posedge token_clock) begin
    if (old_emitted && new_emitted) begin
      token_kind[1]    <= new_kind;
      token_payload[1] <= new_payload;
    end
  end

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  always_ff @(posedge state_clock or negedge reset_n) begin
    if (!reset_n) begin
      run_open  <= 1'b0;
      copy_open <= 1'b0;
    end else if (word_valid) begin
      run_open  <= run_word && !word_row_end;
      copy_open <= (copy_grows || copy_starts) && !word_row_end;
    end
  end

  always_ff @(posedge length_clock) begin
    if (pixel) begin
      length    <= next_length;
      run_color <= word_color;
    end
  end

  always_ff @(posedge copy_clock) begin
    if (copy_grows || copy_starts) begin
      alive         <= new_alive;
      copy_distance <= new_distance;
      copy_shift    <= new_shift;
    end
  end

  always_ff @(posedge state_clock or negedge reset_n) begin
    if (!reset_n) begin
      match_result <= 4'b0000;
    end else if (pixel) begin
      match_result <= match_word ? match : 4'b0000;
    end
  end

  assign active = |token_valid;

endmodule
