# =============================================================================
# macros.tcl : SRAM placement by master and index
# =============================================================================

# Instances of one master, ordered by the last index in their names
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set index 0
      regexp {.*[\[_.](\d+)[\]_.]} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Every SRAM has its pins on its lower edge, so R0 faces them south and MX north
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

lassign [master_size $macro_history] bank_width bank_height
lassign [master_size $macro_head] head_width head_height
lassign [master_size $macro_link] link_width link_height

# -----------------------------------------------------------------------------
# Columns from west to east
# -----------------------------------------------------------------------------

# macro_column_gap gives both gaps, or the hash-to-west gap and the
# west-to-east gap in that order.
lassign [concat $macro_column_gap $macro_column_gap] gap_west gap_east
set hash_x [expr {$core_left + $floorplan_corridor + $macro_halo}]
set west_x [expr {$hash_x + max($head_width, $link_width) + $gap_west}]
set east_x [expr {$west_x + $bank_width + $gap_east}]

# -----------------------------------------------------------------------------
# History rows from north to south
# -----------------------------------------------------------------------------

# Rows one and two face the first channel, rows three and four the second,
# and rows two and three stand back to back one halo apart.
set row_y(0) [expr {$core_top - $macro_edge - $bank_height}]
set row_y(1) [expr {$row_y(0) - $macro_channel - $bank_height}]
set row_y(2) [expr {$row_y(1) - $macro_halo - $bank_height}]
set row_y(3) [expr {$row_y(2) - $macro_channel - $bank_height}]
set row_orientation {R0 MX R0 MX}

# Where the product gives the global router's gcell, the lower channel's pin
# edges are moved down to lie 0.8 um inside a gcell row, so that the row
# that each edge crosses lies mostly in front of the macro. An edge in the
# middle of a row leaves that row half its tracks, along the pin rows and
# round the banks' corners, where the global route overflowed.
set channel_low $macro_channel
if {[info exists macro_gcell_pitch]} {
  set face [expr {$macro_gcell_pitch - 0.8}]
  set row_y(2) [expr {floor(($row_y(2) - $face) / $macro_gcell_pitch) * $macro_gcell_pitch + $face}]
  set low_top [expr {floor(($row_y(2) - $macro_channel - 0.8) / $macro_gcell_pitch) * $macro_gcell_pitch + 0.8}]
  set channel_low [expr {$row_y(2) - $low_top}]
  set row_y(3) [expr {$low_top - $bank_height}]
  puts [format "lower channel: pin edges at %.2f and %.2f um, %.2f um apart" $row_y(2) $low_top $channel_low]
}
set channel_width(0) $macro_channel
set channel_width(2) $channel_low

set banks [macros_of $macro_history]
foreach inst $banks index {0 1 2 3 4 5 6 7} {
  set row [expr {$index / 2}]
  set x [expr {$index % 2 == 0 ? $west_x : $east_x}]
  put_macro $inst $x $row_y($row) [lindex $row_orientation $row]
}

# -----------------------------------------------------------------------------
# Hash column
# -----------------------------------------------------------------------------

# Each head faces down into the channel of its history rows, and its link
# faces up into the same channel from below.
foreach inst [macros_of $macro_head] row {0 2} {
  put_macro $inst $hash_x $row_y($row) R0
}
foreach inst [macros_of $macro_link] row {0 2} {
  set y [expr {$row_y($row) - $channel_width($row) - $link_height}]
  put_macro $inst $hash_x $y MX
}

# -----------------------------------------------------------------------------
# Output FIFO
# -----------------------------------------------------------------------------

# The FIFO stands under the east column, or where the history block leaves
# no room below it, against the core's east edge.
set fifo_x $east_x
if {[info exists macro_fifo_anchor] && $macro_fifo_anchor eq "core_east"} {
  lassign [master_size $macro_fifo] fifo_width fifo_height
  set core_right [expr {double([$core xMax]) / $dbu}]
  set fifo_x [expr {$core_right - $macro_halo - $fifo_width}]
}
foreach inst [macros_of $macro_fifo] {
  put_macro $inst $fifo_x [expr {$core_bottom + $macro_halo}] MX
}

# -----------------------------------------------------------------------------
# Column gaps
# -----------------------------------------------------------------------------

# Beside the banks the gaps between the columns are kept free of cells,
# because every north-south wire of the history block passes through them.
set gap_edges [list \
  [expr {$hash_x + max($head_width, $link_width)}] $west_x \
  [expr {$west_x + $bank_width}] $east_x]
foreach {gap_left gap_right} $gap_edges {
  foreach row {0 1 2 3} {
    odb::dbBlockage_create [ord::get_db_block] \
      [expr {round(($gap_left + $macro_halo) * $dbu)}] \
      [expr {round(($row_y($row) - $macro_halo) * $dbu)}] \
      [expr {round(($gap_right - $macro_halo) * $dbu)}] \
      [expr {round(($row_y($row) + $bank_height + $macro_halo) * $dbu)}]
  }
}

# -----------------------------------------------------------------------------
# Request registers
# -----------------------------------------------------------------------------

# Where the product names them, the history request registers are held to
# the free rows of the hash column between its two pairs, midway between
# the channels that they serve.
if {[info exists macro_request_cells] && [llength $macro_request_cells] > 0} {
  set hash_width [expr {max($head_width, $link_width)}]
  set request_bottom [expr {$row_y(2) + $head_height + $macro_halo}]
  set request_top [expr {$row_y(0) - $macro_channel - $link_height - $macro_halo}]
  set region [odb::dbRegion_create [ord::get_db_block] request_registers]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [expr {round($hash_x * $dbu)}] [expr {round($request_bottom * $dbu)}] \
    [expr {round(($hash_x + $hash_width) * $dbu)}] [expr {round($request_top * $dbu)}]
  set group [odb::dbGroup_create $region request_registers]
  set members 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $macro_request_cells {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    puts "request registers: no cell matches $macro_request_cells"
    exit 1
  }

  # The bank select joins them: every gate of the named module that the
  # registers reach through gates alone, up to the gates that drive a macro
  # pin, which stay free to stand beside their bank.
  set cone 0
  if {[info exists macro_request_cone] && $macro_request_cone ne ""} {
    set front [lmap inst [$group getInsts] {set inst}]
    set seen [dict create]
    while {[llength $front] > 0} {
      set next {}
      foreach inst $front {
        foreach iterm [$inst getITerms] {
          if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
          }
          foreach load [[$iterm getNet] getITerms] {
            set gate [$load getInst]
            set name [$gate getName]
            if {[dict exists $seen $name] || ![string match "${macro_request_cone}._*" $name]} {
              continue
            }
            dict set seen $name 1
            if {[[$gate getMaster] isSequential] || [[$gate getMaster] isBlock]} {
              continue
            }
            set drives_macro 0
            foreach output [$gate getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                foreach pin [[$output getNet] getITerms] {
                  if {[[[$pin getInst] getMaster] isBlock]} {
                    set drives_macro 1
                  }
                }
              }
            }
            if {!$drives_macro} {
              $group addInst $gate
              incr cone
              lappend next $gate
            }
          }
        }
      }
      set front $next
    }
  }
  puts [format "request registers: %d cells and %d gates of the bank select in %.1f to %.1f um, %.1f to %.1f um" \
    $members $cone $hash_x [expr {$hash_x + $hash_width}] $request_bottom $request_top]
}

# -----------------------------------------------------------------------------
# Halos
# -----------------------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu)}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}
