// ============================================================================
// band_compressor_pkg.sv : shared types of the band compressor
// ============================================================================

// History rows, 32 for the long-screen derivative
`ifndef BAND_HISTORY_ROWS
`define BAND_HISTORY_ROWS 16
`endif

// The preprocessor cannot compare values, so the size also defines the flag
// BAND_HISTORY_ROWS_16 or BAND_HISTORY_ROWS_32. The flag selects the history
// macro wrapper, because a generate block would add a scope and so change
// the instance path of every bank.
`define BAND_HISTORY_FLAG(rows) `define BAND_HISTORY_ROWS_``rows
`BAND_HISTORY_FLAG(`BAND_HISTORY_ROWS)

package band_compressor_pkg;

  // History size
  localparam int HISTORY_ROWS         = `BAND_HISTORY_ROWS;
  localparam int SLOT_BITS            = $clog2(HISTORY_ROWS);
  localparam int HISTORY_ADDRESS_BITS = SLOT_BITS + 5;

  // Widest BIST address, that of a history bank
  localparam int BIST_ADDRESS_BITS = HISTORY_ADDRESS_BITS;

  // Copy payload: length, row distance and pixel shift
  localparam int COPY_LENGTH_LSB = 14 + SLOT_BITS;

  // Part number 0xB4C2 for 32 rows
  localparam logic [31:0] IDCODE_VALUE = (HISTORY_ROWS == 32) ? 32'h0B4C2001 : 32'h2B4C1001;

  // BIST drive of one macro, both ports
  typedef struct packed {
    logic                         enable;
    logic                         a_enable;
    logic                         a_write;
    logic                         a_read;
    logic [BIST_ADDRESS_BITS-1:0] a_address;
    logic [31:0]                  a_data;
    logic                         b_enable;
    logic                         b_write;
    logic                         b_read;
    logic [BIST_ADDRESS_BITS-1:0] b_address;
    logic [31:0]                  b_data;
  } bist_drive_t;

  // Raw read data of one macro, both ports
  typedef struct packed {
    logic [31:0] a_data;
    logic [31:0] b_data;
  } macro_read_t;

  // Token kinds
  localparam logic [2:0] TOKEN_LITERAL = 3'd0;
  localparam logic [2:0] TOKEN_COPY    = 3'd1;
  localparam logic [2:0] TOKEN_WHITE   = 3'd2;
  localparam logic [2:0] TOKEN_BLACK   = 3'd3;
  localparam logic [2:0] TOKEN_END     = 3'd4;

  // Macro order in BIST status
  localparam int MACRO_COUNT = 13;

endpackage
