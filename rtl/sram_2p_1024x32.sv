// ============================================================================
// sram_2p_1024x32.sv : wrapper of one RM_IHPSG13_2P_1024x32_c2_bm_bist
// ============================================================================

module sram_2p_1024x32
  import band_compressor_pkg::*;
(
  input  logic              clock,

  // Port A
  input  logic              a_enable,
  input  logic              a_write,
  input  logic              a_read,
  input  logic [9:0]        a_address,
  input  logic [31:0]       a_write_data,
  output logic [31:0]       a_read_data,

  // Port B
  input  logic              b_enable,
  input  logic              b_write,
  input  logic              b_read,
  input  logic [9:0]        b_address,
  input  logic [31:0]       b_write_data,
  output logic [31:0]       b_read_data,

  // BIST
  input  bist_drive_t       bist
);

  localparam logic [31:0] ALL_BITS = '1;

  RM_IHPSG13_2P_1024x32_c2_bm_bist macro (
    .A_CLK        (clock),
    .A_MEN        (a_enable),
    .A_WEN        (a_write),
    .A_REN        (a_read),
    .A_ADDR       (a_address),
    .A_DIN        (a_write_data),
    .A_DLY        (1'b1),
    .A_DOUT       (a_read_data),
    .A_BM         (ALL_BITS),
    .A_BIST_CLK   (clock),
    .A_BIST_EN    (bist.enable),
    .A_BIST_MEN   (bist.a_enable),
    .A_BIST_WEN   (bist.a_write),
    .A_BIST_REN   (bist.a_read),
    .A_BIST_ADDR  (bist.a_address[9:0]),
    .A_BIST_DIN   (bist.a_data[31:0]),
    .A_BIST_BM    (ALL_BITS),
    .B_CLK        (clock),
    .B_MEN        (b_enable),
    .B_WEN        (b_write),
    .B_REN        (b_read),
    .B_ADDR       (b_address),
    .B_DIN        (b_write_data),
    .B_DLY        (1'b1),
    .B_DOUT       (b_read_data),
    .B_BM         (ALL_BITS),
    .B_BIST_CLK   (clock),
    .B_BIST_EN    (bist.enable),
    .B_BIST_MEN   (bist.b_enable),
    .B_BIST_WEN   (bist.b_write),
    .B_BIST_REN   (bist.b_read),
    .B_BIST_ADDR  (bist.b_address[9:0]),
    .B_BIST_DIN   (bist.b_data[31:0]),
    .B_BIST_BM    (ALL_BITS)
  );

endmodule
