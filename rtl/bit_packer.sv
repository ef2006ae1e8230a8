// ============================================================================
// bit_packer.sv : prefix codes into 32-bit words
// ============================================================================

module bit_packer (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  // Coder, code left-aligned at bit 55
  input  logic        code_valid,
  input  logic [55:0] code_bits,
  input  logic [5:0]  code_length,
  input  logic        code_last,
  output logic        code_ready,

  // Output FIFO
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_last,
  input  logic        word_ready,

  // Drain
  input  logic        queue_active,
  input  logic        coder_active,
  output logic        drain_done,
  output logic        active
);

  // The buffer holds up to 31 bits left over and one code of up to 56 bits
  logic [87:0] buffer;
  logic [6:0]  fill;
  logic        end_pending;

  logic        emit;
  logic        accept;
  logic [87:0] buffer_emitted;
  logic [6:0]  fill_emitted;
  logic        end_emitted;
  logic [87:0] inserted;
  logic [6:0]  fill_sum;
  logic [6:0]  fill_rounded;
  logic [87:0] buffer_next;
  logic [6:0]  fill_next;

  // ==========================================================================
  // Word out
  // ==========================================================================

  assign word_valid = fill >= 7'd32;
  assign word_data  = buffer[87:56];
  assign word_last  = end_pending & (fill == 7'd32);
  assign emit       = word_valid & word_ready;

  assign buffer_emitted = emit ? {buffer[55:0], 32'd0} : buffer;
  assign fill_emitted   = emit ? fill - 7'd32 : fill;
  assign end_emitted    = end_pending & ~(emit & word_last);

  // ==========================================================================
  // Code in
  // ==========================================================================

  assign code_ready = (fill_emitted < 7'd32) & ~end_emitted;
  assign accept     = code_valid & code_ready;

  assign inserted = {code_bits, 32'd0} >> fill_emitted[4:0];
  assign fill_sum = fill_emitted + {1'b0, code_length};

  // End of plane pads with zeros to the next word boundary
  assign fill_rounded = (fill_sum[4:0] == 5'd0) ? fill_sum : {fill_sum[6:5] + 2'd1, 5'd0};

  always_comb begin
    buffer_next = buffer_emitted;
    fill_next   = fill_emitted;
    if (accept) begin
      buffer_next = buffer_emitted | inserted;
      fill_next   = code_last ? fill_rounded : fill_sum;
    end
  end

  // The fill level and end flag change only with a word out or a code in,
  // so they share the buffer's gate.
  logic buffer_enable;
  logic buffer_clock;

  assign buffer_enable = emit | accept;

  clock_gate buffer_gate (
    .clock       (clock),
    .enable      (buffer_enable),
    .test_enable (scan_en),
    .gated_clock (buffer_clock)
  );

  always_ff @(posedge buffer_clock or negedge reset_n) begin
    if (!reset_n) begin
      fill        <= 7'd0;
      end_pending <= 1'b0;
    end else begin
      fill        <= fill_next;
      end_pending <= end_emitted | (accept & code_last);
    end
  end

  // Bits past the fill level are kept at zero
  always_ff @(posedge buffer_clock or negedge reset_n) begin
    if (!reset_n)
      buffer <= '0;
    else
      buffer <= buffer_next;
  end

  // ==========================================================================
  // Drain
  // ==========================================================================

  assign active     = (fill != 7'd0) | end_pending;
  assign drain_done = ~queue_active & ~coder_active & ~active;

endmodule
