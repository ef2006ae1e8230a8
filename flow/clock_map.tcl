# =============================================================================
# clock_map.tcl : the clock networks of a stage, cell by cell
# =============================================================================
#
# Walks each clock from its port through muxes, gates, buffers and
# inverters to the clock pins of flops, latches and SRAMs, and writes:
#   CLOCK_MAP.tsv   one line for each tree cell and each sink: clock, kind,
#                   instance, master, level (cells from the port), place,
#                   driving tree cell, fanout
# scripts/clock_map.py makes the sink map, the tree figures and the picture
# from it.
# The stage is CLOCK_STAGE (05_detail for the placed design, 06_cts or
# 09_final for a built tree). A clock mux is followed from its functional
# input only, so that each sink belongs to the clock of functional mode, and
# the test clock's own branch ends at the mux's test input.

source flow/settings.tcl
set_thread_count $kit_threads

set layout_dir $::env(LAYOUT_DIR)
set stage $::env(CLOCK_STAGE)
set stem $::env(CLOCK_MAP)

set macro_masters [list $macro_history $macro_head $macro_link $macro_fifo]
read_liberty $kit_platform/lib/sg13g2_stdcell_${kit_corner}.lib
foreach master $macro_masters {
  read_liberty $kit_sram/lib/${master}_${kit_sram_corner}.lib
}
read_db $layout_dir/$stage.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Cell kinds
# -----------------------------------------------------------------------------

proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} { return sram }
  switch -glob -- $name {
    sg13g2_buf_*   { return buffer }
    sg13g2_inv_*   { return inverter }
    sg13g2_mux2_*  { return mux }
    sg13g2_*lgcp_* { return gate }
    sg13g2_dll*    { return latch }
    sg13g2_dlh*    { return latch }
    sg13g2_*df*    { return flop }
    default        { return logic }
  }
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Pins through which a clock passes on, by kind
proc passes {kind pin} {
  switch -- $kind {
    buffer - inverter { return [expr {$pin eq "A"}] }
    mux               { return [expr {$pin eq "A0"}] }
    gate              { return [expr {$pin eq "CLK"}] }
    default           { return 0 }
  }
}

# -----------------------------------------------------------------------------
# Walk
# -----------------------------------------------------------------------------

set rows {}
set problems {}

proc walk {clock net level driver} {
  global rows problems
  set fanout 0
  set children {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set kind [cell_kind [$inst getMaster]]
    incr fanout
    if {$kind in {flop latch sram}} {
      lappend rows [list $clock $kind [$inst getName] [[$inst getMaster] getName] $level {*}[centre $inst] $driver 0 $pin]
    } elseif {[passes $kind $pin]} {
      lappend children [list $inst $kind]
    } elseif {$kind eq "mux"} {
      lappend rows [list $clock test_input [$inst getName] [[$inst getMaster] getName] $level {*}[centre $inst] $driver 0 $pin]
    } else {
      lappend problems "$clock: [$inst getName] ([[$inst getMaster] getName]) pin $pin"
    }
  }
  foreach child $children {
    lassign $child inst kind
    set out [output_net $inst]
    set below 0
    if {$out ne ""} {
      set below [walk $clock $out [expr {$level + 1}] [$inst getName]]
    }
    lappend rows [list $clock $kind [$inst getName] [[$inst getMaster] getName] [expr {$level + 1}] {*}[centre $inst] $driver $below -]
  }
  return $fanout
}

foreach clock {clk vid_clk tck} {
  set net [[$block findBTerm $clock] getNet]
  walk $clock $net 0 $clock
}

if {[llength $problems] > 0} {
  puts "clock map: clock nets reach pins that are neither tree cells nor sinks:"
  foreach line [lrange $problems 0 19] { puts "  $line" }
  exit 1
}

set channel [open $stem.tsv w]
puts $channel [join {clock kind instance master level x_um y_um driver fanout pin} "\t"]
foreach row [lsort -index 4 -integer $rows] {
  lassign $row clock kind inst master level x y driver fanout pin
  puts $channel [join [list $clock $kind $inst $master $level [format %.2f $x] [format %.2f $y] $driver $fanout $pin] "\t"]
}
close $channel
puts "clock map: [llength $rows] cells and sinks in $stem.tsv"
