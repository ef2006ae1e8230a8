# =============================================================================
# band_compressor_compact.tcl : outline, macro rows, pins and grid of the
# compact derivative
# =============================================================================

# These figures build the compact derivative (Band compressor: block plan,
# section 12). flow/settings.tcl reads them when PRODUCT is
# band_compressor_compact.

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The cells and macros of release 1.5's final layout (2.441 mm2) at 65%
# need 3.755 mm2. No 3:2 core on the rows falls inside the outline window,
# so the core is 418 rows by 4,944 sites (3.7496 mm2) and the die carries
# the 3:2 ratio. The final utilization is judged against the window below.
# Placement runs about 1.6 points under the final figure, which the tree,
# hold and repair cells add.
set floorplan_utilization   0.65
set floorplan_placed_band   0.02
set floorplan_final_window  {0.64 0.66}
set floorplan_aspect        1.5
set floorplan_core_size     {2373.12 1580.04}
set floorplan_core_margin   10.0
set floorplan_corridor      120.0
set floorplan_video_end     240.0

# -----------------------------------------------------------------------------
# Macro rows
# -----------------------------------------------------------------------------

# The channels keep 1.5's height, since a narrower channel gives its area
# to the band and nothing to the cells. The column gaps are narrowed to
# what their north-south wires need: the hash-to-west gap and the
# west-to-east gap, which 1.5's routes crossed with at most 136 and 190
# wires on Metal2 and Metal4 beside the lowest banks, get 48 um (200
# tracks) and 56 um (232 tracks).
set macro_channel           170.0
set macro_column_gap        {48.0 56.0}
set macro_edge              20.0

# The FIFO faces the band with 164 um up to the lowest banks, the rest of
# the band's height after its own place on the south edge.
set macro_pin_room          160.0

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# The pins are those of release 1.0 (flow/pins_frozen.tcl), whose layout had
# the die and core below. A pin keeps its distance from its own die edge,
# and along that edge its distance from the core edge that its group is
# anchored to (the first pattern that matches). The history block hangs
# from the north edge and the FIFO sits on the south edge, so the clock,
# reset and pixel pins on the west edge and the test pins on the east edge
# keep their distance from the north edge (the clock at the lower channel,
# the pixel pins beside the band), the compressed stream keeps its distance
# from the south edge beside the FIFO, and the video pins keep theirs from
# the west edge within the corridor.
set pin_frozen_die          {0.0 0.0 2634.24 1756.16}
set pin_frozen_core         {10.08 7.56 2624.16 1750.14}
set pin_anchors             {{cmp_* south} {vid_* west} {* north}}

# Cells that must land on free rows beside the pins that feed them, and the
# distance from the pin to the cell, or to the centre of a group of cells,
# within which they are kept (block plan, section 12): the clock mux and the
# root gate across the corridor from clk, the skid buffer beside the pixel
# pins. The floorplan stage checks that rows run free east of the corridor
# at each pin's height for that distance, and the floorplan rules check the
# placed cells.
set pin_entry_cells         {{clk u_core_clock_mux.mux_cell 200.0} {clk u_root_gate.gate_cell 200.0} {pix_valid u_input_stage.skid_* 300.0}}

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------

set grid_strap_pitch        180.0
set grid_strap_offset       60.0
set grid_corridor_offset    15.0
set grid_corridor_pitch     80.0
set grid_taps               5

# With this core the upper channel's lowest row has its rail 0.43 um above
# the halo of the banks below, where the straps put no vias: on the first
# layout that rail drew the row's current from the channel's ends and
# dropped 1.33% at 1.25 times full load. Rows within 0.5 um of a halo are
# cut as well.
set grid_row_clearance      0.5

# -----------------------------------------------------------------------------
# Placement and clock lead
# -----------------------------------------------------------------------------

# The placer's target density is the local density ceiling of the plan
# (section 12): every bin is filled to at most this share of its rows.
set place_density           0.62

# Ceiling on the density of a region's rows at detailed placement (block
# plan, section 12.2): no region of cells is denser at placement than the
# block as a whole at the end (65% of the core, cells and macros). The
# placer's target of 62% leaves 3 points for the placement stage's repairs.
set place_region_ceiling    0.65

# The placer's timing repairs stay in the netlist. Without them (build B of
# the run record) placement put the paths 0.17 ns under the target at
# global route and overflowed three edges.
set place_keep_resize       default

# Placement and repair weigh power against area, with registers' clock
# pins priced by their clocks, so that placement lines registers up behind
# their clock gates. Without it the first layouts drew 42.52 and 43.12 mW
# (builds C and F of the run record); at a weight of 1 the clock wires were
# 10% shorter and the layout drew 42.16 mW (E), at 2 and 3 42.47 and
# 42.35 mW (G, H).
set place_power_weight      1

# Arrival of the SRAM clock pins against the registers, in ns (negative is
# earlier). At placement the worst history read path had +0.259 ns at
# 8.33 ns with ideal clocks, and at an offset of -0.25 ns the final read
# paths kept +0.535 ns. An offset of -0.10 ns leaves them above the goal of
# +0.30 ns and keeps the register tree shallower (0.08 mW less in the
# clock trees, build K of the run record). On the layout of release 1.7
# that offset drew 42.066 mW of sign-off power against the goal of 42.0 mW.
# With no lead at all the power fell to 41.51 mW, but history banks 4 and 6
# read at +0.318 and +0.296 ns, so only those two keep the lead of -0.10 ns.
set clock_sram_offset       0.00
set clock_history_offset    {0.00 0.00 0.00 0.00 -0.10 0.00 -0.10 0.00}

# -----------------------------------------------------------------------------
# Closure
# -----------------------------------------------------------------------------

# Sign-off read the unit-gate enable of the history capture registers
# 0.04 ns worse than the routed repair's extraction, and the first layout,
# repaired to 0.35 ns, ended at +0.276 ns against the goal of +0.30 ns.
set eco_setup_margin        0.45

# The derivative's hold goal is 0 in every mode, where 1.5 kept the fast
# corner's margin of the earlier layouts. With the routed and extracted
# repairs at 0.10 and 0.06 ns the hold cells drew 0.15 mW less and sign-off
# read +0.085 ns of hold (build N).
set route_hold_margin       0.10
set eco_hold_margin         0.06

# On the RTL of release 1.7 an early-register buffer of size 1 drove eight
# clock pins of link bank 1's capture registers at 158 ps at the typical
# corner, against sign-off's clock slew of 150 ps, so the routed repair
# sizes them up to 2.
set eco_trim_master         sg13g2_buf_2
