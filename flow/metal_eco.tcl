# =============================================================================
# metal_eco.tcl : metal-only change on spare cells
# =============================================================================

source flow/setup.tcl
read_db $::env(ECO_START_DB)
source flow/corners.tcl
set ::clock_tree_built 1
load_constraints
load_shift_mode

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan_only [expr {[info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY)}]
set report_stem $layout_dir/[expr {$plan_only ? "08_eco_plan" : "08_eco"}]
set plan [open $report_stem.plan.rpt w]

proc eco_fail {message} {
  puts "FAILED metal eco: $message"
  exit 1
}

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name"
  }
  return $inst
}

proc pin {inst_name pin_name} {
  set iterm [[instance $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    eco_fail "no pin $inst_name/$pin_name"
  }
  return $iterm
}

proc pin_net {inst_name pin_name} {
  set net [[pin $inst_name $pin_name] getNet]
  if {$net eq "NULL"} {
    eco_fail "$inst_name/$pin_name is not connected"
  }
  return $net
}

proc named_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    eco_fail "no net $name"
  }
  return $net
}

# Net that an input port's buffer drives
proc port_buffer_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          return [list [$iterm getInst] [$output getNet]]
        }
      }
    }
  }
  eco_fail "no buffer on port $port"
}

proc net_points {net} {
  return [lmap iterm [$net getITerms] {centre [$iterm getInst]}]
}

proc nearest_point {points target} {
  set best ""
  foreach point $points {
    if {$best eq "" || [distance $point $target] < [distance $best $target]} {
      set best $point
    }
  }
  return $best
}

# -----------------------------------------------------------------------------
# Spares
# -----------------------------------------------------------------------------

set free_spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group kind index]
      && $kind ni {tielo tiehi}} {
    dict lappend free_spares $kind $inst
  }
}
set used_spares {}
set touched [dict create]

proc touch {net} {
  global touched
  $net setDoNotTouch 0
  if {![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}

# The nearest free spare of a kind, taken off its ties. Clock, scan and
# reset pins stay tied unless the caller connects them.
proc take_spare {kind target role} {
  global free_spares used_spares plan
  set best ""
  foreach inst [dict get $free_spares $kind] {
    if {$best eq "" || [distance [centre $inst] $target] < [distance [centre $best] $target]} {
      set best $inst
    }
  }
  if {$best eq ""} {
    eco_fail "no free spare $kind near $target"
  }
  dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $best]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $name ni {SCD SCE CLK RESET_B} && [$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      $iterm disconnect
    }
  }
  lappend used_spares [list [$best getName] $kind $role]
  puts $plan [format "spare %-22s %-6s at %7.1f %7.1f  %5.1f um from target  %s" [$best getName] $kind \
                {*}[centre $best] [distance [centre $best] $target] $role]
  return $best
}

proc untie {inst pins} {
  $inst setDoNotTouch 0
  foreach name $pins {
    set iterm [$inst findITerm $name]
    if {[$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      $iterm disconnect
    }
  }
}

proc join_pin {inst pin_name net} {
  set iterm [$inst findITerm $pin_name]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  touch $net
  $iterm connect $net
}

set new_net_count 0
proc output_net {inst name} {
  global block new_net_count
  set iterm [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [odb::dbNet_create $block $name]
  $iterm connect $net
  incr new_net_count
  touch $net
  return $net
}

# A chain of spare buffers from a driver's place to a load's place, each
# taken from the group nearest the straight way on, at most max_span apart.
# A free buffer within shield_span of the driver is taken first, so that
# the base net and a weak driver see one short load.
set shield_span 150.0
proc buffer_chain {net from to max_span label} {
  global free_spares plan shield_span
  set point $from
  set step 0
  set nearest ""
  foreach inst [dict get $free_spares buf] {
    if {$nearest eq "" || [distance [centre $inst] $from] < [distance [centre $nearest] $from]} {
      set nearest $inst
    }
  }
  if {$nearest ne "" && [distance [centre $nearest] $from] <= $shield_span && [distance $from $to] > $shield_span} {
    set buffer [take_spare buf [centre $nearest] "$label buffer $step, beside the driver"]
    join_pin $buffer A $net
    set net [output_net $buffer ${label}_$step]
    set point [centre $buffer]
    incr step
  }
  while {[distance $point $to] > $max_span} {
    set best ""
    foreach inst [dict get $free_spares buf] {
      set place [centre $inst]
      if {[distance $point $place] <= $max_span && [distance $place $to] < [distance $point $to] - 100.0} {
        if {$best eq "" || [distance [centre $best] $to] > [distance $place $to]} {
          set best $inst
        }
      }
    }
    if {$best eq ""} {
      eco_fail "no spare buffer within $max_span um on the way from $point to $to"
    }
    set buffer [take_spare buf [centre $best] "$label buffer $step"]
    join_pin $buffer A $net
    set net [output_net $buffer ${label}_$step]
    set point [centre $buffer]
    incr step
  }
  return $net
}

# Leaf nets of a clock tree below a net, with the inversions on the way
proc clock_leaves {net inverted} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential]} {
      incr sinks
    } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName] -> kind]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[clock_leaves [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]]
        }
      }
    }
  }
  if {$sinks > 0 && !$inverted} {
    lappend leaves $net
  }
  return $leaves
}

