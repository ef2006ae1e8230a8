// ============================================================================
// files.f : RTL sources in compile order
// ============================================================================

rtl/band_compressor_pkg.sv
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/clock_mux.sv
rtl/clock_gate.sv
rtl/lockup_latch.sv
rtl/sram_2p_512x32.sv
rtl/sram_2p_1024x32.sv
rtl/sram_2p_512x16.sv
rtl/sram_1p_512x32.sv
rtl/sram_2p_256x32.sv
rtl/input_stage.sv
rtl/code_table.sv
rtl/config_registers.sv
rtl/hash_index.sv
rtl/candidate_generator.sv
rtl/history_memory.sv
rtl/matcher.sv
rtl/match_selector.sv
rtl/token_queue.sv
rtl/prefix_coder.sv
rtl/bit_packer.sv
rtl/output_fifo.sv
rtl/power_control.sv
rtl/bist_collar.sv
rtl/memory_bist.sv
rtl/jtag_tap.sv
rtl/video_pipe.sv
rtl/scan_access.sv
rtl/band_compressor.sv
