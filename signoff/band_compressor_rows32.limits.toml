# =============================================================================
# band_compressor_rows32.limits.toml : limits of the long-screen derivative
# =============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 60000                  # twice the planned 30,000 cells, as a ceiling

[limits]
ir_drop_pct = 1.6              # 2% of 1.2 V at 1.25 times full-load power

[routing]
top_layer        = "Metal5"    # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the chip

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

[[timing.clock]]
name      = ["clk"]
modes     = ["func", "bist"]
period_ns = 8.33

[[timing.clock]]
name      = ["vid_clk"]
modes     = ["func", "bist"]
period_ns = 10.0

[[timing.clock]]
name      = ["tck"]
modes     = ["func", "shift", "bist"]
period_ns = 40.0

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.05, 0.25]  # hold, setup

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Pixel stream from the adjacent screening unit, both directions
[[timing.port]]
name      = ["pix_*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]

# Compressed stream to and from the band DMA across the die
[[timing.port]]
name      = ["cmp_*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]

# Video bus pass-through
[[timing.port]]
name     = ["vid_in_*"]
modes    = ["func", "bist"]
input_ns = [0.0, 4.5]

[[timing.port]]
name      = ["vid_out_*"]
modes     = ["func", "bist"]
output_ns = [0.0, 5.0]

# TAP
[[timing.port]]
name      = ["tms", "tdi", "tdo"]
modes     = ["func", "shift", "bist"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Scan chains
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drivers and loads of every port
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

[[goal]]
figure = "bench_input_words_per_cycle"   # halftone workload, FIGURE input_words_per_cycle
min    = 0.75

# Outline of the long-screen derivative. The core holds its cells and its
# macros (eight 1024x32 history banks, 2.546 mm2 in all) at 52% utilization,
# and the die around it is a 3:2 rectangle, long side east-west.
[[goal]]
figure = "core_area_um2"
min    = 6250000
max    = 6370000

[[goal]]
figure = "die_area_um2"
min    = 6320000
max    = 6470000

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.4995
max    = 1.5005
