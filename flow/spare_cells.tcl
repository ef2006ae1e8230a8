# =============================================================================
# spare_cells.tcl : spare cell groups for metal-only changes
# =============================================================================

source flow/setup.tcl
load_stage 04_stitch
load_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Mix and count
# -----------------------------------------------------------------------------

set mix {}
set group_size 0
foreach variable [lsort [info vars spare_mix_*]] {
  lassign [set $variable] master_name count
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare cells: no master $master_name"
  }
  lappend mix [string range $variable [string length spare_mix_] end] $master $count
  incr group_size $count
}

# The share counts the cells of the synthesized netlist, macros aside.
set channel [open $::env(NETLIST)]
set synthesized [regexp -all -line {^\s*sg13g2_\w+\s+\S+\s*\(} [read $channel]]
close $channel
lassign $spare_share share_low share_high
set fewest_groups [expr {int(ceil($share_low * $synthesized / $group_size))}]
set most_groups [expr {int(floor($share_high * $synthesized / $group_size))}]
puts "spare mix: $group_size cells a group, $fewest_groups to $most_groups groups for $synthesized synthesized cells"

# -----------------------------------------------------------------------------
# Core registers
# -----------------------------------------------------------------------------

# Edge-triggered cells of the core clock, without macros and the video
# pipe's fenced registers, at their globally placed centres. A register held
# to an inclusive region counts at the nearest point of its region, where
# the detailed placement puts it.
proc exclusive_group {inst} {
  set group [$inst getGroup]
  return [expr {$group ne "NULL" && [[$group getRegion] getRegionType] eq "EXCLUSIVE"}]
}

set registers {}
foreach cell [all_registers -clock $spare_clock -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock] || [exclusive_group $inst]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$inst getGroup] ne "NULL"} {
    set area [lindex [[[$inst getGroup] getRegion] getBoundaries] 0]
    set x [expr {min(max($x, [$area xMin]), [$area xMax])}]
    set y [expr {min(max($y, [$area yMin]), [$area yMax])}]
  }
  lappend registers [list $x $y]
}
puts "spare registers: [llength $registers] core registers"

# Registers summed into square bins give the weights for the centres.
set bin [expr {round($spare_bin * $dbu)}]
set weights [dict create]
foreach register $registers {
  lassign $register x y
  dict incr weights "[expr {$x / $bin}] [expr {$y / $bin}]"
}
set points {}
dict for {key weight} $weights {
  lassign $key column row
  lappend points [list [expr {($column + 0.5) * $bin}] [expr {($row + 0.5) * $bin}] $weight]
}

# -----------------------------------------------------------------------------
# Group centres
# -----------------------------------------------------------------------------

# Index of the nearest centre and its squared distance
proc nearest {centres x y} {
  set best_index -1
  set best_distance Inf
  set index 0
  foreach centre $centres {
    lassign $centre centre_x centre_y
    set distance [expr {($x - $centre_x) ** 2 + ($y - $centre_y) ** 2}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_index $index
    }
    incr index
  }
  return [list $best_index $best_distance]
}

# Weighted k-means of the bins. Seeds are the heaviest bin and then each
# time the bin farthest from every seed.
proc weighted_kmeans {points count rounds} {
  set centres [list [lrange [lindex [lsort -integer -decreasing -index 2 $points] 0] 0 1]]
  while {[llength $centres] < $count} {
    lappend centres [farthest_point $points $centres]
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set sums [lrepeat [llength $centres] {0.0 0.0 0}]
    foreach point $points {
      lassign $point x y weight
      set index [lindex [nearest $centres $x $y] 0]
      lassign [lindex $sums $index] sum_x sum_y sum_weight
      lset sums $index [list [expr {$sum_x + $weight * $x}] [expr {$sum_y + $weight * $y}] [expr {$sum_weight + $weight}]]
    }
    set updated {}
    foreach centre $centres sum $sums {
      lassign $sum sum_x sum_y sum_weight
      if {$sum_weight > 0} {
        set centre [list [expr {round($sum_x / $sum_weight)}] [expr {round($sum_y / $sum_weight)}]]
      }
      lappend updated $centre
    }
    if {$updated eq $centres} {
      break
    }
    set centres $updated
  }
  return $centres
}

# The point farthest from every centre, and its distance
proc farthest_point {points centres} {
  set farthest {}
  set farthest_distance -1
  foreach point $points {
    set distance [lindex [nearest $centres {*}[lrange $point 0 1]] 1]
    if {$distance > $farthest_distance} {
      set farthest_distance $distance
      set farthest [lrange $point 0 1]
    }
  }
  return [list {*}$farthest [expr {sqrt($farthest_distance)}]]
}

# Centres are added at the farthest point until every point is in reach.
proc cover {points centres reach} {
  while {1} {
    lassign [farthest_point $points $centres] x y distance
    if {$distance <= $reach} {
      return $centres
    }
    lappend centres [list $x $y]
  }
}

