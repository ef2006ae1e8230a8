# =============================================================================
# clock.tcl : clock trees, reset tree, timing repair and hold repair
# =============================================================================
#
# The trees follow the plan's clocking section. CLOCK_SRAM_OFFSET,
# CLOCK_USEFUL_SKEW, CLOCK_MAX_SKEW, CLOCK_REGISTER_WINDOW and CLOCK_OUT_DIR
# let a study build the stage with other settings into a folder of its own;
# the flow sets none.

source flow/setup.tcl
load_stage 05_detail
source flow/corners.tcl
load_constraints

set block [ord::get_db_block]
if {[info exists ::env(CLOCK_OUT_DIR)]} {
  set layout_dir $::env(CLOCK_OUT_DIR)
  file mkdir $layout_dir
}
set out_dir $layout_dir
set sram_offset $clock_sram_offset
if {[info exists ::env(CLOCK_SRAM_OFFSET)]} {
  set sram_offset $::env(CLOCK_SRAM_OFFSET)
}
puts "clock plan: SRAM clock pins at $sram_offset against the registers"
set useful_skew $clock_useful_skew
if {[info exists ::env(CLOCK_USEFUL_SKEW)]} {
  set useful_skew $::env(CLOCK_USEFUL_SKEW)
}
set max_skew $clock_max_skew
if {[info exists ::env(CLOCK_MAX_SKEW)]} {
  set max_skew $::env(CLOCK_MAX_SKEW)
}
set register_window $clock_register_window
if {[info exists ::env(CLOCK_REGISTER_WINDOW)]} {
  set register_window $::env(CLOCK_REGISTER_WINDOW)
}
puts "clock plan: useful skew $useful_skew, skew limit $max_skew, register window $register_window"

set placed_cells [count_cells]

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# Each macro's functional and BIST clock pins. With a number, the tree
# builds that offset against the registers' arrival as skew at these pins
# and takes the latency off again; with "library" it balances each macro's
# Liberty insertion delay, as the earlier layouts did.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend sram_clock_pins [get_pins "[get_full_name [get_cells [$inst getName]]]/$pin_name"]
    }
  }
}
puts "clock plan: [llength $sram_clock_pins] SRAM clock pins"

# A product may give the history banks a lead of their own, one offset for
# every bank or one for each bank in index order.
set history_pins {}
if {$sram_offset ne "library" && [info exists clock_history_offset]} {
  set history_offsets $clock_history_offset
  if {[info exists ::env(CLOCK_HISTORY_OFFSET)]} {
    set history_offsets $::env(CLOCK_HISTORY_OFFSET)
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_history} {
      continue
    }
    set bank 0
    regexp {\[(\d+)} [$inst getName] -> bank
    set offset [lindex $history_offsets [expr {[llength $history_offsets] == 1 ? 0 : $bank}]]
    foreach pin_name {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
      set iterm [$inst findITerm $pin_name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict lappend history_pins $offset [get_pins "[get_full_name [get_cells [$inst getName]]]/$pin_name"]
      }
    }
  }
  puts "clock plan: history bank clock pins at $history_offsets against the registers"
}

set tree_options {}
if {$sram_offset ne "library"} {
  set_clock_latency $sram_offset $sram_clock_pins
  dict for {offset pins} $history_pins {
    set_clock_latency $offset $pins
  }
  lappend tree_options -latency_as_skew
}
if {$useful_skew ne "default"} {
  lappend tree_options -useful_skew $useful_skew
}
if {$max_skew ne "default"} {
  lappend tree_options -max_skew $max_skew
}

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------

# One call builds the core tree through the test clock mux, the root gate and
# the unit gates, the video tree through its own mux to both ends of the
# corridor, and the TAP branch of tck. The kit limits every clock driver to a
# fanout of 8, so leaf clusters are held to that size; their span and the
# slew aim let them fill up to it.
clock_tree_synthesis \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_slew $clock_max_slew \
  {*}$tree_options

if {$sram_offset ne "library"} {
  unset_clock_latency $sram_clock_pins
}
set tree_cells [count_cells]

# -----------------------------------------------------------------------------
# Constraints on the built tree
# -----------------------------------------------------------------------------

# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
load_constraints
load_shift_mode
estimate_parasitics -placement

report_corners 06_cts.tree
report_clock_skew > $out_dir/06_cts.skew.rpt
report_clock_skew -hold >> $out_dir/06_cts.skew.rpt

# -----------------------------------------------------------------------------
# Early registers
# -----------------------------------------------------------------------------

