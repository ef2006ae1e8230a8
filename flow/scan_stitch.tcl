# =============================================================================
# scan_stitch.tcl : scan chains ordered by placed location
# =============================================================================

source flow/setup.tcl
load_stage 04_global

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [lmap {plain scan} $scan_pairs {set scan}]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# Walk a clock pin back through gates and buffers to the mux or port that
# roots its tree.
proc clock_root {inst} {
  set net [pin_net $inst CLK]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match "sg13g2_slgcp*" $master] || [string match "sg13g2_lgcp*" $master]} {
      set net [pin_net $source CLK]
    } elseif {[string match "sg13g2_buf*" $master]} {
      set net [pin_net $source A]
    } else {
      return [$source getName]
    }
  }
}

# -----------------------------------------------------------------------------
# Chain ends
# -----------------------------------------------------------------------------

set head_latches {}
set tail_latches {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach end {head tail} {
    set name "${scan_access}.g_${end}\[$chain\].u_latch.latch_cell"
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "FAILED scan stitch: no latch $name"
      exit 1
    }
    lappend ${end}_latches $inst
  }
}

# The test pins' center, taken from where the placer put the end latches
set center_x 0.0
set center_y 0.0
foreach inst [concat $head_latches $tail_latches] {
  lassign [center $inst] x y
  set center_x [expr {$center_x + $x / (2.0 * $scan_chains)}]
  set center_y [expr {$center_y + $y / (2.0 * $scan_chains)}]
}

# Angle about the center, measured from west so that the cut lies east
proc bearing {x y} {
  global center_x center_y
  return [expr {atan2($y - $center_y, $center_x - $x)}]
}

# -----------------------------------------------------------------------------
# Scan flops and synchronizers
# -----------------------------------------------------------------------------

# A synchronizer's two stages travel as one unit, first stage ahead, so that
# the first stage never ends a chain and feeds only its own second stage.
lassign $scan_sync_stages first_stage second_stage
set flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
    lappend flops $inst
  }
}
set units {}
set paired {}
foreach inst $flops {
  set name [$inst getName]
  if {[regexp "^(.*)\\.${first_stage}(\\\$.*)?\$" $name -> prefix]} {
    set second ""
    foreach other $flops {
      if {[string match "${prefix}.${second_stage}*" [$other getName]]} {
        set second $other
      }
    }
    if {$second eq ""} {
      puts "FAILED scan stitch: no $second_stage beside $name"
      exit 1
    }
    lappend units [list $inst $second]
    dict set paired [$second getName] 1
  }
}
foreach inst $flops {
  if {![dict exists $paired [$inst getName]] && ![regexp "\\.${first_stage}(\\\$.*)?\$" [$inst getName]]} {
    lappend units [list $inst]
  }
}

set root_of {}
set unit_data {}
foreach unit $units {
  lassign [center [lindex $unit 0]] x y
  set root [clock_root [lindex $unit 0]]
  foreach inst $unit {
    dict set root_of [$inst getName] [clock_root $inst]
  }
  set radius [expr {hypot($x - $center_x, $y - $center_y) / $dbu}]
  lappend unit_data [list [bearing $x $y] $radius $root $unit]
}
set flop_count [llength $flops]
puts "scan stitch: $flop_count scan flops, [llength $units] units, [llength [lsort -unique [dict values $root_of]]] clock trees"

# -----------------------------------------------------------------------------
# Sectors
# -----------------------------------------------------------------------------

# Each chain takes a sector about the test pins with exactly its share of
# flops. A synchronizer pair that would straddle a cut waits for the next
# sector, and the single flop after it closes this one.
set ordered [lsort -real -index 0 $unit_data]
set sectors {}
set sector {}
set filled 0
set chain 0
set size [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains)}]
set waiting {}
foreach unit $ordered {
  lappend waiting $unit
  while {[llength $waiting] > 0} {
    set placed 0
    foreach candidate $waiting {
      set count [llength [lindex $candidate 3]]
      if {$filled + $count <= $size} {
        lappend sector $candidate
        incr filled $count
        set waiting [lsearch -all -inline -not -exact $waiting $candidate]
        set placed 1
        break
      }
    }
    if {$filled == $size} {
      lappend sectors $sector
      set sector {}
      set filled 0
      incr chain
      set size [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains)}]
    } elseif {!$placed} {
      break
    }
  }
}
if {[llength $sectors] != $scan_chains || [llength $waiting] > 0 || [llength $sector] > 0} {
  puts "FAILED scan stitch: [llength $sectors] sectors, [llength $waiting] units left over"
  exit 1
}

# Chains in the order of their head latches about the center
set chain_order {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [center [lindex $head_latches $chain]] x y
  lappend chain_order [list $chain [bearing $x $y]]
}
set chain_order [lsort -real -index 1 $chain_order]

# -----------------------------------------------------------------------------
# Order inside a sector
# -----------------------------------------------------------------------------

# Out along one half of the sector ring by ring, back along the other, each
# ring swept in alternate directions.
proc sweep {units ring_width outward} {
  set rings {}
  foreach unit $units {
    dict lappend rings [expr {int([lindex $unit 1] / $ring_width)}] $unit
  }
  set indices [lsort -integer [dict keys $rings]]
  if {!$outward} {
    set indices [lreverse $indices]
  }
  set order {}
  foreach index $indices {
    if {$index % 2 == 0} {
      lappend order {*}[lsort -real -increasing -index 0 [dict get $rings $index]]
    } else {
      lappend order {*}[lsort -real -decreasing -index 0 [dict get $rings $index]]
    }
  }
  return $order
}

