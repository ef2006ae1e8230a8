# =============================================================================
# clock.tcl : clock trees, timing repair and hold repair
# =============================================================================

source flow/setup.tcl
load_stage 05_detail
source flow/corners.tcl
load_constraints

set placed_cells [count_cells]

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------

# One call builds the core tree through the test clock mux, the root gate and
# the unit gates, the video tree through its own mux to both ends of the
# corridor, and the TAP branch of tck. The kit limits every clock driver to a
# fanout of 8, so leaf clusters are held to that size. The SRAM clock pins
# are sinks of the same trees and are balanced with their Liberty insertion
# delay against the flops.
set tree_options {}
if {[info exists ::env(CLOCK_TREE_OPTIONS)]} {
  set tree_options $::env(CLOCK_TREE_OPTIONS)
}
clock_tree_synthesis \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  {*}$tree_options

set tree_cells [count_cells]

# -----------------------------------------------------------------------------
# Constraints on the built tree
# -----------------------------------------------------------------------------

# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
load_constraints
load_shift_mode
estimate_parasitics -placement

report_corners 06_cts.tree
report_clock_skew > $layout_dir/06_cts.skew.rpt
report_clock_skew -hold >> $layout_dir/06_cts.skew.rpt

# -----------------------------------------------------------------------------
# Limits, setup and hold repair
# -----------------------------------------------------------------------------

repair_design_all_nets -case_ports
set design_cells [count_cells]

repair_timing -setup
set setup_cells [count_cells]

# The SRAM inputs ask for up to 1 ns of hold at the slow corner, and a
# margin of 0.1 ns is kept because smaller ones left misses at sign-off.
# Shift mode is repaired in the same pass through its own scenes.
repair_timing -hold -hold_margin $clock_hold_margin
set hold_cells [count_cells]

detailed_placement
check_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_corners 06_cts
report_clock_skew > $layout_dir/06_cts.skew.rpt
report_clock_skew -hold >> $layout_dir/06_cts.skew.rpt
puts [exec cat $layout_dir/06_cts.skew.rpt]

report_added_cells tree $placed_cells $tree_cells
report_added_cells design_repair $tree_cells $design_cells
report_added_cells setup_repair $design_cells $setup_cells
report_added_cells hold_repair $setup_cells $hold_cells
report_design_area

report_checks -path_delay max -scene slow -fields {slew cap fanout} > $layout_dir/06_cts.setup.rpt
report_checks -path_delay min -scene slow -fields {slew cap fanout} > $layout_dir/06_cts.hold.rpt
report_checks -path_delay min -scene fast -fields {slew cap fanout} >> $layout_dir/06_cts.hold.rpt
report_checks -path_delay min -scene shift_fast -fields {slew cap fanout} >> $layout_dir/06_cts.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/06_cts.limits.rpt

save_stage 06_cts
write_def $layout_dir/06_cts.def