# The builder leaves a few registers on short branches well ahead of the
# rest. Registers of clk that arrive more than clock_register_window ahead
# of the latest one at the slow corner get a buffer ahead of their clock
# pins, one for each leaf net, where the buffer's delay keeps them within
# the latest arrival. SRAM clock pins keep their lead, and spare flops
# belong to no tree.
set trim_cells 0
for {set round 1} {$round <= $clock_trim_rounds} {incr round} {
  set added [trim_early_registers clock_trim_${round}_ $register_window $clock_trim_cell $clock_trim_delay]
  estimate_parasitics -placement
  incr trim_cells $added
  if {$added == 0} {
    break
  }
}
puts "clock trim: $trim_cells buffers"

# -----------------------------------------------------------------------------
# Limits, setup and hold repair
# -----------------------------------------------------------------------------

# Where the product asks for it, each port's own buffer is held, because
# the power recovery below can remove it and leave a port on logic.
if {[info exists clock_hold_port_buffers] && $clock_hold_port_buffers} {
  set held_buffers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      [[lindex $loads 0] getInst] setDoNotTouch 1
      incr held_buffers
    }
  }
  puts "clock plan: $held_buffers port buffers held"
}

repair_design_all_nets -case_ports
set design_cells [count_cells]

repair_timing -setup

# Slack beyond what the routed layout needs is given back for power: the
# repair removes and shrinks buffers and cells off the late paths, and a
# second setup repair restores the tree stage's margin. The setup read here
# is about 0.3 ns better than at sign-off.
repair_timing -recover_power $clock_recover_power
repair_timing -setup -setup_margin $clock_setup_margin
set setup_cells [count_cells]

# The SRAM inputs ask for up to 1 ns of hold at the slow corner, and a
# margin of 0.1 ns is kept because smaller ones left misses at sign-off.
# Shift mode is repaired in the same pass through its own scenes.
repair_timing -hold -hold_margin $clock_hold_margin
set hold_cells [count_cells]

detailed_placement
check_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_corners 06_cts
report_clock_skew > $out_dir/06_cts.skew.rpt
report_clock_skew -hold >> $out_dir/06_cts.skew.rpt
puts [exec cat $out_dir/06_cts.skew.rpt]

report_added_cells tree $placed_cells $tree_cells
report_added_cells design_repair $tree_cells $design_cells
report_added_cells setup_repair $design_cells $setup_cells
report_added_cells hold_repair $setup_cells $hold_cells
report_design_area

# Paths into and out of the SRAMs, and the hold cells on SRAM inputs, for
# the SRAM arrival study
proc worst_pin_slack {pins side} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no timed path at [llength $pins] SRAM pins"
  }
  return $worst
}
proc total_cells {counts} {
  return [tcl::mathop::+ {*}[dict values $counts]]
}
set sram_cells [get_cells -filter "ref_name =~ RM_*" *]
set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input && is_clock == 0"]
set hold_on_sram 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
          incr hold_on_sram
          break
        }
      }
    }
  }
}
set sram_outputs [get_pins -of_objects $sram_cells -filter "direction == output"]
set study [open $out_dir/06_cts.sram.rpt w]
puts $study [format "%-28s %s" sram_offset_ns $sram_offset]
puts $study [format "%-28s %.3f" setup_into_srams_ns [worst_pin_slack $sram_inputs max]]
puts $study [format "%-28s %.3f" setup_out_of_srams_ns [worst_pin_slack $sram_outputs max]]
puts $study [format "%-28s %.3f" hold_into_srams_ns [worst_pin_slack $sram_inputs min]]
puts $study [format "%-28s %d" hold_cells_at_sram_inputs $hold_on_sram]
puts $study [format "%-28s %d" hold_cells_all [expr {[total_cells $hold_cells] - [total_cells $setup_cells]}]]
puts $study [format "%-28s %d" tree_cells_added [expr {[total_cells $tree_cells] - [total_cells $placed_cells]}]]
if {[dict size $history_pins] > 0} {
  puts $study [format "%-28s %s" history_offset_ns $history_offsets]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_history} {
      continue
    }
    set bank 0
    regexp {\[(\d+)} [$inst getName] -> bank
    set cell [get_cells [$inst getName]]
    puts $study [format "%-28s %.3f %.3f" "history_bank_${bank}_read_input_ns" \
      [worst_pin_slack [get_pins -of_objects $cell -filter "direction == output"] max] \
      [worst_pin_slack [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"] max]]
  }
}
close $study
puts [exec cat $out_dir/06_cts.sram.rpt]

report_checks -path_delay max -scene slow -fields {slew cap fanout} > $out_dir/06_cts.setup.rpt
report_checks -path_delay min -scene slow -fields {slew cap fanout} > $out_dir/06_cts.hold.rpt
report_checks -path_delay min -scene fast -fields {slew cap fanout} >> $out_dir/06_cts.hold.rpt
report_checks -path_delay min -scene shift_fast -fields {slew cap fanout} >> $out_dir/06_cts.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/06_cts.limits.rpt

save_stage 06_cts
write_def $layout_dir/06_cts.def
