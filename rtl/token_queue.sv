// ============================================================================
// token_queue.sv : 32-entry token queue ahead of the coder
// ============================================================================

module token_queue (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_en,

  // Selector side, entry 0 older
  input  logic [1:0]       token_valid,
  input  logic [1:0][2:0]  token_kind,
  input  logic [1:0][31:0] token_payload,

  // Coder side
  output logic             queue_valid,
  output logic [2:0]       queue_kind,
  output logic [31:0]      queue_payload,
  input  logic             queue_read,

  output logic [5:0]       queue_free,
  output logic             active
);

  localparam int DEPTH = 32;

  logic [34:0] entry [DEPTH];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [4:0]  second_pointer;
  logic [5:0]  free;
  logic [1:0]  write_count;
  logic        take;
  logic [34:0] first_token;
  logic [34:0] second_token;
  logic        storage_enable;
  logic        storage_clock;

  // ==========================================================================
  // Writes
  // ==========================================================================

  assign write_count    = {1'b0, token_valid[0]} + {1'b0, token_valid[1]};
  assign first_token    = token_valid[0] ? {token_kind[0], token_payload[0]} : {token_kind[1], token_payload[1]};
  assign second_token   = {token_kind[1], token_payload[1]};
  assign second_pointer = write_pointer + 5'd1;
  assign storage_enable = write_count != 2'd0;

  clock_gate storage_gate (
    .clock       (clock),
    .enable      (storage_enable),
    .test_enable (scan_en),
    .gated_clock (storage_clock)
  );

  for (genvar slot = 0; slot < DEPTH; slot++) begin : entries

    logic load_first;
    logic load_second;

    assign load_first  = (write_count != 2'd0) & (write_pointer == 5'(slot));
    assign load_second = (write_count == 2'd2) & (second_pointer == 5'(slot));

    always_ff @(posedge storage_clock) begin
      if (load_first)
        entry[slot] <= first_token;
      else if (load_second)
        entry[slot] <= second_token;
    end

  end

  // ==========================================================================
  // Pointers and free count
  // ==========================================================================

  assign take = queue_read & queue_valid;

  // queue_valid stands in for take, because queue_read comes late from the
  // coder and already drives its token gate.
  logic pointer_enable;
  logic pointer_clock;

  assign pointer_enable = storage_enable | queue_valid;

  clock_gate pointer_load_gate (
    .clock       (clock),
    .enable      (pointer_enable),
    .test_enable (scan_en),
    .gated_clock (pointer_clock)
  );

  always_ff @(posedge pointer_clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= 5'd0;
      read_pointer  <= 5'd0;
      free          <= 6'(DEPTH);
    end else begin
      write_pointer <= write_pointer + {3'd0, write_count};
      if (take)
        read_pointer <= read_pointer + 5'd1;
      free <= free - {4'd0, write_count} + {5'd0, take};
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================

  assign queue_valid                 = free != 6'(DEPTH);
  assign {queue_kind, queue_payload} = entry[read_pointer];
  assign queue_free                  = free;
  assign active                      = queue_valid;

endmodule
