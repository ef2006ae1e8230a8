// ============================================================================
// code_table.sv : prefix code table held in flops
// ============================================================================

module code_table #(
  parameter int CODE_SYMBOLS = 32
) (
  input  logic                            clock,
  input  logic                            reset_n,
  input  logic                            scan_en,

  // Configuration write
  input  logic                            write_enable,
  input  logic [$clog2(CODE_SYMBOLS)-1:0] write_symbol,
  input  logic [20:0]                     write_entry,

  // Look-up
  input  logic [$clog2(CODE_SYMBOLS)-1:0] read_symbol,
  output logic [20:0]                     read_entry
);

  localparam int         SYMBOL_BITS  = $clog2(CODE_SYMBOLS);
  localparam logic [4:0] RESET_LENGTH = 5'(SYMBOL_BITS);

  logic [20:0] entry [CODE_SYMBOLS];
  logic        table_clock;

  // ==========================================================================
  // Entries
  // ==========================================================================

  clock_gate table_gate (
    .clock       (clock),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clock (table_clock)
  );

  for (genvar symbol = 0; symbol < CODE_SYMBOLS; symbol++) begin : entries

    always_ff @(posedge table_clock or negedge reset_n) begin
      if (!reset_n)
        entry[symbol] <= {RESET_LENGTH, 16'(symbol)};
      else if (write_enable & (write_symbol == SYMBOL_BITS'(symbol)))
        entry[symbol] <= write_entry;
    end

  end

  // ==========================================================================
  // Look-up
  // ==========================================================================

  always_comb begin
    read_entry = 21'd0;
    for (int symbol = 0; symbol < CODE_SYMBOLS; symbol++) begin
      if (read_symbol == SYMBOL_BITS'(symbol))
        read_entry = entry[symbol];
    end
  end

endmodule
