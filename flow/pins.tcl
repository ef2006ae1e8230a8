# =============================================================================
# pins.tcl : signal pins from the frozen table of release 1.0
# =============================================================================

# The pins are frozen with the outline since release 1.0. Each signal pin is
# placed from flow/pins_frozen.tcl, on the layer and with the size that it
# has in the final layout of release 1.0, so that the LEF abstract's pins
# keep their names, sides, order and groups. A port of the netlist without a
# row, or a row without a port, stops the stage. Placing the pins anew by
# their connections moved 364 of 372 pins when the netlist changed in
# release 1.2.
#
# A product with another outline moves each pin with its group: the pin
# keeps its distance from its die edge, and along the edge its distance from
# the core edge that the product's pin_anchors name for its group, moved by
# the group's offset where one is given. The released product's outline
# equals the table's, so its pins stay in place.

source flow/pins_frozen.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

# Outlines in database units, the table's and this product's
proc to_dbu {values} {
  global dbu
  return [lmap value $values {expr {round($value * $dbu)}}]
}
lassign [to_dbu $pin_frozen_die] table_die(west) table_die(south) table_die(east) table_die(north)
lassign [to_dbu $pin_frozen_core] table_core(west) table_core(south) table_core(east) table_core(north)
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {side die_value core_value} [list west [$die xMin] [$core xMin] south [$die yMin] [$core yMin] \
                                         east [$die xMax] [$core xMax] north [$die yMax] [$core yMax]] {
  set die_shift($side) [expr {$die_value - $table_die($side)}]
  set core_shift($side) [expr {$core_value - $table_core($side)}]
}

proc pin_anchor {name} {
  global pin_anchors
  foreach pair $pin_anchors {
    lassign $pair pattern anchor offset
    if {[string match $pattern $name]} {
      return [list $anchor [expr {$offset eq "" ? 0.0 : $offset}]]
    }
  }
  puts "pins: $name matches no anchor"
  exit 1
}

set moved 0
dict for {name row} $rows {
  if {[$block findBTerm $name] eq "NULL"} {
    puts "pins: frozen pin $name is no port of the netlist"
    exit 1
  }
  lassign $row name layer x y width height
  lassign [to_dbu [list $x $y]] x_dbu y_dbu
  lassign [pin_anchor $name] anchor offset
  set offset_dbu [expr {round($offset * $dbu)}]
  # The table's edge of the pin
  if {$x_dbu - $table_die(west) <= $dbu} {
    set side west
  } elseif {$table_die(east) - $x_dbu <= $dbu} {
    set side east
  } elseif {$table_die(north) - $y_dbu <= $dbu} {
    set side north
  } else {
    set side south
  }
  if {$side in {west east}} {
    if {$anchor ni {north south}} {
      puts "pins: $name on the $side edge cannot keep its distance from the $anchor edge"
      exit 1
    }
    set dx $die_shift($side)
    set dy [expr {$core_shift($anchor) + $offset_dbu}]
  } else {
    if {$anchor ni {west east}} {
      puts "pins: $name on the $side edge cannot keep its distance from the $anchor edge"
      exit 1
    }
    set dx [expr {$core_shift($anchor) + $offset_dbu}]
    set dy $die_shift($side)
  }
  if {$dx != 0 || $dy != 0} {
    set x [expr {($x_dbu + $dx) / double($dbu)}]
    set y [expr {($y_dbu + $dy) / double($dbu)}]
    incr moved
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
puts "pins: [dict size $rows] signal pins placed from the frozen table, $moved moved with their groups"