# Each count of k-means centres within the share is tried, and the one that
# needs the fewest groups once the uncovered bins have theirs is kept.
set reach [expr {$spare_reach * $dbu}]
set centres {}
for {set count $fewest_groups} {$count <= $most_groups} {incr count $spare_count_step} {
  set trial [cover $points [weighted_kmeans $points $count $spare_iterations] $reach]
  puts "spare centres: $count from k-means, [llength $trial] with the uncovered bins"
  if {$centres eq {} || [llength $trial] < [llength $centres]} {
    set centres $trial
  }
}

# -----------------------------------------------------------------------------
# Free rows
# -----------------------------------------------------------------------------

# Spans of each row height, after the rows were cut under macros, halos
# and blockages
set rows [dict create]
set orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  dict set orients [$box yMin] [$row getOrient]
  set site [$row getSite]
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set site_origin [[$block getCoreArea] xMin]

# Video regions, blockages and fixed cells stay clear of the groups. An
# inclusive region takes other cells, so groups may stand in it.
set keepouts {}
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "EXCLUSIVE"} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc span_intersect {first second} {
  set spans {}
  foreach a $first {
    foreach b $second {
      set low [expr {max([lindex $a 0], [lindex $b 0])}]
      set high [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$low < $high} {
        lappend spans [list $low $high]
      }
    }
  }
  return $spans
}

proc span_subtract {spans low high} {
  set kept {}
  foreach span $spans {
    lassign $span a b
    if {$high <= $a || $low >= $b} {
      lappend kept $span
      continue
    }
    if {$a < $low} {
      lappend kept [list $a $low]
    }
    if {$high < $b} {
      lappend kept [list $high $b]
    }
  }
  return $kept
}

# Lower left corner of the free footprint of `width` on spare_rows rows
# whose centre lies nearest to (x, y)
proc free_spot {x y width} {
  global rows keepouts site_width row_height site_origin spare_rows
  set height [expr {$spare_rows * $row_height}]
  set order [lmap bottom [dict keys $rows] {list $bottom [expr {abs($bottom + $height / 2.0 - $y)}]}]
  set best {}
  set best_distance Inf
  foreach entry [lsort -real -index 1 $order] {
    lassign $entry bottom row_distance
    if {$row_distance >= $best_distance} {
      break
    }
    set spans [dict get $rows $bottom]
    for {set row 1} {$row < $spare_rows} {incr row} {
      set above [expr {$bottom + $row * $row_height}]
      set spans [expr {[dict exists $rows $above] ? [span_intersect $spans [dict get $rows $above]] : {}}]
    }
    foreach box $keepouts {
      lassign $box x_min y_min x_max y_max
      if {$y_min < $bottom + $height && $bottom < $y_max} {
        set spans [span_subtract $spans $x_min $x_max]
      }
    }
    foreach span $spans {
      lassign $span low high
      set left [expr {$site_origin + int(ceil(double($low - $site_origin) / $site_width)) * $site_width}]
      set right [expr {$site_origin + int(floor(double($high - $width - $site_origin) / $site_width)) * $site_width}]
      if {$left > $right} {
        continue
      }
      set wanted [expr {$site_origin + round(($x - $width / 2.0 - $site_origin) / $site_width) * $site_width}]
      set left [expr {min(max($wanted, $left), $right)}]
      set distance [expr {hypot($left + $width / 2.0 - $x, $row_distance)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $left $bottom]
      }
    }
  }
  if {$best eq {}} {
    error "spare cells: no free rows near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
  }
  return $best
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

set tie_low [$db findMaster $spare_tie_low]
set tie_high [$db findMaster $spare_tie_high]

# Creates one group's cells and ties and returns them in their order along
# the rows. Each tie sits ahead of the first cell that it holds and serves
# at most spare_tie_fanout pins.
proc create_group {index} {
  global block mix tie_low tie_high spare_high_pins spare_tie_fanout
  set prefix [format spare_g%02d $index]
  set order {}
  set ties {low {} high {}}
  set loads {low 0 high 0}
  set count {low 0 high 0}
  foreach {kind master number} $mix {
    for {set item 0} {$item < $number} {incr item} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$item]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        set level [expr {[$mterm getName] in $spare_high_pins ? "high" : "low"}]
        if {[dict get $ties $level] eq {} || [dict get $loads $level] == $spare_tie_fanout} {
          set tie_number [dict get $count $level]
          set tie [odb::dbInst_create $block [set tie_$level] ${prefix}_tie[expr {$level eq "low" ? "lo" : "hi"}]_$tie_number]
          set net [odb::dbNet_create $block ${prefix}_${level}_$tie_number]
          [$tie findITerm [expr {$level eq "low" ? "L_LO" : "L_HI"}]] connect $net
          dict set ties $level $net
          dict set loads $level 0
          dict incr count $level
          lappend order $tie
        }
        [$inst findITerm [$mterm getName]] connect [dict get $ties $level]
        dict incr loads $level
      }
      lappend order $inst
    }
  }
  return $order
}

