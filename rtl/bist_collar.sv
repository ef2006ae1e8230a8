// ============================================================================
// bist_collar.sv : BIST pin registers and comparator of one macro
// ============================================================================

module bist_collar
  import band_compressor_pkg::bist_drive_t;
  import band_compressor_pkg::macro_read_t;
  import band_compressor_pkg::BIST_ADDRESS_BITS;
#(
  parameter int ADDRESS_WIDTH = 9,
  parameter int DATA_WIDTH    = 32,
  parameter bit TWO_PORT      = 1'b1
) (
  input  logic                         clock,
  input  logic                         reset_n,
  input  logic                         scan_en,

  // Commands from the controller
  input  logic                         active,
  input  logic                         clear,
  input  logic                         command_enable,
  input  logic                         command_valid,
  input  logic                         command_port,
  input  logic                         command_write,
  input  logic [BIST_ADDRESS_BITS-1:0] command_address,
  input  logic                         command_data,
  input  logic                         command_expect,

  // Macro pins
  output bist_drive_t                  drive,
  input  macro_read_t                  read,

  output logic                         fail
);

  // ------------------------------------------------------------------------
  // Operation decode
  // ------------------------------------------------------------------------

  logic in_range;
  logic a_operation;

  if (ADDRESS_WIDTH < BIST_ADDRESS_BITS) begin : g_short
    assign in_range = (command_address[BIST_ADDRESS_BITS-1:ADDRESS_WIDTH] == '0);
  end else begin : g_full
    assign in_range = 1'b1;
  end

  assign a_operation = command_valid && !command_port && in_range;

  // ------------------------------------------------------------------------
  // Collar clock
  // ------------------------------------------------------------------------

  // The gate also stays open for a capture or compare still due after a run
  // and for a clear, so the capture registers and the sticky fail behave as
  // they would on the plain clock.
  logic a_check_macro;
  logic a_check_capture;
  logic b_check_due;
  logic collar_enable;
  logic collar_clock;

  assign collar_enable = active | clear | a_check_macro | a_check_capture | b_check_due;

  clock_gate collar_gate (
    .clock       (clock),
    .enable      (collar_enable),
    .test_enable (scan_en),
    .gated_clock (collar_clock)
  );

  // ------------------------------------------------------------------------
  // Registers at the BIST pins
  // ------------------------------------------------------------------------

  logic                     bist_enable;
  logic                     a_enable;
  logic                     a_write;
  logic                     a_read;
  logic [ADDRESS_WIDTH-1:0] address;
  logic                     data;
  logic                     expect_pins;

  always_ff @(posedge collar_clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_enable <= 1'b0;
      a_enable    <= 1'b0;
      a_write     <= 1'b0;
      a_read      <= 1'b0;
    end else if (active) begin
      bist_enable <= command_enable;
      a_enable    <= a_operation;
      a_write     <= a_operation && command_write;
      a_read      <= a_operation && !command_write;
    end
  end

  // Both ports share one address and data register, since only one port
  // is tested at a time.
  always_ff @(posedge collar_clock) begin
    if (active) begin
      address     <= command_address[ADDRESS_WIDTH-1:0];
      data        <= command_data;
      expect_pins <= command_expect;
    end
  end

  assign drive.enable    = bist_enable;
  assign drive.a_enable  = a_enable;
  assign drive.a_write   = a_write;
  assign drive.a_read    = a_read;
  assign drive.a_address = BIST_ADDRESS_BITS'(address);
  assign drive.a_data    = {32{data}};

  // ------------------------------------------------------------------------
  // Port A capture and compare
  // ------------------------------------------------------------------------

  logic                  expect_macro;
  logic                  expect_capture;
  logic [DATA_WIDTH-1:0] a_capture;
  logic                  a_mismatch;

  always_ff @(posedge collar_clock or negedge reset_n) begin
    if (!reset_n) begin
      a_check_macro   <= 1'b0;
      a_check_capture <= 1'b0;
    end else if (active) begin
      a_check_macro   <= a_read;
      a_check_capture <= a_check_macro;
    end
  end

  always_ff @(posedge collar_clock) begin
    if (active) begin
      expect_macro   <= expect_pins;
      expect_capture <= expect_macro;
    end
  end

  always_ff @(posedge collar_clock) begin
    if (a_check_macro) begin
      a_capture <= read.a_data[DATA_WIDTH-1:0];
    end
  end

  assign a_mismatch = a_check_capture && (a_capture != {DATA_WIDTH{expect_capture}});

  // ------------------------------------------------------------------------
  // Port B pins, capture and compare
  // ------------------------------------------------------------------------

  logic b_mismatch;

  if (TWO_PORT) begin : g_port_b
    logic                  b_operation;
    logic                  b_enable;
    logic                  b_write;
    logic                  b_read;
    logic                  b_check_macro;
    logic                  b_check_capture;
    logic [DATA_WIDTH-1:0] b_capture;

    assign b_operation = command_valid && command_port && in_range;

    always_ff @(posedge collar_clock or negedge reset_n) begin
      if (!reset_n) begin
        b_enable        <= 1'b0;
        b_write         <= 1'b0;
        b_read          <= 1'b0;
        b_check_macro   <= 1'b0;
        b_check_capture <= 1'b0;
      end else if (active) begin
        b_enable        <= b_operation;
        b_write         <= b_operation && command_write;
        b_read          <= b_operation && !command_write;
        b_check_macro   <= b_read;
        b_check_capture <= b_check_macro;
      end
    end

    always_ff @(posedge collar_clock) begin
      if (b_check_macro) begin
        b_capture <= read.b_data[DATA_WIDTH-1:0];
      end
    end

    assign drive.b_enable  = b_enable;
    assign drive.b_write   = b_write;
    assign drive.b_read    = b_read;
    assign drive.b_address = BIST_ADDRESS_BITS'(address);
    assign drive.b_data    = {32{data}};
    assign b_mismatch      = b_check_capture && (b_capture != {DATA_WIDTH{expect_capture}});
    assign b_check_due     = b_check_macro | b_check_capture;
  end else begin : g_no_port_b
    assign drive.b_enable  = 1'b0;
    assign drive.b_write   = 1'b0;
    assign drive.b_read    = 1'b0;
    assign drive.b_address = '0;
    assign drive.b_data    = '0;
    assign b_mismatch      = 1'b0;
    assign b_check_due     = 1'b0;
  end

  // ------------------------------------------------------------------------
  // Sticky fail
  // ------------------------------------------------------------------------

  always_ff @(posedge collar_clock or negedge reset_n) begin
    if (!reset_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else if (a_mismatch || b_mismatch) begin
      fail <= 1'b1;
    end
  end

  // Read bits above the macro's width
  logic unused_read;

  assign unused_read = ^{read.a_data, read.b_data};

endmodule