set chains {}
foreach entry $chain_order sector $sectors {
  set chain [lindex $entry 0]
  set sector [lsort -real -index 0 $sector]
  set half [expr {[llength $sector] / 2}]
  set low [lrange $sector 0 [expr {$half - 1}]]
  set high [lrange $sector $half end]

  lassign [center [lindex $head_latches $chain]] x y
  set head_bearing [bearing $x $y]
  lassign [center [lindex $tail_latches $chain]] x y
  if {$head_bearing <= [bearing $x $y]} {
    set order [concat [sweep $low $scan_ring_width 1] [sweep $high $scan_ring_width 0]]
  } else {
    set order [concat [sweep $high $scan_ring_width 1] [sweep $low $scan_ring_width 0]]
  }

  # Flops of the smaller trees join as one block where the first of them
  # falls, so that the chain changes tree as seldom as it can.
  set counts {}
  foreach unit $order {
    dict incr counts [lindex $unit 2] [llength [lindex $unit 3]]
  }
  set main_root [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
  set blocked {}
  set grouped {}
  foreach unit $order {
    set root [lindex $unit 2]
    if {$root eq $main_root} {
      lappend grouped $unit
    } elseif {![dict exists $blocked $root]} {
      dict set blocked $root 1
      foreach other $order {
        if {[lindex $other 2] eq $root} {
          lappend grouped $other
        }
      }
    }
  }

  # No synchronizer pair opens a chain
  for {set index 0} {$index < [llength $grouped]} {incr index} {
    if {[llength [lindex $grouped $index 3]] == 1} {
      break
    }
  }
  if {$index > 0} {
    set grouped [linsert [lreplace $grouped $index $index] 0 [lindex $grouped $index]]
  }

  set members {}
  foreach unit $grouped {
    lappend members {*}[lindex $unit 3]
  }
  dict set chains $chain $members
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

set lockup_master [$db findMaster $scan_lockup_master]
set tie_master [$db findMaster $scan_tie_master]
set gate_master [$db findMaster $scan_gate_master]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set lockups 0
set gates 0

# Scan data that leaves its own clock passes an AND with scan_en. In
# functional mode the case analysis on scan_en then stops it, so that no
# false path from a chain end or another tree is timed.
proc add_gate {chain net near} {
  global block gate_master enable_net gates
  lassign [center $near] x y
  set name "scan_gate_${chain}_$gates"
  set gate [odb::dbInst_create $block $gate_master $name]
  set gated [odb::dbNet_create $block "${name}_x"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $enable_net
  [$gate findITerm X] connect $gated
  $gate setLocation [expr {int($x)}] [expr {int($y)}]
  $gate setPlacementStatus PLACED
  incr gates
  return $gated
}

# A lockup latch where the chain changes tree. It is transparent while the
# launching flop's clock is low, so the capturing tree may be late by up to
# half a tck period without a hold miss.
proc add_lockup {chain from} {
  global block lockup_master tie_master lockups
  lassign [center $from] x y
  set name "scan_lockup_${chain}_$lockups"
  set latch [odb::dbInst_create $block $lockup_master $name]
  set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
  set tie_net [odb::dbNet_create $block "${name}_high"]
  set latched [odb::dbNet_create $block "${name}_q"]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect [pin_net $from Q]
  [$latch findITerm GATE_N] connect [pin_net $from CLK]
  [$latch findITerm Q] connect $latched
  foreach inst [list $latch $tie] {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
  incr lockups
  return [add_gate $chain $latched $from]
}

set report [open $layout_dir/04_stitch.chains w]
set total_length 0.0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [dict get $chains $chain]
  set head [lindex $head_latches $chain]
  set tail [lindex $tail_latches $chain]
  set head_net [pin_net $head Q]

  # Loads of the empty chain move to the last flop
  set last_net [pin_net [lindex $members end] Q]
  foreach iterm [$head_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $last_net
    }
  }

  set previous ""
  set net [add_gate $chain $head_net $head]
  set chain_lockups 0
  set length 0.0
  lassign [center $head] last_x last_y
  foreach inst $members {
    if {$previous ne "" && [dict get $root_of [$previous getName]] ne [dict get $root_of [$inst getName]]} {
      set net [add_lockup $chain $previous]
      incr chain_lockups
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    lassign [center $inst] x y
    set length [expr {$length + (abs($x - $last_x) + abs($y - $last_y)) / $dbu}]
    set last_x $x
    set last_y $y
    set previous $inst
    set net [pin_net $inst Q]
  }
  lassign [center $tail] x y
  set length [expr {$length + (abs($x - $last_x) + abs($y - $last_y)) / $dbu}]
  set total_length [expr {$total_length + $length}]

  set trees {}
  foreach inst $members {
    dict incr trees [dict get $root_of [$inst getName]]
  }
  set first [lindex $members 0]
  set last [lindex $members end]
  lassign [center $head] head_x head_y
  lassign [center $first] first_x first_y
  lassign [center $last] last_x last_y
  lassign [center $tail] tail_x tail_y
  puts [format "scan chain %d: %4d flops, %d lockup latches, %6.0f um of wire, ends %4.0f um and %4.0f um from the end latches, trees %s" \
    $chain [llength $members] $chain_lockups $length \
    [expr {(abs($first_x - $head_x) + abs($first_y - $head_y)) / $dbu}] \
    [expr {(abs($last_x - $tail_x) + abs($last_y - $tail_y)) / $dbu}] $trees]
  puts $report "chain $chain [llength $members] [string map {\\ {}} [$first getName]] [string map {\\ {}} [$last getName]]"
}
close $report
puts [format "scan stitch: %d chains, %d lockup latches, %d enable gates, %.0f um of chain wire" $scan_chains $lockups $gates $total_length]

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------

puts "scan stitch: $scan_enable_port drives [llength [$enable_net getITerms]] pins before repair"

save_stage 04_stitch
