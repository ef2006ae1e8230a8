# =============================================================================
# metal_eco.tcl : status bit 20 and IDCODE 2 on spare cells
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
  puts $::plan "reset of [[lindex $exclude 0] getName] from the net of [$best getName]"
  return [[$best findITerm RESET_B] getNet]
}

proc compare_to {points first second} {
  set a [distance [centre $first] [nearest_point $points [centre $first]]]
  set b [distance [centre $second] [nearest_point $points [centre $second]]]
  return [expr {$a < $b ? -1 : ($a > $b ? 1 : 0)}]
}

# -----------------------------------------------------------------------------
# Base slack at the changed points
# -----------------------------------------------------------------------------

set base_parasitics $layout_dir/08_eco.base
read_corner_parasitics $base_parasitics
set changed_points [list \
  u_input_stage.framing_load_gate.gate_cell/GATE \
  {u_jtag_tap.data_shift\[20\]$_DFFE_PP0P_/D} \
  {u_jtag_tap.data_shift\[28\]$_DFFE_PP0P_/D} \
  {u_jtag_tap.data_shift\[29\]$_DFFE_PP0P_/D}]
proc point_slacks {label points} {
  global plan
  foreach point $points {
    set sta_pin [get_pins -quiet $point]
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
point_slacks base $changed_points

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
set shortest_chain [tcl::mathfunc::min {*}[dict values $chain_lengths]]
proc core_clocked {inst} {
  set clock [[$inst findITerm CLK] getNet]
  return [expr {$clock ne "NULL" && [string match clknet_* [$clock getName]]
                && ![string match *tck* [$clock getName]] && ![string match *vid* [$clock getName]]}]
}

proc chain_cut {place radius} {
  global chain_lengths shortest_chain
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

# -----------------------------------------------------------------------------
# Input stage: INPUT_HELD flag
# -----------------------------------------------------------------------------

set gate_cell u_input_stage.framing_load_gate.gate_cell
set framing_leaves [clock_leaves [pin_net $gate_cell GCLK] 0]

lassign [leaf_flop $framing_leaves 1] framing_leaf flag_flops flag_clock_um
set best_cut [chain_cut [centre [lindex $flag_flops 0]] 3000.0]
if {$best_cut eq ""} {
  eco_fail "no scan link on a chain of $shortest_chain flops within 300 um of the flag"
}
set flag [lindex $flag_flops 0]
dict set free_spares flop [lsearch -all -inline -not -exact [dict get $free_spares flop] $flag]
lappend used_spares [list [$flag getName] flop "INPUT_HELD flag on [$framing_leaf getName]"]
set flag_place [centre $flag]
puts $plan [format "spare %-22s flop   at %7.1f %7.1f  %5.1f um from leaf %s" [$flag getName] {*}$flag_place \
              $flag_clock_um [$framing_leaf getName]]

# Clock, and reset from the nearest register of that leaf
untie $flag {D CLK RESET_B}
join_pin $flag CLK $framing_leaf
join_pin $flag RESET_B [reset_net_near $flag_place {u_input_stage.*} [list $flag]]
set flag_net [output_net $flag u_input_stage.status_input_held]

# Scan chain cut
lassign $best_cut cost chain_driver chain_load chain_net chain
puts $plan "chain $chain of [dict get $chain_lengths $chain] flops cut between [$chain_driver getName] and [$chain_load getName] on [$chain_net getName]"
# The link may lie some hundred um away, so both new scan nets start at a
# spare buffer beside their driver.
untie $flag {SCD SCE}
join_pin $flag SCE [[$chain_load findITerm SCE] getNet]
[$chain_load findITerm SCD] disconnect
join_pin $flag SCD [buffer_chain $chain_net [centre [driver_of $chain_net]] $flag_place 700.0 eco_scan_to_flag]
join_pin $chain_load SCD [buffer_chain $flag_net $flag_place [centre $chain_load] 700.0 eco_scan_from_flag]

# Set term: pix_valid & ~pix_config & ~pix_ready, as its complement
lassign [port_buffer_net pix_valid] valid_buffer valid_net
lassign [port_buffer_net pix_config] config_buffer config_net
set ready_net [pin_net {u_input_stage.pix_ready$_DFF_PP0_} Q]
set config_far [buffer_chain $config_net [centre $config_buffer] $flag_place 650.0 eco_pix_config]

set nor_free [take_spare nor2 $flag_place "~pix_config & ~pix_ready"]
join_pin $nor_free A $config_far
join_pin $nor_free B $ready_net
set free_net [output_net $nor_free eco_input_free]

set nand_held [take_spare nand2 $flag_place "~input_held"]
join_pin $nand_held A $valid_net
join_pin $nand_held B $free_net
set held_n_net [output_net $nand_held u_input_stage.input_held_n]

# Next state: input_held | (flag & ~band_opened)
set band_opened_net [named_net u_input_stage._0381_]
set inv_flag [take_spare inv $flag_place "~flag"]
join_pin $inv_flag A $flag_net
set flag_n_net [output_net $inv_flag eco_input_held_flag_n]
set next_gate [take_spare o21ai $flag_place "flag next state"]
join_pin $next_gate A1 $flag_n_net
join_pin $next_gate A2 $band_opened_net
join_pin $next_gate B1 $held_n_net
join_pin $flag D [output_net $next_gate eco_input_held_next]

# Framing gate enable widened by input_held & ~flag
set gate_net [pin_net $gate_cell GATE]
set nor_term [take_spare nor2 $flag_place "input_held & ~flag"]
join_pin $nor_term A $held_n_net
join_pin $nor_term B $flag_net
set term_net [output_net $nor_term eco_framing_term]
set or_enable [take_spare or2 [centre [instance $gate_cell]] "framing gate enable"]
join_pin $or_enable A $gate_net
join_pin $or_enable B $term_net
join_pin [instance $gate_cell] GATE [output_net $or_enable u_input_stage.framing_enable]

# -----------------------------------------------------------------------------
# TAP: synchronizer and capture of bit 20
# -----------------------------------------------------------------------------

set tap_leaves {}
foreach leaf [clock_leaves [[[ord::get_db_block] findBTerm tck] getNet] 0] {
  if {[llength [lsearch -all -regexp [lmap iterm [$leaf getITerms] {[$iterm getInst] getName}] {^u_jtag_tap\.g_flag_sync}]] > 0} {
    lappend tap_leaves $leaf
  }
}
set tap_choice [leaf_flop $tap_leaves 2]
if {$tap_choice eq ""} {
  eco_fail "no leaf of the status synchronizers with room for two flops"
}
lassign $tap_choice tap_leaf sync_flops sync_clock_um
lassign $sync_flops sync_first sync_second
foreach flop $sync_flops stage {first second} {
  dict set free_spares flop [lsearch -all -inline -not -exact [dict get $free_spares flop] $flop]
  lappend used_spares [list [$flop getName] flop "bit 20 synchronizer, $stage stage"]
  puts $plan [format "spare %-22s flop   at %7.1f %7.1f  on leaf %s" [$flop getName] {*}[centre $flop] [$tap_leaf getName]]
}
puts $plan [format "synchronizer flops at most %.1f um from leaf %s" $sync_clock_um [$tap_leaf getName]]

set tap_reset_net [reset_net_near [centre $sync_first] {u_jtag_tap.*} $sync_flops]
foreach flop $sync_flops {
  untie $flop {D CLK RESET_B}
  join_pin $flop CLK $tap_leaf
  join_pin $flop RESET_B $tap_reset_net
}

join_pin $sync_first D $flag_net
set first_net [output_net $sync_first {u_jtag_tap.g_flag_sync\[5\].u_sync.first_stage}]
join_pin $sync_second D $first_net
set synced_net [output_net $sync_second u_jtag_tap.flags_sync_5]

# Bit 20 captured with STATUS: D20 | (status select & flags_sync[5] & ~hold),
# where the hold select keeps data_shift[20] in the states between.
set status_select_net [named_net u_jtag_tap._040_]
set shift20 {u_jtag_tap.data_shift[20]$_DFFE_PP0P_}
set shift20_net [pin_net $shift20 D]
set hold_select_net [named_net u_jtag_tap._037_]
set nand_capture [take_spare nand2 [centre [instance $shift20]] "~(status select & flags_sync\[5\])"]
set far_synced [buffer_chain $synced_net [centre $sync_second] [centre $nand_capture] 700.0 eco_flags_sync_5]
join_pin $nand_capture A $status_select_net
join_pin $nand_capture B $far_synced
set select_net [output_net $nand_capture eco_status_bit20_n]
set nor_capture [take_spare nor2 [centre [instance $shift20]] "capture term of bit 20"]
join_pin $nor_capture A $hold_select_net
join_pin $nor_capture B $select_net
set capture_net [output_net $nor_capture eco_capture_bit20]
set or_capture [take_spare or2 [centre [instance $shift20]] "data_shift\[20\] next state"]
join_pin $or_capture A $shift20_net
join_pin $or_capture B $capture_net
join_pin [instance $shift20] D [output_net $or_capture eco_shift20_next]

# IDCODE version 2: bit 28 loses the IDCODE capture term, bit 29 gains it.
set idcode_capture_net [named_net u_jtag_tap._126_]
set shift28_gate u_jtag_tap._314_
if {[pin_net $shift28_gate C1] ne $idcode_capture_net} {
  eco_fail "$shift28_gate/C1 is not on the IDCODE capture net"
}
set shift28_place [centre [instance $shift28_gate]]
set tie_net ""
foreach net [$block getNets] {
  if {[string match spare_g*_low_* [$net getName]] && [load_count $net] < $max_fanout
      && ($tie_net eq "" || [distance [nearest_point [net_points $net] $shift28_place] $shift28_place]
                           < [distance [nearest_point [net_points $tie_net] $shift28_place] $shift28_place])} {
    set tie_net $net
  }
}
join_pin [instance $shift28_gate] C1 $tie_net
touch $idcode_capture_net
puts $plan "IDCODE bit 28: $shift28_gate/C1 moved to [$tie_net getName]"

set shift29 {u_jtag_tap.data_shift[29]$_DFFE_PP0P_}
set shift29_net [pin_net $shift29 D]
set mux_idcode [take_spare mux2 [centre [instance $shift29]] "data_shift\[29\] IDCODE capture"]
regexp {^spare_g(\d+)_} [$mux_idcode getName] -> mux_group
join_pin $mux_idcode S $idcode_capture_net
join_pin $mux_idcode A0 $shift29_net
join_pin $mux_idcode A1 [named_net spare_g${mux_group}_high_0]
join_pin [instance $shift29] D [output_net $mux_idcode eco_shift29_next]

# -----------------------------------------------------------------------------
# Names
# -----------------------------------------------------------------------------

# The used flops take the RTL registers' names, which sign-off pairs and
# the crossings check reads.
foreach {inst name} [list $flag {u_input_stage.status_input_held$_DFF_PP0_} \
                          $sync_first {u_jtag_tap.g_flag_sync\[5\].u_sync.first_stage$_DFF_PP0_} \
                          $sync_second {u_jtag_tap.g_flag_sync\[5\].u_sync.second_stage$_DFF_PP0_}] {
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
  # Estimated slack of the patched points and the new paths before routing
  global_route -end_incremental
  estimate_parasitics -global_routing
  set plan [open $report_stem.plan.rpt a]
  point_slacks estimate [concat $changed_points [list \
    {u_input_stage.status_input_held$_DFF_PP0_/D} \
    {u_jtag_tap.g_flag_sync\[5\].u_sync.first_stage$_DFF_PP0_/D} \
    {u_jtag_tap.g_flag_sync\[5\].u_sync.second_stage$_DFF_PP0_/D} \
    "[$chain_load getName]/SCD"]]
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