# The spare flop nearest a pin of a leaf net, over every leaf
proc leaf_flop {leaves count} {
  global free_spares max_fanout
  set best {}
  foreach leaf $leaves {
    if {[load_count $leaf] + $count > $max_fanout} continue
    set points [net_points $leaf]
    set flops [lsort -command [list compare_to $points] [dict get $free_spares flop]]
    set chosen [lrange $flops 0 [expr {$count - 1}]]
    set far 0.0
    foreach flop $chosen {
      set far [expr {max($far, [distance [centre $flop] [nearest_point $points [centre $flop]]])}]
    }
    if {$best eq "" || $far < [lindex $best 2]} {
      set best [list $leaf $chosen $far]
    }
  }
  return $best
}

# Loads of a net, against the fanout limit of the constraints
set max_fanout 8
proc load_count {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}

# The reset net of the nearest register that matches a pattern and whose
# reset net has room for one more load
proc reset_net_near {place pattern exclude} {
  global max_fanout
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst in $exclude || ![string match $pattern [$inst getName]]} continue
    set reset_pin [$inst findITerm RESET_B]
    if {$reset_pin eq "NULL" || [$reset_pin getNet] eq "NULL"} continue
    if {[load_count [$reset_pin getNet]] >= $max_fanout} continue
    set tied 0
    foreach iterm [[$reset_pin getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} continue
    if {$best eq "" || [distance [centre $inst] $place] < [distance [centre $best] $place]} {
      set best $inst
    }
  }
  if {$best eq ""} {
    eco_fail "no reset net of $pattern with room near $place"
  }
  puts $::plan "reset of [[lindex $exclude 0] getName] from the net of [$best getName]"
  return [[$best findITerm RESET_B] getNet]
}

proc compare_to {points first second} {
  set a [distance [centre $first] [nearest_point $points [centre $first]]]
  set b [distance [centre $second] [nearest_point $points [centre $second]]]
  return [expr {$a < $b ? -1 : ($a > $b ? 1 : 0)}]
}

# Free spare flops nearest a leaf with room for them, clocked from that
# leaf and reset from the nearest register of a pattern
proc take_flops {leaves count reset_pattern role} {
  global free_spares used_spares plan
  set choice [leaf_flop $leaves $count]
  if {$choice eq ""} {
    eco_fail "no clock leaf with room for $count flops ($role)"
  }
  lassign $choice leaf flops far
  foreach flop $flops {
    dict set free_spares flop [lsearch -all -inline -not -exact [dict get $free_spares flop] $flop]
    lappend used_spares [list [$flop getName] flop "$role on [$leaf getName]"]
    puts $plan [format "spare %-22s flop   at %7.1f %7.1f  %5.1f um from leaf %s" [$flop getName] \
                  {*}[centre $flop] $far [$leaf getName]]
  }
  set reset_net [reset_net_near [centre [lindex $flops 0]] $reset_pattern $flops]
  foreach flop $flops {
    untie $flop {D CLK RESET_B}
    join_pin $flop CLK $leaf
    join_pin $flop RESET_B $reset_net
  }
  return $flops
}

