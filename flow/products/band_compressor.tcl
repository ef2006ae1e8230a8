# =============================================================================
# band_compressor.tcl : outline, macro rows, pins and grid of release 1.5
# =============================================================================

# These figures build the released layout of the block (Band compressor:
# block plan, sections 8 and 9). flow/settings.tcl reads them when PRODUCT
# is band_compressor or unset.

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set floorplan_utilization   0.52
set floorplan_placed_band   0.005
set floorplan_aspect        1.5

# Cells of 732,147 um2 after detailed placement and macros of 1,637,871 um2 need
# 4.558 mm2 at 52%, and the nearest 3:2 core is 5,446 sites by 461 rows.
set floorplan_core_size     {2614.08 1742.58}
set floorplan_core_margin   10.0
set floorplan_corridor      120.0
set floorplan_video_end     240.0

# -----------------------------------------------------------------------------
# Macro rows
# -----------------------------------------------------------------------------

# The channels and column gaps carry the history banks' traffic to the east
# region. Each TopMetal1 strap's vias to the rails take about a sixth of the
# channel's tracks where it crosses, so the channels are taller than their
# cells need.
set macro_channel           170.0
set macro_column_gap        80.0
set macro_edge              20.0

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# The pins are those of release 1.0 (flow/pins_frozen.tcl), whose layout had
# the die and core below. A pin keeps its distance from its own die edge,
# and along that edge its distance from the core edge that its group is
# anchored to (the first pattern that matches), so this product places
# every pin where the table has it.
set pin_frozen_die          {0.0 0.0 2634.24 1756.16}
set pin_frozen_core         {10.08 7.56 2624.16 1750.14}
set pin_anchors             {{cmp_* south} {vid_* west} {* north}}

# Cells that must land on free rows beside the pins that feed them (none
# named for this product, whose clock entry is frozen with its layout).
set pin_entry_cells         {}

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------

set grid_strap_pitch        180.0
set grid_strap_offset       60.0
set grid_corridor_offset    15.0
set grid_corridor_pitch     80.0
set grid_taps               5

# Rows cut beyond the halo (none here)
set grid_row_clearance      0.0

# -----------------------------------------------------------------------------
# Placement and clock lead
# -----------------------------------------------------------------------------

# The density is low so that the logic round the history channels spreads
# out and leaves room for the crossbar to the matchers.
set place_density           0.45

# Ceiling on the density of a region's rows at detailed placement (Band
# compressor: block plan, section 12.2): the block's own utilization.
set place_region_ceiling    0.52

# The placer's timing repairs stay in the netlist.
set place_keep_resize       default

# Power is weighed against area as the placer's default.
set place_power_weight      default

# Arrival of the SRAM clock pins against the registers, in ns (negative is
# earlier), or "library" for the balance on each macro's Liberty insertion
# delay of the earlier layouts. The 130 MHz grade needs a lead of at least
# 0.42 ns on the history banks' read paths (block plan, section 11.2), and
# the tree builds about 0.5 ns from an offset of -0.40 ns.
set clock_sram_offset       -0.40
