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
