// ============================================================================
// hash_index.sv : hash heads and chain links, search and insert
// ============================================================================

module hash_index
  import band_compressor_pkg::*;
(
  input  logic              clock,
  input  logic              reset_n,
  input  logic              scan_en,

  // Slot bus
  input  logic              slot_valid,
  input  logic              slot_marker,
  input  logic [31:0]       slot_data,
  input  logic              slot_run,
  input  logic [6:0]        slot_row,
  input  logic [7:0]        slot_column,

  // Hits of the slot in P5
  output logic              hit1_valid,
  output logic              hit1_far,
  output logic [7:0]        hit1_column,
  output logic              hit2_valid,
  output logic              hit2_far,
  output logic [7:0]        hit2_column,

  // Control
  input  logic              bist_hold,
  input  logic              bist_flush,
  output logic              heads_clearing,
  output logic              active,

  // Macros
  input  bist_drive_t [1:0] head_bist,
  input  bist_drive_t [1:0] link_bist,
  output macro_read_t [1:0] head_read,
  output macro_read_t [1:0] link_read
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic        p1_match;
  logic [8:0]  p1_hash;
  logic [15:0] p1_key;
  logic [1:0]  collision;
  logic [1:0]  head_read_enable;
  logic [1:0]  head_write_enable;
  logic [8:0]  head_write_address;
  logic [15:0] head_write_data;
  logic [15:0] pending_entry;
  logic [15:0] head_port_a_data [2];
  logic [15:0] head_port_b_data [2];

  logic        p2_valid;
  logic [8:0]  p2_hash;
  logic [15:0] p2_key;
  logic [6:0]  p2_row;
  logic [7:0]  p2_column;
  logic        p2_search_forward;
  logic        p2_insert_forward;
  logic [15:0] p2_forward_entry;
  logic [1:0]  p2_read_issued;

  logic        p3_valid;
  logic [15:0] p3_key;
  logic [6:0]  p3_row;
  logic [7:0]  p3_column;
  logic        p3_search_forward;
  logic        p3_insert_forward;
  logic [15:0] p3_forward_entry;
  logic [15:0] head_capture [2];
  logic [15:0] search_entry;
  logic [15:0] insert_entry;
  logic [6:0]  p3_row_back1;
  logic [6:0]  p3_row_back3;
  logic        e1_near;
  logic        e1_far;
  logic        e1_hit;
  logic [1:0]  link_enable;
  logic [1:0]  link_write;
  logic [8:0]  link_address [2];
  logic [31:0] link_write_data;
  logic [31:0] link_port_data [2];

  logic        p4_valid;
  logic [15:0] p4_key;
  logic [6:0]  p4_row;
  logic        p4_e1_hit;
  logic        p4_e1_far;
  logic [7:0]  p4_e1_column;
  logic [1:0]  p4_link_read;

  logic        p5_valid;
  logic [15:0] p5_key;
  logic [6:0]  p5_row;
  logic        p5_e1_hit;
  logic        p5_e1_far;
  logic [7:0]  p5_e1_column;
  logic [31:0] link_capture [2];
  logic [31:0] link_entry;
  logic [15:0] previous_entry;
  logic [6:0]  p5_row_back1;
  logic [6:0]  p5_row_back3;
  logic        hit2_near;
  logic        hit2_distant;

  logic        clearing;
  logic [8:0]  clear_address;
  logic        flag_clock;

  // ==========================================================================
  // Head clearing
  // ==========================================================================

  logic clear_enable;
  logic clear_clock;

  assign clear_enable = bist_flush | (clearing & ~bist_hold);

  clock_gate clear_load_gate (
    .clock       (clock),
    .enable      (clear_enable),
    .test_enable (scan_en),
    .gated_clock (clear_clock)
  );

  always_ff @(posedge clear_clock or negedge reset_n) begin
    if (!reset_n) begin
      clearing      <= 1'b1;
      clear_address <= 9'd0;
    end else if (bist_flush) begin
      clearing      <= 1'b1;
      clear_address <= 9'd0;
    end else if (clearing & ~bist_hold) begin
      clear_address <= clear_address + 9'd1;
      if (clear_address == 9'd511)
        clearing <= 1'b0;
    end
  end

  assign heads_clearing = clearing;

  // ==========================================================================
  // Stage flags
  // ==========================================================================

  // The valid and read flags are loaded in every cycle but hold through long
  // stretches, so their clock opens only when a flag is about to change.
  logic flag_change;

  assign flag_change = (p2_valid ^ p1_match)
                       | (p3_valid ^ p2_valid)
                       | (p4_valid ^ p3_valid)
                       | (p5_valid ^ p4_valid)
                       | (|(p2_read_issued ^ head_read_enable))
                       | (|(p4_link_read ^ (link_enable & ~link_write)));

  clock_gate flag_load_gate (
    .clock       (clock),
    .enable      (flag_change),
    .test_enable (scan_en),
    .gated_clock (flag_clock)
  );

  // ==========================================================================
  // P1: hash, head reads
  // ==========================================================================

  assign p1_match = slot_valid & ~slot_marker & ~slot_run;
  assign p1_hash  = slot_data[8:0] ^ slot_data[17:9] ^ slot_data[26:18] ^ {4'b0000, slot_data[31:27]};
  assign p1_key   = slot_data[15:0] ^ slot_data[31:16];

  // The insert of the word in P2 is written on the same edge as these reads.
  // A read of its bucket is not issued, because the kit's macro gives no
  // read-write conflict handling, and the pending entry is used instead.
  assign pending_entry = {1'b1, p2_row, p2_column};

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      collision[bank]        = p2_valid & (p2_row[0] == bank[0]) & (p2_hash == p1_hash);
      head_read_enable[bank] = p1_match & ~collision[bank] & ~bist_hold;
    end
  end

  // ==========================================================================
  // P2: head write of the insert
  // ==========================================================================

  always_comb begin
    for (int bank = 0; bank < 2; bank++)
      head_write_enable[bank] = (clearing | (p2_valid & (p2_row[0] == bank[0]))) & ~bist_hold;
  end

  assign head_write_address = clearing ? clear_address : p2_hash;
  assign head_write_data    = clearing ? 16'h0000 : pending_entry;

  always_ff @(posedge flag_clock or negedge reset_n) begin
    if (!reset_n) begin
      p2_valid       <= 1'b0;
      p2_read_issued <= 2'b00;
    end else begin
      p2_valid       <= p1_match;
      p2_read_issued <= head_read_enable;
    end
  end

  logic p2_clock;

  clock_gate p2_gate (
    .clock       (clock),
    .enable      (p1_match),
    .test_enable (scan_en),
    .gated_clock (p2_clock)
  );

  always_ff @(posedge p2_clock) begin
    p2_hash           <= p1_hash;
    p2_key            <= p1_key;
    p2_row            <= slot_row;
    p2_column         <= slot_column;
    p2_search_forward <= collision[~slot_row[0]];
    p2_insert_forward <= collision[slot_row[0]];
    p2_forward_entry  <= pending_entry;
  end

  // ==========================================================================
  // Head macros
  // ==========================================================================

  for (genvar bank = 0; bank < 2; bank++) begin : head_bank

    sram_2p_512x16 head (
      .clock        (clock),
      .a_enable     (head_write_enable[bank]),
      .a_write      (head_write_enable[bank]),
      .a_read       (1'b0),
      .a_address    (head_write_address),
      .a_write_data (head_write_data),
      .a_read_data  (head_port_a_data[bank]),
      .b_enable     (head_read_enable[bank]),
      .b_write      (1'b0),
      .b_read       (head_read_enable[bank]),
      .b_address    (p1_hash),
      .b_write_data (16'h0000),
      .b_read_data  (head_port_b_data[bank]),
      .bist         (head_bist[bank])
    );

    assign head_read[bank].a_data = {16'h0000, head_port_a_data[bank]};
    assign head_read[bank].b_data = {16'h0000, head_port_b_data[bank]};

    logic        capture_clock;
    logic [15:0] capture_q;

    clock_gate capture_gate (
      .clock       (clock),
      .enable      (p2_read_issued[bank]),
      .test_enable (scan_en),
      .gated_clock (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      capture_q <= head_port_b_data[bank];
    end

    assign head_capture[bank] = capture_q;

  end

  // ==========================================================================
  // P3: tag check, link address, link write data
  // ==========================================================================

  always_ff @(posedge flag_clock or negedge reset_n) begin
    if (!reset_n)
      p3_valid <= 1'b0;
    else
      p3_valid <= p2_valid;
  end

  logic p3_clock;

  clock_gate p3_gate (
    .clock       (clock),
    .enable      (p2_valid),
    .test_enable (scan_en),
    .gated_clock (p3_clock)
  );

  always_ff @(posedge p3_clock) begin
    p3_key            <= p2_key;
    p3_row            <= p2_row;
    p3_column         <= p2_column;
    p3_search_forward <= p2_search_forward;
    p3_insert_forward <= p2_insert_forward;
    p3_forward_entry  <= p2_forward_entry;
  end

  assign search_entry = p3_search_forward ? p3_forward_entry : head_capture[~p3_row[0]];
  assign insert_entry = p3_insert_forward ? p3_forward_entry : head_capture[p3_row[0]];

  assign p3_row_back1 = p3_row - 7'd1;
  assign p3_row_back3 = p3_row - 7'd3;
  assign e1_near      = search_entry[15] & (search_entry[14:8] == p3_row_back1);
  assign e1_far       = search_entry[15] & (search_entry[14:8] == p3_row_back3);
  assign e1_hit       = p3_valid & (e1_near | e1_far);

  assign link_write_data = {insert_entry, p3_key};

  // Search bank reads the link of e1, insert bank writes the link of the word
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (p3_row[0] == bank[0]) begin
        link_enable[bank]  = p3_valid & ~bist_hold;
        link_write[bank]   = 1'b1;
        link_address[bank] = {p3_row[1], p3_column};
      end else begin
        link_enable[bank]  = e1_hit & ~bist_hold;
        link_write[bank]   = 1'b0;
        link_address[bank] = {search_entry[9], search_entry[7:0]};
      end
    end
  end

  // ==========================================================================
  // Link macros
  // ==========================================================================

  for (genvar bank = 0; bank < 2; bank++) begin : link_bank

    sram_1p_512x32 link (
      .clock        (clock),
      .a_enable     (link_enable[bank]),
      .a_write      (link_enable[bank] & link_write[bank]),
      .a_read       (link_enable[bank] & ~link_write[bank]),
      .a_address    (link_address[bank]),
      .a_write_data (link_write_data),
      .a_read_data  (link_port_data[bank]),
      .bist         (link_bist[bank])
    );

    assign link_read[bank].a_data = link_port_data[bank];
    assign link_read[bank].b_data = 32'h0000_0000;

    logic        capture_clock;
    logic [31:0] capture_q;

    clock_gate capture_gate (
      .clock       (clock),
      .enable      (p4_link_read[bank]),
      .test_enable (scan_en),
      .gated_clock (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      capture_q <= link_port_data[bank];
    end

    assign link_capture[bank] = capture_q;

  end

  // ==========================================================================
  // P4: link access
  // ==========================================================================

  always_ff @(posedge flag_clock or negedge reset_n) begin
    if (!reset_n) begin
      p4_valid     <= 1'b0;
      p4_link_read <= 2'b00;
    end else begin
      p4_valid     <= p3_valid;
      p4_link_read <= link_enable & ~link_write;
    end
  end

  logic p4_clock;

  clock_gate p4_gate (
    .clock       (clock),
    .enable      (p3_valid),
    .test_enable (scan_en),
    .gated_clock (p4_clock)
  );

  always_ff @(posedge p4_clock) begin
    p4_key       <= p3_key;
    p4_row       <= p3_row;
    p4_e1_hit    <= e1_hit;
    p4_e1_far    <= e1_far;
    p4_e1_column <= search_entry[7:0];
  end

  // ==========================================================================
  // P5: key check and hits
  // ==========================================================================

  always_ff @(posedge flag_clock or negedge reset_n) begin
    if (!reset_n)
      p5_valid <= 1'b0;
    else
      p5_valid <= p4_valid;
  end

  logic p5_clock;

  clock_gate p5_gate (
    .clock       (clock),
    .enable      (p4_valid),
    .test_enable (scan_en),
    .gated_clock (p5_clock)
  );

  always_ff @(posedge p5_clock) begin
    p5_key       <= p4_key;
    p5_row       <= p4_row;
    p5_e1_hit    <= p4_e1_hit;
    p5_e1_far    <= p4_e1_far;
    p5_e1_column <= p4_e1_column;
  end

  assign link_entry     = link_capture[~p5_row[0]];
  assign previous_entry = link_entry[31:16];
  assign p5_row_back1   = p5_row - 7'd1;
  assign p5_row_back3   = p5_row - 7'd3;
  assign hit2_near      = previous_entry[15] & (previous_entry[14:8] == p5_row_back1);
  assign hit2_distant   = previous_entry[15] & (previous_entry[14:8] == p5_row_back3);

  assign hit1_valid  = p5_valid & p5_e1_hit & (link_entry[15:0] == p5_key);
  assign hit1_far    = p5_e1_far;
  assign hit1_column = p5_e1_column;
  assign hit2_valid  = p5_valid & p5_e1_hit & (hit2_near | hit2_distant);
  assign hit2_far    = hit2_distant;
  assign hit2_column = previous_entry[7:0];

  assign active = clearing | p2_valid | p3_valid | p4_valid | p5_valid;

endmodule
