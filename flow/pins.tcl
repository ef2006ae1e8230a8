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

set corridor_begin $core_left
set corridor_end [expr {$core_left + $floorplan_corridor}]
set_io_pin_constraint -pin_names [ports_matching $pin_north] -region top:$corridor_begin-$corridor_end
set_io_pin_constraint -pin_names [ports_matching $pin_south] -region bottom:$corridor_begin-$corridor_end

place_pins -hor_layers $pin_horizontal_layers -ver_layers $pin_vertical_layers
