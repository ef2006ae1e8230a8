// ============================================================================
// memory_bist.sv : March C- controller for all macros
// ============================================================================

module memory_bist
  import band_compressor_pkg::bist_drive_t;
  import band_compressor_pkg::macro_read_t;
  import band_compressor_pkg::MACRO_COUNT;
  import band_compressor_pkg::HISTORY_ADDRESS_BITS;
  import band_compressor_pkg::BIST_ADDRESS_BITS;
(
  input  logic                                clock,
  input  logic                                free_clock,
  input  logic                                reset_n,
  input  logic                                scan_en,

  // Request from the TAP and idle condition of the core
  input  logic                                bist_request,
  input  logic                                bist_idle,
  output logic                                bist_pending,
  output logic                                bist_active,

  // Core control
  output logic                                bist_hold,
  output logic                                bist_flush,

  // Result
  output logic                                bist_done,
  output logic                                bist_fail,
  output logic [MACRO_COUNT-1:0]              bist_macro_fail,

  // Macro BIST pins
  output bist_drive_t [MACRO_COUNT-1:0]       bist_drive,
  input  macro_read_t [MACRO_COUNT-1:0]       macro_read
);

  // ------------------------------------------------------------------------
  // Request on the ungated clock
  // ------------------------------------------------------------------------

  logic request_sync;
  logic armed;
  logic take;
  logic settle_first;
  logic abort;

  // The synchronizer resets high, so that a request still held by the TAP
  // across a core reset is not mistaken for one seen low.
  sync_cell #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clock    (free_clock),
    .reset_n  (reset_n),
    .data_in  (bist_request),
    .data_out (request_sync)
  );

  // A run uses up the low in its first settle cycle, after the take, because
  // the take's edge can be gated off on the sequence clock while this clock
  // runs. A low seen at any later point arms the next run, and an abandoned
  // run gives its low back.
  always_ff @(posedge free_clock or negedge reset_n) begin
    if (!reset_n) begin
      armed <= 1'b0;
    end else if (!request_sync || abort) begin
      armed <= 1'b1;
    end else if (settle_first) begin
      armed <= 1'b0;
    end
  end

  assign bist_pending = request_sync && armed;

  // ------------------------------------------------------------------------
  // Run sequence
  // ------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    MARCH,
    DRAIN,
    LEAVE,
    FLUSH,
    CLOSE
  } bist_state_t;

  // Hold cycles ahead of the BIST enable, then the pipeline depth from the
  // command register to the fail flags, then hold cycles after the enable.
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;
  localparam logic [2:0] DRAIN_CYCLES  = 3'd6;
  localparam logic [2:0] LEAVE_CYCLES  = 3'd3;

  bist_state_t state;
  logic [2:0]  wait_count;
  logic        march_last;

  // Sequence clock
  logic sequence_enable;
  logic sequence_clock;

  assign sequence_enable = bist_pending | bist_active;

  clock_gate sequence_load_gate (
    .clock       (clock),
    .enable      (sequence_enable),
    .test_enable (scan_en),
    .gated_clock (sequence_clock)
  );

  always_ff @(posedge sequence_clock or negedge reset_n) begin
    if (!reset_n) begin
      state      <= IDLE;
      wait_count <= '0;
    end else begin
      unique case (state)
        IDLE: begin
          if (take) begin
            state      <= SETTLE;
            wait_count <= '0;
          end
        end
        SETTLE: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == SETTLE_CYCLES - 3'd1) begin
            state <= bist_idle ? MARCH : IDLE;
          end
        end
        MARCH: begin
          wait_count <= '0;
          if (march_last) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == DRAIN_CYCLES - 3'd1) begin
            state      <= LEAVE;
            wait_count <= '0;
          end
        end
        LEAVE: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == LEAVE_CYCLES - 3'd1) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          state <= CLOSE;
        end
        CLOSE: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  logic settle_last;
  logic start;
  logic finish;

  assign take         = (state == IDLE) && bist_pending && bist_idle;
  assign settle_first = (state == SETTLE) && (wait_count == 3'd0);
  assign settle_last  = (state == SETTLE) && (wait_count == SETTLE_CYCLES - 3'd1);
  assign start        = settle_last && bist_idle;
  assign abort        = settle_last && !bist_idle;
  assign finish       = (state == CLOSE);

  assign bist_active = (state != IDLE);

  // ------------------------------------------------------------------------
  // Controller clock
  // ------------------------------------------------------------------------

  logic control_clock;

  clock_gate control_gate (
    .clock       (clock),
    .enable      (bist_active),
    .test_enable (scan_en),
    .gated_clock (control_clock)
  );

  // ------------------------------------------------------------------------
  // Core control
  // ------------------------------------------------------------------------

  // Hold from the first settle cycle to the close cycle
  always_ff @(posedge sequence_clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_hold <= 1'b0;
    end else if (take) begin
      bist_hold <= 1'b1;
    end else if (abort || finish) begin
      bist_hold <= 1'b0;
    end
  end

  always_ff @(posedge control_clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_flush <= 1'b0;
    end else begin
      bist_flush <= (state == LEAVE) && (wait_count == LEAVE_CYCLES - 3'd1);
    end
  end

  // ------------------------------------------------------------------------
  // March C- sequence
  // ------------------------------------------------------------------------

  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0.
  // Port A of every macro is tested first, then port B of the two-port ones.
  localparam logic [BIST_ADDRESS_BITS-1:0] LAST_ADDRESS = '1;

  logic                         port;
  logic [2:0]                   element;
  logic                         second;
  logic [BIST_ADDRESS_BITS-1:0] address;
  logic                         descending;
  logic                         read_step;
  logic                         element_last_step;
  logic                         address_last;

  assign descending        = (element >= 3'd3);
  assign read_step         = (element == 3'd5) || (element != 3'd0 && !second);
  assign element_last_step = (element == 3'd0) || (element == 3'd5) || second;
  assign address_last      = descending ? (address == '0) : (address == LAST_ADDRESS);
  assign march_last        = port && (element == 3'd5) && address_last;

  always_ff @(posedge control_clock or negedge reset_n) begin
    if (!reset_n) begin
      port    <= 1'b0;
      element <= '0;
      second  <= 1'b0;
      address <= '0;
    end else if (start) begin
      port    <= 1'b0;
      element <= '0;
      second  <= 1'b0;
      address <= '0;
    end else if (state == MARCH) begin
      if (!element_last_step) begin
        second <= 1'b1;
      end else if (!address_last) begin
        second  <= 1'b0;
        address <= descending ? address - 1'b1 : address + 1'b1;
      end else if (element != 3'd5) begin
        second  <= 1'b0;
        element <= element + 3'd1;
        address <= (element >= 3'd2) ? LAST_ADDRESS : '0;
      end else begin
        second  <= 1'b0;
        port    <= 1'b1;
        element <= '0;
        address <= '0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Command registers
  // ------------------------------------------------------------------------

  logic                         command_enable;
  logic                         command_valid;
  logic                         command_port;
  logic                         command_write;
  logic [BIST_ADDRESS_BITS-1:0] command_address;
  logic                         command_data;
  logic                         command_expect;
  logic                         clear;

  always_ff @(posedge control_clock or negedge reset_n) begin
    if (!reset_n) begin
      command_enable <= 1'b0;
      command_valid  <= 1'b0;
      clear          <= 1'b0;
    end else begin
      command_enable <= start || state == MARCH || state == DRAIN;
      command_valid  <= (state == MARCH);
      clear          <= start;
    end
  end

  always_ff @(posedge control_clock) begin
    if (state == MARCH) begin
      command_port    <= port;
      command_write   <= !read_step;
      command_address <= address;
      command_data    <= (element == 3'd1) || (element == 3'd3);
      command_expect  <= (element == 3'd2) || (element == 3'd4);
    end
  end

  // ------------------------------------------------------------------------
  // Collars
  // ------------------------------------------------------------------------

  logic [MACRO_COUNT-1:0] collar_fail;

  for (genvar macro = 0; macro < MACRO_COUNT; macro++) begin : g_collar
    // History banks 0 to 7, heads 8 and 9, links 10 and 11, FIFO 12
    localparam int  ADDRESS_WIDTH = (macro < 8) ? HISTORY_ADDRESS_BITS : (macro == 12) ? 8 : 9;
    localparam int  DATA_WIDTH    = (macro == 8 || macro == 9) ? 16 : 32;
    localparam bit  TWO_PORT      = (macro != 10 && macro != 11);

    bist_collar #(
      .ADDRESS_WIDTH (ADDRESS_WIDTH),
      .DATA_WIDTH    (DATA_WIDTH),
      .TWO_PORT      (TWO_PORT)
    ) u_collar (
      .clock           (clock),
      .reset_n         (reset_n),
      .scan_en         (scan_en),
      .active          (bist_active),
      .clear           (clear),
      .command_enable  (command_enable),
      .command_valid   (command_valid),
      .command_port    (command_port),
      .command_write   (command_write),
      .command_address (command_address),
      .command_data    (command_data),
      .command_expect  (command_expect),
      .drive           (bist_drive[macro]),
      .read            (macro_read[macro]),
      .fail            (collar_fail[macro])
    );
  end

  // ------------------------------------------------------------------------
  // Result
  // ------------------------------------------------------------------------

  assign bist_macro_fail = collar_fail;

  // The last compare lands early in the drain, so fail settles at least
  // five cycles before done rises.
  always_ff @(posedge control_clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= |collar_fail;
    end
  end

  always_ff @(posedge sequence_clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_done <= 1'b0;
    end else if (start) begin
      bist_done <= 1'b0;
    end else if (finish) begin
      bist_done <= 1'b1;
    end
  end

endmodule
