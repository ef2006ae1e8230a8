// ============================================================================
// history_memory.sv : history banks, bank arbitration and read crossbar
// ============================================================================

module history_memory
  import band_compressor_pkg::*;
(
  input  logic                                 clock,
  input  logic                                 reset_n,
  input  logic                                 scan_en,
  input  logic                                 bist_hold,

  // Read requests and history write in P6
  input  logic [3:0]                           request_valid,
  input  logic [3:0][2:0]                      request_bank,
  input  logic [3:0][HISTORY_ADDRESS_BITS-1:0] request_address,
  input  logic [3:0][1:0]                      request_class,
  input  logic                                 write_valid,
  input  logic [2:0]                           write_bank,
  input  logic [HISTORY_ADDRESS_BITS-1:0]      write_address,
  input  logic [31:0]                          write_data,

  // Read words in P9
  output logic [3:0][31:0]                     read_data,
  output logic [3:0]                           read_granted,

  // BIST
  input  bist_drive_t                          history_bist [8],
  output macro_read_t                          history_read [8],

  output logic                                 active
);

  // --------------------------------------------------------------------------
  // P6: order, merging and bank capacity
  // --------------------------------------------------------------------------

  logic [3:0][3:0] precedes;
  logic [3:0][3:0] same_bank;
  logic [3:0][3:0] same_address;
  logic [3:0]      write_here;
  logic [3:0]      leader;
  logic [3:0][1:0] earlier_leaders;
  logic [3:0]      leader_granted;
  logic [3:0]      leader_port_b;
  logic [3:0]      granted;
  logic [3:0]      port_b;

  // Row i, column j: request j is ahead of request i
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        precedes[i][j]     = (request_class[j] < request_class[i])
                             || ((request_class[j] == request_class[i]) && (j < i));
        same_bank[i][j]    = request_valid[i] && request_valid[j] && (request_bank[i] == request_bank[j]);
        same_address[i][j] = same_bank[i][j] && (request_address[i] == request_address[j]);
      end
      write_here[i] = write_valid && (write_bank == request_bank[i]);
    end
  end

  // A request leads when no request ahead of it reads the same address
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      leader[i] = request_valid[i];
      for (int j = 0; j < 4; j++) begin
        if (precedes[i][j] && same_address[i][j]) begin
          leader[i] = 1'b0;
        end
      end
    end
  end

  // The leaders ahead in one bank hold distinct addresses, so their count
  // alone decides whether a port is left.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      earlier_leaders[i] = 2'd0;
      for (int j = 0; j < 4; j++) begin
        if (precedes[i][j] && same_bank[i][j] && leader[j]) begin
          earlier_leaders[i] = earlier_leaders[i] + 2'd1;
        end
      end
      if (write_here[i]) begin
        leader_granted[i] = leader[i] && (earlier_leaders[i] == 2'd0);
      end else begin
        leader_granted[i] = leader[i] && (earlier_leaders[i] <= 2'd1);
      end
      leader_port_b[i] = write_here[i] || (earlier_leaders[i] == 2'd1);
    end
  end

  // Merged requests follow their leader
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      granted[i] = leader_granted[i];
      port_b[i]  = leader_port_b[i];
      for (int j = 0; j < 4; j++) begin
        if (precedes[i][j] && same_address[i][j] && leader[j]) begin
          granted[i] = leader_granted[j];
          port_b[i]  = leader_port_b[j];
        end
      end
      granted[i] = granted[i] && !bist_hold;
    end
  end

  // --------------------------------------------------------------------------
  // P6: macro pins
  // --------------------------------------------------------------------------

  logic [7:0]                           next_a_enable;
  logic [7:0]                           next_a_write;
  logic [7:0]                           next_a_read;
  logic [7:0][HISTORY_ADDRESS_BITS-1:0] next_a_address;
  logic [7:0]                           next_b_enable;
  logic [7:0][HISTORY_ADDRESS_BITS-1:0] next_b_address;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      next_a_write[b]   = write_valid && (write_bank == 3'(b)) && !bist_hold;
      next_a_read[b]    = 1'b0;
      next_a_address[b] = '0;
      next_b_enable[b]  = 1'b0;
      next_b_address[b] = '0;
      for (int i = 0; i < 4; i++) begin
        if (leader_granted[i] && (request_bank[i] == 3'(b)) && !bist_hold) begin
          if (leader_port_b[i]) begin
            next_b_enable[b]  = 1'b1;
            next_b_address[b] = next_b_address[b] | request_address[i];
          end else begin
            next_a_read[b]    = 1'b1;
            next_a_address[b] = next_a_address[b] | request_address[i];
          end
        end
      end
      if (next_a_write[b]) begin
        next_a_address[b] = write_address;
      end
      next_a_enable[b] = next_a_write[b] || next_a_read[b];
    end
  end

  // The macro's own input latch is the P6 register: its setup time is
  // negative, so the arbitration drives the pins directly and the read data
  // is captured one cycle later, at the end of P7. The write data reaches
  // only the bank being written and is 0 at the others, whose data pins then
  // stay still; a bank ignores its data pins without a write.
  logic [7:0]                      a_enable;
  logic [7:0]                      a_write;
  logic [7:0]                      a_read;
  logic [7:0]                      b_enable;
  logic [HISTORY_ADDRESS_BITS-1:0] a_address [8];
  logic [31:0]                     a_write_data [8];
  logic [HISTORY_ADDRESS_BITS-1:0] b_address [8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      a_enable[b]     = next_a_enable[b];
      a_write[b]      = next_a_write[b];
      a_read[b]       = next_a_read[b];
      b_enable[b]     = next_b_enable[b];
      a_address[b]    = next_a_address[b];
      a_write_data[b] = next_a_write[b] ? write_data : 32'd0;
      b_address[b]    = next_b_address[b];
    end
  end

  // --------------------------------------------------------------------------
  // P6: banks
  // --------------------------------------------------------------------------

  logic [7:0][31:0] a_read_data;
  logic [7:0][31:0] b_read_data;

  // The wrapper follows the history size, and any size but 16 and 32 has
  // none, so it stops the build.
  for (genvar b = 0; b < 8; b++) begin : history_bank
`ifdef BAND_HISTORY_ROWS_32
    sram_2p_1024x32 bank (
`elsif BAND_HISTORY_ROWS_16
    sram_2p_512x32 bank (
`endif
      .clock        (clock),
      .a_enable     (a_enable[b]),
      .a_write      (a_write[b]),
      .a_read       (a_read[b]),
      .a_address    (a_address[b]),
      .a_write_data (a_write_data[b]),
      .a_read_data  (a_read_data[b]),
      .b_enable     (b_enable[b]),
      .b_write      (1'b0),
      .b_read       (1'b1),
      .b_address    (b_address[b]),
      .b_write_data (32'd0),
      .b_read_data  (b_read_data[b]),
      .bist         (history_bist[b])
    );

    assign history_read[b].a_data = a_read_data[b];
    assign history_read[b].b_data = b_read_data[b];
  end

  // --------------------------------------------------------------------------
  // P7: capture registers
  // --------------------------------------------------------------------------

  logic [7:0]  a_capture_enable;
  logic [7:0]  b_capture_enable;
  logic [31:0] a_capture [8];
  logic [31:0] b_capture [8];
  logic        capture_change;
  logic        capture_enable_clock;

  assign capture_change = ((a_enable & a_read) != a_capture_enable) || (b_enable != b_capture_enable);

  clock_gate capture_load_gate (
    .clock       (clock),
    .enable      (capture_change),
    .test_enable (scan_en),
    .gated_clock (capture_enable_clock)
  );

  always_ff @(posedge capture_enable_clock or negedge reset_n) begin
    if (!reset_n) begin
      a_capture_enable <= 8'd0;
      b_capture_enable <= 8'd0;
    end else begin
      a_capture_enable <= a_enable & a_read;
      b_capture_enable <= b_enable;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : capture_registers

    logic        a_capture_clock;
    logic        b_capture_clock;
    logic [31:0] a_capture_q;
    logic [31:0] b_capture_q;

    clock_gate a_capture_gate (
      .clock       (clock),
      .enable      (a_capture_enable[b]),
      .test_enable (scan_en),
      .gated_clock (a_capture_clock)
    );

    clock_gate b_capture_gate (
      .clock       (clock),
      .enable      (b_capture_enable[b]),
      .test_enable (scan_en),
      .gated_clock (b_capture_clock)
    );

    always_ff @(posedge a_capture_clock) begin
      a_capture_q <= a_read_data[b];
    end

    always_ff @(posedge b_capture_clock) begin
      b_capture_q <= b_read_data[b];
    end

    assign a_capture[b] = a_capture_q;
    assign b_capture[b] = b_capture_q;

  end

  // --------------------------------------------------------------------------
  // P6 to P8: grants and crossbar selects
  // --------------------------------------------------------------------------

  logic [3:0]      p7_granted;
  logic [3:0]      p8_granted;
  logic [3:0][2:0] p7_bank;
  logic [3:0]      p7_port_b;
  logic [3:0][7:0] a_select;
  logic [3:0][7:0] b_select;

  // Grants and banks
  logic grant_change;
  logic bank_enable;
  logic grant_clock;
  logic bank_clock;

  assign grant_change = (granted != p7_granted) || (p7_granted != p8_granted) || (p8_granted != read_granted);

  // The bank registers have no reset, so their enable must not depend on
  // their own value: from an unknown start it would never open in a
  // four-state simulation of the netlist.
  assign bank_enable = |granted;

  clock_gate grant_load_gate (
    .clock       (clock),
    .enable      (grant_change),
    .test_enable (scan_en),
    .gated_clock (grant_clock)
  );

  clock_gate bank_load_gate (
    .clock       (clock),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clock (bank_clock)
  );

  always_ff @(posedge grant_clock or negedge reset_n) begin
    if (!reset_n) begin
      p7_granted   <= 4'd0;
      p8_granted   <= 4'd0;
      read_granted <= 4'd0;
    end else begin
      p7_granted   <= granted;
      p8_granted   <= p7_granted;
      read_granted <= p8_granted;
    end
  end

  always_ff @(posedge bank_clock) begin
    for (int i = 0; i < 4; i++) begin
      if (granted[i]) begin
        p7_bank[i]   <= request_bank[i];
        p7_port_b[i] <= port_b[i];
      end
    end
  end

  logic select_enable;
  logic select_clock;

  assign select_enable = (|p7_granted) | (|p8_granted);

  clock_gate select_gate (
    .clock       (clock),
    .enable      (select_enable),
    .test_enable (scan_en),
    .gated_clock (select_clock)
  );

  // One-hot selects keep the crossbar to an AND-OR tree
  always_ff @(posedge select_clock) begin
    for (int i = 0; i < 4; i++) begin
      if (p7_granted[i]) begin
        for (int b = 0; b < 8; b++) begin
          a_select[i][b] <= (p7_bank[i] == 3'(b)) && !p7_port_b[i];
          b_select[i][b] <= (p7_bank[i] == 3'(b)) && p7_port_b[i];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // P8: crossbar into the read registers
  // --------------------------------------------------------------------------

  logic [3:0][31:0] crossbar;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      crossbar[i] = 32'd0;
      for (int b = 0; b < 8; b++) begin
        crossbar[i] = crossbar[i]
                      | ({32{a_select[i][b]}} & a_capture[b])
                      | ({32{b_select[i][b]}} & b_capture[b]);
      end
    end
  end

  logic read_enable;
  logic read_clock;

  assign read_enable = |p8_granted;

  clock_gate read_gate (
    .clock       (clock),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= crossbar;
  end

  assign active = (|request_valid) || write_valid || (|p7_granted) || (|p8_granted)
                  || (|a_capture_enable) || (|b_capture_enable);

endmodule
