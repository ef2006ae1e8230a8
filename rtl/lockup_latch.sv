// ============================================================================
// lockup_latch.sv : kit latch, transparent while the clock is low
// ============================================================================

module lockup_latch (
  input  logic clock,
  input  logic data,
  output logic latched
);

  sg13g2_dllrq_1 latch_cell (
    .D       (data),
    .GATE_N  (clock),
    .RESET_B (1'b1),
    .Q       (latched)
  );

endmodule
