# =============================================================================
# eco.tcl : slew, setup and hold repair on the routed database
# =============================================================================

source flow/setup.tcl
load_stage 08_route
source flow/corners.tcl
set ::clock_tree_built 1
load_constraints
load_shift_mode

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------

# The repair reads the routed wires, because sign-off found SRAM inputs up
# to a fifth slower than the global routes had promised.
read_corner_parasitics $layout_dir/08_eco.before
report_corners 08_eco.before
report_check_types -max_slew -max_capacitance -violators > $layout_dir/08_eco.before.limits.rpt

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# The tree stage places its early-register buffers on placement wires, and
# routing moves arrivals by up to 0.1 ns, so registers still more than
# eco_register_window ahead of the latest on extracted wires get one here.
set register_window $eco_register_window
if {[info exists ::env(ECO_REGISTER_WINDOW)]} {
  set register_window $::env(ECO_REGISTER_WINDOW)
}
# A product whose earliest registers lie more than one buffer ahead takes
# further rounds (eco_trim_rounds).
set trim_rounds [expr {[info exists eco_trim_rounds] ? $eco_trim_rounds : 1}]
set trim_cells 0
for {set round 1} {$round <= $trim_rounds} {incr round} {
  set prefix [expr {$round == 1 ? "eco_trim_" : "eco_trim_${round}_"}]
  set added [trim_early_registers $prefix $register_window $clock_trim_cell $clock_trim_delay]
  incr trim_cells $added
  if {$added == 0} {
    break
  }
}
puts "eco: $trim_cells clock trim buffers"

# A product may size every early-register buffer up, those of the tree stage
# too, where leaf nets need a stronger drive than the tree stage could
# place without moving the route.
if {[info exists eco_trim_master]} {
  set trim_master [[ord::get_db] findMaster $eco_trim_master]
  set sized 0
  foreach inst [$block getInsts] {
    if {[string match clock_trim_* [$inst getName]] || [string match eco_trim_* [$inst getName]]} {
      $inst swapMaster $trim_master
      incr sized
    }
  }
  puts "eco: $sized clock trim buffers sized to $eco_trim_master"
}

repair_design_all_nets -case_ports -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Only new and resized cells move in legalization.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Wires of every net on a changed cell are routed again.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------

set bottom_layer [lindex $route_signal_layers 0]
set top_layer [lindex $route_signal_layers end]
detailed_route -output_drc $layout_dir/08_eco.drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

filler_placement $route_fill_cells
global_connect
check_placement

set channel [open $layout_dir/08_eco.drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set antenna_nets [check_antennas -report_file $layout_dir/08_eco.antenna.rpt]

set report [open $layout_dir/08_eco.rpt w]
puts $report [format "%-24s %12d" changed_cells [llength $changed]]
puts $report [format "%-24s %12d" rerouted_nets [dict size $touched]]
puts $report [format "%-24s %12d" router_violations $violations]
puts $report [format "%-24s %12d" antenna_nets $antenna_nets]
close $report
puts [exec cat $layout_dir/08_eco.rpt]

save_stage 08_eco
