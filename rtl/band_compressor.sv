// ============================================================================
// band_compressor.sv : halftone band compressor top level
// ============================================================================

module band_compressor
  import band_compressor_pkg::*;
#(
  parameter int CODE_SYMBOLS = 32
) (
  // Core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // Pixel stream
  input  logic [31:0]  pix_data,
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic         pix_config,
  input  logic         pix_band_start,
  input  logic         pix_row_end,
  input  logic         pix_plane_end,

  // Compressed stream
  output logic [31:0]  cmp_tdata,
  output logic         cmp_tvalid,
  input  logic         cmp_tready,
  output logic         cmp_tlast,

  // Video bus
  input  logic         vid_clk,
  input  logic         vid_rst_n,
  input  logic [127:0] vid_in_data,
  input  logic [7:0]   vid_in_side,
  output logic [127:0] vid_out_data,
  output logic [7:0]   vid_out_side,

  // TAP
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // Scan
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic free_clock;
  logic clock;
  logic reset_n;
  logic video_clock;
  logic video_reset_n;
  logic tap_reset_n;
  logic root_enable;

  clock_mux u_core_clock_mux (
    .functional_clock (clk),
    .test_clock       (tck),
    .test_mode        (test_mode),
    .clock            (free_clock)
  );

  reset_sync u_core_reset_sync (
    .clock      (free_clock),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset_n    (reset_n)
  );

  clock_gate u_root_gate (
    .clock       (free_clock),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clock (clock)
  );

  clock_mux u_video_clock_mux (
    .functional_clock (vid_clk),
    .test_clock       (tck),
    .test_mode        (test_mode),
    .clock            (video_clock)
  );

  reset_sync u_video_reset_sync (
    .clock      (video_clock),
    .reset_in_n (vid_rst_n),
    .test_mode  (test_mode),
    .reset_n    (video_reset_n)
  );

  reset_sync u_tap_reset_sync (
    .clock      (tck),
    .reset_in_n (trst_n),
    .test_mode  (test_mode),
    .reset_n    (tap_reset_n)
  );

  // ==========================================================================
  // Internal signals
  // ==========================================================================

  // Configuration
  logic [8:0]                           cfg_width;
  logic [SLOT_BITS-1:0]                 cfg_period;
  logic [8:0]                           cfg_shift0;
  logic [8:0]                           cfg_shift1;
  logic                                 config_write;
  logic [31:0]                          config_word;
  logic                                 width_changed;
  logic                                 config_error;
  logic [$clog2(CODE_SYMBOLS)-1:0]      length_symbol;
  logic [20:0]                          length_entry;
  logic [$clog2(CODE_SYMBOLS)-1:0]      offset_symbol;
  logic [20:0]                          offset_entry;

  // Slot bus
  logic                                 slot_valid;
  logic                                 slot_marker;
  logic [31:0]                          slot_data;
  logic                                 slot_run;
  logic                                 slot_color;
  logic [6:0]                           slot_row;
  logic [7:0]                           slot_column;
  logic                                 slot_row_end;
  logic                                 slot_plane_start;
  logic [HISTORY_ROWS-1:0]              slot_row_valid;

  // Hits
  logic                                 hit1_valid;
  logic                                 hit1_far;
  logic [7:0]                           hit1_column;
  logic                                 hit2_valid;
  logic                                 hit2_far;
  logic [7:0]                           hit2_column;

  // History requests and read words
  logic [3:0]                           request_valid;
  logic [3:0][2:0]                      request_bank;
  logic [3:0][HISTORY_ADDRESS_BITS-1:0] request_address;
  logic [3:0][1:0]                      request_class;
  logic                                 write_valid;
  logic [2:0]                           write_bank;
  logic [HISTORY_ADDRESS_BITS-1:0]      write_address;
  logic [31:0]                          write_data;
  logic [3:0][31:0]                     read_data;
  logic [3:0]                           read_granted;

  // Windows
  logic                                 window_valid;
  logic [31:0]                          window_word;
  logic [3:0]                           window_loaded;
  logic [3:0]                           window_row_ok;
  logic [3:0][4:0]                      window_shift;
  logic [3:0]                           window_read_white;
  logic [3:0]                           window_trail_white;
  logic [3:0]                           window_trail_carry;

  // Words and matches
  logic                                 word_valid;
  logic                                 word_marker;
  logic [31:0]                          word_data;
  logic                                 word_run;
  logic                                 word_color;
  logic                                 word_row_end;
  logic [3:0]                           stream_reloaded;
  logic [3:0][SLOT_BITS-1:0]            stream_distance;
  logic [3:0][13:0]                     stream_shift;
  logic [3:0]                           match;
  logic [3:0]                           match_result;

  // Tokens
  logic [1:0]                           token_valid;
  logic [1:0][2:0]                      token_kind;
  logic [1:0][31:0]                     token_payload;
  logic                                 queue_valid;
  logic [2:0]                           queue_kind;
  logic [31:0]                          queue_payload;
  logic                                 queue_read;
  logic [5:0]                           queue_free;

  // Codes and packed words
  logic                                 code_valid;
  logic [55:0]                          code_bits;
  logic [5:0]                           code_length;
  logic                                 code_last;
  logic                                 code_ready;
  logic                                 packed_valid;
  logic [31:0]                          packed_data;
  logic                                 packed_last;
  logic                                 packed_ready;

  // Control
  logic                                 heads_clearing;
  logic                                 plane_open;
  logic                                 drain_done;
  logic [5:0]                           status_flags;

  // Activity
  logic                                 input_active;
  logic                                 config_active;
  logic                                 hash_active;
  logic                                 candidate_active;
  logic                                 history_active;
  logic [3:0]                           matcher_active;
  logic                                 selector_active;
  logic                                 queue_active;
  logic                                 coder_active;
  logic                                 packer_active;
  logic                                 output_active;

  // BIST
  logic                                 bist_request;
  logic                                 bist_idle;
  logic                                 bist_pending;
  logic                                 bist_active;
  logic                                 bist_hold;
  logic                                 bist_flush;
  logic                                 bist_done;
  logic                                 bist_fail;
  logic [MACRO_COUNT-1:0]               bist_macro_fail;
  bist_drive_t [MACRO_COUNT-1:0]        bist_drive;
  macro_read_t [MACRO_COUNT-1:0]        macro_read;

  // ==========================================================================
  // Input and configuration
  // ==========================================================================

  input_stage u_input_stage (
    .free_clock       (free_clock),
    .clock            (clock),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .pix_data         (pix_data),
    .pix_valid        (pix_valid),
    .pix_ready        (pix_ready),
    .pix_config       (pix_config),
    .pix_band_start   (pix_band_start),
    .pix_row_end      (pix_row_end),
    .pix_plane_end    (pix_plane_end),
    .cfg_width        (cfg_width),
    .config_write     (config_write),
    .config_word      (config_word),
    .width_changed    (width_changed),
    .config_error     (config_error),
    .heads_clearing   (heads_clearing),
    .bist_hold        (bist_hold),
    .bist_flush       (bist_flush),
    .drain_done       (drain_done),
    .queue_free       (queue_free),
    .plane_open       (plane_open),
    .status_flags     (status_flags),
    .active           (input_active),
    .slot_valid       (slot_valid),
    .slot_marker      (slot_marker),
    .slot_data        (slot_data),
    .slot_run         (slot_run),
    .slot_color       (slot_color),
    .slot_row         (slot_row),
    .slot_column      (slot_column),
    .slot_row_end     (slot_row_end),
    .slot_plane_start (slot_plane_start),
    .slot_row_valid   (slot_row_valid)
  );

  config_registers #(
    .CODE_SYMBOLS (CODE_SYMBOLS)
  ) u_config_registers (
    .clock         (clock),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .config_write  (config_write),
    .config_word   (config_word),
    .cfg_width     (cfg_width),
    .cfg_period    (cfg_period),
    .cfg_shift0    (cfg_shift0),
    .cfg_shift1    (cfg_shift1),
    .width_changed (width_changed),
    .config_error  (config_error),
    .length_symbol (length_symbol),
    .length_entry  (length_entry),
    .offset_symbol (offset_symbol),
    .offset_entry  (offset_entry),
    .active        (config_active)
  );

  // ==========================================================================
  // Hash index and candidates
  // ==========================================================================

  hash_index u_hash_index (
    .clock          (clock),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .slot_valid     (slot_valid),
    .slot_marker    (slot_marker),
    .slot_data      (slot_data),
    .slot_run       (slot_run),
    .slot_row       (slot_row),
    .slot_column    (slot_column),
    .hit1_valid     (hit1_valid),
    .hit1_far       (hit1_far),
    .hit1_column    (hit1_column),
    .hit2_valid     (hit2_valid),
    .hit2_far       (hit2_far),
    .hit2_column    (hit2_column),
    .bist_hold      (bist_hold),
    .bist_flush     (bist_flush),
    .heads_clearing (heads_clearing),
    .active         (hash_active),
    .head_bist      (bist_drive[9:8]),
    .link_bist      (bist_drive[11:10]),
    .head_read      (macro_read[9:8]),
    .link_read      (macro_read[11:10])
  );

  candidate_generator u_candidate_generator (
    .clock              (clock),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .cfg_width          (cfg_width),
    .cfg_period         (cfg_period),
    .cfg_shift0         (cfg_shift0),
    .cfg_shift1         (cfg_shift1),
    .slot_valid         (slot_valid),
    .slot_marker        (slot_marker),
    .slot_data          (slot_data),
    .slot_run           (slot_run),
    .slot_color         (slot_color),
    .slot_row           (slot_row),
    .slot_column        (slot_column),
    .slot_row_end       (slot_row_end),
    .slot_plane_start   (slot_plane_start),
    .slot_row_valid     (slot_row_valid),
    .hit1_valid         (hit1_valid),
    .hit1_far           (hit1_far),
    .hit1_column        (hit1_column),
    .hit2_valid         (hit2_valid),
    .hit2_far           (hit2_far),
    .hit2_column        (hit2_column),
    .match_result       (match_result),
    .request_valid      (request_valid),
    .request_bank       (request_bank),
    .request_address    (request_address),
    .request_class      (request_class),
    .write_valid        (write_valid),
    .write_bank         (write_bank),
    .write_address      (write_address),
    .write_data         (write_data),
    .window_valid       (window_valid),
    .window_word        (window_word),
    .window_loaded      (window_loaded),
    .window_row_ok      (window_row_ok),
    .window_shift       (window_shift),
    .window_read_white  (window_read_white),
    .window_trail_white (window_trail_white),
    .window_trail_carry (window_trail_carry),
    .word_valid         (word_valid),
    .word_marker        (word_marker),
    .word_data          (word_data),
    .word_run           (word_run),
    .word_color         (word_color),
    .word_row_end       (word_row_end),
    .stream_reloaded    (stream_reloaded),
    .stream_distance    (stream_distance),
    .stream_shift       (stream_shift),
    .active             (candidate_active)
  );

  // ==========================================================================
  // History and matching
  // ==========================================================================

  bist_drive_t history_bist [8];
  macro_read_t history_read [8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_history_bist
    assign history_bist[bank] = bist_drive[bank];
    assign macro_read[bank]   = history_read[bank];
  end

  history_memory u_history_memory (
    .clock           (clock),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .bist_hold       (bist_hold),
    .request_valid   (request_valid),
    .request_bank    (request_bank),
    .request_address (request_address),
    .request_class   (request_class),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_address   (write_address),
    .write_data      (write_data),
    .read_data       (read_data),
    .read_granted    (read_granted),
    .history_bist    (history_bist),
    .history_read    (history_read),
    .active          (history_active)
  );

  for (genvar stream = 0; stream < 4; stream++) begin : g_matcher
    matcher u_matcher (
      .clock              (clock),
      .reset_n            (reset_n),
      .scan_en            (scan_en),
      .window_valid       (window_valid),
      .window_word        (window_word),
      .window_loaded      (window_loaded[stream]),
      .window_row_ok      (window_row_ok[stream]),
      .window_shift       (window_shift[stream]),
      .window_read_white  (window_read_white[stream]),
      .window_trail_white (window_trail_white[stream]),
      .window_trail_carry (window_trail_carry[stream]),
      .read_data          (read_data[stream]),
      .read_granted       (read_granted[stream]),
      .match              (match[stream]),
      .active             (matcher_active[stream])
    );
  end

  match_selector u_match_selector (
    .clock           (clock),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .word_valid      (word_valid),
    .word_marker     (word_marker),
    .word_data       (word_data),
    .word_run        (word_run),
    .word_color      (word_color),
    .word_row_end    (word_row_end),
    .stream_reloaded (stream_reloaded),
    .stream_distance (stream_distance),
    .stream_shift    (stream_shift),
    .match           (match),
    .match_result    (match_result),
    .token_valid     (token_valid),
    .token_kind      (token_kind),
    .token_payload   (token_payload),
    .active          (selector_active)
  );

  // ==========================================================================
  // Coding and output
  // ==========================================================================

  token_queue u_token_queue (
    .clock         (clock),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .token_valid   (token_valid),
    .token_kind    (token_kind),
    .token_payload (token_payload),
    .queue_valid   (queue_valid),
    .queue_kind    (queue_kind),
    .queue_payload (queue_payload),
    .queue_read    (queue_read),
    .queue_free    (queue_free),
    .active        (queue_active)
  );

  prefix_coder #(
    .CODE_SYMBOLS (CODE_SYMBOLS)
  ) u_prefix_coder (
    .clock         (clock),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .queue_valid   (queue_valid),
    .queue_kind    (queue_kind),
    .queue_payload (queue_payload),
    .queue_read    (queue_read),
    .cfg_period    (cfg_period),
    .cfg_shift0    (cfg_shift0),
    .cfg_shift1    (cfg_shift1),
    .length_symbol (length_symbol),
    .length_entry  (length_entry),
    .offset_symbol (offset_symbol),
    .offset_entry  (offset_entry),
    .code_valid    (code_valid),
    .code_bits     (code_bits),
    .code_length   (code_length),
    .code_last     (code_last),
    .code_ready    (code_ready),
    .active        (coder_active)
  );

  bit_packer u_bit_packer (
    .clock        (clock),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .code_valid   (code_valid),
    .code_bits    (code_bits),
    .code_length  (code_length),
    .code_last    (code_last),
    .code_ready   (code_ready),
    .word_valid   (packed_valid),
    .word_data    (packed_data),
    .word_last    (packed_last),
    .word_ready   (packed_ready),
    .queue_active (queue_active),
    .coder_active (coder_active),
    .drain_done   (drain_done),
    .active       (packer_active)
  );

  output_fifo u_output_fifo (
    .clock      (clock),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .word_valid (packed_valid),
    .word_data  (packed_data),
    .word_last  (packed_last),
    .word_ready (packed_ready),
    .cmp_tvalid (cmp_tvalid),
    .cmp_tdata  (cmp_tdata),
    .cmp_tlast  (cmp_tlast),
    .cmp_tready (cmp_tready),
    .bist_hold  (bist_hold),
    .bist_flush (bist_flush),
    .active     (output_active),
    .fifo_bist  (bist_drive[12]),
    .fifo_read  (macro_read[12])
  );

  // ==========================================================================
  // Power, BIST and TAP
  // ==========================================================================

  power_control #(
    .UNIT_COUNT (14)
  ) u_power_control (
    .free_clock     (free_clock),
    .reset_n        (reset_n),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .unit_active    ({input_active,
                      config_active,
                      hash_active,
                      candidate_active,
                      history_active,
                      matcher_active,
                      selector_active,
                      queue_active,
                      coder_active,
                      packer_active,
                      output_active}),
    .heads_clearing (heads_clearing),
    .bist_pending   (bist_pending),
    .bist_active    (bist_active),
    .plane_open     (plane_open),
    .drain_done     (drain_done),
    .root_enable    (root_enable),
    .bist_idle      (bist_idle)
  );

  memory_bist u_memory_bist (
    .clock           (clock),
    .free_clock      (free_clock),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .bist_request    (bist_request),
    .bist_idle       (bist_idle),
    .bist_pending    (bist_pending),
    .bist_active     (bist_active),
    .bist_hold       (bist_hold),
    .bist_flush      (bist_flush),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_macro_fail (bist_macro_fail),
    .bist_drive      (bist_drive),
    .macro_read      (macro_read)
  );

  jtag_tap #(
    .IDCODE_VALUE (IDCODE_VALUE)
  ) u_jtag_tap (
    .tck             (tck),
    .reset_n         (tap_reset_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .bist_request    (bist_request),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_macro_fail (bist_macro_fail),
    .status_flags    (status_flags)
  );

  // ==========================================================================
  // Video pipe and scan
  // ==========================================================================

  video_pipe u_video_pipe (
    .clock    (video_clock),
    .reset_n  (video_reset_n),
    .in_data  (vid_in_data),
    .in_side  (vid_in_side),
    .out_data (vid_out_data),
    .out_side (vid_out_side)
  );

  scan_access u_scan_access (
    .tck      (tck),
    .reset_n  (tap_reset_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
