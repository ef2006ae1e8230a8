# =============================================================================
# reset_tree.tcl : the core reset as a buffered tree
# =============================================================================
#
# The core reset leaves its synchronizer through the test-mode mux of
# reset_sync and reaches about 1,900 register pins. Timing repair in
# placement buffered it as chains of up to 32 small buffers. Here the
# buffers behind the mux are taken out and a tree is built in their place,
# from the top down: the pins are split by place into at most
# place_reset_fanout compact groups, each with a buffer at its centre, and
# each group again, until a buffer drives no more than that many pins. The
# tree's nets are then held, so that later repairs leave it a tree.

# The mux that ends the synchronizer: its A0 comes from the second stage.
proc reset_root_mux {block sync_stage} {
  set stage [$block findInst $sync_stage]
  if {$stage eq "NULL"} {
    error "reset tree: no instance $sync_stage"
  }
  set nets [list [[$stage findITerm Q] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_mux2_* $master] && [[$iterm getMTerm] getName] eq "A0"} {
          return $inst
        }
        if {[string match sg13g2_buf_* $master]} {
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $next
  }
  error "reset tree: no mux behind $sync_stage"
}

# Buffers behind a net, and the pins that they end at
proc reset_cone {net} {
  set buffers {}
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend buffers $inst
          lappend next [[$inst findITerm X] getNet]
        } else {
          lappend pins $iterm
        }
      }
    }
    set nets $next
  }
  return [list $buffers $pins]
}

proc iterm_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sta_pin {iterm} {
  set cell [get_cells [[$iterm getInst] getName]]
  return [get_pins -of_objects $cell -filter "name == [[$iterm getMTerm] getName]"]
}

# Splits {iterm x y} items into `parts` groups of equal size, each time at
# the median of the longer side, so that every group is compact.
proc reset_split {items parts} {
  if {$parts <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
  set left [expr {$parts / 2}]
  set first [expr {round([llength $items] * double($left) / $parts)}]
  return [concat [reset_split [lrange $sorted 0 [expr {$first - 1}]] $left] \
                 [reset_split [lrange $sorted $first end] [expr {$parts - $left}]]]
}

# Builds the tree top down: the pins on a net are split into at most
# `fanout` compact groups, each group gets a buffer at its centre, and each
# group is split again behind its buffer until a group holds at most
# `fanout` pins.
proc reset_subtree {block net items fanout level leaf_cell tree_cell counter} {
  upvar $counter count
  if {[llength $items] <= $fanout} {
    return $level
  }
  set groups [expr {min($fanout, ([llength $items] + $fanout - 1) / $fanout)}]
  set dbu [$block getDbUnitsPerMicron]
  set depth $level
  foreach group [reset_split $items $groups] {
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
    set cell [expr {[llength $group] <= $fanout ? $leaf_cell : $tree_cell}]
    set name reset_tree_$count
    incr count
    set added [insert_buffer -buffer_cell $cell -net [$net getName] \
      -load_pins [lmap item $group {sta_pin [lindex $item 0]}] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net]
    set inst [$block findInst [get_full_name $added]]
    if {$inst eq "NULL"} {
      error "reset tree: the buffer [get_full_name $added] is not in the database"
    }
    set below [reset_subtree $block [[$inst findITerm X] getNet] $group $fanout \
      [expr {$level + 1}] $leaf_cell $tree_cell count]
    set depth [expr {max($depth, $below)}]
  }
  return $depth
}

proc build_reset_tree {block sync_stage fanout leaf_cell tree_cell} {
  set mux [reset_root_mux $block $sync_stage]
  set root [[$mux findITerm X] getNet]
  lassign [reset_cone $root] buffers pins
  set removed [llength $buffers]
  if {$removed > 0} {
    remove_buffers {*}[lmap inst $buffers {$inst getName}]
  }
  set root [[$mux findITerm X] getNet]
  set items [lmap iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} continue
    list $iterm {*}[iterm_place $iterm]
  }]
  set count 0
  set depth [reset_subtree $block $root $items $fanout 0 $leaf_cell $tree_cell count]
  puts [format "reset tree: %d buffers taken out, %d pins, %d buffers in %d levels" \
    $removed [llength $items] $count $depth]
  return $mux
}

# Nets of the tree behind the mux, buffers that repair added included
proc reset_tree_nets {mux} {
  set nets [list [[$mux findITerm X] getNet]]
  set all {}
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      lappend all $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $next
  }
  return $all
}