# Splits a group into spare_rows rows of about equal width.
proc group_rows {order} {
  global spare_rows
  set total 0
  foreach inst $order {
    incr total [[$inst getMaster] getWidth]
  }
  set target [expr {double($total) / $spare_rows}]
  set rows {}
  set row {}
  set width 0
  foreach inst $order {
    set cell_width [[$inst getMaster] getWidth]
    if {$row ne {} && $width + $cell_width / 2.0 > $target && [llength $rows] < $spare_rows - 1} {
      lappend rows $row
      set row {}
      set width 0
    }
    lappend row $inst
    incr width $cell_width
  }
  lappend rows $row
  return $rows
}

proc row_width {row} {
  return [tcl::mathop::+ {*}[lmap inst $row {[$inst getMaster] getWidth}]]
}

# Creates and fixes a group at the free spot nearest to (x, y), and
# returns the group's centre.
proc add_group {index x y} {
  global keepouts orients row_height spare_spacing dbu
  set rows [group_rows [create_group $index]]
  set width [tcl::mathfunc::max {*}[lmap row $rows {row_width $row}]]
  set ::group_width $width
  lassign [free_spot $x $y $width] left bottom
  set row_y $bottom
  foreach row $rows {
    set row_x $left
    foreach inst $row {
      $inst setOrient [dict get $orients $row_y]
      $inst setLocation $row_x $row_y
      $inst setPlacementStatus FIRM
      incr row_x [[$inst getMaster] getWidth]
    }
    incr row_y $row_height
  }
  set spacing [expr {round($spare_spacing * $dbu)}]
  lappend keepouts [list [expr {$left - $spacing}] [expr {$bottom - $spacing}] \
    [expr {$left + $width + $spacing}] [expr {$row_y + $spacing}]]
  return [list [expr {$left + $width / 2}] [expr {($bottom + $row_y) / 2}]]
}

set groups {}
foreach centre $centres {
  lappend groups [add_group [llength $groups] {*}$centre]
}

# Snapping moves centres, so groups are added at the register farthest
# from every group until each register lies within reach.
# A register that global placement left where no free rows lie within
# reach (a narrow gap between macros) gets no group of its own and is left
# out, because detailed placement moves it and the spare report judges the
# final layout against spare_limit.
while {1} {
  lassign [farthest_point $registers $groups] x y farthest_distance
  if {$farthest_distance <= $reach} {
    break
  }
  lassign [free_spot $x $y $group_width] left bottom
  set spot_x [expr {$left + $group_width / 2.0}]
  set spot_y [expr {$bottom + $spare_rows * $row_height / 2.0}]
  if {hypot($spot_x - $x, $spot_y - $y) > $reach} {
    set registers [lsearch -all -inline -not -exact $registers [list $x $y]]
    puts [format "spare reach: no free rows within reach of the register at (%.1f, %.1f) um" \
      [expr {$x / $dbu}] [expr {$y / $dbu}]]
    continue
  }
  lappend groups [add_group [llength $groups] $x $y]
}
puts [format "spare groups: %d, farthest core register %.1f um from its group" \
  [llength $groups] [expr {$farthest_distance / $dbu}]]
if {[llength $groups] > $most_groups} {
  puts "FAILED spare cells: [llength $groups] groups, at most $most_groups fit the share"
  exit 1
}

# -----------------------------------------------------------------------------
# Hold
# -----------------------------------------------------------------------------

# Flops are held only with spare_hold_flops, because the tree builder can
# stop on a held flop.
set held 0
foreach inst [$block getInsts] {
  if {![string match spare_g* [$inst getName]]} {
    continue
  }
  if {$spare_hold_flops || [[$inst getMaster] findMTerm CLK] eq "NULL"} {
    $inst setDoNotTouch 1
    incr held
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
global_connect

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set nearest_count [lrepeat [llength $groups] 0]
set group_farthest [lrepeat [llength $groups] 0.0]
foreach register $registers {
  lassign [nearest $groups {*}$register] index distance
  lset nearest_count $index [expr {[lindex $nearest_count $index] + 1}]
  lset group_farthest $index [expr {max([lindex $group_farthest $index], sqrt($distance) / $dbu)}]
}
set report [open $layout_dir/04_spare.rpt w]
puts $report [format "%-6s %10s %10s %10s %12s" group x_um y_um registers farthest_um]
set index 0
foreach centre $groups count $nearest_count farthest $group_farthest {
  lassign $centre x y
  puts $report [format "g%02d    %10.1f %10.1f %10d %12.1f" $index [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] $count $farthest]
  incr index
}
close $report

set spare_count [expr {[llength $groups] * $group_size}]
puts [format "spare cells: %d groups of %d, %d cells, %.2f%% of %d synthesized cells, %d held" \
  [llength $groups] $group_size $spare_count [expr {100.0 * $spare_count / $synthesized}] $synthesized $held]

save_stage 04_spare
write_def $layout_dir/04_spare.def
