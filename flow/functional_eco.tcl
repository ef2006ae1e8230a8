# =============================================================================
# functional_eco.tcl : changed logic cones patched into the routed database
# =============================================================================

source flow/setup.tcl
read_db $::env(ECO_START_DB)
source flow/corners.tcl
set ::clock_tree_built 1
load_constraints
load_shift_mode

set db [ord::get_db]
set block [ord::get_db_block]
set edits_file $::env(ECO_EDITS)

# -----------------------------------------------------------------------------
# Start database
# -----------------------------------------------------------------------------

read_corner_parasitics $layout_dir/08_eco.before
report_corners 08_eco.before
set start_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts "eco: start setup slack [format %.3f $start_setup] ns"

set start_masters [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  dict set start_places [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# Edit list
# -----------------------------------------------------------------------------

set channel [open $edits_file]
set edit_lines [split [string trim [read $channel]] \n]
close $channel

# Slack of every start pin that a net read by the new cones drives, so that
# a path that the new loads make slower can be found after the route
set start_loads [dict create]
foreach line $edit_lines {
  lassign [split $line] kind name pin_name reference first second
  if {$kind ne "connect" || $reference ne "pin"} continue
  set driver [$block findInst $first]
  if {$driver eq "NULL" || [set driver_iterm [$driver findITerm $second]] eq "NULL"} continue
  set net [$driver_iterm getNet]
  if {$net eq "NULL" || [dict exists $start_loads [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [get_pins -quiet [$iterm getName]]
    if {$load eq ""} continue
    dict set start_loads [$net getName] [$iterm getName] \
      [list [get_property $load slack_max] [get_property $load slack_min]]
  }
}

proc eco_fail {message} {
  puts "FAILED functional eco: $message"
  exit 1
}

proc output_net {block inst_name pin_name} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    eco_fail "the start database has no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_fail "$inst_name/$pin_name is not connected in the start database"
  }
  return [$iterm getNet]
}

# New nets, and the nets of the start database that the cones read
set new_nets [dict create]
set tie_count 0
set new_cells {}
set touched [dict create]

proc reference_net {words} {
  global block db new_nets tie_count new_cells touched
  lassign $words kind first second
  switch -- $kind {
    new {
      if {![dict exists $new_nets $first]} {
        dict set new_nets $first [odb::dbNet_create $block $first]
      }
      return [dict get $new_nets $first]
    }
    pin {
      set net [output_net $block $first $second]
      dict set touched [$net getName] $net
      return $net
    }
    port {
      set bterm [$block findBTerm $first]
      if {$bterm eq "NULL"} {
        eco_fail "the start database has no port $first"
      }
      set net [$bterm getNet]
      dict set touched [$net getName] $net
      return $net
    }
    tie {
      # Each constant pin gets a tie cell of its own, as in the layout flow.
      set master [$db findMaster [expr {$first eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
      set name eco_tie_$tie_count
      incr tie_count
      set inst [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$inst findITerm [expr {$first eq "1" ? "L_HI" : "L_LO"}]] connect $net
      $net setDoNotTouch 1
      lappend new_cells $inst
      return $net
    }
  }
  eco_fail "unread reference $words"
}

# Cells first, then their pins
foreach line $edit_lines {
  set words [split $line]
  if {[lindex $words 0] ne "cell"} continue
  lassign $words -> name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    eco_fail "no master $master_name"
  }
  lappend new_cells [odb::dbInst_create $block $master $name]
}

foreach line $edit_lines {
  set words [split $line]
  if {[lindex $words 0] ne "connect"} continue
  lassign $words -> name pin_name
  set iterm [[$block findInst $name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    eco_fail "$name has no pin $pin_name"
  }
  $iterm connect [reference_net [lrange $words 3 end]]
}

# Endpoints move to the new cones, and their old nets are swept below.
set old_nets {}
set endpoint_count 0
foreach line $edit_lines {
  set words [split $line]
  if {[lindex $words 0] ne "endpoint"} continue
  lassign $words -> kind name pin_name
  if {$kind ne "pin"} {
    eco_fail "endpoint $kind $name is not a register pin"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "the start database has no register $name"
  }
  set iterm [$inst findITerm $pin_name]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    lappend old_nets $old_net
    $iterm disconnect
  }
  $iterm connect [reference_net [lrange $words 4 end]]
  incr endpoint_count
}
puts "eco: $endpoint_count endpoints, [llength $new_cells] new cells, [dict size $new_nets] new nets"

# -----------------------------------------------------------------------------
# Dead logic
# -----------------------------------------------------------------------------

proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# A cell whose outputs drive nothing is removed, and then the cells that
# only fed it. Registers, clock gates and macros are never removed.
set removed {}
set queue $old_nets
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[catch {$net getName}] || [net_loads $net] > 0 || [$net isSpecial]} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  set name [$net getName]
  dict unset touched $name
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match *lgcp* [$master getName]]} continue
    set busy 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set busy 1
      }
    }
    if {$busy} continue
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {$input_net ne "NULL" && [$iterm isInputSignal]} {
        lappend queue $input_net
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
}
puts "eco: [llength $removed] dead cells removed"
set channel [open $layout_dir/08_eco.removed w]
puts $channel [join [lsort $removed] \n]
close $channel

