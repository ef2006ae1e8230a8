// ============================================================================
// input_stage.sv : pixel port, row framing and slot bus
// ============================================================================

module input_stage
  import band_compressor_pkg::*;
(
  input  logic                    free_clock,
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic                    scan_en,

  // Pixel port
  input  logic [31:0]             pix_data,
  input  logic                    pix_valid,
  output logic                    pix_ready,
  input  logic                    pix_config,
  input  logic                    pix_band_start,
  input  logic                    pix_row_end,
  input  logic                    pix_plane_end,

  // Configuration
  input  logic [8:0]              cfg_width,
  output logic                    config_write,
  output logic [31:0]             config_word,
  input  logic                    width_changed,
  input  logic                    config_error,

  // Control
  input  logic                    heads_clearing,
  input  logic                    bist_hold,
  input  logic                    bist_flush,
  input  logic                    drain_done,
  input  logic [5:0]              queue_free,
  output logic                    plane_open,
  output logic [5:0]              status_flags,
  output logic                    active,

  // Slot bus
  output logic                    slot_valid,
  output logic                    slot_marker,
  output logic [31:0]             slot_data,
  output logic                    slot_run,
  output logic                    slot_color,
  output logic [6:0]              slot_row,
  output logic [7:0]              slot_column,
  output logic                    slot_row_end,
  output logic                    slot_plane_start,
  output logic [HISTORY_ROWS-1:0] slot_row_valid
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  localparam int STAGES_AHEAD = 9;

  logic [35:0] skid_entry [2];
  logic [35:0] skid_incoming;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_push;
  logic        skid_pop;
  logic        skid_load_head;
  logic        skid_load_tail;
  logic [35:0] skid_head_source;
  logic        ready_next;

  logic [31:0] head_data;
  logic        head_config;
  logic        head_band_start;
  logic        head_row_end;
  logic        head_plane_end;
  logic        head_valid;

  logic                    plane_active;
  logic                    plane_active_next;
  logic                    padding;
  logic                    padding_next;
  logic                    pad_plane_end;
  logic                    pad_plane_end_next;
  logic                    marker_pending;
  logic                    marker_pending_next;
  logic                    cutting;
  logic                    cutting_next;
  logic [6:0]              row;
  logic [6:0]              row_next;
  logic [7:0]              column;
  logic [7:0]              column_next;
  logic [HISTORY_ROWS-1:0] row_valid;
  logic [HISTORY_ROWS-1:0] row_valid_next;
  logic [4:0]              status;
  logic                    input_held;
  logic                    status_input_held;
  logic                    config_write_q;
  logic [31:0]             config_word_q;

  logic [STAGES_AHEAD:1] flight;
  logic [3:0]  in_flight;
  logic [3:0]  in_flight_next;
  logic [5:0]  credit_needed;
  logic        credit_ok;
  logic        stall;
  logic        drained;
  logic        held;

  logic [7:0]  width_last;
  logic        column_last;
  logic        word_opens;
  logic        word_band;
  logic [6:0]  word_row;
  logic        word_end;
  logic        word_run;

  logic        enter;
  logic        enter_marker;
  logic [31:0] enter_data;
  logic        enter_run;
  logic        enter_color;
  logic [6:0]  enter_row;
  logic [7:0]  enter_column;
  logic        enter_row_end;
  logic        enter_plane_start;
  logic        apply_config;
  logic        flag_in_plane;
  logic        flag_short;
  logic        flag_long;
  logic        flag_band;

  // ==========================================================================
  // Skid buffer (ungated clock)
  // ==========================================================================

  assign skid_incoming = {pix_config, pix_band_start, pix_row_end, pix_plane_end, pix_data};
  assign skid_push     = pix_valid & pix_ready;

  always_comb begin
    skid_count_next = skid_count;
    if (skid_push & ~skid_pop)
      skid_count_next = skid_count + 2'd1;
    if (skid_pop & ~skid_push)
      skid_count_next = skid_count - 2'd1;
  end

  // pix_ready only rises with room for one more word, so a push never meets a full buffer
  assign skid_load_head   = (skid_push & ((skid_count == 2'd0) | skid_pop)) | (skid_pop & (skid_count == 2'd2));
  assign skid_load_tail   = skid_push & (skid_count == 2'd1) & ~skid_pop;
  assign skid_head_source = (skid_count == 2'd2) ? skid_entry[1] : skid_incoming;

  assign held       = head_valid & head_config & ~plane_active & ~skid_pop;
  assign ready_next = (skid_count_next != 2'd2) & ~heads_clearing & ~bist_hold & ~padding_next & ~held & credit_ok;

  always_ff @(posedge free_clock or negedge reset_n) begin
    if (!reset_n) begin
      skid_count <= 2'd0;
      pix_ready  <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      pix_ready  <= ready_next;
    end
  end

  always_ff @(posedge free_clock) begin
    if (skid_load_head)
      skid_entry[0] <= skid_head_source;
    if (skid_load_tail)
      skid_entry[1] <= skid_incoming;
  end

  assign {head_config, head_band_start, head_row_end, head_plane_end, head_data} = skid_entry[0];
  assign head_valid = skid_count != 2'd0;

  // ==========================================================================
  // Credit
  // ==========================================================================

  // Counts the entering slot and every slot from P1 to P10, two tokens each
  assign credit_needed = {1'b0, in_flight, 1'b0} + 6'd2;
  assign credit_ok     = queue_free >= credit_needed;

  assign in_flight_next = in_flight + {3'd0, enter} - {3'd0, flight[STAGES_AHEAD]};

  // The valid chain is steady through a band, so its gate opens only on a
  // change. With every stage equal to enter, in_flight holds as well.
  logic flight_enable;
  logic flight_clock;

  assign flight_enable = (enter ^ slot_valid) | (|({flight[STAGES_AHEAD-1:1], slot_valid} ^ flight));

  clock_gate flight_load_gate (
    .clock       (clock),
    .enable      (flight_enable),
    .test_enable (scan_en),
    .gated_clock (flight_clock)
  );

  always_ff @(posedge flight_clock or negedge reset_n) begin
    if (!reset_n) begin
      flight    <= '0;
      in_flight <= 4'd0;
    end else begin
      flight    <= {flight[STAGES_AHEAD-1:1], slot_valid};
      in_flight <= in_flight_next;
    end
  end

  // ==========================================================================
  // Framing
  // ==========================================================================

  assign width_last  = 8'(cfg_width - 9'd1);
  assign column_last = column == width_last;
  assign word_opens  = ~plane_active;
  assign word_band   = word_opens & head_band_start;
  assign word_row    = word_band ? 7'd0 : row;
  assign word_end    = head_row_end | head_plane_end;
  assign word_run    = (head_data == 32'h0000_0000) | (head_data == 32'hFFFF_FFFF);

  // A written WIDTH reaches cfg_width one cycle after config_write
  assign stall   = bist_hold | heads_clearing | config_write_q;
  assign drained = drain_done & (in_flight == 4'd0);

  always_comb begin
    skid_pop            = 1'b0;
    enter               = 1'b0;
    enter_marker        = 1'b0;
    enter_data          = 32'h0000_0000;
    enter_run           = 1'b0;
    enter_color         = 1'b0;
    enter_row           = row;
    enter_column        = column;
    enter_row_end       = 1'b0;
    enter_plane_start   = 1'b0;
    apply_config        = 1'b0;
    flag_in_plane       = 1'b0;
    flag_short          = 1'b0;
    flag_long           = 1'b0;
    flag_band           = 1'b0;
    plane_active_next   = plane_active;
    padding_next        = padding;
    pad_plane_end_next  = pad_plane_end;
    marker_pending_next = marker_pending;
    cutting_next        = cutting;
    row_next            = row;
    column_next         = column;

    if (stall) begin
      // Hold every slot and packet word
    end else if (marker_pending) begin

      // End-of-plane marker
      if (credit_ok) begin
        enter               = 1'b1;
        enter_marker        = 1'b1;
        enter_column        = 8'd0;
        marker_pending_next = 1'b0;
      end

    end else if (padding) begin

      // White words up to the row width
      if (credit_ok) begin
        enter         = 1'b1;
        enter_run     = 1'b1;
        enter_row_end = column_last;
        if (column_last) begin
          padding_next        = 1'b0;
          marker_pending_next = pad_plane_end;
          column_next         = 8'd0;
          row_next            = row + 7'd1;
        end else begin
          column_next = column + 8'd1;
        end
      end

    end else if (head_valid & head_config) begin

      // Configuration packet. A pixel word ends a packet and is the only word
      // that ends a plane, so a word is dropped while the plane is open and
      // no drop state is kept.
      if (plane_active) begin
        skid_pop      = 1'b1;
        flag_in_plane = 1'b1;
      end else if (drained) begin
        skid_pop     = 1'b1;
        apply_config = 1'b1;
      end

    end else if (head_valid & cutting) begin

      // Words past the row width
      skid_pop  = 1'b1;
      flag_long = 1'b1;
      flag_band = head_band_start;
      if (word_end)
        cutting_next = 1'b0;
      if (head_plane_end) begin
        plane_active_next   = 1'b0;
        marker_pending_next = 1'b1;
      end

    end else if (head_valid & credit_ok) begin

      // Pixel word
      skid_pop          = 1'b1;
      enter             = 1'b1;
      enter_data        = head_data;
      enter_run         = word_run;
      enter_color       = head_data[0];
      enter_row         = word_row;
      enter_row_end     = column_last;
      enter_plane_start = word_opens;
      flag_band         = head_band_start & ~word_opens;
      plane_active_next = ~head_plane_end;

      if (column_last) begin
        column_next = 8'd0;
        row_next    = word_row + 7'd1;
        if (!word_end)
          cutting_next = 1'b1;
        if (head_plane_end)
          marker_pending_next = 1'b1;
      end else if (word_end) begin
        column_next        = column + 8'd1;
        row_next           = word_row;
        padding_next       = 1'b1;
        pad_plane_end_next = head_plane_end;
        flag_short         = 1'b1;
      end else begin
        column_next = column + 8'd1;
        row_next    = word_row;
      end

    end
  end

  // The column moves with every word, so it stays on the core clock
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      column <= 8'd0;
    else
      column <= column_next;
  end

  // The flags, row, row-valid flags, status and configuration strobe change
  // only at a row or plane edge, a band start, a configuration word or a
  // flush. The enable leaves out credit_ok, which is late and already drives
  // the slot gate, so it also opens while a word waits for credit.
  logic framing_enable;
  logic framing_clock;

  assign framing_enable = config_write_q | width_changed | bist_flush | config_error
                        | (input_held & ~status_input_held)
                        | (slot_valid & slot_row_end)
                        | (~stall & (column_last | marker_pending
                                     | (head_valid & (head_config | head_band_start | word_end | cutting | ~plane_active))));

  clock_gate framing_load_gate (
    .clock       (clock),
    .enable      (framing_enable),
    .test_enable (scan_en),
    .gated_clock (framing_clock)
  );

  always_ff @(posedge framing_clock or negedge reset_n) begin
    if (!reset_n) begin
      plane_active   <= 1'b0;
      padding        <= 1'b0;
      pad_plane_end  <= 1'b0;
      marker_pending <= 1'b0;
      cutting        <= 1'b0;
      row            <= 7'd0;
    end else begin
      plane_active   <= plane_active_next;
      padding        <= padding_next;
      pad_plane_end  <= pad_plane_end_next;
      marker_pending <= marker_pending_next;
      cutting        <= cutting_next;
      row            <= row_next;
    end
  end

  // ==========================================================================
  // Row-valid flags
  // ==========================================================================

  always_comb begin
    row_valid_next = row_valid;
    if (slot_valid & slot_row_end)
      row_valid_next[slot_row[SLOT_BITS-1:0]] = 1'b1;
    if (width_changed | bist_flush | (enter & enter_plane_start & word_band))
      row_valid_next = '0;
  end

  always_ff @(posedge framing_clock or negedge reset_n) begin
    if (!reset_n)
      row_valid <= '0;
    else
      row_valid <= row_valid_next;
  end

  // ==========================================================================
  // Slot register (P1)
  // ==========================================================================

  always_ff @(posedge flight_clock or negedge reset_n) begin
    if (!reset_n)
      slot_valid <= 1'b0;
    else
      slot_valid <= enter;
  end

  logic        slot_clock;
  logic        slot_data_clock;
  logic [31:0] slot_match_data;

  clock_gate slot_gate (
    .clock       (clock),
    .enable      (enter),
    .test_enable (scan_en),
    .gated_clock (slot_clock)
  );

  // A run word's data is its color repeated, so the data register loads
  // only for the other slots. The row-valid flags are read only for match
  // words and load with the data.
  clock_gate slot_data_gate (
    .clock       (clock),
    .enable      (enter & ~enter_run),
    .test_enable (scan_en),
    .gated_clock (slot_data_clock)
  );

  always_ff @(posedge slot_data_clock) begin
    slot_match_data <= enter_data;
    slot_row_valid  <= row_valid_next;
  end

  assign slot_data = slot_run ? {32{slot_color}} : slot_match_data;

  // The flags are reset, because the pipeline's load gates compare them
  // with the stages behind them from the first cycle on.
  always_ff @(posedge slot_clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_marker      <= 1'b0;
      slot_run         <= 1'b0;
      slot_color       <= 1'b0;
      slot_row_end     <= 1'b0;
      slot_plane_start <= 1'b0;
    end else begin
      slot_marker      <= enter_marker;
      slot_run         <= enter_run;
      slot_color       <= enter_color;
      slot_row_end     <= enter_row_end;
      slot_plane_start <= enter_plane_start;
    end
  end

  always_ff @(posedge slot_clock) begin
    slot_row    <= enter_row;
    slot_column <= enter_column;
  end

  // ==========================================================================
  // Configuration words
  // ==========================================================================

  always_ff @(posedge framing_clock or negedge reset_n) begin
    if (!reset_n)
      config_write_q <= 1'b0;
    else
      config_write_q <= apply_config;
  end

  logic config_clock;

  clock_gate config_gate (
    .clock       (clock),
    .enable      (apply_config),
    .test_enable (scan_en),
    .gated_clock (config_clock)
  );

  always_ff @(posedge config_clock) begin
    config_word_q <= head_data;
  end

  assign config_write = config_write_q;
  assign config_word  = config_word_q;

  // ==========================================================================
  // Status
  // ==========================================================================

  // The word that opens a band clears the flags of the band before, and
  // any flag that it raises itself is kept.
  logic band_opened;

  assign band_opened = enter & enter_plane_start & word_band;

  always_ff @(posedge framing_clock or negedge reset_n) begin
    if (!reset_n)
      status <= 5'd0;
    else
      status <= (band_opened ? 5'd0 : status) | {flag_band, config_error, flag_long, flag_short, flag_in_plane};
  end

  // A pixel word offered and not taken. The flag sits on the framing gate,
  // whose enable takes the set term while the flag is clear.
  assign input_held = pix_valid & ~pix_config & ~pix_ready;

  always_ff @(posedge framing_clock or negedge reset_n) begin
    if (!reset_n)
      status_input_held <= 1'b0;
    else
      status_input_held <= (band_opened ? 1'b0 : status_input_held) | input_held;
  end

  assign status_flags = {status_input_held, status};
  assign plane_open   = plane_active | padding | marker_pending;
  assign active       = head_valid | slot_valid | padding | marker_pending | config_write_q;

endmodule
