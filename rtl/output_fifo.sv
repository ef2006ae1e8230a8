// ============================================================================
// output_fifo.sv : output FIFO macro and AXI4-Stream register
// ============================================================================

module output_fifo
  import band_compressor_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  // Bit packer
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_last,
  output logic        word_ready,

  // Compressed stream
  output logic        cmp_tvalid,
  output logic [31:0] cmp_tdata,
  output logic        cmp_tlast,
  input  logic        cmp_tready,

  // Control
  input  logic        bist_hold,
  input  logic        bist_flush,
  output logic        active,

  // Macro
  input  bist_drive_t fifo_bist,
  output macro_read_t fifo_read
);

  localparam int LANDING_DEPTH = 3;
  localparam int LAST_DEPTH    = 4;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [8:0]  used;
  logic        accept;
  logic        write_enable_q;
  logic [7:0]  write_address_q;
  logic [31:0] write_data_q;

  logic [7:0]  last_position [LAST_DEPTH];
  logic [1:0]  last_write;
  logic [1:0]  last_read;
  logic [2:0]  last_count;
  logic        last_push;
  logic        last_pop;
  logic        last_full;
  logic        read_is_last;

  logic        issue;
  logic        read_enable_q;
  logic [7:0]  read_address_q;
  logic        issued_last;
  logic        sampled;
  logic        sampled_last;
  logic [2:0]  in_flight;
  logic [31:0] port_a_data;
  logic [31:0] port_b_data;

  logic [31:0] landing_data [LANDING_DEPTH];
  logic        landing_last [LANDING_DEPTH];
  logic [1:0]  landing_write;
  logic [1:0]  landing_read;
  logic [1:0]  landing_count;
  logic        move_out;

  logic        out_valid;
  logic [31:0] out_data;
  logic        out_last;

  // ==========================================================================
  // Write side
  // ==========================================================================

  assign used       = write_pointer - read_pointer;
  assign last_full  = last_count == 3'(LAST_DEPTH);
  assign word_ready = (used != 9'd256) & ~last_full & ~bist_hold;
  assign accept     = word_valid & word_ready;

  // The write pointer and the last-word queue load only for a word from the
  // packer, a pending last word or a flush. word_valid stands in for accept,
  // whose FIFO count is late.
  logic write_pointer_enable;
  logic write_pointer_clock;

  assign write_pointer_enable = bist_flush | word_valid | write_enable_q | (last_count != 3'd0);

  clock_gate write_pointer_load_gate (
    .clock       (clock),
    .enable      (write_pointer_enable),
    .test_enable (scan_en),
    .gated_clock (write_pointer_clock)
  );

  always_ff @(posedge write_pointer_clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer  <= 9'd0;
      write_enable_q <= 1'b0;
    end else if (bist_flush) begin
      write_pointer  <= 9'd0;
      write_enable_q <= 1'b0;
    end else begin
      write_enable_q <= accept;
      if (accept)
        write_pointer <= write_pointer + 9'd1;
    end
  end

  logic write_clock;

  clock_gate write_gate (
    .clock       (clock),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_address_q <= write_pointer[7:0];
    write_data_q    <= word_data;
  end

  // ==========================================================================
  // Positions of last words
  // ==========================================================================

  // Plane ends are rare, so their FIFO addresses are queued in place of a
  // 33rd bit per entry. A full position queue holds the packer.
  assign last_push    = accept & word_last;
  assign read_is_last = (last_count != 3'd0) & (last_position[last_read] == read_pointer[7:0]);
  assign last_pop     = issue & read_is_last;

  always_ff @(posedge write_pointer_clock or negedge reset_n) begin
    if (!reset_n) begin
      last_write <= 2'd0;
      last_read  <= 2'd0;
      last_count <= 3'd0;
    end else if (bist_flush) begin
      last_write <= 2'd0;
      last_read  <= 2'd0;
      last_count <= 3'd0;
    end else begin
      if (last_push)
        last_write <= last_write + 2'd1;
      if (last_pop)
        last_read <= last_read + 2'd1;
      last_count <= last_count + {2'd0, last_push} - {2'd0, last_pop};
    end
  end

  logic position_clock;

  clock_gate position_gate (
    .clock       (clock),
    .enable      (last_push),
    .test_enable (scan_en),
    .gated_clock (position_clock)
  );

  always_ff @(posedge position_clock) begin
    last_position[last_write] <= write_pointer[7:0];
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  // Reads are issued only while every word in flight has a landing register,
  // counting the one that moves to the output register in this cycle.
  assign in_flight = {2'd0, read_enable_q} + {2'd0, sampled} + {1'b0, landing_count};
  assign move_out  = (landing_count != 2'd0) & (~out_valid | cmp_tready);
  assign issue     = (read_pointer != write_pointer) & (in_flight < 3'(LANDING_DEPTH) + {2'd0, move_out}) & ~bist_hold;

  // The read side moves only while the FIFO holds a word or a read is in
  // flight. The pointer compare stands in for issue, which waits on
  // cmp_tready.
  logic read_pointer_enable;
  logic read_pointer_clock;

  assign read_pointer_enable = bist_flush | (read_pointer != write_pointer) | read_enable_q | sampled;

  clock_gate read_pointer_load_gate (
    .clock       (clock),
    .enable      (read_pointer_enable),
    .test_enable (scan_en),
    .gated_clock (read_pointer_clock)
  );

  always_ff @(posedge read_pointer_clock or negedge reset_n) begin
    if (!reset_n) begin
      read_pointer  <= 9'd0;
      read_enable_q <= 1'b0;
      sampled       <= 1'b0;
    end else if (bist_flush) begin
      read_pointer  <= 9'd0;
      read_enable_q <= 1'b0;
      sampled       <= 1'b0;
    end else begin
      read_enable_q <= issue;
      sampled       <= read_enable_q;
      if (issue)
        read_pointer <= read_pointer + 9'd1;
    end
  end

  always_ff @(posedge read_pointer_clock) begin
    if (issue) begin
      read_address_q <= read_pointer[7:0];
      issued_last    <= read_is_last;
    end
    if (read_enable_q)
      sampled_last <= issued_last;
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  sram_2p_256x32 buffer (
    .clock        (clock),
    .a_enable     (write_enable_q),
    .a_write      (write_enable_q),
    .a_read       (1'b0),
    .a_address    (write_address_q),
    .a_write_data (write_data_q),
    .a_read_data  (port_a_data),
    .b_enable     (read_enable_q),
    .b_write      (1'b0),
    .b_read       (read_enable_q),
    .b_address    (read_address_q),
    .b_write_data (32'h0000_0000),
    .b_read_data  (port_b_data),
    .bist         (fifo_bist)
  );

  assign fifo_read.a_data = port_a_data;
  assign fifo_read.b_data = port_b_data;

  // ==========================================================================
  // Capture registers
  // ==========================================================================

  // The landing indices and the output valid move only around a landed word
  logic landing_pointer_enable;
  logic landing_pointer_clock;

  assign landing_pointer_enable = bist_flush | sampled | (landing_count != 2'd0) | out_valid;

  clock_gate landing_pointer_load_gate (
    .clock       (clock),
    .enable      (landing_pointer_enable),
    .test_enable (scan_en),
    .gated_clock (landing_pointer_clock)
  );

  always_ff @(posedge landing_pointer_clock or negedge reset_n) begin
    if (!reset_n) begin
      landing_write <= 2'd0;
      landing_read  <= 2'd0;
      landing_count <= 2'd0;
    end else if (bist_flush) begin
      landing_write <= 2'd0;
      landing_read  <= 2'd0;
      landing_count <= 2'd0;
    end else begin
      if (sampled)
        landing_write <= (landing_write == 2'(LANDING_DEPTH - 1)) ? 2'd0 : landing_write + 2'd1;
      if (move_out)
        landing_read <= (landing_read == 2'(LANDING_DEPTH - 1)) ? 2'd0 : landing_read + 2'd1;
      landing_count <= landing_count + {1'b0, sampled} - {1'b0, move_out};
    end
  end

  logic landing_clock;

  clock_gate landing_gate (
    .clock       (clock),
    .enable      (sampled),
    .test_enable (scan_en),
    .gated_clock (landing_clock)
  );

  for (genvar place = 0; place < LANDING_DEPTH; place++) begin : landing

    always_ff @(posedge landing_clock) begin
      if (sampled & (landing_write == 2'(place))) begin
        landing_data[place] <= port_b_data;
        landing_last[place] <= sampled_last;
      end
    end

  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge landing_pointer_clock or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else if (bist_flush) begin
      out_valid <= 1'b0;
    end else if (move_out) begin
      out_valid <= 1'b1;
    end else if (cmp_tready) begin
      out_valid <= 1'b0;
    end
  end

  // The gate opens whenever a word has landed, without cmp_tready, because
  // a gate enable must come from registers alone.
  logic output_enable;
  logic output_clock;

  assign output_enable = bist_flush | (landing_count != 2'd0);

  clock_gate output_gate (
    .clock       (clock),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  // The read index never reaches 3, and the select is written out so that
  // no index outside the three landing registers reads as unknown.
  logic [31:0] landing_word;
  logic        landing_word_last;

  always_comb begin
    case (landing_read)
      2'd1: begin
        landing_word      = landing_data[1];
        landing_word_last = landing_last[1];
      end
      2'd2: begin
        landing_word      = landing_data[2];
        landing_word_last = landing_last[2];
      end
      default: begin
        landing_word      = landing_data[0];
        landing_word_last = landing_last[0];
      end
    endcase
  end

  always_ff @(posedge output_clock or negedge reset_n) begin
    if (!reset_n) begin
      out_data <= 32'h0000_0000;
      out_last <= 1'b0;
    end else if (bist_flush) begin
      out_data <= 32'h0000_0000;
      out_last <= 1'b0;
    end else if (move_out) begin
      out_data <= landing_word;
      out_last <= landing_word_last;
    end
  end

  assign cmp_tvalid = out_valid;
  assign cmp_tdata  = out_data;
  assign cmp_tlast  = out_last;

  assign active = (used != 9'd0) | write_enable_q | read_enable_q | sampled | (landing_count != 2'd0) | out_valid;

endmodule
