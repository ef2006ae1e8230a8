# =============================================================================
# power_grid.tcl : rails, TopMetal1 straps, SRAM grid and edge taps
# =============================================================================

source flow/setup.tcl
load_stage 02_scan
source flow/taps.tcl

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer Metal1 -width $grid_rail_width -followpins
add_pdn_stripe -grid core_grid -layer $grid_strap_layer -width $grid_strap_width \
  -pitch $grid_strap_pitch -offset $grid_strap_offset -extend_to_boundary

# The regular pitch puts no VDD strap inside the video corridor, and its
# first stage then drew its current through 30 to 75 um of Metal1 rail.
add_pdn_stripe -grid core_grid -layer $grid_strap_layer -width $grid_strap_width -nets VDD \
  -pitch $grid_corridor_pitch -offset $grid_corridor_offset -number_of_straps 2 -extend_to_boundary
add_pdn_connect -grid core_grid -layers [list Metal1 $grid_strap_layer]

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------

# Metal5 crosses the SRAMs' upright Metal4 supply pins and meets the straps.
define_pdn_grid -name sram_grid -macro -cells [list "RM_IHPSG13_.*"] -halo 0
add_pdn_stripe -grid sram_grid -layer $grid_macro_layer -width $grid_macro_width \
  -pitch $grid_macro_pitch -offset [expr {$grid_macro_pitch / 4}]
add_pdn_connect -grid sram_grid -layers [list Metal4 $grid_macro_layer]
add_pdn_connect -grid sram_grid -layers [list $grid_macro_layer $grid_strap_layer]

pdngen -dont_add_pins

# -----------------------------------------------------------------------------
# Edge taps
# -----------------------------------------------------------------------------

# The chip feeds each rail at a few points on the north and south edges, so
# only that many straps of each net get pins. The outermost straps are among
# them, because the video corridor's first stage sits in the north-west
# corner and the first layout dropped 1.84% there with its taps set inward.
set block [ord::get_db_block]
set strap_layer [[$block getTech] findLayer $grid_strap_layer]
set die [$block getDieArea]
set pin_depth [expr {round($grid_strap_width * [$block getDbUnitsPerMicron])}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $strap_layer && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]
  set count [llength $straps]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  for {set tap 0} {$tap < $grid_taps} {incr tap} {
    lassign [lindex $straps [expr {round($tap * ($count - 1) / double($grid_taps - 1))}]] left right
    foreach {bottom top} [list [$die yMin] [expr {[$die yMin] + $pin_depth}] \
                               [expr {[$die yMax] - $pin_depth}] [$die yMax]] {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $strap_layer $left $bottom $right $top
      $bpin setPlacementStatus FIRM
    }
  }
  puts "grid: $net_name has $count straps, taps on [expr {2 * $grid_taps}] of their ends"
}

save_stage 03_grid