# Spare tie net of a level (low or high) nearest a place, with room for
# one more load
proc tie_net {level place} {
  global max_fanout plan
  set best ""
  set best_reach 0.0
  foreach net [[ord::get_db_block] getNets] {
    if {![string match spare_g*_${level}_* [$net getName]] || [load_count $net] >= $max_fanout} continue
    set reach [distance [nearest_point [net_points $net] $place] $place]
    if {$best eq "" || $reach < $best_reach} {
      set best $net
      set best_reach $reach
    }
  }
  if {$best eq ""} {
    eco_fail "no $level tie with room near $place"
  }
  puts $plan [format "tie %s at %.1f um" [$best getName] $best_reach]
  return $best
}

# Used flops take the RTL registers' names at the end, which sign-off pairs
# and the crossings check reads.
set flop_names {}
proc name_flop {inst name} {
  global flop_names
  lappend flop_names $inst $name
}

# -----------------------------------------------------------------------------
# Base slack at the changed points
# -----------------------------------------------------------------------------

# A point that the base lacks, such as a new flop's input, is timed only
# with the change.
set base_parasitics $layout_dir/08_eco.base
read_corner_parasitics $base_parasitics
set path_points $::env(ECO_PATH_POINTS)
proc point_slacks {label points} {
  global plan
  foreach point $points {
    set sta_pin [get_pins -quiet $point]
    if {$sta_pin eq "" && $label eq "base"} {
      puts $plan [format "%-8s %-50s  new" $label $point]
      continue
    }
    if {$sta_pin eq ""} {
      eco_fail "no timing pin $point"
    }
    set line [format "%-8s %-50s" $label $point]
    foreach scene {slow fast} {
      set slacks {}
      foreach side {max min} {
        with_output_to_variable text {report_checks -through $sta_pin -path_delay $side -scene $scene}
        lappend slacks [expr {[regexp {(-?[0-9.]+)\s+slack} $text -> slack] ? $slack : "none"}]
      }
      append line [format "  %s setup %7s hold %7s" $scene {*}$slacks]
    }
    puts $plan $line
  }
}
point_slacks base $path_points

global_route -start_incremental

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Chains by their end flops, as stitched. A flop's chain is found by
# walking back from it to the first flop, through buffers and latches.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set chain_ends [dict create]
set chain_lengths [dict create]
set channel [open $::env(ECO_CHAINS)]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line word chain length first last
  dict set chain_lengths $chain $length
  dict set chain_ends $first $chain
  dict set chain_ends $last $chain
}
close $channel
puts $plan "chains [lsort -integer [dict keys $chain_lengths]]: [lmap chain [lsort -integer [dict keys $chain_lengths]] {dict get $chain_lengths $chain}] flops"

proc chain_of_flop {inst} {
  global chain_ends
  set first $inst
  while {[set previous [scan_predecessor $first]] ne ""} {
    set first $previous
  }
  set name [string map {\\ {}} [$first getName]]
  return [expr {[dict exists $chain_ends $name] ? [dict get $chain_ends $name] : ""}]
}

proc scan_predecessor {inst} {
  set net [[$inst findITerm SCD] getNet]
  while {[set driver [driver_of $net]] ne ""} {
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      return $driver
    }
    set next [expr {[$driver findITerm D] ne "NULL" ? "D" : "A"}]
    set iterm [$driver findITerm $next]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} break
    set net [$iterm getNet]
  }
  return ""
}

# The scan link nearest a place between two flops of the core clock's
# tree, Q to SCD through wires and buffers alone, on a shortest chain, so
# that the chains stay balanced within one flop. The trees of the core
# clock share their root in shift mode, and sign-off times shift hold on
# the new links.
proc core_clocked {inst} {
  set clock [[$inst findITerm CLK] getNet]
  return [expr {$clock ne "NULL" && [string match clknet_* [$clock getName]]
                && ![string match *tck* [$clock getName]] && ![string match *vid* [$clock getName]]}]
}

