# =============================================================================
# band_compressor_130.limits.toml : limits of the 130 MHz speed grade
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

# Core clock of the 130 MHz grade (7.69 ns), in memory BIST too
[[timing.clock]]
name      = ["clk"]
modes     = ["func", "bist"]
period_ns = 7.69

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

# Outline frozen at RTL freeze. The core holds the cells and macros at 52%
# utilization (2,614.08 x 1,742.58 um), and the die around it is a 3:2
# rectangle, long side east-west.
[[goal]]
figure = "core_area_um2"
min    = 4550000
max    = 4560000

[[goal]]
figure = "die_area_um2"
min    = 4600000
max    = 4660000

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.4995
max    = 1.5005
