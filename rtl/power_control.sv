// ============================================================================
// power_control.sv : root clock gate enable and BIST idle condition
// ============================================================================

module power_control #(
  parameter int UNIT_COUNT = 8
) (
  input  logic                  free_clock,
  input  logic                  reset_n,

  // Activity
  input  logic                  pix_valid,
  input  logic                  pix_ready,
  input  logic [UNIT_COUNT-1:0] unit_active,
  input  logic                  heads_clearing,
  input  logic                  bist_pending,
  input  logic                  bist_active,

  // Drain state
  input  logic                  plane_open,
  input  logic                  drain_done,

  output logic                  root_enable,
  output logic                  bist_idle
);

  logic core_busy;

  assign core_busy = (|unit_active) | heads_clearing;

  // Take pix_valid without a register of its own, so that the gate is open
  // in the cycle after a word enters the skid buffer and the buffer never
  // hands a word to a stopped clock. The gate opens after reset so that the
  // heads can be cleared.
  always_ff @(posedge free_clock or negedge reset_n) begin
    if (!reset_n) begin
      root_enable <= 1'b1;
    end else begin
      root_enable <= pix_valid | core_busy | bist_pending | bist_active;
    end
  end

  // A word taken on this edge enters the pipeline on the edge that reads
  // bist_idle, so it keeps the core busy. Otherwise the run's hold would mask
  // the word's hash search and insert.
  always_ff @(posedge free_clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_idle <= 1'b0;
    end else begin
      bist_idle <= !plane_open && !core_busy && drain_done && !(pix_valid && pix_ready);
    end
  end

endmodule