# -----------------------------------------------------------------------------
# Placement of the new cells
# -----------------------------------------------------------------------------

# Each new cell starts at the mean of the placed pins on its nets, taken
# over a few passes so that cells deep in a cone follow their neighbours.
set placed [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $start_places [$other_inst getName]] || [dict exists $placed [$other_inst getName]]} {
          lassign [$other_inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
if {[dict size $placed] != [llength $new_cells]} {
  eco_fail "[expr {[llength $new_cells] - [dict size $placed]}] new cells reach no placed pin"
}

# -----------------------------------------------------------------------------
# Legalization and routing
# -----------------------------------------------------------------------------

# Cells of the start database keep their places. Only cells that are new or
# have another master move in legalization, and the wires of every net on
# them are routed again.
proc legalize_and_route {masters touched_name} {
  global block route_signal_layers layout_dir
  upvar $touched_name touched
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } elseif {![$inst isFixed]} {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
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
  puts "eco: [llength $changed] new or resized cells, [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $layout_dir/08_eco.drc.rpt \
    -bottom_routing_layer [lindex $route_signal_layers 0] -top_routing_layer [lindex $route_signal_layers end] -verbose 1
}

global_connect
foreach net $old_nets {
  if {![catch {$net getName}]} {
    dict set touched [$net getName] $net
  }
}
legalize_and_route $start_masters touched
set rerouted [dict keys $touched]

# -----------------------------------------------------------------------------
# Repair on the extracted wires
# -----------------------------------------------------------------------------

read_corner_parasitics $layout_dir/08_eco.patched
report_corners 08_eco.patched

set patched_masters [dict create]
foreach inst [$block getInsts] {
  dict set patched_masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# A start path that the new loads made slower gets them behind a buffer of
# their own, so that its pins see one load again.
set isolation_buffer sg13g2_buf_1
proc slack_lost {before after} {
  return [expr {[string is double -strict $after] && [string is double -strict $before]
                && $after < $before - 0.001}]
}
set isolated 0
dict for {net_name loads} $start_loads {
  set slower 0
  dict for {pin_name slacks} $loads {
    set load [get_pins -quiet $pin_name]
    if {$load eq ""} continue
    lassign $slacks setup_before hold_before
    if {[slack_lost $setup_before [get_property $load slack_max]]
        || [slack_lost $hold_before [get_property $load slack_min]]} {
      set slower 1
    }
  }
  if {!$slower} continue
  set new_loads {}
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isInputSignal] && [string match eco_* [[$iterm getInst] getName]]} {
      lappend new_loads [get_pins [$iterm getName]]
    }
  }
  if {![llength $new_loads]} continue

  # The buffer stands at the driver, so that the start net gains the least wire
  set driver_location {}
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        set micron [[[$block getDb] getTech] getDbUnitsPerMicron]
        set driver_location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
      }
    }
  }
  insert_buffer -buffer_cell $isolation_buffer -load_pins $new_loads {*}[expr {[llength $driver_location] ? [list -location $driver_location] : {}}] \
    -buffer_name eco_isolation_$isolated -net_name eco_isolation_net_$isolated
  incr isolated
}
puts "eco: $isolated nets with slower start paths get their new loads behind a buffer"

