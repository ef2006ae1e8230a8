# =============================================================================
# global_place.tcl : timing-driven global placement and its gates
# =============================================================================

source flow/setup.tcl
load_stage 03_grid

set block [ord::get_db_block]
set failures {}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Everything printed while the constraints are read is kept, and a warning
# there fails the stage, because it is most often a name that matches nothing.
set sdc_log $layout_dir/04_global.sdc.log
sta::redirect_file_begin $sdc_log
load_constraints
sta::redirect_file_end
set channel [open $sdc_log]
set sdc_messages [read $channel]
close $channel
puts -nonewline $sdc_messages
foreach line [split $sdc_messages \n] {
  if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
    lappend failures "constraints: $line"
  }
}

set unconstrained_log $layout_dir/04_global.unconstrained.log
check_setup -verbose -unconstrained_endpoints > $unconstrained_log
set channel [open $unconstrained_log]
set unconstrained [string trim [read $channel]]
close $channel
if {$unconstrained ne ""} {
  puts $unconstrained
  lappend failures "constraints: unconstrained endpoints, see $unconstrained_log"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[lsearch -exact $macro_orientations [$inst getOrient]] < 0} {
    lappend failures "macro $name: orientation [$inst getOrient]"
  }
  if {![$inst isPlaced]} {
    lappend failures "macro $name: not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name: outside the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name: overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend failures "supply: $net_name grid: $message"
  }
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage 04_global
write_def $layout_dir/04_global.def

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAILED $failure"
  }
  exit 1
}
