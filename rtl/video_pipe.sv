// ============================================================================
// video_pipe.sv : two-stage video bus pass-through
// ============================================================================

module video_pipe (
  input  logic         clock,
  input  logic         reset_n,
  input  logic [127:0] in_data,
  input  logic [7:0]   in_side,
  output logic [127:0] out_data,
  output logic [7:0]   out_side
);

  logic [135:0] first_stage;
  logic [135:0] second_stage;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_stage  <= '0;
      second_stage <= '0;
    end else begin
      first_stage  <= {in_side, in_data};
      second_stage <= first_stage;
    end
  end

  assign out_data = second_stage[127:0];
  assign out_side = second_stage[135:128];

endmodule
