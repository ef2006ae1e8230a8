# =============================================================================
# pins.tcl : frozen pins
# =============================================================================

# The pins are frozen with the outline since release 1.0. Each signal pin is
# placed from flow/pins_frozen.tcl, on the layer, at the centre and with the
# size that it has in the final layout of release 1.0, so that the LEF
# abstract's pins stay those of 1.0. A port of the netlist without a row, or
# a row without a port, stops the stage. Placing the pins anew by their
# connections moved 364 of 372 pins when the netlist changed in release 1.2.

source flow/pins_frozen.tcl

set block [ord::get_db_block]
set rows [dict create]
foreach row $frozen_pins {
  dict set rows [lindex $row 0] $row
}
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {![dict exists $rows [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  puts "pins: [llength $missing] ports have no frozen place: [lrange $missing 0 9]"
  exit 1
}
dict for {name row} $rows {
  if {[$block findBTerm $name] eq "NULL"} {
    puts "pins: frozen pin $name is no port of the netlist"
    exit 1
  }
  lassign $row name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
puts "pins: [dict size $rows] signal pins placed from the frozen table"
