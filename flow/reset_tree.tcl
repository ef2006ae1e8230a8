# =============================================================================
# reset_tree.tcl : the core reset as a buffered tree
# =============================================================================
#
# The core reset leaves its synchronizer through the test-mode mux of
# reset_sync and reaches about 1,900 register pins. The buffers behind the
# mux are taken out and a tree is built in their place. One buffer beside
# the mux drives it. From there the pins are split by place into at most
# place_reset_fanout groups, each with a buffer at its centre, and each
# group again, until a buffer drives no more than that many pins. A split
# cuts first where the macros leave a gap without pins, so that no group
# reaches round a macro. Loads far from their driver then get repeaters of
# the tree's cell, one each place_reset_span of distance. The tree comes
# complete, so that it can be held before any repair.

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

# Macro boxes grown by the halo, in database units
proc reset_blockages {block halo} {
  set grow [expr {round($halo * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                          [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
  }
  return $boxes
}

# A place inside a macro or its halo moves to the nearest edge of the halo.
proc reset_free_place {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# Splits {iterm x y} items into `parts` groups. A gap of more than `gap`
# without pins, which a macro leaves, is cut first and the parts are shared
# by the pins on each side. Otherwise the items are cut at the median of the
# longer side, so that every group is compact.
proc reset_split {items parts gap} {
  if {$parts <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set widest 0
  foreach index {1 2} {
    set sorted [lsort -integer -index $index $items]
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set width [expr {[lindex $sorted $i $index] - [lindex $sorted [expr {$i - 1}] $index]}]
      if {$width > $widest} {
        set widest $width
        set cut [list $sorted $i]
      }
    }
  }
  if {$widest > $gap} {
    lassign $cut sorted first
    set left [expr {round($parts * double($first) / [llength $sorted])}]
    set left [expr {max(1, min($parts - 1, $left))}]
  } else {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
    set left [expr {$parts / 2}]
    set first [expr {round([llength $items] * double($left) / $parts)}]
  }
  return [concat [reset_split [lrange $sorted 0 [expr {$first - 1}]] $left $gap] \
                 [reset_split [lrange $sorted $first end] [expr {$parts - $left}] $gap]]
}

# Builds the tree top down: the pins on a net are split into at most
# `fanout` groups, each group gets a buffer at its centre, and each group is
# split again behind its buffer until a group holds at most `fanout` pins.
proc reset_subtree {block net items level counter} {
  upvar $counter count
  upvar #0 reset_options options
  set fanout [dict get $options fanout]
  if {[llength $items] <= $fanout} {
    return $level
  }
  set groups [expr {min($fanout, ([llength $items] + $fanout - 1) / $fanout)}]
  set dbu [$block getDbUnitsPerMicron]
  set depth $level
  foreach group [reset_split $items $groups [expr {[dict get $options gap] * $dbu}]] {
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    lassign [reset_free_place [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] [dict get $options blockages]] x y
    set cell [dict get $options [expr {[llength $group] <= $fanout ? "leaf" : "cell"}]]
    set inst [reset_buffer $block $cell $net [lmap item $group {lindex $item 0}] $x $y reset_tree_$count]
    incr count
    set below [reset_subtree $block [[$inst findITerm X] getNet] $group [expr {$level + 1}] count]
    set depth [expr {max($depth, $below)}]
  }
  return $depth
}

# One buffer of the tree at {x y} in database units, ahead of the given pins
proc reset_buffer {block cell net iterms x y name} {
  set dbu [$block getDbUnitsPerMicron]
  set added [insert_buffer -buffer_cell $cell -net [$net getName] \
    -load_pins [lmap iterm $iterms {sta_pin $iterm}] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net]
  set inst [$block findInst [get_full_name $added]]
  if {$inst eq "NULL"} {
    error "reset tree: the buffer [get_full_name $added] is not in the database"
  }
  return $inst
}

# Repeaters by wire length: a load further than `span` from its driver gets
# a repeater `span` along the way, first along the longer side, and the
# repeater's net is checked again. The loads behind the tree's buffers are
# then checked in turn.
proc reset_repeat {block net counter} {
  upvar $counter count
  upvar #0 reset_options options
  set span [expr {[dict get $options span] * [$block getDbUnitsPerMicron]}]
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  lassign [iterm_place $driver] x0 y0
  foreach iterm $loads {
    set inst [$iterm getInst]
    lassign [iterm_place $iterm] x1 y1
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    if {abs($dx) + abs($dy) > $span} {
      set along [expr {abs($dx) >= abs($dy) ? [list 1 0] : [list 0 1]}]
      lassign $along on_x on_y
      set first [expr {min($span, $on_x ? abs($dx) : abs($dy))}]
      set rest [expr {$span - $first}]
      if {$on_x} {
        set x [expr {$x0 + ($dx < 0 ? -$first : $first)}]
        set y [expr {$y0 + ($dy < 0 ? -$rest : $rest)}]
      } else {
        set y [expr {$y0 + ($dy < 0 ? -$first : $first)}]
        set x [expr {$x0 + ($dx < 0 ? -$rest : $rest)}]
      }
      lassign [reset_free_place $x $y [dict get $options blockages]] x y
      set repeater [reset_buffer $block [dict get $options cell] $net [list $iterm] $x $y reset_repeater_$count]
      incr count
      reset_repeat $block [[$repeater findITerm X] getNet] count
    } elseif {[string match reset_tree_* [$inst getName]]} {
      reset_repeat $block [[$inst findITerm X] getNet] count
    }
  }
}

proc build_reset_tree {block sync_stage options} {
  global reset_options
  set reset_options [dict merge $options [dict create blockages [reset_blockages $block [dict get $options halo]]]]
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

  # Root buffer beside the mux
  lassign [$mux getLocation] x y
  set top [reset_buffer $block [dict get $reset_options cell] $root [lmap item $items {lindex $item 0}] $x $y reset_tree_root]

  set count 0
  set depth [reset_subtree $block [[$top findITerm X] getNet] $items 1 count]
  set repeaters 0
  reset_repeat $block [[$top findITerm X] getNet] repeaters
  puts [format "reset tree: %d buffers taken out, %d pins, %d buffers in %d levels, %d repeaters" \
    $removed [llength $items] [expr {$count + 1}] $depth $repeaters]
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