# Setup is repaired up to the start's own worst slack, so that a load that
# the new cones add to a critical net gives no margin away. Logic cells are
# sized only within their footprint and registers not at all, so that no
# start cell leaves its place, and other moves may touch the clock tree.
# Hold is repaired only below its margin, because the repair otherwise pads
# paths all over the block that the change never touched.
set setup_margin [expr {max($eco_setup_margin, $start_setup)}]
puts "eco: setup repaired to [format %.3f $setup_margin] ns"

proc repair_round {} {
  global block setup_margin eco_slew_margin eco_hold_margin
  repair_design_all_nets -case_ports -slew_margin $eco_slew_margin
  set held {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  repair_timing -setup -setup_margin $setup_margin -sequence size,buffer -match_cell_footprint
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts "eco: worst hold slack [format %.3f $hold_worst] ns"
  if {$hold_worst < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
}

repair_round
set touched [dict create]
legalize_and_route $patched_masters touched
set rerouted [lsort -unique [concat $rerouted [dict keys $touched]]]

# New cells and nets have no extracted wires until they are routed, so the
# repair is taken again on the routed result until setup holds the start's
# slack, at most twice.
for {set round 2} {$round <= 3} {incr round} {
  read_corner_parasitics $layout_dir/08_eco.round$round
  report_corners 08_eco.round$round
  set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts "eco: round $round, worst setup slack [format %.3f $setup_worst] ns"
  if {$setup_worst >= $setup_margin - 0.001} break
  set round_masters [dict create]
  foreach inst [$block getInsts] {
    dict set round_masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_round
  set touched [dict create]
  legalize_and_route $round_masters touched
  set rerouted [lsort -unique [concat $rerouted [dict keys $touched]]]
}

filler_placement $route_fill_cells
global_connect
check_placement

set channel [open $layout_dir/08_eco.drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set antenna_nets [check_antennas -report_file $layout_dir/08_eco.antenna.rpt]

# -----------------------------------------------------------------------------
# Change against the start
# -----------------------------------------------------------------------------

set added 0
set resized 0
set moved 0
set kept [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $route_fill_cells [[$inst getMaster] getName]] >= 0} continue
  if {![dict exists $start_masters $name]} {
    incr added
    continue
  }
  dict set kept $name 1
  if {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[dict get $start_places $name] ne [$inst getLocation]} {
    incr moved
  }
}
set lost 0
dict for {name master} $start_masters {
  if {![dict exists $kept $name] && [lsearch -exact $route_fill_cells $master] < 0} {
    incr lost
  }
}

set report [open $layout_dir/08_eco.rpt w]
puts $report [format "%-24s %12d" changed_endpoints $endpoint_count]
puts $report [format "%-24s %12d" cone_cells [expr {[llength $new_cells] - $tie_count}]]
puts $report [format "%-24s %12d" tie_cells $tie_count]
puts $report [format "%-24s %12d" cells_added $added]
puts $report [format "%-24s %12d" cells_removed $lost]
puts $report [format "%-24s %12d" cells_resized $resized]
puts $report [format "%-24s %12d" cells_moved $moved]
puts $report [format "%-24s %12d" rerouted_nets [llength $rerouted]]
puts $report [format "%-24s %12d" router_violations $violations]
puts $report [format "%-24s %12d" antenna_nets $antenna_nets]
close $report
puts [exec cat $layout_dir/08_eco.rpt]

save_stage 08_eco
