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
  # Tracks
  # ---------------------------------------------------------------------------

  # The platform's tracks miss the cell grid. Tracks at the site width across
  # and the row pitch upward let pins be reached on track, which took about a
  # third of the routing time.
  lassign $route_track_pitch x_pitch y_pitch
  foreach layer_name $route_track_layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid ne "NULL"} {
      odb::dbTrackGrid_destroy $grid
    }
    make_tracks $layer_name -x_offset 0.0 -x_pitch $x_pitch -y_offset 0.0 -y_pitch $y_pitch
  }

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

  set overflow [catch {
    global_route -congestion_iterations 50 \
      -congestion_report_file $layout_dir/07_groute.congestion.rpt -verbose
  } message]
  if {$overflow} {
    puts "global route: $message"
    save_stage 07_groute
    puts "FAILED global route overflows, see $layout_dir/07_groute.congestion.rpt"
    exit 1
  }

  estimate_parasitics -global_routing
  report_corners 07_groute.route

  # Setup is read pessimistically here, so repair runs only on a real miss.
  if {[sta::worst_slack_scene [sta::find_scene slow] max] < 0} {
    global_route -start_incremental
    repair_timing -setup
    repair_timing -hold -hold_margin $clock_hold_margin
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  }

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
