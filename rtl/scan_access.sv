// ============================================================================
// scan_access.sv : scan chain head and tail registers on tck
// ============================================================================

module scan_access #(
  parameter int CHAINS = 8
) (
  input  logic              tck,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  logic [CHAINS-1:0] head;
  logic [CHAINS-1:0] chain_first;
  logic [CHAINS-1:0] chain_last;
  logic [CHAINS-1:0] tail_data;
  logic [CHAINS-1:0] tail_latched;
  logic [CHAINS-1:0] tail;

  // --------------------------------------------------------------------------
  // Heads
  // --------------------------------------------------------------------------

  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      head <= '0;
    end else begin
      head <= scan_in;
    end
  end

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_head
    lockup_latch u_latch (
      .clock   (tck),
      .data    (head[chain]),
      .latched (chain_first[chain])
    );
  end

  // --------------------------------------------------------------------------
  // Chains
  // --------------------------------------------------------------------------

  // The chains are empty here. The layout flow moves every load of
  // chain_first to the last scan flop of its chain and feeds the first scan
  // flop from chain_first.
  assign chain_last = chain_first;

  // Outside shift the tail holds 0, so the tail registers do not follow
  // functional flops and compare equal with and without the chains.
  assign tail_data = chain_last & {CHAINS{scan_en}};

  // --------------------------------------------------------------------------
  // Tails
  // --------------------------------------------------------------------------

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_tail
    lockup_latch u_latch (
      .clock   (tck),
      .data    (tail_data[chain]),
      .latched (tail_latched[chain])
    );
  end

  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      tail <= '0;
    end else begin
      tail <= tail_latched;
    end
  end

  assign scan_out = tail;

endmodule
