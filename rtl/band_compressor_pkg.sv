// ============================================================================
// band_compressor_pkg.sv : shared types of the band compressor
// ============================================================================

package band_compressor_pkg;

  // BIST drive of one macro, both ports
  typedef struct packed {
    logic        enable;
    logic        a_enable;
    logic        a_write;
    logic        a_read;
    logic [8:0]  a_address;
    logic [31:0] a_data;
    logic        b_enable;
    logic        b_write;
    logic        b_read;
    logic [8:0]  b_address;
    logic [31:0] b_data;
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
