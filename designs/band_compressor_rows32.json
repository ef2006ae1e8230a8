{
  "top": "band_compressor",
  "files": [
    "rtl/band_compressor_pkg.sv", "rtl/sync_cell.sv", "rtl/reset_sync.sv", "rtl/clock_mux.sv",
    "rtl/clock_gate.sv", "rtl/lockup_latch.sv", "rtl/sram_2p_512x32.sv", "rtl/sram_2p_1024x32.sv",
    "rtl/sram_2p_512x16.sv", "rtl/sram_1p_512x32.sv", "rtl/sram_2p_256x32.sv", "rtl/input_stage.sv",
    "rtl/code_table.sv", "rtl/config_registers.sv", "rtl/hash_index.sv", "rtl/candidate_generator.sv",
    "rtl/history_memory.sv", "rtl/matcher.sv", "rtl/match_selector.sv", "rtl/token_queue.sv",
    "rtl/prefix_coder.sv", "rtl/bit_packer.sv", "rtl/output_fifo.sv", "rtl/power_control.sv",
    "rtl/bist_collar.sv", "rtl/memory_bist.sv", "rtl/jtag_tap.sv", "rtl/video_pipe.sv",
    "rtl/scan_access.sv", "rtl/band_compressor.sv"
  ],
  "inc": [],
  "defines": {"BAND_HISTORY_ROWS": 32},
  "clocks": [
    {"port": "clk",     "period_ns": 8.33, "target_ns": 8.33},
    {"port": "vid_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "tck",     "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "vid_rst_n", "active": "low", "sync": false},
    {"port": "trst_n",    "active": "low", "sync": false}
  ],
  "bench": {
    "top": "band_compressor_rows32_tb",
    "files": ["tb/kit_cells.sv", "tb/band_compressor_rows32_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload", "+test=screen", "+test=white", "+test=idle", "+test=config",
      "+test=stalls", "+test=reset_core", "+test=reset_video", "+test=reset_tap", "+test=bist",
      "+test=tap", "+test=video"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/band_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": ["constraints/band_compressor.sdc"]
  },
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
