# =============================================================================
# band_compressor_rows32.tcl : outline, macros, pins and grid of rows32
# =============================================================================

# These figures build the long-screen derivative (Band compressor: block
# plan, section 13). flow/settings.tcl reads them when PRODUCT is
# band_compressor_rows32.

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Cells of about 0.752 mm2 and macros of 2.546 mm2 at 52% need 6.35 mm2.
# The core is 544 rows by 6,432 sites (6.3486 mm2), so the die of
# 3,107.52 um by 2,071.68 um keeps at least half the core margin north and
# south. The size below rounds up to those sites and rows. The floorplan
# rules hold the utilization at placement, spare cells apart, within half a
# point of 52%.
set floorplan_utilization   0.52
set floorplan_placed_band   0.005
set floorplan_aspect        1.5
set floorplan_core_size     {3087.3 2056.3}
set floorplan_core_margin   10.0
set floorplan_corridor      120.0
set floorplan_video_end     240.0

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The history banks are the 1024x32 macro. Its rows are 385 um high, so the
# history block (1,921 um with its halos) hangs from the north edge and
# leaves 115 um below it. The FIFO therefore stands on the south edge at the
# east end of the east region, beside the compressed-stream pins. The gap
# between the hash column and the west column carries the bank select from
# the region between the hash pairs to both channels. Its Metal2 overflowed
# at global route beside hash_link[0] at 80 um (build A of the run record)
# and by one track beside hash_head[1] at 100 um (build B), so it is 120 um
# wide. The gap between the history columns is 100 um, so that the east
# column's edge lies 18 um east of the VDD strap at 2,140 um: at 80 um the
# strap ran along the edge, across both channel mouths where the crossbar
# leaves the channels, and its vias to the rails took the last horizontal
# track there (one track over at global route on builds D and H).
set macro_history           RM_IHPSG13_2P_1024x32_c2_bm_bist
set macro_channel           180.0

# The global router's gcell. The lower channel's pin edges lay 3.8 um into
# their gcell rows, and the route overflowed by one track on bank 5's pin
# row and at its east corner, so that channel widens to 185.6 um to put
# both edges 0.8 um into a row.
set macro_gcell_pitch       7.2
set macro_column_gap        {120.0 100.0}
set macro_edge              20.0
set macro_fifo_anchor       core_east

# The candidate generator's request registers stand in the free rows of the
# hash column between the two hash pairs, midway between the channels, so
# that the request paths to both channels are of equal length. The history
# memory's load gates and the bank select's gates that they reach join
# them, up to the gates that drive the macro pins. Left to the placer, the
# bank select stood at the lower channel's west end, and the request path
# to bank 1 crossed between the region and the channel six times (-0.47 ns
# at placement with ideal clocks, +0.97 ns with the bank select held). The
# other registers on the ungated clock (the core reset synchronizer, the
# BIST request synchronizer and the power control) stand there too, beside
# the root gate, so that the branch that runs at idle stays short: on build
# G they lay 1.7 mm away in the lower channel.
set macro_request_cells     {u_candidate_generator.request_* u_history_memory.capture_load_gate.* u_history_memory.grant_load_gate.* u_history_memory.bank_load_gate.* u_core_reset_sync.* u_memory_bist.u_request_sync.* u_memory_bist.armed* u_power_control.*}
set macro_request_cone      u_history_memory

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# The pins are those of release 1.0 (flow/pins_frozen.tcl). A pin keeps its
# distance from its own die edge, and along that edge its distance from the
# core edge that its group is anchored to, moved by the group's offset. The
# clock and reset keep their distance from the north edge and enter between
# the hash pairs. The pixel pins keep theirs from the south edge, 180 um
# lower, beside the input stage below the hash column. The compressed stream
# keeps its distance from the south edge beside the FIFO, and the video pins
# theirs from the west edge within the corridor.
set pin_frozen_die          {0.0 0.0 2634.24 1756.16}
set pin_frozen_core         {10.08 7.56 2624.16 1750.14}
set pin_anchors             {{cmp_* south} {vid_* west} {pix_* south -180.0} {* north}}

