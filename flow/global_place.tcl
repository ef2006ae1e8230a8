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

# A shared tie net gets a buffer tree from the placer's timing repair, and
# sign-off holds that tree to the slew limit although it never switches.
# Every constant pin therefore gets a tie cell of its own ahead of the first
# timing-driven step, and the repairs are kept off the tie nets from here on.
proc report_ties {label} {
  set ties 0
  set largest 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact {sg13g2_tiehi sg13g2_tielo} [[$inst getMaster] getName]] < 0} {
      continue
    }
    incr ties
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set fanout [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        set largest [expr {max($largest, $fanout)}]
      }
    }
  }
  puts "tie cells $label: $ties, largest fanout $largest"
}

report_ties "before repair"

# Synthesis puts buffers behind some tie cells, and their nets would keep a
# tree. They are taken out, in passes, since they can stand in chains.
set tie_masters {sg13g2_tiehi sg13g2_tielo}
set removed 0
for {set pass 0} {$pass < 10} {incr pass} {
  set names {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master_name] && ![string match sg13g2_inv_* $master_name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach source [[$iterm getNet] getITerms] {
        if {[$source isOutputSignal] && [lsearch -exact $tie_masters [[[$source getInst] getMaster] getName]] >= 0} {
          if {[string match sg13g2_inv_* $master_name]} {
            puts "tie cells: inverter [$inst getName] behind a tie cell"
            exit 1
          }
          lappend names [$inst getName]
        }
      }
    }
  }
  if {[llength $names] == 0} {
    break
  }
  remove_buffers {*}$names
  incr removed [llength $names]
}
puts "tie cells: $removed buffers behind them removed"
repair_tie_fanout -separation $place_tie_separation sg13g2_tiehi/L_HI
repair_tie_fanout -separation $place_tie_separation sg13g2_tielo/L_LO
foreach inst [$block getInsts] {
  if {[lsearch -exact {sg13g2_tiehi sg13g2_tielo} [[$inst getMaster] getName]] >= 0} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
report_ties "after repair"

# place_keep_resize, unless "default", bounds the overflow up to which the
# placer's timing repairs stay in the netlist (0 keeps none of them).
set place_options {}
if {$place_keep_resize ne "default"} {
  lappend place_options -keep_resize_below_overflow $place_keep_resize
}
# The product's weight of power against area (place_power_weight) is given
# to the placer by a hook of the tool's own options.
source tools/placement_hook.tcl
global_placement -timing_driven -density $place_density -random_seed $place_seed {*}$place_options
report_ties "after placement"

# A tie cell for every pin costs three quarters of a point of utilization,
# so neighbouring ties are merged once the loads are placed. Each kept tie
# serves at most eight pins in one square of 50 um, which needs no buffer;
# squares of 20 um left 2,655 of 4,527 ties with a single pin.
# SRAM pins keep their own ties, because their slew limit is tighter.
set tie_square [expr {round($place_tie_square * [$block getDbUnitsPerMicron])}]
foreach master_name {sg13g2_tiehi sg13g2_tielo} {
  set squares [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set on_macro 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[[[$load getInst] getMaster] isBlock]} { set on_macro 1 }
        }
      }
    }
    if {$on_macro} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend squares "[expr {$x / $tie_square}] [expr {$y / $tie_square}]" $inst
  }
  dict for {square ties} $squares {
    for {set first 0} {$first < [llength $ties]} {incr first $place_tie_fanout} {
      set group [lrange $ties $first [expr {$first + $place_tie_fanout - 1}]]
      foreach iterm [[lindex $group 0] getITerms] {
        if {[$iterm isOutputSignal]} { set kept_net [$iterm getNet] }
      }
      foreach tie [lrange $group 1 end] {
        foreach iterm [$tie getITerms] {
          if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
          }
          set net [$iterm getNet]
          $net setDoNotTouch 0
          $kept_net setDoNotTouch 0
          foreach load [$net getITerms] {
            if {[$load getInst] ne $tie} {
              $load disconnect
              $load connect $kept_net
            }
          }
          $iterm disconnect
          odb::dbNet_destroy $net
          $kept_net setDoNotTouch 1
        }
        odb::dbInst_destroy $tie
      }
    }
  }
}
report_ties "after merging"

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
