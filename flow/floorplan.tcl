# =============================================================================
# floorplan.tcl : outline, rows, tracks, macros, pins and corridor
# =============================================================================

source flow/setup.tcl
load_stage netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core width snaps to sites and height to rows, rounding up
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $kit_site]
  if {$found ne "NULL"} { set site $found }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
if {[llength $floorplan_core_size] == 2} {
  lassign $floorplan_core_size core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $floorplan_utilization}]
  set core_width [expr {sqrt($core_area * $floorplan_aspect)}]
  set core_height [expr {$core_width / $floorplan_aspect}]
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

# The die, not the core, is the 3:2 outline. Its height follows from the
# width. The core's lower edge must lie on the row grid, so the margins
# above and below it differ by less than a row.
set margin_x [expr {ceil($floorplan_core_margin / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {round($die_width / $floorplan_aspect * $dbu) / double($dbu)}]
set margin_south [expr {round(($die_height - $core_height) / 2 / $row_height) * $row_height}]
set margin_north [expr {$die_height - $core_height - $margin_south}]
puts [format "outline: die %.2f x %.2f um, margins %.2f south and %.2f north" \
  $die_width $die_height $margin_south $margin_north]
if {min($margin_south, $margin_north) < $floorplan_core_margin / 2} {
  puts "outline: a margin above or below the core is under [expr {$floorplan_core_margin / 2}] um"
  exit 1
}
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_south [expr {$margin_x + $core_width}] [expr {$margin_south + $core_height}]]

# The platform's tracks miss the cell grid. Tracks at the site width across
# and the row pitch upward are made before the pins are placed, so that
# pins and cell pins lie on track for the router.
source $kit_platform/make_tracks.tcl
set tech [ord::get_db_tech]
lassign $floorplan_track_pitch x_pitch y_pitch
foreach layer_name $floorplan_track_layers {
  odb::dbTrackGrid_destroy [$block findTrackGrid [$tech findLayer $layer_name]]
  make_tracks $layer_name -x_offset 0.0 -x_pitch $x_pitch -y_offset 0.0 -y_pitch $y_pitch
}
set_routing_layers -signal [join $place_signal_layers -]

# -----------------------------------------------------------------------------
# Macros and pins
# -----------------------------------------------------------------------------

source flow/macros.tcl
source flow/pins.tcl

# -----------------------------------------------------------------------------
# Video corridor
# -----------------------------------------------------------------------------

# The corridor is split into three exclusive regions so that the first stage
# sits at the north end and the second at the south end, a whole cycle apart.
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_register {inst} {
  return [string match "*dfrbp*" [[$inst getMaster] getName]]
}

set north_stage {}
set south_stage {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[string match vid_in_* [$bterm getName]]} {
    foreach iterm [$net getITerms] {
      if {[is_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq "D"} {
        lappend north_stage [$iterm getInst]
      }
    }
  } elseif {[string match vid_out_* [$bterm getName]]} {
    set inst [driver_inst $net]
    if {$inst ne "" && ![is_register $inst]} {
      set input [lindex [$inst getITerms] 0]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input $iterm }
      }
      set inst [driver_inst [$input getNet]]
    }
    if {$inst ne ""} {
      lappend south_stage $inst
    }
  }
}

set middle {}
foreach inst [$block getInsts] {
  if {[string match "*${floorplan_video_pattern}*" [$inst getName]] &&
      [lsearch -exact $north_stage $inst] < 0 && [lsearch -exact $south_stage $inst] < 0} {
    lappend middle $inst
  }
}
puts "video corridor: [llength $north_stage] north, [llength $south_stage] south, [llength $middle] between"

set core [$block getCoreArea]
set corridor_left [$core xMin]
set corridor_right [expr {[$core xMin] + round($floorplan_corridor * $dbu)}]
set core_bottom [$core yMin]
set core_top [$core yMax]
set end_height [expr {round($floorplan_video_end * $dbu)}]

set boxes [dict create \
  video_north [list [expr {$core_top - $end_height}] $core_top $north_stage] \
  video_middle [list [expr {$core_bottom + $end_height}] [expr {$core_top - $end_height}] $middle] \
  video_south [list $core_bottom [expr {$core_bottom + $end_height}] $south_stage]]
dict for {name box} $boxes {
  lassign $box bottom top members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $corridor_left $bottom $corridor_right $top
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}

# -----------------------------------------------------------------------------
# Entry pins
# -----------------------------------------------------------------------------

# The cells that a pin feeds first (the clock mux and root gate behind clk,
# the skid buffer behind the pixel pins) need free rows beside it: the rows
# inward from the pin's edge at its height, past the corridor on the west
# edge, must run for the product's reach before they meet a macro or its
# halo.
set halo_dbu [expr {round($macro_halo * $dbu)}]
foreach entry $pin_entry_cells {
  lassign $entry pin_name cell_pattern reach
  set bterm [$block findBTerm $pin_name]
  if {$bterm eq "NULL"} {
    puts "entry: $pin_name is no port"
    exit 1
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set east_edge [expr {[$box xMin] > ([$core xMin] + [$core xMax]) / 2}]
  set free [expr {[$core xMax] - $corridor_right}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getBBox]
    if {$y <= [$macro yMin] - $halo_dbu || $y >= [$macro yMax] + $halo_dbu} {
      continue
    }
    if {$east_edge} {
      set free [expr {min($free, max(0, [$core xMax] - [$macro xMax] - $halo_dbu))}]
    } elseif {[$macro xMax] + $halo_dbu > $corridor_right} {
      set free [expr {min($free, max(0, [$macro xMin] - $halo_dbu - $corridor_right))}]
    }
  }
  puts [format "entry: %s at %.2f um has %.1f um of free rows %s for %s (reach %.0f um)" \
    $pin_name [expr {double($y) / $dbu}] [expr {double($free) / $dbu}] \
    [expr {$east_edge ? "west of the east edge" : "east of the corridor"}] $cell_pattern $reach]
  if {$free < round($reach * $dbu)} {
    puts "entry: the rows beside $pin_name are shorter than the reach"
    exit 1
  }
}

# -----------------------------------------------------------------------------
# Test access
# -----------------------------------------------------------------------------

# Where the product names it, the TAP is held to the rows along the east
# edge beside the test pins: within the reach of the core's east edge, and
# from the reach below the lowest test pin to the reach above the highest.
if {[info exists pin_tap_cells] && [llength $pin_tap_cells] > 0} {
  set low [$core yMax]
  set high [$core yMin]
  foreach bterm [$block getBTerms] {
    if {[matches_any [$bterm getName] {tck trst_n tms tdi tdo}]} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set low [expr {min($low, [$box yMin])}]
      set high [expr {max($high, [$box yMax])}]
    }
  }
  set reach [expr {round($pin_tap_reach * $dbu)}]
  set region [odb::dbRegion_create $block test_access]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {[$core xMax] - $reach}] [expr {max([$core yMin], $low - $reach)}] \
    [$core xMax] [expr {min([$core yMax], $high + $reach)}]
  set group [odb::dbGroup_create $region test_access]
  set members 0
  foreach inst [$block getInsts] {
    if {[matches_any [$inst getName] $pin_tap_cells]} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "test access: %d cells within %.0f um of the east edge, %.1f to %.1f um" \
    $members $pin_tap_reach [expr {double(max([$core yMin], $low - $reach)) / $dbu}] \
    [expr {double(min([$core yMax], $high + $reach)) / $dbu}]]
  if {$members == 0} {
    puts "test access: no cell matches $pin_tap_cells"
    exit 1
  }
}

save_stage 01_floorplan
