# =============================================================================
# taps.tcl : rows around the macros
# =============================================================================

# The kit has no tap or end cap cells, so this stage only cuts the rows
# under the macros and their halos.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Rows left inside a placement blockage are removed. The grid would feed
# each with straps of its own, whose vias take the gap's tracks.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] &&
        [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
      odb::dbRow_destroy $row
    }
  }
}

# A row whose rail lies closer to a macro's halo than a via's spacing gets
# no vias from the straps above it (PDN-0257), and draws its current along
# the rail from the nearest row ends. Rows that end within
# grid_row_clearance of a halo, above or below it, are removed.
if {$grid_row_clearance > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set clearance [expr {round($grid_row_clearance * $dbu)}]
  set halo [expr {round($macro_halo * $dbu)}]
  set removed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getBBox]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMax] <= [$macro xMin] - $halo || [$box xMin] >= [$macro xMax] + $halo} {
        continue
      }
      set above [expr {[$box yMin] - ([$macro yMax] + $halo)}]
      set below [expr {([$macro yMin] - $halo) - [$box yMax]}]
      if {($above >= 0 && $above < $clearance) || ($below >= 0 && $below < $clearance)} {
        odb::dbRow_destroy $row
        incr removed
      }
    }
  }
  puts "grid: $removed row pieces within $grid_row_clearance um of a halo removed"
}
