# =============================================================================
# pins.tcl : port sides by interface
# =============================================================================

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# -----------------------------------------------------------------------------
# Core and test ports
# -----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [ports_matching $pin_west] -region left:*
set_io_pin_constraint -pin_names [ports_matching $pin_east] -region right:*

# -----------------------------------------------------------------------------
# Video bus at the corridor ends
# -----------------------------------------------------------------------------

# The ends of the range are kept a track inside the corridor, because a pin
# placed on the edge itself reaches past it.
set pin_inset [lindex $floorplan_track_pitch 0]
set corridor_begin [expr {$core_left + $pin_inset}]
set corridor_end [expr {$core_left + $floorplan_corridor - $pin_inset}]
set_io_pin_constraint -pin_names [ports_matching $pin_north] -region top:$corridor_begin-$corridor_end
set_io_pin_constraint -pin_names [ports_matching $pin_south] -region bottom:$corridor_begin-$corridor_end

place_pins -hor_layers $pin_horizontal_layers -ver_layers $pin_vertical_layers
