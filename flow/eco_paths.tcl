# =============================================================================
# eco_paths.tcl : slack of the paths that a metal-only change made
# =============================================================================

source flow/settings.tcl
set_thread_count $kit_threads

set layout_dir $::env(LAYOUT_DIR)
set corner $::env(PATHS_CORNER)
set cell_corner(slow) $kit_corner
set cell_corner(fast) $clock_fast_corner
set sram_corner(slow) $kit_sram_corner
set sram_corner(fast) $clock_fast_sram_corner

# -----------------------------------------------------------------------------
# Views of the corner and mode
# -----------------------------------------------------------------------------

set macro_masters [list $macro_history $macro_head $macro_link $macro_fifo]
read_liberty $kit_platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach master $macro_masters {
  read_liberty $kit_sram/lib/${master}_$sram_corner($corner).lib
}
read_db $layout_dir/09_final.odb

set ::clock_tree_built 1
foreach sdc $::env(PATHS_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $layout_dir/final_$corner.spef

# -----------------------------------------------------------------------------
# Endpoints and through points of the change
# -----------------------------------------------------------------------------

set report [open $::env(PATHS_REPORT) w]
puts $report [format "%-64s %9s %9s" point setup_ns hold_ns]
foreach point $::env(PATHS_POINTS) {
  set pin [get_pins -quiet $point]
  if {$pin eq ""} {
    puts "eco paths: no pin $point"
    exit 1
  }
  set slacks {}
  foreach side {max min} {
    with_output_to_variable text {report_checks -through $pin -path_delay $side}
    lappend slacks [expr {[regexp {(-?[0-9.]+)\s+slack} $text -> slack] ? $slack : "unconstrained"}]
  }
  puts $report [format "%-64s %9s %9s" $point {*}$slacks]
}
close $report
puts [exec cat $::env(PATHS_REPORT)]
