// ============================================================================
// prefix_coder.sv : token fields to prefix codes
// ============================================================================

module prefix_coder
  import band_compressor_pkg::*;
#(
  parameter int CODE_SYMBOLS = 32
) (
  input  logic                            clock,
  input  logic                            reset_n,
  input  logic                            scan_en,

  // Token queue
  input  logic                            queue_valid,
  input  logic [2:0]                      queue_kind,
  input  logic [31:0]                     queue_payload,
  output logic                            queue_read,

  // Configuration
  input  logic [SLOT_BITS-1:0]            cfg_period,
  input  logic [8:0]                      cfg_shift0,
  input  logic [8:0]                      cfg_shift1,
  output logic [$clog2(CODE_SYMBOLS)-1:0] length_symbol,
  input  logic [20:0]                     length_entry,
  output logic [$clog2(CODE_SYMBOLS)-1:0] offset_symbol,
  input  logic [20:0]                     offset_entry,

  // Bit packer, code left-aligned at bit 55
  output logic                            code_valid,
  output logic [55:0]                     code_bits,
  output logic [5:0]                      code_length,
  output logic                            code_last,
  input  logic                            code_ready,

  output logic                            active
);

  localparam int                     SYMBOL_BITS = $clog2(CODE_SYMBOLS);
  localparam logic [SYMBOL_BITS-1:0] LAST_SYMBOL = SYMBOL_BITS'(CODE_SYMBOLS - 1);
  localparam logic [7:0]             LENGTH_LIMIT = 8'(CODE_SYMBOLS - 1);
  localparam logic [7:0]             STEP_LIMIT   = 8'(CODE_SYMBOLS - 3);

  // ==========================================================================
  // Stage control
  // ==========================================================================

  logic token_held;
  logic lookup_held;
  logic code_free;
  logic lookup_free;
  logic token_free;
  logic lookup_move;
  logic token_move;

  assign code_free   = ~code_valid | code_ready;
  assign lookup_move = lookup_held & code_free;
  assign lookup_free = ~lookup_held | code_free;
  assign token_move  = token_held & lookup_free;
  assign token_free  = ~token_held | lookup_free;
  assign queue_read  = queue_valid & token_free;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      token_held  <= 1'b0;
      lookup_held <= 1'b0;
      code_valid  <= 1'b0;
    end else begin
      token_held  <= queue_read | (token_held & ~lookup_free);
      lookup_held <= token_move | (lookup_held & ~code_free);
      code_valid  <= lookup_move | (code_valid & ~code_ready);
    end
  end

  assign active = token_held | lookup_held | code_valid;

  // ==========================================================================
  // P11: symbols and table look-up
  // ==========================================================================

  logic [2:0]  token_kind;
  logic [31:0] token_payload;
  logic        token_clock;

  clock_gate token_gate (
    .clock       (clock),
    .enable      (queue_read),
    .test_enable (scan_en),
    .gated_clock (token_clock)
  );

  always_ff @(posedge token_clock) begin
    token_kind    <= queue_kind;
    token_payload <= queue_payload;
  end

  logic [7:0]           length_minus_one;
  logic                 length_escape;
  logic [SLOT_BITS-1:0] distance;
  logic [13:0]          shift;
  logic                 screen0;
  logic                 screen1;
  logic [8:0]           step;
  logic [7:0]           step_size;
  logic                 step_negative;
  logic                 hash_coded;
  logic                 offset_escape;

  // Length symbol
  assign length_minus_one = (token_kind == TOKEN_COPY) ? token_payload[COPY_LENGTH_LSB+:8] : token_payload[7:0];
  assign length_escape    = length_minus_one >= LENGTH_LIMIT;
  assign length_symbol    = length_escape ? LAST_SYMBOL : length_minus_one[SYMBOL_BITS-1:0];

  // Offset symbol
  assign distance       = token_payload[COPY_LENGTH_LSB-1:14];
  assign shift          = token_payload[13:0];
  assign screen0        = (distance == cfg_period) & (shift == {{5{cfg_shift0[8]}}, cfg_shift0});
  assign screen1        = (distance == cfg_period) & (shift == {{5{cfg_shift1[8]}}, cfg_shift1});
  assign step           = shift[13:5];
  assign step_negative  = shift[13];
  assign step_size      = step_negative ? 8'(9'd0 - step) : step[7:0];
  assign hash_coded     = ~screen0 & ~screen1;
  assign offset_escape  = hash_coded & (step_size >= STEP_LIMIT);

  always_comb begin
    if (screen0)
      offset_symbol = '0;
    else if (screen1)
      offset_symbol = SYMBOL_BITS'(1);
    else if (offset_escape)
      offset_symbol = LAST_SYMBOL;
    else
      offset_symbol = SYMBOL_BITS'(step_size + 8'd2);
  end

  // ==========================================================================
  // P12: code assembly
  // ==========================================================================

  logic [2:0]  lookup_kind;
  logic [31:0] lookup_word;
  logic [4:0]  length_size;
  logic [15:0] length_code;
  logic        lookup_length_escape;
  logic [7:0]  lookup_length_minus_one;
  logic [4:0]  offset_size;
  logic [15:0] offset_code;
  logic        lookup_hash_coded;
  logic        lookup_offset_escape;
  logic        far_bit;
  logic        sign_bit;
  logic [7:1]  lookup_step_high;
  logic [7:0]  lookup_step_size;
  logic        lookup_clock;

  clock_gate lookup_gate (
    .clock       (clock),
    .enable      (token_move),
    .test_enable (scan_en),
    .gated_clock (lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    lookup_kind             <= token_kind;
    lookup_word             <= token_payload;
    length_size             <= length_entry[20:16];
    length_code             <= length_entry[15:0];
    lookup_length_escape    <= length_escape;
    lookup_length_minus_one <= length_minus_one;
    offset_size             <= offset_entry[20:16];
    offset_code             <= offset_entry[15:0];
    lookup_hash_coded       <= hash_coded;
    lookup_offset_escape    <= offset_escape;
    far_bit                 <= distance == SLOT_BITS'(3);
    lookup_step_high        <= step_size[7:1];
  end

  // The sign and the lowest step bit are bits of the token word itself.
  assign sign_bit         = lookup_word[13];
  assign lookup_step_size = {lookup_step_high, lookup_word[5]};

  logic        is_literal;
  logic        has_length;
  logic        has_offset;
  logic [3:0]  type_bits;
  logic [2:0]  type_size;
  logic [15:0] length_mask;
  logic [15:0] offset_mask;
  logic [15:0] length_field;
  logic [15:0] offset_field;
  logic [4:0]  group_a_size;
  logic [23:0] group_a_right;
  logic [23:0] group_a_left;
  logic [4:0]  group_b_size;
  logic [25:0] group_b_right;
  logic [25:0] group_b_left;
  logic [5:0]  group_b_offset;
  logic [55:0] assembled;
  logic [5:0]  assembled_length;

  // Type bits
  always_comb begin
    case (lookup_kind)
      TOKEN_COPY: begin
        type_bits = 4'b1000;
        type_size = 3'd2;
      end
      TOKEN_WHITE: begin
        type_bits = 4'b1100;
        type_size = 3'd3;
      end
      TOKEN_BLACK: begin
        type_bits = 4'b1110;
        type_size = 3'd4;
      end
      default: begin
        type_bits = 4'b1111;
        type_size = 3'd4;
      end
    endcase
  end

  assign is_literal = lookup_kind == TOKEN_LITERAL;
  assign has_length = (lookup_kind == TOKEN_COPY) | (lookup_kind == TOKEN_WHITE) | (lookup_kind == TOKEN_BLACK);
  assign has_offset = lookup_kind == TOKEN_COPY;

  // Table codes cut to their length
  assign length_mask  = ~(16'hFFFF << length_size);
  assign offset_mask  = ~(16'hFFFF << offset_size);
  assign length_field = length_code & length_mask;
  assign offset_field = offset_code & offset_mask;

  // Length code and its escape
  assign group_a_size  = has_length ? length_size + (lookup_length_escape ? 5'd8 : 5'd0) : 5'd0;
  assign group_a_right = lookup_length_escape ? {length_field, lookup_length_minus_one} : {8'd0, length_field};
  assign group_a_left  = group_a_right << (5'd24 - group_a_size);

  // Offset code, distance and sign bits, escape
  always_comb begin
    if (lookup_offset_escape)
      group_b_right = {offset_field, far_bit, sign_bit, lookup_step_size};
    else if (lookup_hash_coded)
      group_b_right = {8'd0, offset_field, far_bit, sign_bit};
    else
      group_b_right = {10'd0, offset_field};
  end

  assign group_b_size   = has_offset ? offset_size + (lookup_hash_coded ? 5'd2 : 5'd0) + (lookup_offset_escape ? 5'd8 : 5'd0) : 5'd0;
  assign group_b_left   = group_b_right << (5'd26 - group_b_size);
  assign group_b_offset = {3'd0, type_size} + {1'b0, group_a_size};

  always_comb begin
    if (is_literal) begin
      assembled        = {1'b0, lookup_word, 23'd0};
      assembled_length = 6'd33;
    end else begin
      assembled        = {type_bits, 52'd0} | ({group_a_left, 32'd0} >> type_size) | ({group_b_left, 30'd0} >> group_b_offset);
      assembled_length = group_b_offset + {1'b0, group_b_size};
    end
  end

  logic code_clock;

  clock_gate code_gate (
    .clock       (clock),
    .enable      (lookup_move),
    .test_enable (scan_en),
    .gated_clock (code_clock)
  );

  always_ff @(posedge code_clock) begin
    code_bits   <= assembled;
    code_length <= assembled_length;
    code_last   <= lookup_kind == TOKEN_END;
  end

endmodule
