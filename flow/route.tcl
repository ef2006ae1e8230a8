# =============================================================================
# route.tcl : global routing, antennas, fill and detailed routing
# =============================================================================

# ROUTE_STAGE is global (06_cts to 07_groute) or detail (07_groute to
# 08_route), so that detailed routing starts only from a judged global route.
source flow/setup.tcl
set route_stage $::env(ROUTE_STAGE)
if {$route_stage eq "global"} {
  load_stage 06_cts
} else {
  load_stage 07_groute
}
source flow/corners.tcl
set ::clock_tree_built 1
load_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]

if {$route_stage eq "global"} {

  # ---------------------------------------------------------------------------
  # Global routing
  # ---------------------------------------------------------------------------

  # Metal5 carries signals between the grid's stripes, and TopMetal1 is the
  # grid's alone. Metal2 is held lightest, because crowding it slows the
  # detailed router most.
  set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_signal_layers -]
  foreach {layer_name adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer_name $adjustment
  }

  # Detailed routing starts only from a route with no overflow against the
  # adjusted capacity. The incremental update after repair is held to the
  # same rule.
  proc route_globally {label args} {
    global layout_dir
    set log $layout_dir/07_groute.$label.log
    sta::redirect_file_begin $log
    set failed [catch {global_route {*}$args} message]
    sta::redirect_file_end
    set channel [open $log]
    set text [read $channel]
    close $channel
    puts -nonewline $text
    if {$failed || [regexp {GRT-90(10|16)} $text]} {
      puts "global route: $message"
      write_db $layout_dir/07_groute.overflow.odb
      puts "FAILED global route overflows, see $layout_dir/07_groute.congestion.rpt"
      exit 1
    }
  }

  route_globally route -congestion_iterations 50 \
    -congestion_report_file $layout_dir/07_groute.congestion.rpt -verbose

  estimate_parasitics -global_routing
  report_corners 07_groute.route

  # ---------------------------------------------------------------------------
  # Repair on global routes
  # ---------------------------------------------------------------------------

  # Setup is read pessimistically here, so its repair runs only on a real
  # miss. Limits and hold are repaired in both modes every time. The cells
  # that setup repair adds can miss the slew limit, so limits are repaired
  # again behind it.
  load_shift_mode
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design_all_nets -case_ports -slew_margin $route_slew_margin
  if {[sta::worst_slack_scene [sta::find_scene slow] max] < 0} {
    repair_timing -setup
    repair_design_all_nets -case_ports -slew_margin $route_slew_margin
  }
  repair_timing -hold -hold_margin $route_hold_margin
  detailed_placement
  global_route -end_incremental

  # The incremental update can leave a track or two over at the column gaps,
  # so the repaired design is routed again in full.
  route_globally repair -congestion_iterations 50 \
    -congestion_report_file $layout_dir/07_groute.congestion.rpt
  estimate_parasitics -global_routing

  # ---------------------------------------------------------------------------
  # Antennas
  # ---------------------------------------------------------------------------

  repair_antennas $route_diode -iterations 3 -ratio_margin $route_antenna_margin
  set antenna_nets [check_antennas -report_file $layout_dir/07_groute.antenna.rpt]

  # ---------------------------------------------------------------------------
  # Fill
  # ---------------------------------------------------------------------------

  # Plain fill only. Decap cells break M1.b of the kit's rules.
  filler_placement $route_fill_cells
  global_connect
  check_placement

  estimate_parasitics -global_routing
  report_corners 07_groute
  puts [format "%-24s %12d" antenna_nets $antenna_nets]

  save_stage 07_groute
  exit 0
}

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------

set bottom_layer [lindex $route_signal_layers 0]
set top_layer [lindex $route_signal_layers end]
detailed_route -output_drc $layout_dir/08_route.drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

set channel [open $layout_dir/08_route.drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set antenna_nets [check_antennas -report_file $layout_dir/08_route.antenna.rpt]

report_design_area

set report [open $layout_dir/08_route.rpt w]
puts $report [format "%-24s %12d" router_violations $violations]
puts $report [format "%-24s %12d" antenna_nets $antenna_nets]
close $report
puts [exec cat $layout_dir/08_route.rpt]

save_stage 08_route
write_def $layout_dir/08_route.def