# Cells that must land beside the pins that feed them, and the distance
# from the pin to the cell, or to the centre of a group of cells, within
# which they are kept: the clock mux and the root gate across the corridor
# from clk, the skid buffer beside the pixel pins, and the TAP beside the
# test pins.
set pin_entry_cells         {{clk u_core_clock_mux.mux_cell 200.0} {clk u_root_gate.gate_cell 200.0} {pix_valid u_input_stage.skid_* 300.0} {tck u_jtag_tap.* 300.0}}

# The TAP is held to the rows within this distance of the core's east edge,
# over the height of the test pins and as far again above and below them.
set pin_tap_cells           {u_jtag_tap.*}
set pin_tap_reach           200.0

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------

# The pitch of release 1.5 gives about 1.08 times its drop (0.567% at 1.25
# times full load), because the core is 39% larger and draws about 12% more
# power through the same ten taps of each rail.
set grid_strap_pitch        180.0
set grid_strap_offset       60.0
set grid_corridor_offset    15.0
set grid_corridor_pitch     80.0
set grid_taps               5
set grid_row_clearance      0.5

# -----------------------------------------------------------------------------
# Spares
# -----------------------------------------------------------------------------

# The spare groups are placed for every core register within 240 um, since
# the core's registers spread over 39% more area than in 1.5 and a reach of
# 200 um needed 43 to 45 groups, above the 39 that 2% of the cells allows;
# at 230 um one placement needed 40 (build I).
set spare_reach             240.0

# -----------------------------------------------------------------------------
# Placement and clock lead
# -----------------------------------------------------------------------------

# The free area is about 3.0 mm2 for 0.75 mm2 of cells, so the placer's
# target is that of release 1.5, and no region is denser at placement than
# the specification's utilization.
set place_density           0.45
set place_region_ceiling    0.52
set place_keep_resize       default
set place_power_weight      default

# Arrival of the SRAM clock pins against the registers, in ns (negative is
# earlier). The head, link and FIFO macros keep release 1.5's offset. The
# 1024x32 read access is 0.90 ns longer with the derate, so the history
# banks need a lead of about 1.0 ns for +0.30 ns on their read paths. On the
# placed design of build A offsets of -0.65, -0.85 and -1.05 ns gave the read
# paths +0.173, +0.416 and +0.589 ns and the paths into the SRAMs +0.817,
# +0.607 and +0.728 ns after the tree's repair (make clock-history-study).
# With the lower channel widened for the global route, banks 0 and 2 read
# at +0.214 and +0.373 ns on the final layout, with +1.35 and +1.55 ns into
# them, so their leads are 0.15 and 0.10 ns deeper.
set clock_sram_offset       -0.40
set clock_history_offset    {-0.85 -0.75 -0.70 -0.95 -1.00 -1.05 -1.05 -0.90}

# The tree stage's power recovery removed the port buffer of trst_n on
# build G and left the TAP's reset synchronizer on the port, which the
# sign-off check of port buffers failed, so the port buffers are held.
set clock_hold_port_buffers 1

# -----------------------------------------------------------------------------
# Closure
# -----------------------------------------------------------------------------

# Sign-off read the worst path into a history bank's address (BIST hold
# into bank 5) 0.064 ns worse than the routed repair's extraction, and the
# first routed layout, repaired to 0.35 ns, ended at +0.292 ns against the
# goal of +0.30 ns (build C of the run record).
set eco_setup_margin        0.45

# After routing, the earliest registers lay 0.46 ns ahead of the latest
# (register skew 0.452 ns on build G, 0.358 ns on build I against 0.30 ns),
# more than one early-register buffer makes up, so the routed repair gives
# them a second.
set eco_trim_rounds         2

# The early-register buffers drive whole leaf nets. At size 1, as in 1.5,
# they left 3,838 clock pins above sign-off's clock slew of 150 ps at the
# typical corner on build K (237 ps at worst), since the derivative needs
# about 900 of them. Built larger at the tree stage they moved the
# placement's repairs, and the global route overflowed by one track at the
# lower channel's east mouth (builds N to P), so the routed repair sizes
# them up to size 4 in place.
set eco_trim_master         sg13g2_buf_4

# The derivative's hold goal is 0 in every mode, as the compact
# derivative's, where 1.5 kept the fast corner's margin of the earlier
# layouts. At 1.5's margins the routed repair added 1,142 hold buffers, and
# the standard cells took 828,791 um2 against the limit of 826,000 um2.
set route_hold_margin       0.10
set eco_hold_margin         0.06