proc chain_cut {place radius} {
  global chain_lengths
  set shortest_chain [tcl::mathfunc::min {*}[dict values $chain_lengths]]
  set best ""
  foreach load [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_sdf* [[$load getMaster] getName]] || [distance [centre $load] $place] > $radius} continue
    if {[string match spare_* [$load getName]] || ![core_clocked $load]} continue
    set driver [scan_predecessor $load]
    if {$driver eq "" || ![core_clocked $driver]} continue
    set chain [chain_of_flop $load]
    if {$chain eq "" || [dict get $chain_lengths $chain] != $shortest_chain} continue
    set cost [expr {[distance [centre $load] $place] + [distance [centre $driver] $place]}]
    if {$best eq "" || [lindex $best 0] > $cost} {
      set best [list $cost $driver $load [[$load findITerm SCD] getNet] $chain]
    }
  }
  return $best
}

# A new flop joins the chain at the nearest link. The link may lie some
# hundred um away, so both new scan nets start at a spare buffer beside
# their driver.
set cut_points {}
proc join_scan_chain {flop label} {
  global chain_lengths cut_points plan
  set place [centre $flop]
  set flop_net [[$flop findITerm Q] getNet]
  if {$flop_net eq "NULL"} {
    eco_fail "[$flop getName] drives no net yet"
  }
  set cut [chain_cut $place 3000.0]
  if {$cut eq ""} {
    eco_fail "no scan link on a shortest chain near [$flop getName]"
  }
  lassign $cut cost driver load net chain
  puts $plan "chain $chain of [dict get $chain_lengths $chain] flops cut between [$driver getName] and [$load getName] on [$net getName]"
  untie $flop {SCD SCE}
  join_pin $flop SCE [[$load findITerm SCE] getNet]
  [$load findITerm SCD] disconnect
  join_pin $flop SCD [buffer_chain $net [centre [driver_of $net]] $place 700.0 ${label}_scan_in]
  join_pin $load SCD [buffer_chain $flop_net $place [centre $load] 700.0 ${label}_scan_out]
  dict incr chain_lengths $chain
  lappend cut_points "[$load getName]/SCD"
}

# -----------------------------------------------------------------------------
# Change
# -----------------------------------------------------------------------------

# The change's own script takes its spares and joins their pins with the
# procs above, and gives each used flop its RTL register's name with name_flop.
source $::env(ECO_SCRIPT)

# -----------------------------------------------------------------------------
# Names
# -----------------------------------------------------------------------------

foreach {inst name} $flop_names {
  puts $plan "rename [$inst getName] $name"
  $inst rename $name
}

puts $plan "used spares [llength $used_spares], new nets $new_net_count, touched nets [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $plan "net $name"
}
close $plan
puts [exec cat $report_stem.plan.rpt]

if {$plan_only} {
  # Estimated slack of the changed points and the new paths before routing
  global_route -end_incremental
  estimate_parasitics -global_routing
  set plan [open $report_stem.plan.rpt a]
  point_slacks estimate [concat $path_points $cut_points]
  close $plan
  puts [exec cat $report_stem.plan.rpt]
  exit 0
}

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $layout_dir/08_eco.drc.rpt \
  -bottom_routing_layer [lindex $route_signal_layers 0] -top_routing_layer [lindex $route_signal_layers end] -verbose 1
global_connect

set channel [open $layout_dir/08_eco.drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set antenna_nets [check_antennas -report_file $layout_dir/08_eco.antenna.rpt]

set report [open $layout_dir/08_eco.rpt w]
puts $report [format "%-24s %12d" used_spares [llength $used_spares]]
puts $report [format "%-24s %12d" new_nets $new_net_count]
puts $report [format "%-24s %12d" rerouted_nets [dict size $touched]]
puts $report [format "%-24s %12d" router_violations $violations]
puts $report [format "%-24s %12d" antenna_nets $antenna_nets]
close $report
puts [exec cat $layout_dir/08_eco.rpt]

save_stage 08_eco
