// ============================================================================
// config_registers.sv : control registers and both code tables
// ============================================================================

module config_registers
  import band_compressor_pkg::*;
#(
  parameter int CODE_SYMBOLS = 32
) (
  input  logic                            clock,
  input  logic                            reset_n,
  input  logic                            scan_en,

  // Configuration word
  input  logic                            config_write,
  input  logic [31:0]                     config_word,

  // Control registers
  output logic [8:0]                      cfg_width,
  output logic [SLOT_BITS-1:0]            cfg_period,
  output logic [8:0]                      cfg_shift0,
  output logic [8:0]                      cfg_shift1,
  output logic                            width_changed,
  output logic                            config_error,

  // Table look-up
  input  logic [$clog2(CODE_SYMBOLS)-1:0] length_symbol,
  output logic [20:0]                     length_entry,
  input  logic [$clog2(CODE_SYMBOLS)-1:0] offset_symbol,
  output logic [20:0]                     offset_entry,

  output logic                            active
);

  localparam int SYMBOL_BITS = $clog2(CODE_SYMBOLS);

  // ==========================================================================
  // Word fields
  // ==========================================================================

  logic [3:0]  target;
  logic [6:0]  index;
  logic [20:0] value;

  assign target = config_word[31:28];
  assign index  = config_word[27:21];
  assign value  = config_word[20:0];

  // ==========================================================================
  // Decode and range checks
  // ==========================================================================

  logic write_control;
  logic write_table;
  logic width_ok;
  logic period_ok;
  logic shift_ok;
  logic entry_ok;
  logic symbol_ok;
  logic write_width;
  logic write_period;
  logic write_shift0;
  logic write_shift1;
  logic write_length;
  logic write_offset;

  assign write_control = config_write & (target == 4'd0);
  assign write_table   = config_write & ((target == 4'd1) | (target == 4'd2));

  assign width_ok  = (value >= 21'd1) & (value <= 21'd256);
  assign period_ok = (value >= 21'd1) & (value <= 21'(HISTORY_ROWS - 1));
  assign shift_ok  = value[20:9] == 12'd0;
  assign entry_ok  = value[20:16] <= 5'd16;
  assign symbol_ok = index < 7'(CODE_SYMBOLS);

  assign write_width  = write_control & (index == 7'd0) & width_ok;
  assign write_period = write_control & (index == 7'd1) & period_ok;
  assign write_shift0 = write_control & (index == 7'd2) & shift_ok;
  assign write_shift1 = write_control & (index == 7'd3) & shift_ok;
  assign write_length = write_table & (target == 4'd1) & symbol_ok & entry_ok;
  assign write_offset = write_table & (target == 4'd2) & symbol_ok & entry_ok;

  assign config_error  = config_write & ~(write_width | write_period | write_shift0 | write_shift1 | write_length | write_offset);
  assign width_changed = write_width & (value[8:0] != cfg_width);

  // ==========================================================================
  // Control registers
  // ==========================================================================

  logic control_clock;

  clock_gate control_gate (
    .clock       (clock),
    .enable      (write_control),
    .test_enable (scan_en),
    .gated_clock (control_clock)
  );

  always_ff @(posedge control_clock or negedge reset_n) begin
    if (!reset_n) begin
      cfg_width  <= 9'd256;
      cfg_period <= SLOT_BITS'(1);
      cfg_shift0 <= 9'd0;
      cfg_shift1 <= 9'd0;
    end else begin
      if (write_width)
        cfg_width <= value[8:0];
      if (write_period)
        cfg_period <= value[SLOT_BITS-1:0];
      if (write_shift0)
        cfg_shift0 <= value[8:0];
      if (write_shift1)
        cfg_shift1 <= value[8:0];
    end
  end

  // ==========================================================================
  // Code tables
  // ==========================================================================

  code_table #(
    .CODE_SYMBOLS (CODE_SYMBOLS)
  ) length_table (
    .clock        (clock),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .write_enable (write_length),
    .write_symbol (index[SYMBOL_BITS-1:0]),
    .write_entry  (value),
    .read_symbol  (length_symbol),
    .read_entry   (length_entry)
  );

  code_table #(
    .CODE_SYMBOLS (CODE_SYMBOLS)
  ) offset_table (
    .clock        (clock),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .write_enable (write_offset),
    .write_symbol (index[SYMBOL_BITS-1:0]),
    .write_entry  (value),
    .read_symbol  (offset_symbol),
    .read_entry   (offset_entry)
  );

  assign active = config_write;

endmodule
