# =============================================================================
# gating_report.tcl : clock-gate enable checks of one corner and mode
# =============================================================================

source flow/settings.tcl
set_thread_count $kit_threads

set layout_dir $::env(LAYOUT_DIR)
set corner $::env(GATING_CORNER)
set cell_corner(slow) $kit_corner
set cell_corner(fast) $clock_fast_corner
set sram_corner(slow) $kit_sram_corner
set sram_corner(fast) $clock_fast_sram_corner

# -----------------------------------------------------------------------------
# Views of the corner and constraints of the mode
# -----------------------------------------------------------------------------

# One corner and one mode a run, so that no scene borrows another's delays.
set macro_masters [list $macro_history $macro_head $macro_link $macro_fifo]
read_liberty $kit_platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach master $macro_masters {
  read_liberty $kit_sram/lib/${master}_$sram_corner($corner).lib
}
read_db $layout_dir/09_final.odb

set ::clock_tree_built 1
foreach sdc $::env(GATING_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $layout_dir/final_$corner.spef

# -----------------------------------------------------------------------------
# Enable checks
# -----------------------------------------------------------------------------

# Every clock gate's enable pin, with the worst setup and hold slack of the
# check that the cell's own arcs set against its clock pin. A pin with no
# timed path is listed as untimed and fails the report.
set report [open $::env(GATING_REPORT) w]
puts $report [format "%-64s %10s %10s" gate setup_ns hold_ns]
set gates 0
set failed 0
set worst_setup 1e9
set worst_hold 1e9
foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match sg13g2_slgcp* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
  }]] {
  set pin [get_pins $inst/GATE]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  incr gates
  if {![string is double -strict $setup] || ![string is double -strict $hold]
      || abs($setup) > 1e6 || abs($hold) > 1e6} {
    puts $report [format "%-64s %10s %10s untimed" $inst $setup $hold]
    incr failed
    continue
  }
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  set verdict [expr {$setup < 0 || $hold < 0 ? "fails" : ""}]
  if {$verdict ne ""} {
    incr failed
  }
  puts $report [format "%-64s %10.3f %10.3f %s" $inst $setup $hold $verdict]
}
puts $report [format "gates %d, worst setup %.3f ns, worst hold %.3f ns, failing or untimed %d" \
  $gates $worst_setup $worst_hold $failed]
close $report
puts [exec tail -1 $::env(GATING_REPORT)]
if {$gates == 0 || $failed > 0} {
  exit 1
}
