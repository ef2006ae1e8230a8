# =============================================================================
# path_classes.tcl : worst path to every endpoint of one mode and corner
# =============================================================================
#
# Writes one line per timed endpoint and side (setup, hold, recovery and
# removal are all in the setup or hold group of their endpoint): side,
# slack, start point, end point, launch and capture clock. The core period
# comes from CORE_PERIOD_NS, as in every run of the constraints, so the same
# layout can be timed at either speed grade. scripts/path_classes.py sorts
# the lines into the block plan's path classes.

source flow/settings.tcl
set_thread_count $kit_threads

set layout_dir $::env(LAYOUT_DIR)
set corner $::env(PATHS_CORNER)
set cell_corner(slow) $kit_corner
set cell_corner(fast) $clock_fast_corner
set sram_corner(slow) $kit_sram_corner
set sram_corner(fast) $clock_fast_sram_corner

# One corner and one mode a run, so that no scene borrows another's delays.
set macro_masters [list $macro_history $macro_head $macro_link $macro_fifo]
read_liberty $kit_platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach master $macro_masters {
  read_liberty $kit_sram/lib/${master}_$sram_corner($corner).lib
}
# PATHS_STAGE 05_detail times the placed design with ideal clocks and
# wires estimated from placement, as the flow's placement stages do; the
# final database is timed with its built tree and extracted wires.
set stage [expr {[info exists ::env(PATHS_STAGE)] ? $::env(PATHS_STAGE) : "09_final"}]
read_db $layout_dir/$stage.odb

if {$stage eq "09_final"} {
  set ::clock_tree_built 1
  foreach sdc $::env(PATHS_SDC) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  read_spef $layout_dir/final_$corner.spef
} else {
  foreach sdc $::env(PATHS_SDC) {
    read_sdc $sdc
  }
  source $kit_platform/setRC.tcl
  estimate_parasitics -placement
}

set out [open $::env(PATHS_OUT) w]
puts $out "# mode $::env(PATHS_MODE) corner $corner core period $::env(CORE_PERIOD_NS) ns stage $stage"
puts $out [join {side slack_ns start end launch capture} "\t"]
set total 0
foreach {side delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 200000 \
              -endpoint_path_count 1 -sort_by_slack]
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set launch [get_property $path_end startpoint_clock]
    set capture [get_property $path_end endpoint_clock]
    puts $out [join [list $side [format %.4f $slack] [get_full_name $start] [get_full_name $end] \
                       [expr {$launch eq "" ? "-" : [get_name $launch]}] \
                       [expr {$capture eq "" ? "-" : [get_name $capture]}]] "\t"]
    incr total
  }
}
close $out
puts "path classes: $total endpoints written for $::env(PATHS_MODE) at $corner"
if {$total == 0} {
  exit 1
}
