# =============================================================================
# detail_place.tcl : legal placement and placement reports
# =============================================================================

source flow/setup.tcl
load_stage 04_spare
load_constraints

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Every switching port gets a buffer of its own. buffer_ports passes over
# the inputs held by case analysis, so those are buffered one by one.
buffer_ports -inputs -outputs -buffer_cell $place_port_buffer
foreach port [get_ports $place_case_ports] {
  set port_name [get_full_name $port]
  set base [string map {[ _ ] {}} $port_name]
  set net [[$block findBTerm $port_name] getNet]
  insert_buffer -net [$net getName] -buffer_cell $place_port_buffer \
    -buffer_name ${base}_port -net_name ${base}_buffered
}

# A port buffer whose loads all lie in one video region joins that region.
# Shared ports such as test_mode stay outside the corridor.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    set output [$buffer findITerm X]
    if {[[$buffer getMaster] getName] ne $place_port_buffer || [$output getNet] eq "NULL" ||
        [$buffer getGroup] ne "NULL"} {
      continue
    }
    set groups {}
    foreach load [[$output getNet] getITerms] {
      if {[$load getInst] ne $buffer} {
        lappend groups [[$load getInst] getGroup]
      }
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
      [lindex $groups 0] addInst $buffer
    }
  }
}

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# Centre of the cells on a gate's output, in database units
proc load_centre {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} {
      continue
    }
    lassign [$iterm getAvgXY] found x_pin y_pin
    if {!$found} {
      set box [$load getBBox]
      set x_pin [expr {([$box xMin] + [$box xMax]) / 2}]
      set y_pin [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x + $x_pin}]
    set y [expr {$y + $y_pin}]
    incr count
  }
  if {$count == 0} {
    error "clock gate [$inst getName] drives nothing"
  }
  return [list [expr {int($x / $count)}] [expr {int($y / $count)}] $count]
}

set load_gates 0
foreach inst [$block getInsts] {
  if {![string match $place_load_gates [$inst getName]]} {
    continue
  }
  lassign [load_centre $inst] x y count
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr load_gates
}
puts "load gates placed at their registers' centre: $load_gates"

# The root gate sits beside its anchor, or at the centre of its own loads
# where the anchor is "loads", and its enable register beside it.
set root_gate [$block findInst $place_root_gate]
set root_enable [$block findInst $place_root_enable]
if {$root_gate eq "NULL" || $root_enable eq "NULL"} {
  error "root gate or root enable register not found"
}
set dbu [$block getDbUnitsPerMicron]
set spacing [expr {int($place_root_spacing * $dbu)}]
if {$place_root_anchor eq "loads"} {
  lassign [load_centre $root_gate] x y count
  set where "at the centre of its $count loads"
} else {
  set root_anchor [$block findInst $place_root_anchor]
  if {$root_anchor eq "NULL"} {
    error "root gate anchor $place_root_anchor not found"
  }
  set anchor [$root_anchor getBBox]
  set x [expr {[$anchor xMax] + $spacing}]
  set y [$anchor yMin]
  set where "beside $place_root_anchor"
}
$root_gate setLocation $x $y
$root_enable setLocation [expr {$x + [[$root_gate getMaster] getWidth] + $spacing}] $y
$root_gate setPlacementStatus PLACED
$root_enable setPlacementStatus PLACED
puts [format "root gate at (%.1f, %.1f) um, %s" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $where]

# -----------------------------------------------------------------------------
# Core reset tree
# -----------------------------------------------------------------------------

source flow/reset_tree.tcl
set reset_mux [build_reset_tree $block $place_reset_stage [dict create \
  fanout $place_reset_fanout leaf $place_reset_leaf cell $place_reset_cell \
  span $place_reset_span gap $place_reset_gap halo $macro_halo]]

# The whole tree is held before any repair. Limit repair had put repeaters
# of mixed sizes on its long nets, up to ten in a row, since the tree came
# with none of its own.
set held 0
foreach net [reset_tree_nets $reset_mux] {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getName] ne [$reset_mux getName]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
  incr held
}
puts "reset tree: $held nets held"

# -----------------------------------------------------------------------------
# Repair and legal placement
# -----------------------------------------------------------------------------

# Repair before legalizing
estimate_parasitics -placement
repair_design_all_nets -case_ports
repair_timing -setup -setup_margin 0.1

detailed_placement
check_placement

# The tree builder may not move the root gate away from its enable register.
$root_gate setPlacementStatus FIRM
$root_enable setPlacementStatus FIRM

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

estimate_parasitics -placement
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]

set report [open $layout_dir/05_detail.rpt w]
puts $report [format "%-24s %12d" cells $cell_count]
puts $report [format "%-24s %12.0f um2" cell_area $cell_area]
puts $report [format "%-24s %12.0f um2" macro_area $macro_area]
puts $report [format "%-24s %12.0f um2" core_area $core_area]
puts $report [format "%-24s %12.1f %%" utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-24s %12.3f ns" setup_wns [expr {min($wns, 0.0) * 1e9}]]
puts $report [format "%-24s %12.3f ns" setup_tns [expr {$tns * 1e9}]]
close $report
puts [exec cat $layout_dir/05_detail.rpt]

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} > $layout_dir/05_detail.paths.rpt

save_stage 05_detail
write_def $layout_dir/05_detail.def
write_verilog $layout_dir/05_detail.v
