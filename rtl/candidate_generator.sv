// ============================================================================
// candidate_generator.sv : candidate streams, reloads and history requests
// ============================================================================

module candidate_generator
  import band_compressor_pkg::*;
(
  input  logic                                 clock,
  input  logic                                 reset_n,
  input  logic                                 scan_en,

  // Configuration
  input  logic [8:0]                           cfg_width,
  input  logic [SLOT_BITS-1:0]                 cfg_period,
  input  logic [8:0]                           cfg_shift0,
  input  logic [8:0]                           cfg_shift1,

  // Slot bus in P1
  input  logic                                 slot_valid,
  input  logic                                 slot_marker,
  input  logic [31:0]                          slot_data,
  input  logic                                 slot_run,
  input  logic                                 slot_color,
  input  logic [6:0]                           slot_row,
  input  logic [7:0]                           slot_column,
  input  logic                                 slot_row_end,
  input  logic                                 slot_plane_start,
  input  logic [HISTORY_ROWS-1:0]              slot_row_valid,

  // Hits in P5
  input  logic                                 hit1_valid,
  input  logic                                 hit1_far,
  input  logic [7:0]                           hit1_column,
  input  logic                                 hit2_valid,
  input  logic                                 hit2_far,
  input  logic [7:0]                           hit2_column,

  // Results of the last pixel word that left P9
  input  logic [3:0]                           match_result,

  // Read requests and history write, registered at the end of P5
  output logic [3:0]                           request_valid,
  output logic [3:0][2:0]                      request_bank,
  output logic [3:0][HISTORY_ADDRESS_BITS-1:0] request_address,
  output logic [3:0][1:0]                      request_class,
  output logic                                 write_valid,
  output logic [2:0]                           write_bank,
  output logic [HISTORY_ADDRESS_BITS-1:0]      write_address,
  output logic [31:0]                          write_data,

  // Window descriptors in P8
  output logic                                 window_valid,
  output logic [31:0]                          window_word,
  output logic [3:0]                           window_loaded,
  output logic [3:0]                           window_row_ok,
  output logic [3:0][4:0]                      window_shift,
  output logic [3:0]                           window_read_white,
  output logic [3:0]                           window_trail_white,
  output logic [3:0]                           window_trail_carry,

  // Word and stream offsets in P9
  output logic                                 word_valid,
  output logic                                 word_marker,
  output logic [31:0]                          word_data,
  output logic                                 word_run,
  output logic                                 word_color,
  output logic                                 word_row_end,
  output logic [3:0]                           stream_reloaded,
  output logic [3:0][SLOT_BITS-1:0]            stream_distance,
  output logic [3:0][13:0]                     stream_shift,

  output logic                                 active
);

  localparam logic [1:0] CLASS_MATCHED = 2'd0;
  localparam logic [1:0] CLASS_SCREEN  = 2'd1;
  localparam logic [1:0] CLASS_HASH    = 2'd2;

  // --------------------------------------------------------------------------
  // P1: row validity of the candidate rows
  // --------------------------------------------------------------------------

  logic [SLOT_BITS-1:0] screen_slot;
  logic [SLOT_BITS-1:0] near_slot;
  logic [SLOT_BITS-1:0] far_slot;

  assign screen_slot = slot_row[SLOT_BITS-1:0] - cfg_period;
  assign near_slot   = slot_row[SLOT_BITS-1:0] - SLOT_BITS'(1);
  assign far_slot    = slot_row[SLOT_BITS-1:0] - SLOT_BITS'(3);

  // --------------------------------------------------------------------------
  // P2 to P4: slot fields
  // --------------------------------------------------------------------------

  logic        p2_valid;
  logic        p2_marker;
  logic        p2_run;
  logic        p2_color;
  logic        p2_row_end;
  logic        p2_plane_start;
  logic [31:0] p2_data;
  logic [6:0]  p2_row;
  logic [7:0]  p2_column;
  logic        p2_screen_row_ok;
  logic        p2_near_row_ok;
  logic        p2_far_row_ok;

  logic        p3_valid;
  logic        p3_marker;
  logic        p3_run;
  logic        p3_color;
  logic        p3_row_end;
  logic        p3_plane_start;
  logic [31:0] p3_data;
  logic [6:0]  p3_row;
  logic [7:0]  p3_column;
  logic        p3_screen_row_ok;
  logic        p3_near_row_ok;
  logic        p3_far_row_ok;

  logic        p4_valid;
  logic        p4_marker;
  logic        p4_run;
  logic        p4_color;
  logic        p4_row_end;
  logic        p4_plane_start;
  logic [31:0] p4_data;
  logic [6:0]  p4_row;
  logic [7:0]  p4_column;
  logic        p4_screen_row_ok;
  logic        p4_near_row_ok;
  logic        p4_far_row_ok;

  logic p1_pixel;
  logic p2_pixel;
  logic p3_pixel;
  logic p1_match_word;
  logic p2_match_word;
  logic p3_match_word;
  logic p2_clock;
  logic p3_clock;
  logic p4_clock;
  logic p2_data_clock;
  logic p3_data_clock;
  logic p4_data_clock;

  assign p1_pixel      = slot_valid && !slot_marker;
  assign p2_pixel      = p2_valid && !p2_marker;
  assign p3_pixel      = p3_valid && !p3_marker;
  assign p1_match_word = p1_pixel && !slot_run;
  assign p2_match_word = p2_pixel && !p2_run;
  assign p3_match_word = p3_pixel && !p3_run;

  clock_gate p2_gate (
    .clock       (clock),
    .enable      (p1_pixel),
    .test_enable (scan_en),
    .gated_clock (p2_clock)
  );

  clock_gate p3_gate (
    .clock       (clock),
    .enable      (p2_pixel),
    .test_enable (scan_en),
    .gated_clock (p3_clock)
  );

  clock_gate p4_gate (
    .clock       (clock),
    .enable      (p3_pixel),
    .test_enable (scan_en),
    .gated_clock (p4_clock)
  );

  // Row and column follow every pixel word, for the history write. A run
  // word's data is its color repeated, so the data and the row flags of the
  // candidate rows are loaded only for match words.
  clock_gate p2_data_gate (
    .clock       (clock),
    .enable      (p1_match_word),
    .test_enable (scan_en),
    .gated_clock (p2_data_clock)
  );

  clock_gate p3_data_gate (
    .clock       (clock),
    .enable      (p2_match_word),
    .test_enable (scan_en),
    .gated_clock (p3_data_clock)
  );

  clock_gate p4_data_gate (
    .clock       (clock),
    .enable      (p3_match_word),
    .test_enable (scan_en),
    .gated_clock (p4_data_clock)
  );

  always_ff @(posedge p2_clock) begin
    p2_row    <= slot_row;
    p2_column <= slot_column;
  end

  always_ff @(posedge p2_data_clock) begin
    p2_data          <= slot_data;
    p2_screen_row_ok <= slot_row_valid[screen_slot];
    p2_near_row_ok   <= slot_row_valid[near_slot];
    p2_far_row_ok    <= slot_row_valid[far_slot];
  end

  always_ff @(posedge p3_clock) begin
    p3_row    <= p2_row;
    p3_column <= p2_column;
  end

  always_ff @(posedge p3_data_clock) begin
    p3_data          <= p2_data;
    p3_screen_row_ok <= p2_screen_row_ok;
    p3_near_row_ok   <= p2_near_row_ok;
    p3_far_row_ok    <= p2_far_row_ok;
  end

  always_ff @(posedge p4_clock) begin
    p4_row    <= p3_row;
    p4_column <= p3_column;
  end

  always_ff @(posedge p4_data_clock) begin
    p4_data          <= p3_data;
    p4_screen_row_ok <= p3_screen_row_ok;
    p4_near_row_ok   <= p3_near_row_ok;
    p4_far_row_ok    <= p3_far_row_ok;
  end

  // --------------------------------------------------------------------------
  // P4: screen stream columns
  // --------------------------------------------------------------------------

  logic [1:0][8:0] screen_shift;
  logic [1:0][4:0] screen_fraction;

  assign screen_shift[0]    = cfg_shift0;
  assign screen_shift[1]    = cfg_shift1;
  assign screen_fraction[0] = cfg_shift0[4:0];
  assign screen_fraction[1] = cfg_shift1[4:0];

  logic                 p4_match_word;
  logic [SLOT_BITS-1:0] p4_screen_slot;

  assign p4_match_word  = p4_valid && !p4_marker && !p4_run;
  assign p4_screen_slot = p4_row[SLOT_BITS-1:0] - cfg_period;

  logic signed [9:0] screen_trail_column [2];
  logic signed [9:0] screen_read_column [2];
  logic [1:0]        screen_read_inside;
  logic [1:0]        screen_trail_inside;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      screen_trail_column[i] = $signed({2'b00, p4_column}) + $signed({{6{screen_shift[i][8]}}, screen_shift[i][8:5]});
      if (screen_fraction[i] != 5'd0) begin
        screen_read_column[i] = screen_trail_column[i] + 10'sd1;
      end else begin
        screen_read_column[i] = screen_trail_column[i];
      end
      screen_read_inside[i]  = !screen_read_column[i][9] && (screen_read_column[i] < $signed({1'b0, cfg_width}));
      screen_trail_inside[i] = !screen_trail_column[i][9] && (screen_trail_column[i] < $signed({1'b0, cfg_width}));
    end
  end

  logic [1:0]           p5_screen_read_inside;
  logic [1:0]           p5_screen_trail_inside;
  logic [1:0][2:0]      p5_screen_bank;
  logic [SLOT_BITS-1:0] p5_screen_slot;
  logic [1:0][4:0]      p5_screen_word;

  logic            screen_clock;

  clock_gate screen_gate (
    .clock       (clock),
    .enable      (p4_match_word),
    .test_enable (scan_en),
    .gated_clock (screen_clock)
  );

  always_ff @(posedge screen_clock) begin
    for (int i = 0; i < 2; i++) begin
      p5_screen_read_inside[i]  <= screen_read_inside[i];
      p5_screen_trail_inside[i] <= screen_trail_inside[i];
      p5_screen_bank[i]         <= screen_read_column[i][2:0] + p4_screen_slot[2:0];
      p5_screen_word[i]         <= screen_read_column[i][7:3];
    end
    p5_screen_slot <= p4_screen_slot;
  end

  // --------------------------------------------------------------------------
  // P5: slot fields
  // --------------------------------------------------------------------------

  logic        p5_valid;
  logic        p5_marker;
  logic        p5_run;
  logic        p5_color;
  logic        p5_row_end;
  logic        p5_plane_start;
  logic [31:0] p5_data;
  logic [6:0]  p5_row;
  logic [7:0]  p5_column;
  logic        p5_screen_row_ok;
  logic        p5_near_row_ok;
  logic        p5_far_row_ok;

  logic p4_pixel;
  logic p5_clock;

  assign p4_pixel = p4_valid && !p4_marker;

  clock_gate p5_gate (
    .clock       (clock),
    .enable      (p4_pixel),
    .test_enable (scan_en),
    .gated_clock (p5_clock)
  );

  always_ff @(posedge p5_clock) begin
    p5_row    <= p4_row;
    p5_column <= p4_column;
  end

  // The screen gate opens on match words in P4
  always_ff @(posedge screen_clock) begin
    p5_data          <= p4_data;
    p5_screen_row_ok <= p4_screen_row_ok;
    p5_near_row_ok   <= p4_near_row_ok;
    p5_far_row_ok    <= p4_far_row_ok;
  end

  logic p5_pixel;
  logic p5_match_word;
  logic write_clock;
  logic request_clock;
  logic state_clock;

  assign p5_pixel      = p5_valid && !p5_marker;
  assign p5_match_word = p5_pixel && !p5_run;

  // Pixel word and match word clocks
  clock_gate write_gate (
    .clock       (clock),
    .enable      (p5_pixel),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  clock_gate request_gate (
    .clock       (clock),
    .enable      (p5_match_word),
    .test_enable (scan_en),
    .gated_clock (request_clock)
  );

  // --------------------------------------------------------------------------
  // P5: results of the word five pixel words back
  // --------------------------------------------------------------------------

  // Pixel words later than word n-5 may still be in P6 to P9, so the count of
  // those words picks word n-5 out of the last five results.
  logic       p6_pixel;
  logic       p7_pixel;
  logic       p8_pixel;
  logic       p9_pixel;
  logic [2:0] in_flight;
  logic [2:0] plane_count;
  logic       steer_allowed;
  logic [3:0] older_result [4];
  logic [3:0] selected_result;
  logic [3:0] steer;

  assign in_flight = 3'(p6_pixel) + 3'(p7_pixel) + 3'(p8_pixel) + 3'(p9_pixel);

  always_comb begin
    case (in_flight)
      3'd0:    selected_result = older_result[3];
      3'd1:    selected_result = older_result[2];
      3'd2:    selected_result = older_result[1];
      3'd3:    selected_result = older_result[0];
      default: selected_result = match_result;
    endcase
  end

  assign steer_allowed = !p5_plane_start && (plane_count == 3'd5);
  assign steer         = steer_allowed ? selected_result : 4'b0000;

  always_ff @(posedge state_clock or negedge reset_n) begin
    if (!reset_n) begin
      plane_count <= 3'd0;
    end else if (p5_pixel) begin
      if (p5_plane_start) begin
        plane_count <= 3'd1;
      end else if (plane_count != 3'd5) begin
        plane_count <= plane_count + 3'd1;
      end
    end
  end

  logic result_change;
  logic result_clock;

  assign result_change = p9_pixel
                         && ((older_result[0] != match_result)
                             || (older_result[1] != older_result[0])
                             || (older_result[2] != older_result[1])
                             || (older_result[3] != older_result[2]));

  clock_gate result_load_gate (
    .clock       (clock),
    .enable      (result_change),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int j = 0; j < 4; j++) begin
        older_result[j] <= 4'b0000;
      end
    end else if (p9_pixel) begin
      older_result[0] <= match_result;
      for (int j = 1; j < 4; j++) begin
        older_result[j] <= older_result[j-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // P5: hash stream reloads
  // --------------------------------------------------------------------------

  logic       hash_loaded [2];
  logic       hash_far [2];
  logic [8:0] hash_offset [2];

  logic [1:0]       hit_valid;
  logic [1:0]       hit_far;
  logic [1:0][7:0]  hit_column;

  assign hit_valid[0]  = hit1_valid;
  assign hit_valid[1]  = hit2_valid;
  assign hit_far[0]    = hit1_far;
  assign hit_far[1]    = hit2_far;
  assign hit_column[0] = hit1_column;
  assign hit_column[1] = hit2_column;

  logic                      hash_was_loaded [2];
  logic signed [9:0]         hash_column [2];
  logic [1:0]                hash_reload;
  logic [1:0]                hash_now_loaded;
  logic [1:0]                hash_now_far;
  logic [1:0][8:0]           hash_now_offset;
  logic [1:0][7:0]           hash_read_column;
  logic [1:0]                hash_read_inside;
  logic [1:0][SLOT_BITS-1:0] hash_slot;
  logic [1:0]                hash_row_ok;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      hash_was_loaded[j] = hash_loaded[j] && !p5_plane_start;
      hash_column[j]     = $signed({2'b00, p5_column}) + $signed({hash_offset[j][8], hash_offset[j]});

      // Reload on a new hit unless the stream matched word n-5
      hash_reload[j] = p5_match_word && hit_valid[j] && !steer[2+j]
                       && (!hash_was_loaded[j] || (hit_far[j] != hash_far[j]) || (hash_column[j] != $signed({2'b00, hit_column[j]})));

      hash_now_loaded[j] = hash_reload[j] || hash_was_loaded[j];
      hash_now_far[j]    = hash_reload[j] ? hit_far[j] : hash_far[j];
      hash_now_offset[j] = hash_reload[j] ? ({1'b0, hit_column[j]} - {1'b0, p5_column}) : hash_offset[j];

      if (hash_reload[j]) begin
        hash_read_column[j] = hit_column[j];
        hash_read_inside[j] = {1'b0, hit_column[j]} < cfg_width;
      end else begin
        hash_read_column[j] = hash_column[j][7:0];
        hash_read_inside[j] = !hash_column[j][9] && (hash_column[j] < $signed({1'b0, cfg_width}));
      end

      hash_slot[j]   = p5_row[SLOT_BITS-1:0] - (hash_now_far[j] ? SLOT_BITS'(3) : SLOT_BITS'(1));
      hash_row_ok[j] = hash_now_far[j] ? p5_far_row_ok : p5_near_row_ok;
    end
  end

  always_ff @(posedge state_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int j = 0; j < 2; j++) begin
        hash_loaded[j] <= 1'b0;
      end
    end else if (p5_pixel) begin
      for (int j = 0; j < 2; j++) begin
        hash_loaded[j] <= hash_now_loaded[j];
      end
    end
  end

  always_ff @(posedge request_clock) begin
    for (int j = 0; j < 2; j++) begin
      if (hash_reload[j]) begin
        hash_far[j]    <= hash_now_far[j];
        hash_offset[j] <= hash_now_offset[j];
      end
    end
  end

  // --------------------------------------------------------------------------
  // P5: read requests and history write
  // --------------------------------------------------------------------------

  logic [3:0]                           next_request;
  logic [3:0][2:0]                      next_bank;
  logic [3:0][HISTORY_ADDRESS_BITS-1:0] next_address;
  logic [3:0][1:0]                      next_class;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      next_request[i] = p5_match_word && p5_screen_read_inside[i];
      next_bank[i]    = p5_screen_bank[i];
      next_address[i] = {p5_screen_slot, p5_screen_word[i]};
      next_class[i]   = steer[i] ? CLASS_MATCHED : CLASS_SCREEN;
    end
    for (int j = 0; j < 2; j++) begin
      next_request[2+j] = p5_match_word && hash_now_loaded[j] && hash_read_inside[j];
      next_bank[2+j]    = hash_read_column[j][2:0] + hash_slot[j][2:0];
      next_address[2+j] = {hash_slot[j], hash_read_column[j][7:3]};
      next_class[2+j]   = (steer[2+j] && !hash_reload[j]) ? CLASS_MATCHED : CLASS_HASH;
    end
  end

  always_ff @(posedge state_clock or negedge reset_n) begin
    if (!reset_n) begin
      request_valid <= 4'b0000;
      write_valid   <= 1'b0;
    end else begin
      request_valid <= next_request;
      write_valid   <= p5_pixel;
    end
  end

  always_ff @(posedge request_clock) begin
    for (int i = 0; i < 4; i++) begin
      if (next_request[i]) begin
        request_bank[i]    <= next_bank[i];
        request_address[i] <= next_address[i];
        request_class[i]   <= next_class[i];
      end
    end
  end

  logic        write_run;
  logic        write_color;
  logic [6:0]  previous_row;
  logic [7:0]  previous_column;
  logic [31:0] p6_data;

  always_ff @(posedge write_clock) begin
    write_bank  <= p5_column[2:0] + p5_row[2:0];
    write_run   <= p5_run;
    write_color <= p5_color;
  end

  // The match word of the history write is the one in P6, and its address
  // comes from the place of the last pixel word.
  assign write_address = {previous_row[SLOT_BITS-1:0], previous_column[7:3]};
  assign write_data    = write_run ? {32{write_color}} : p6_data;

  // --------------------------------------------------------------------------
  // P5: window descriptors
  // --------------------------------------------------------------------------

  // The trailing word of a screen window is the previous read of the stream,
  // which is only the word needed when that read was for (r, c-1).
  logic       previous_match_word;
  logic       trail_follows;

  assign trail_follows = previous_match_word
                         && (previous_row == p5_row)
                         && ({1'b0, previous_column} + 9'd1 == {1'b0, p5_column});

  always_ff @(posedge state_clock or negedge reset_n) begin
    if (!reset_n) begin
      previous_match_word <= 1'b0;
    end else if (p5_pixel) begin
      previous_match_word <= !p5_run;
    end
  end

  always_ff @(posedge write_clock) begin
    previous_row    <= p5_row;
    previous_column <= p5_column;
  end

  // Stream state clock
  logic state_change;

  assign state_change = (request_valid != next_request)
                        || (write_valid != p5_pixel)
                        || (p5_pixel && (hash_loaded[0] != hash_now_loaded[0]))
                        || (p5_pixel && (hash_loaded[1] != hash_now_loaded[1]))
                        || (p5_pixel && (p5_plane_start || (plane_count != 3'd5)))
                        || (p5_pixel && (previous_match_word == p5_run));

  clock_gate state_load_gate (
    .clock       (clock),
    .enable      (state_change),
    .test_enable (scan_en),
    .gated_clock (state_clock)
  );

  logic [3:0] next_loaded;
  logic [3:0] next_row_ok;
  logic [3:0] next_read_white;
  logic [3:0] next_trail_white;
  logic [3:0] next_trail_carry;
  logic [3:0] next_reloaded;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      next_loaded[i]      = 1'b1;
      next_row_ok[i]      = p5_screen_row_ok;
      next_read_white[i]  = !p5_screen_read_inside[i];
      next_trail_white[i] = !p5_screen_trail_inside[i];
      next_trail_carry[i] = trail_follows;
      next_reloaded[i]    = 1'b0;
    end
    for (int j = 0; j < 2; j++) begin
      next_loaded[2+j]      = hash_now_loaded[j];
      next_row_ok[2+j]      = hash_row_ok[j];
      next_read_white[2+j]  = !hash_read_inside[j];
      next_trail_white[2+j] = 1'b0;
      next_trail_carry[2+j] = 1'b0;
      next_reloaded[2+j]    = hash_reload[j];
    end
  end

  // --------------------------------------------------------------------------
  // P6 to P9: slot fields and descriptors
  // --------------------------------------------------------------------------

  logic        p6_valid;
  logic        p6_marker;
  logic        p6_run;
  logic        p6_color;
  logic        p6_row_end;
  logic [3:0]  p6_loaded;
  logic [2:0]  p6_row_ok;
  logic [3:0]  p6_read_white;
  logic [3:0]  p6_trail_white;
  logic [2:0]  p6_trail_carry;
  logic [3:0]  p6_reloaded;
  logic [1:0]  p6_far;
  logic [1:0][8:0] p6_offset;

  logic        p7_valid;
  logic        p7_marker;
  logic        p7_run;
  logic        p7_color;
  logic        p7_row_end;
  logic [31:0] p7_data;
  logic [3:0]  p7_loaded;
  logic [2:0]  p7_row_ok;
  logic [3:0]  p7_read_white;
  logic [3:0]  p7_trail_white;
  logic [2:0]  p7_trail_carry;
  logic [3:0]  p7_reloaded;
  logic [1:0]  p7_far;
  logic [1:0][8:0] p7_offset;

  logic        p8_valid;
  logic        p8_marker;
  logic        p8_run;
  logic        p8_color;
  logic        p8_row_end;
  logic [3:0]  p8_reloaded;
  logic [2:0]  p8_row_ok;
  logic [2:0]  p8_trail_carry;
  logic [1:0]  p8_far;
  logic [1:0][8:0] p8_offset;

  logic        p9_valid;
  logic [1:0]  p9_far;
  logic [1:0][8:0] p9_offset;

  logic p6_match_word;
  logic p7_match_word;
  logic p8_match_word;

  assign p6_pixel      = p6_valid && !p6_marker;
  assign p7_pixel      = p7_valid && !p7_marker;
  assign p8_pixel      = p8_valid && !p8_marker;
  assign p9_pixel      = p9_valid && !word_marker;
  assign p6_match_word = p6_pixel && !p6_run;
  assign p7_match_word = p7_pixel && !p7_run;
  assign p8_match_word = p8_pixel && !p8_run;

  logic p7_clock;
  logic p8_clock;
  logic p9_clock;

  clock_gate p7_gate (
    .clock       (clock),
    .enable      (p6_match_word),
    .test_enable (scan_en),
    .gated_clock (p7_clock)
  );

  clock_gate p8_gate (
    .clock       (clock),
    .enable      (p7_match_word),
    .test_enable (scan_en),
    .gated_clock (p8_clock)
  );

  clock_gate p9_gate (
    .clock       (clock),
    .enable      (p8_match_word),
    .test_enable (scan_en),
    .gated_clock (p9_clock)
  );

  always_ff @(posedge request_clock) begin
    p6_data        <= p5_data;
    p6_loaded      <= next_loaded;
    p6_row_ok      <= next_row_ok[3:1];
    p6_read_white  <= next_read_white;
    p6_trail_white <= next_trail_white;
    p6_trail_carry <= next_trail_carry[3:1];
    p6_reloaded    <= next_reloaded;
    p6_far         <= hash_now_far;
    p6_offset      <= hash_now_offset;
  end

  always_ff @(posedge p7_clock) begin
    p7_data        <= p6_data;
    p7_loaded      <= p6_loaded;
    p7_row_ok      <= p6_row_ok;
    p7_read_white  <= p6_read_white;
    p7_trail_white <= p6_trail_white;
    p7_trail_carry <= p6_trail_carry;
    p7_reloaded    <= p6_reloaded;
    p7_far         <= p6_far;
    p7_offset      <= p6_offset;
  end

  always_ff @(posedge p8_clock) begin
    window_word        <= p7_data;
    window_loaded      <= p7_loaded;
    p8_row_ok          <= p7_row_ok;
    window_read_white  <= p7_read_white;
    window_trail_white <= p7_trail_white;
    p8_trail_carry     <= p7_trail_carry;
    p8_reloaded        <= p7_reloaded;
    p8_far             <= p7_far;
    p8_offset          <= p7_offset;
  end

  // Both screen streams take the same row and trail flags, so P6 to P8 hold
  // them once, in the lowest bit.
  assign window_row_ok      = {p8_row_ok[2:1], {2{p8_row_ok[0]}}};
  assign window_trail_carry = {p8_trail_carry[2:1], {2{p8_trail_carry[0]}}};

  always_ff @(posedge p9_clock) begin
    word_data       <= window_word;
    stream_reloaded <= p8_reloaded;
    p9_far          <= p8_far;
    p9_offset       <= p8_offset;
  end

  assign window_valid = p8_match_word;
  assign word_valid   = p9_valid;

  // --------------------------------------------------------------------------
  // P2 to P9: slot flags
  // --------------------------------------------------------------------------

  // The flags shift in every cycle but mostly hold through a band, so each
  // group is clocked only when some stage differs from the one before it.
  // Colors follow the data and runs change often on a white band, so both
  // have gates of their own.
  logic [7:0] valid_stage;
  logic [7:0] valid_feed;
  logic [7:0] marker_stage;
  logic [7:0] marker_feed;
  logic [7:0] row_end_stage;
  logic [7:0] row_end_feed;
  logic [3:0] plane_start_stage;
  logic [3:0] plane_start_feed;
  logic [7:0] run_stage;
  logic [7:0] run_feed;
  logic [7:0] color_stage;
  logic [7:0] color_feed;

  assign valid_stage       = {p9_valid, p8_valid, p7_valid, p6_valid, p5_valid, p4_valid, p3_valid, p2_valid};
  assign valid_feed        = {p8_valid, p7_valid, p6_valid, p5_valid, p4_valid, p3_valid, p2_valid, slot_valid};
  assign marker_stage      = {word_marker, p8_marker, p7_marker, p6_marker, p5_marker, p4_marker, p3_marker, p2_marker};
  assign marker_feed       = {p8_marker, p7_marker, p6_marker, p5_marker, p4_marker, p3_marker, p2_marker, slot_marker};
  assign row_end_stage     = {word_row_end, p8_row_end, p7_row_end, p6_row_end, p5_row_end, p4_row_end, p3_row_end, p2_row_end};
  assign row_end_feed      = {p8_row_end, p7_row_end, p6_row_end, p5_row_end, p4_row_end, p3_row_end, p2_row_end, slot_row_end};
  assign plane_start_stage = {p5_plane_start, p4_plane_start, p3_plane_start, p2_plane_start};
  assign plane_start_feed  = {p4_plane_start, p3_plane_start, p2_plane_start, slot_plane_start};
  assign run_stage         = {word_run, p8_run, p7_run, p6_run, p5_run, p4_run, p3_run, p2_run};
  assign run_feed          = {p8_run, p7_run, p6_run, p5_run, p4_run, p3_run, p2_run, slot_run};
  assign color_stage       = {word_color, p8_color, p7_color, p6_color, p5_color, p4_color, p3_color, p2_color};
  assign color_feed        = {p8_color, p7_color, p6_color, p5_color, p4_color, p3_color, p2_color, slot_color};

  logic flag_change;
  logic run_change;
  logic color_change;
  logic flag_clock;
  logic run_clock;
  logic color_clock;

  logic valid_change;

  assign valid_change = valid_stage != valid_feed;
  assign flag_change  = valid_change
                        || (marker_stage != marker_feed)
                        || (row_end_stage != row_end_feed)
                        || (plane_start_stage != plane_start_feed);
  assign run_change   = run_stage != run_feed;
  assign color_change = color_stage != color_feed;

  clock_gate flag_load_gate (
    .clock       (clock),
    .enable      (flag_change),
    .test_enable (scan_en),
    .gated_clock (flag_clock)
  );

  clock_gate run_load_gate (
    .clock       (clock),
    .enable      (run_change),
    .test_enable (scan_en),
    .gated_clock (run_clock)
  );

  clock_gate color_load_gate (
    .clock       (clock),
    .enable      (color_change),
    .test_enable (scan_en),
    .gated_clock (color_clock)
  );

  always_ff @(posedge flag_clock or negedge reset_n) begin
    if (!reset_n) begin
      p2_valid       <= 1'b0;
      p2_marker      <= 1'b0;
      p2_row_end     <= 1'b0;
      p2_plane_start <= 1'b0;
      p3_valid       <= 1'b0;
      p3_marker      <= 1'b0;
      p3_row_end     <= 1'b0;
      p3_plane_start <= 1'b0;
      p4_valid       <= 1'b0;
      p4_marker      <= 1'b0;
      p4_row_end     <= 1'b0;
      p4_plane_start <= 1'b0;
      p5_valid       <= 1'b0;
      p5_marker      <= 1'b0;
      p5_row_end     <= 1'b0;
      p5_plane_start <= 1'b0;
      p6_valid       <= 1'b0;
      p6_marker      <= 1'b0;
      p6_row_end     <= 1'b0;
      p7_valid       <= 1'b0;
      p7_marker      <= 1'b0;
      p7_row_end     <= 1'b0;
      p8_valid       <= 1'b0;
      p8_marker      <= 1'b0;
      p8_row_end     <= 1'b0;
      p9_valid       <= 1'b0;
      word_marker    <= 1'b0;
      word_row_end   <= 1'b0;
    end else begin
      p2_valid       <= slot_valid;
      p2_marker      <= slot_marker;
      p2_row_end     <= slot_row_end;
      p2_plane_start <= slot_plane_start;
      p3_valid       <= p2_valid;
      p3_marker      <= p2_marker;
      p3_row_end     <= p2_row_end;
      p3_plane_start <= p2_plane_start;
      p4_valid       <= p3_valid;
      p4_marker      <= p3_marker;
      p4_row_end     <= p3_row_end;
      p4_plane_start <= p3_plane_start;
      p5_valid       <= p4_valid;
      p5_marker      <= p4_marker;
      p5_row_end     <= p4_row_end;
      p5_plane_start <= p4_plane_start;
      p6_valid       <= p5_valid;
      p6_marker      <= p5_marker;
      p6_row_end     <= p5_row_end;
      p7_valid       <= p6_valid;
      p7_marker      <= p6_marker;
      p7_row_end     <= p6_row_end;
      p8_valid       <= p7_valid;
      p8_marker      <= p7_marker;
      p8_row_end     <= p7_row_end;
      p9_valid       <= p8_valid;
      word_marker    <= p8_marker;
      word_row_end   <= p8_row_end;
    end
  end

  always_ff @(posedge run_clock or negedge reset_n) begin
    if (!reset_n) begin
      p2_run   <= 1'b0;
      p3_run   <= 1'b0;
      p4_run   <= 1'b0;
      p5_run   <= 1'b0;
      p6_run   <= 1'b0;
      p7_run   <= 1'b0;
      p8_run   <= 1'b0;
      word_run <= 1'b0;
    end else begin
      p2_run   <= slot_run;
      p3_run   <= p2_run;
      p4_run   <= p3_run;
      p5_run   <= p4_run;
      p6_run   <= p5_run;
      p7_run   <= p6_run;
      p8_run   <= p7_run;
      word_run <= p8_run;
    end
  end

  always_ff @(posedge color_clock or negedge reset_n) begin
    if (!reset_n) begin
      p2_color   <= 1'b0;
      p3_color   <= 1'b0;
      p4_color   <= 1'b0;
      p5_color   <= 1'b0;
      p6_color   <= 1'b0;
      p7_color   <= 1'b0;
      p8_color   <= 1'b0;
      word_color <= 1'b0;
    end else begin
      p2_color   <= slot_color;
      p3_color   <= p2_color;
      p4_color   <= p3_color;
      p5_color   <= p4_color;
      p6_color   <= p5_color;
      p7_color   <= p6_color;
      p8_color   <= p7_color;
      word_color <= p8_color;
    end
  end

  // --------------------------------------------------------------------------
  // Window shifts and stream offsets
  // --------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      window_shift[i]    = screen_fraction[i];
      stream_distance[i] = cfg_period;
      stream_shift[i]    = {{5{screen_shift[i][8]}}, screen_shift[i]};
    end
    for (int j = 0; j < 2; j++) begin
      window_shift[2+j]    = 5'd0;
      stream_distance[2+j] = p9_far[j] ? SLOT_BITS'(3) : SLOT_BITS'(1);
      stream_shift[2+j]    = {p9_offset[j], 5'd0};
    end
  end

  assign active = p2_valid || p3_valid || p4_valid || p5_valid
                  || p6_valid || p7_valid || p8_valid || p9_valid;

endmodule
