# =============================================================================
# settings.tcl : layout settings of the band compressor
# =============================================================================

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------

set kit_platform      $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram          $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set kit_site          CoreSite
set kit_corner        slow_1p08V_125C
set kit_sram_corner   slow_1p08V_125C
set kit_threads       4
set kit_derate        0.05

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set floorplan_video_pattern video_pipe
set floorplan_track_layers  {Metal1 Metal2 Metal3 Metal4 Metal5}
set floorplan_track_pitch   {0.48 0.42}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set macro_history           RM_IHPSG13_2P_512x32_c2_bm_bist
set macro_head              RM_IHPSG13_2P_512x16_c2_bm_bist
set macro_link              RM_IHPSG13_1P_512x32_c2_bm_bist
set macro_fifo              RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_halo              20.0

set macro_orientations      {R0 MX}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set pin_west                {clk rst_n pix_*}
set pin_east                {cmp_* tck trst_n tms tdi tdo test_mode scan_en scan_in* scan_out*}
set pin_north               {vid_clk vid_rst_n vid_in_*}
set pin_south               {vid_out_*}
set pin_horizontal_layers   {Metal3}
set pin_vertical_layers     {Metal2 Metal4}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan_pairs              {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set scan_excluded           {jtag_tap u_tap_reset_sync u_scan_access}
set scan_enable_port        scan_en
set scan_chains             8
set scan_access             u_scan_access
set scan_lockup_master      sg13g2_dllrq_1
set scan_tie_master         sg13g2_tiehi
set scan_gate_master        sg13g2_and2_1
set scan_sync_stages        {first_stage second_stage}
set scan_ring_width         40.0

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------

set grid_rail_width         0.44
set grid_strap_layer        TopMetal1
set grid_strap_width        10.0
set grid_macro_layer        Metal5
set grid_macro_width        4.0
set grid_macro_pitch        40.0

# -----------------------------------------------------------------------------
# Routing and placement
# -----------------------------------------------------------------------------

set place_signal_layers     {Metal2 Metal5}

set place_seed              1
set place_port_buffer       sg13g2_buf_4
set place_case_ports        {test_mode scan_en scan_in*}
set place_tie_separation    1.0
set place_tie_square       50.0
set place_tie_fanout       8

# Clock gates placed by the flow. Each load gate sits at the centre of the
# registers that it clocks. The root gate and its enable register sit side
# by side next to the clock mux and are fixed before the tree is built, so
# the enable path stays short at both corners and an idle core stops the
# whole trunk from the mux on.
set place_load_gates       {*_load_gate.gate_cell}
set place_root_anchor      u_core_clock_mux.mux_cell
set place_root_gate        u_root_gate.gate_cell
set place_root_enable      {u_power_control.root_enable$_DFF_PP1_}
set place_root_spacing     6.0

# The core reset is built as a tree from its synchronizer (flow/reset_tree.tcl).
# Groups are cut first at gaps of more than place_reset_gap without pins,
# which the macro rows leave, and a load further than place_reset_span from
# its driver gets a repeater of the tree's cell on the way.
set place_reset_stage      {u_core_reset_sync.second_stage$_DFF_PN0_}
set place_reset_fanout     8
set place_reset_leaf       sg13g2_buf_4
set place_reset_cell       sg13g2_buf_16
set place_reset_gap        100.0
set place_reset_span       500.0

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Every group holds this mix (master and count by kind). Drives of 2 reach
# a few hundred um of wire; the flop is the scan flop with reset, so that a
# new register can join a chain by metal, and the delay cell mends hold on
# a new short path.
set spare_mix_inv           {sg13g2_inv_2      2}
set spare_mix_buf           {sg13g2_buf_2      1}
set spare_mix_nand2         {sg13g2_nand2_2    2}
set spare_mix_nor2          {sg13g2_nor2_2     2}
set spare_mix_and2          {sg13g2_and2_2     1}
set spare_mix_or2           {sg13g2_or2_2      1}
set spare_mix_xor2          {sg13g2_xor2_1     1}
set spare_mix_xnor2         {sg13g2_xnor2_1    1}
set spare_mix_a21oi         {sg13g2_a21oi_2    1}
set spare_mix_o21ai         {sg13g2_o21ai_1    1}
set spare_mix_mux2          {sg13g2_mux2_2     1}
set spare_mix_flop          {sg13g2_sdfrbpq_1  2}
set spare_mix_delay         {sg13g2_dlygate4sd3_1 1}

# Inputs are held low, and the flops' reset high, by ties of the group's
# own within the kit's fanout limit.
set spare_tie_low           sg13g2_tielo
set spare_tie_high          sg13g2_tiehi
set spare_high_pins         {RESET_B}
set spare_tie_fanout        8

# Every core register lies within spare_reach of a group's centre at global
# placement, which leaves room under the limit for detailed placement.
set spare_clock             clk
set spare_reach             200.0
set spare_limit             250.0
set spare_share             {0.01 0.02}
set spare_rows              2
set spare_bin               20.0
set spare_iterations        50
set spare_count_step        2
set spare_spacing           20.0

# The tree builder can stop on a held flop (ODB-0370). It passed with the
# spare flops held, whose clock pins are tied.
set spare_hold_flops        1

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Leaves are filled to the kit's fanout limit of 8 over a span of up to
# 200 um, and the tree aims at 150 ps of slew at the register pins at the slow
# corner (about 100 ps at the typical one, against sign-off's 150 ps). The
# plan's clocking section gives the reasons and the runs.
set clock_cluster_size      8
set clock_cluster_diameter  200.0
set clock_max_slew          0.15

# Skew that the tree builder may spend on data paths, and its limit on all
# skew, in ns ("default" leaves the builder's own). A limit of 0.25 ns met
# the register skew but built the tree of size 8 and 16 buffers and added
# 2.2 mW of clock power at 120 MHz, so the skew is held by the buffers below.
set clock_useful_skew       default
set clock_max_skew          default

# Registers more than the window ahead of the latest one at the tree stage
# get a buffer ahead of their clock pins (about 0.1 ns at the slow corner),
# which leaves room under the plan's 0.30 ns of register skew for routing.
set clock_register_window   0.18
set clock_trim_cell         sg13g2_buf_1
set clock_trim_delay        0.12
set clock_trim_rounds       1

# Spare setup slack is given back for power at the tree stage, down to a
# margin that leaves about 0.3 ns at sign-off.
set clock_recover_power     100
set clock_setup_margin      0.5

set clock_hold_margin       0.10
set clock_fast_corner       fast_1p32V_m40C
set clock_fast_sram_corner  fast_1p32V_m55C

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# The back end runs on more threads than placement.
set route_threads           6
set route_signal_layers     {Metal2 Metal5}

# The adjustments are kept low, because the channels and gaps hold few cells
# and their tracks are counted nearly in full. Global routes still passed at
# 0.20 on Metal2 and Metal3 and 0.10 above, which is the margin kept.
set route_adjustments       {Metal2 0.10 Metal3 0.15 Metal4 0.00 Metal5 0.00}

# Detailed routes raised slews by up to a fifth and took up to 0.08 ns of
# hold from the global routes' figures, so repair there keeps both in hand.
set route_slew_margin       20
set route_hold_margin       0.15

set route_diode             sg13g2_antennanp
set route_antenna_margin    10
set route_fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------

# Sign-off read SRAM input slews up to 22% above the flow's extraction.
set eco_slew_margin         25

# Setup is repaired to a margin on extracted wires, since the SRAM address
# and enable paths read up to 0.6 ns worse here than at global route. At
# 0.25 a history bank's address path was left at +0.27 ns by sign-off,
# under the goal of +0.30.
set eco_setup_margin        0.35

# Hold is repaired once more on extracted wires, to keep the fast corner's
# margin of the earlier layouts in every mode.
set eco_hold_margin         0.12

# Registers more than this ahead of the latest one on extracted wires get a
# buffer ahead of their clock pins, within the plan's 0.30 ns of skew.
set eco_register_window     0.27

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------

set finish_rc_rules         IHP_rcx_patterns.rules
set finish_corners          {slow fast}
set finish_cap_scale        {slow 1.12 fast 0.88}

# -----------------------------------------------------------------------------
# Product
# -----------------------------------------------------------------------------

# The outline, the macro rows, the pins, the grid pitch, the placement
# density and the SRAM clock lead belong to the product that is built, and
# stand in its own file. PRODUCT names it; the 1.5 layout is the default.
# The file is read last, so a product may also set a closure figure above
# to a value of its own.
if {![info exists ::env(PRODUCT)]} {
  set ::env(PRODUCT) band_compressor
}
source flow/products/$::env(PRODUCT).tcl
