// ============================================================================
// jtag_tap.sv : IEEE 1149.1 test access port
// ============================================================================

module jtag_tap
  import band_compressor_pkg::MACRO_COUNT;
#(
  parameter logic [31:0] IDCODE_VALUE = 32'h2B4C1001
) (
  input  logic                   tck,
  input  logic                   reset_n,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,

  // BIST control and status from the core clock
  output logic                   bist_request,
  input  logic                   bist_done,
  input  logic                   bist_fail,
  input  logic [MACRO_COUNT-1:0] bist_macro_fail,
  input  logic [5:0]             status_flags
);

  // ------------------------------------------------------------------------
  // Controller states
  // ------------------------------------------------------------------------

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  localparam logic [3:0] IDCODE    = 4'b0001;
  localparam logic [3:0] BIST_CTRL = 4'b0010;
  localparam logic [3:0] STATUS    = 4'b0011;

  tap_state_t state;
  tap_state_t next_state;

  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET : next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE    : next_state = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR        : next_state = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR       : next_state = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR         : next_state = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR         : next_state = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR         : next_state = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR         : next_state = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR        : next_state = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR        : next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR       : next_state = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR         : next_state = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR         : next_state = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR         : next_state = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR         : next_state = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR        : next_state = tms ? SELECT_DR        : RUN_TEST_IDLE;
      default          : next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // ------------------------------------------------------------------------
  // Status synchronizers
  // ------------------------------------------------------------------------

  logic                   done_sync;
  logic                   fail_sync;
  logic [MACRO_COUNT-1:0] macro_fail_sync;
  logic [5:0]             flags_sync;

  sync_cell u_done_sync (
    .clock    (tck),
    .reset_n  (reset_n),
    .data_in  (bist_done),
    .data_out (done_sync)
  );

  sync_cell u_fail_sync (
    .clock    (tck),
    .reset_n  (reset_n),
    .data_in  (bist_fail),
    .data_out (fail_sync)
  );

  for (genvar macro = 0; macro < MACRO_COUNT; macro++) begin : g_macro_fail_sync
    sync_cell u_sync (
      .clock    (tck),
      .reset_n  (reset_n),
      .data_in  (bist_macro_fail[macro]),
      .data_out (macro_fail_sync[macro])
    );
  end

  for (genvar flag = 0; flag < 6; flag++) begin : g_flag_sync
    sync_cell u_sync (
      .clock    (tck),
      .reset_n  (reset_n),
      .data_in  (status_flags[flag]),
      .data_out (flags_sync[flag])
    );
  end

  // The result bits settle before done rises, so a synchronized done
  // marks them as stable.
  logic [31:0] status;

  assign status = {11'd0,
                   flags_sync,
                   macro_fail_sync & {MACRO_COUNT{done_sync}},
                   fail_sync & done_sync,
                   done_sync};

  // ------------------------------------------------------------------------
  // Instruction register
  // ------------------------------------------------------------------------

  logic [3:0] instruction_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      instruction_shift <= IDCODE;
      instruction       <= IDCODE;
    end else begin
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IDCODE;
      end
      if (state == CAPTURE_IR) begin
        instruction_shift <= 4'b0001;
      end
      if (state == SHIFT_IR) begin
        instruction_shift <= {tdi, instruction_shift[3:1]};
      end
      if (state == UPDATE_IR) begin
        instruction <= instruction_shift;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Data registers
  // ------------------------------------------------------------------------

  logic        select_idcode;
  logic        select_bist;
  logic        select_status;
  logic        select_wide;
  logic [31:0] data_shift;

  assign select_idcode = (instruction == IDCODE);
  assign select_bist   = (instruction == BIST_CTRL);
  assign select_status = (instruction == STATUS);
  assign select_wide   = select_idcode | select_status;

  // BYPASS and BIST_CTRL use bit 0 alone
  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      data_shift <= '0;
    end else begin
      if (state == CAPTURE_DR) begin
        if (select_idcode) begin
          data_shift <= IDCODE_VALUE;
        end else if (select_status) begin
          data_shift <= status;
        end else begin
          data_shift <= {31'd0, select_bist & bist_request};
        end
      end
      if (state == SHIFT_DR) begin
        if (select_wide) begin
          data_shift <= {tdi, data_shift[31:1]};
        end else begin
          data_shift[0] <= tdi;
        end
      end
    end
  end

  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      bist_request <= 1'b0;
    end else if (state == UPDATE_DR && select_bist) begin
      bist_request <= data_shift[0];
    end
  end

  // ------------------------------------------------------------------------
  // Test data out
  // ------------------------------------------------------------------------

  logic shift_bit;

  assign shift_bit = (state == SHIFT_IR) ? instruction_shift[0] : data_shift[0];

  always_ff @(negedge tck or negedge reset_n) begin
    if (!reset_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR || state == SHIFT_DR) & shift_bit;
    end
  end

endmodule
