# =============================================================================
# views.tcl : abstract LEF and timing model of one corner
# =============================================================================

source flow/settings.tcl
set_thread_count $route_threads

set layout_dir $::env(LAYOUT_DIR)
set views_dir $layout_dir/views
file mkdir $views_dir

# Each corner is written in a session of its own. With both corners loaded,
# the fast model took the slow clock-to-output and hid hold misses above.
set corner $::env(VIEW_CORNER)
set cell_corner(slow) $kit_corner
set cell_corner(fast) $clock_fast_corner
set sram_corner(slow) $kit_sram_corner
set sram_corner(fast) $clock_fast_sram_corner

# -----------------------------------------------------------------------------
# Views of the corner
# -----------------------------------------------------------------------------

read_liberty $kit_platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach master [list $macro_history $macro_head $macro_link $macro_fifo] {
  read_liberty $kit_sram/lib/${master}_$sram_corner($corner).lib
}
read_db $layout_dir/09_final.odb

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The driving cell of the clock ports would be counted into every arc of the
# model, so the constraints are read without set_driving_cell.
set channel [open $::env(SDC_FILE)]
set lines [split [read $channel] \n]
close $channel
set view_sdc $views_dir/$::env(DESIGN).$corner.sdc
set channel [open $view_sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $channel $line
  }
}
close $channel

set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $layout_dir/final_$corner.spef

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

write_timing_model -library_name $::env(DESIGN)_$corner $views_dir/$::env(DESIGN)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$::env(DESIGN).lef
}
