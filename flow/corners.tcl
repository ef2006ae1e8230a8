# =============================================================================
# corners.tcl : slow and fast timing scenes of the back end
# =============================================================================

set_thread_count $route_threads

# -----------------------------------------------------------------------------
# Scenes
# -----------------------------------------------------------------------------

# The slow views are read by setup.tcl. The kit's fast SRAM views are at
# -55 C against -40 C for the cells, and are paired as they are.
set corner_libraries(slow) [list $kit_platform/lib/sg13g2_stdcell_${kit_corner}.lib]
set corner_libraries(fast) [list $kit_platform/lib/sg13g2_stdcell_${clock_fast_corner}.lib]
foreach master $macro_masters {
  lappend corner_libraries(slow) $kit_sram/lib/${master}_${kit_sram_corner}.lib
  lappend corner_libraries(fast) $kit_sram/lib/${master}_${clock_fast_sram_corner}.lib
}

foreach library $corner_libraries(fast) {
  read_liberty $library
}
set_mode func
define_scene slow -liberty $corner_libraries(slow)
define_scene fast -liberty $corner_libraries(fast)

# Shift mode gets scenes of its own, so that repairs see its hold checks
# beside the functional ones. Its constraints count from the built tree.
proc load_shift_mode {} {
  global corner_libraries
  set_mode shift
  define_scene shift_slow -liberty $corner_libraries(slow)
  define_scene shift_fast -liberty $corner_libraries(fast)
  read_sdc $::env(SHIFT_SDC_FILE)
  set_mode func
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The platform's rules hold one nominal model. Each corner's SPEF scales its
# capacitance by the unit in the header, as the sign-off extraction does,
# and each scene reads the SPEF of its corner.
proc read_corner_parasitics {stem} {
  global kit_platform finish_rc_rules finish_cap_scale
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $kit_platform/$finish_rc_rules
  write_spef $stem.spef
  set channel [open $stem.spef]
  set nominal [read $channel]
  close $channel
  foreach {corner scale} $finish_cap_scale {
    if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled]} {
      puts "parasitics: no capacitance unit of 1 PF in $stem.spef"
      exit 1
    }
    set channel [open ${stem}_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
  }
  foreach scene [sta::scenes] {
    set corner [expr {[string match *fast [$scene name]] ? "fast" : "slow"}]
    read_spef -corner [$scene name] ${stem}_$corner.spef
  }
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# Worst and total slack of setup and hold in each scene, in ns
proc report_corners {label} {
  global layout_dir
  set report [open $layout_dir/$label.timing.rpt w]
  puts $report [format "%-12s %10s %10s %10s %10s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    set scene [sta::find_scene $corner]
    set values {}
    foreach side {max min} {
      lappend values [expr {1e9 * [sta::worst_slack_scene $scene $side]}]
      lappend values [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    }
    puts $report [format "%-12s %10.3f %10.3f %10.3f %10.3f" $corner {*}$values]
  }
  close $report
  puts [exec cat $layout_dir/$label.timing.rpt]
}

# Cells by master, to count what a step added
proc count_cells {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [[$inst getMaster] getName]
  }
  return $counts
}

proc report_added_cells {label before after} {
  set total 0
  dict for {master count} $after {
    set added [expr {$count - ([dict exists $before $master] ? [dict get $before $master] : 0)}]
    if {$added != 0} {
      puts [format "%-24s %-24s %8d" $label $master $added]
      incr total $added
    }
  }
  puts [format "%-24s %-24s %8d" $label total $total]
}

# -----------------------------------------------------------------------------
# Early registers
# -----------------------------------------------------------------------------

# Clock arrival of every clk register at the slow corner, midway between
# its early and late arrival, sorted. SRAM clock pins keep their lead and
# spare flops belong to no tree, so both are left out.
proc clk_register_arrivals {} {
  global macro_masters
  set number {(-?[0-9][-0-9.eE+]*|---)}
  set pattern "\\(clk \\^\\) r $number:$number f"
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell ref_name] in $macro_masters || [string match spare_g* [get_full_name $cell]]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
    if {[regexp $pattern $text match early late] && $early ne "---"} {
      lappend arrivals [list [get_full_name $pin] [expr {($early + $late) / 2.0}]]
    }
  }
  return [lsort -real -index 1 $arrivals]
}


# Registers that arrive more than the window ahead of the latest one get a
# buffer ahead of their clock pins, one for each leaf net, where the
# buffer's delay keeps them within the latest arrival. Returns the count.
proc trim_early_registers {prefix window cell delay} {
  set arrivals [clk_register_arrivals]
  set latest [lindex $arrivals end 1]
  set floor [expr {$latest - $window}]
  set early_by_net [dict create]
  foreach entry $arrivals {
    lassign $entry pin_name arrival
    if {$arrival >= $floor} {
      break
    }
    if {$arrival + $delay > $latest} {
      continue
    }
    dict lappend early_by_net [get_full_name [get_nets -of_objects [get_pins $pin_name]]] $pin_name
  }
  puts [format "clock trim: registers %.3f to %.3f ns, %d leaf nets with registers under %.3f ns" \
    [lindex $arrivals 0 1] $latest [dict size $early_by_net] $floor]
  set count 0
  dict for {net pins} $early_by_net {
    incr count
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
      -buffer_name $prefix$count -net_name ${prefix}net_$count
  }
  return $count
}
