# =============================================================================
# clock_report.tcl : insertion delay and skew of each clock tree
# =============================================================================

source flow/settings.tcl
set_thread_count $kit_threads

set layout_dir $::env(LAYOUT_DIR)
set corner $::env(CLOCK_CORNER)
set cell_corner(slow) $kit_corner
set cell_corner(fast) $clock_fast_corner
set sram_corner(slow) $kit_sram_corner
set sram_corner(fast) $clock_fast_sram_corner

# -----------------------------------------------------------------------------
# Views of the corner
# -----------------------------------------------------------------------------

set macro_masters [list $macro_history $macro_head $macro_link $macro_fifo]
read_liberty $kit_platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach master $macro_masters {
  read_liberty $kit_sram/lib/${master}_$sram_corner($corner).lib
}
read_db $layout_dir/09_final.odb

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $layout_dir/final_$corner.spef

# -----------------------------------------------------------------------------
# Arrival at every sink
# -----------------------------------------------------------------------------

# The sinks are the clock pins of flops, latches and macros. Clock gates and
# muxes are tree cells and are left out. Each sink takes the rising edge of
# the clock port, midway between its early and late arrival, which takes
# the 5% derate out again. Behind an inverter (the falling-edge tdo flop)
# that edge falls at the pin. Every clock rises at time 0 in the constraints.
set number {(-?[0-9][-0-9.eE+]*|---)}
set arrival "\\((\\S+) \\^\\) r $number:$number f $number:$number"
set sinks [dict create]
set unclocked {}
set spare_flops 0
foreach pin [all_registers -clock_pins] {
  set cell [$pin instance]

  # Spare flops have their clock pins tied low and belong to no tree.
  if {[string match spare_g* [get_full_name $cell]]} {
    incr spare_flops
    continue
  }
  if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
    continue
  }
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set found 0
  foreach {match clock rise_early rise_late fall_early fall_late} [regexp -all -inline $arrival $text] {
    if {$rise_early ne "---"} {
      set time [expr {($rise_early + $rise_late) / 2.0}]
    } elseif {$fall_early ne "---"} {
      set time [expr {($fall_early + $fall_late) / 2.0}]
    } else {
      continue
    }
    dict lappend sinks $clock [list $time [get_full_name $pin] [expr {[get_property $cell ref_name] in $macro_masters}]]
    set found 1
  }
  if {!$found} {
    lappend unclocked [get_full_name $pin]
  }
}
puts "spare flops left out: $spare_flops"
if {[llength $unclocked] > 0} {
  error "[llength $unclocked] register clock pins are reached by no clock: [lrange $unclocked 0 9]"
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

# The SRAM clock pins arrive ahead of the registers, so the last column
# gives the skew of the flops and latches alone.
set table [open $::env(CLOCK_REPORT) w]
puts $table [format "%-6s %-8s %6s %10s %8s %8s %8s %16s" \
  corner clock sinks macro_pins min_ns max_ns skew_ns register_skew_ns]
foreach clock {clk vid_clk tck} {
  if {![dict exists $sinks $clock]} {
    error "clock $clock reaches no sink at the $corner corner"
  }
  set ranked [lsort -real -index 0 [dict get $sinks $clock]]
  set registers [lsearch -all -inline -index 2 -exact $ranked 0]
  set first [lindex $ranked 0]
  set last [lindex $ranked end]
  puts $table [format "%-6s %-8s %6d %10d %8.3f %8.3f %8.3f %16.3f" $corner $clock \
    [llength $ranked] [expr {[llength $ranked] - [llength $registers]}] \
    [lindex $first 0] [lindex $last 0] [expr {[lindex $last 0] - [lindex $first 0]}] \
    [expr {[lindex $registers end 0] - [lindex $registers 0 0]}]]
  puts [format "clock %s %s: earliest %s, latest %s, earliest register %s" $corner $clock \
    [lindex $first 1] [lindex $last 1] [lindex $registers 0 1]]
  set macros [lsearch -all -inline -index 2 -exact $ranked 1]
  if {[llength $macros] > 0} {
    puts [format "clock %s %s: macro clock pins from %.3f to %.3f ns" $corner $clock \
      [lindex $macros 0 0] [lindex $macros end 0]]
  }
}
close $table
puts [exec cat $::env(CLOCK_REPORT)]
