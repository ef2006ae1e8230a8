# =============================================================================
# placement_hook.tcl : the router's own placement options
# =============================================================================

# Sourced by flow/global_place.tcl ahead of global placement. A weight of
# power against area prices the registers' clock pins by their clocks, and
# the placer then lines registers up behind their clock gates. The option is
# stored in the database, so every later repair keeps it.
if {$place_power_weight ne "default"} {
  set_opt_config -area_per_power $place_power_weight
}
