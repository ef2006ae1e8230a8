# =============================================================================
# finish.tcl : extraction, final timing and hand-off files
# =============================================================================

source flow/setup.tcl
load_stage 08_eco
source flow/corners.tcl
set ::clock_tree_built 1
load_constraints
load_shift_mode

# -----------------------------------------------------------------------------
# Database, DEF and netlist
# -----------------------------------------------------------------------------

# Extraction drops the router's patches, so the layout is written first.
save_stage 09_final
write_def $layout_dir/final.def
write_verilog -remove_cells $route_fill_cells $layout_dir/final.v
write_sdc $layout_dir/final.sdc

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

read_corner_parasitics $layout_dir/final

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_corners 09_final
report_clock_skew > $layout_dir/09_final.skew.rpt
report_clock_skew -hold >> $layout_dir/09_final.skew.rpt
puts [exec cat $layout_dir/09_final.skew.rpt]
report_design_area

foreach corner $finish_corners {
  report_checks -path_delay max -scene $corner -group_path_count 5 -fields {slew cap fanout} > $layout_dir/09_final.$corner.setup.rpt
  report_checks -path_delay min -scene $corner -group_path_count 5 -fields {slew cap fanout} > $layout_dir/09_final.$corner.hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/09_final.limits.rpt
puts [exec cat $layout_dir/09_final.limits.rpt]
