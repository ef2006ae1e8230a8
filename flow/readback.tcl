# =============================================================================
# readback.tcl : block views read back in a one-instance wrapper
# =============================================================================

source flow/settings.tcl
set_thread_count $kit_threads

set design $::env(DESIGN)
set corner $::env(READBACK_CORNER)
set block_lef $::env(READBACK_LEF)
set block_liberty $::env(READBACK_LIBERTY)
set readback_dir $::env(READBACK_DIR)
file mkdir $readback_dir

set cell_corner(slow) $kit_corner
set cell_corner(fast) $clock_fast_corner
set sram_corner(slow) $kit_sram_corner
set sram_corner(fast) $clock_fast_sram_corner
set macro_masters [list $macro_history $macro_head $macro_link $macro_fifo]

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

read_lef $kit_platform/lef/sg13g2_tech.lef
read_lef $kit_platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
  read_lef $kit_sram/lef/$master.lef
}
read_lef $block_lef

read_liberty $kit_platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach master $macro_masters {
  read_liberty $kit_sram/lib/${master}_$sram_corner($corner).lib
}
read_liberty $block_liberty

# -----------------------------------------------------------------------------
# Ports of the two views
# -----------------------------------------------------------------------------

set lef_master [[ord::get_db] findMaster $design]
if {$lef_master eq "NULL"} {
  puts "FAILED readback: $block_lef holds no macro $design"
  exit 1
}
set lef_ports [dict create]
foreach mterm [$lef_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  dict set lef_ports [$mterm getName] [string tolower [$mterm getIoType]]
}

set library_cell [get_lib_cells */$design]
if {[llength $library_cell] != 1} {
  puts "FAILED readback: $block_liberty holds no cell $design"
  exit 1
}
set library_ports [dict create]
foreach pin [get_lib_pins */$design/*] {
  dict set library_ports [get_property $pin name] [get_property $pin direction]
}

# Both views must give the same signal pins with the same directions.
set mismatches {}
foreach name [lsort -unique [concat [dict keys $lef_ports] [dict keys $library_ports]]] {
  set in_lef [expr {[dict exists $lef_ports $name] ? [dict get $lef_ports $name] : "missing"}]
  set in_library [expr {[dict exists $library_ports $name] ? [dict get $library_ports $name] : "missing"}]
  if {$in_lef ne $in_library} {
    lappend mismatches "$name: LEF $in_lef, Liberty $in_library"
  }
}
if {[llength $mismatches]} {
  puts "FAILED readback: the LEF and Liberty ports differ"
  puts [join $mismatches \n]
  exit 1
}
puts "ports: [dict size $library_ports] in both views"

# -----------------------------------------------------------------------------
# Wrapper
# -----------------------------------------------------------------------------

# Buses are rebuilt from their bit names, so that the wrapper has the
# block's own port declarations.
set ranges [dict create]
dict for {name direction} $library_ports {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
    dict lappend ranges $base $index
    set port_direction($base) $direction
  } else {
    dict set ranges $name {}
    set port_direction($name) $direction
  }
}

set wrapper_name ${design}_wrapper
set wrapper_file $readback_dir/$wrapper_name.v
set channel [open $wrapper_file w]
puts $channel "module $wrapper_name ("
puts $channel "  [join [lsort [dict keys $ranges]] ",\n  "]"
puts $channel ");"
foreach base [lsort [dict keys $ranges]] {
  set indices [dict get $ranges $base]
  set width ""
  if {[llength $indices]} {
    set width " \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\]"
  }
  puts $channel "  $port_direction($base)$width $base;"
}
set connections [lmap base [lsort [dict keys $ranges]] {string cat "." $base "(" $base ")"}]
puts $channel "  $design u_block ("
puts $channel "    [join $connections ",\n    "]"
puts $channel "  );"
puts $channel "endmodule"
close $channel

read_verilog $wrapper_file
link_design $wrapper_name

# -----------------------------------------------------------------------------
# Arcs of the model
# -----------------------------------------------------------------------------

# Each port takes the clock and edge of its arcs. A port with arcs to more
# than one clock stops the read-back, because its checks would then pair
# unrelated clocks.
set port_clock [dict create]
set port_edge [dict create]
set combinational {}
foreach arc_set [sta::LibertyCell_timing_arc_sets $library_cell] {
  set from [[$arc_set from] name]
  set port [[$arc_set to] name]
  set role [$arc_set role]
  if {$role eq "combinational"} {
    lappend combinational "$from -> $port"
    continue
  }
  if {$role ni {setup hold "Reg Clk to Q"}} continue
  if {$role ne "hold"} {
    dict set port_edge $port [[lindex [sta::TimingArcSet_timing_arcs $arc_set] 0] from_edge_name]
  }
  if {[dict exists $port_clock $port] && [dict get $port_clock $port] ne $from} {
    puts "FAILED readback: $port has arcs to both [dict get $port_clock $port] and $from"
    exit 1
  }
  dict set port_clock $port $from
}
if {[llength $combinational]} {
  puts "combinational arcs: [join [lsort -unique $combinational] {, }]"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The clocks, drivers and loads are those of the handed-off constraints.
# Every external delay is zero, so that each check's slack is the room left
# for the budget.
set sdc_file $::env(READBACK_SDC)
set channel [open $sdc_file]
set sdc_lines [split [string map [list "\\\n" " "] [read $channel]] \n]
close $channel
set drivers [dict create]
foreach line $sdc_lines {
  if {[regexp {^\s*(source|read_sdc|include)\M} $line]} {
    puts "FAILED readback: $sdc_file reads another file: $line"
    exit 1
  }
  if {[regexp {^\s*create_clock\M} $line] || [regexp {^\s*set_load\M} $line]} {
    eval $line
  } elseif {[regexp {^\s*set_driving_cell\s.*\[get_ports \{([^\}]+)\}\]\s*$} $line -> port]} {
    dict set drivers $port $line
  }
}
if {![llength [all_clocks]] || ![dict size $drivers]} {
  puts "FAILED readback: no clocks or drivers in $sdc_file"
  exit 1
}

dict for {port clock_name} $port_clock {
  if {[llength [get_clocks -quiet $clock_name]] != 1} {
    puts "FAILED readback: $port is timed to $clock_name, which the constraints do not define"
    exit 1
  }
  if {[dict get $library_ports $port] eq "input"} {
    if {![dict exists $drivers $port]} {
      puts "FAILED readback: $port has no driving cell in $sdc_file"
      exit 1
    }
    eval [dict get $drivers $port]
    set_input_delay 0.0 -clock $clock_name [get_ports $port]
  } else {
    set_output_delay 0.0 -clock $clock_name [get_ports $port]
  }
}

# -----------------------------------------------------------------------------
# Checks at the ports
# -----------------------------------------------------------------------------

# Clocks are propagated, so that every figure counts from the block's clock
# pin and the model's clock tree delay stays inside its arcs. The insertion
# delay of the model is reported beside them, because the port budgets count
# from the registers and not from the pin.
set_propagated_clock [all_clocks]

proc edge_time {clock_name edge} {
  set waveform [[get_clocks $clock_name] waveform]
  return [expr {1e9 * [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]}]
}

proc time_value {object property} {
  set value [get_property $object $property]
  if {![string is double -strict $value]} {
    puts "FAILED readback: [get_full_name $object] has no $property ($value)"
    exit 1
  }
  return $value
}

set table [open $readback_dir/arcs_$corner.tsv w]
puts $table [join {port direction clock edge check window_ns model_ns slack_ns} \t]
set line_format "%-18s %-8s %-5s %-20s %10s %10s %10s"
puts [format $line_format port clock edge check window_ns model_ns slack_ns]

proc table_row {port direction clock_name edge check window model slack} {
  global table line_format
  set values [list [format %.4f $window] [format %.4f $model] [format %.4f $slack]]
  puts $table [join [list $port $direction $clock_name $edge $check {*}$values] \t]
  puts [format $line_format $port $clock_name $edge $check {*}$values]
}

# Insertion delay of each clock, from the model's clock tree arcs
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -clock $clock -digits 4
  set text [sta::redirect_string_end]
  if {![regexp {rise -> rise\s+min\s+max\s+\S+\s+\S+\s+source latency\s+(\S+)\s+network latency \S+\s+(\S+)\s+network latency} $text -> early late]} {
    puts "FAILED readback: no insertion delay of $clock_name in the model"
    puts $text
    exit 1
  }
  table_row $clock_name clock $clock_name rise insertion_min 0.0 $early 0.0
  table_row $clock_name clock $clock_name rise insertion_max 0.0 $late 0.0
}

foreach port [lsort -dictionary [dict keys $port_clock]] {
  set clock_name [dict get $port_clock $port]
  set edge [expr {[dict exists $port_edge $port] ? [dict get $port_edge $port] : "rise"}]
  set direction [dict get $library_ports $port]
  if {$direction eq "input"} {

    # Setup counts to the capturing edge, hold from the launching one.
    set pin [get_pins u_block/$port]
    set window [expr {$edge eq "rise" ? [get_property [get_clocks $clock_name] period] : [edge_time $clock_name fall]}]
    set setup_slack [time_value $pin slack_max]
    table_row $port $direction $clock_name $edge setup $window [expr {$window - $setup_slack}] $setup_slack
    set hold_slack [get_property $pin slack_min]
    if {[string is double -strict $hold_slack]} {
      table_row $port $direction $clock_name $edge hold 0.0 [expr {-$hold_slack}] $hold_slack
    }
  } else {

    # Arrivals count from the launching edge, which is the falling one for
    # a port such as tdo.
    set output [get_ports $port]
    set launch [edge_time $clock_name $edge]
    set late [expr {[time_value $output arrival_max] - $launch}]
    set early [expr {[time_value $output arrival_min] - $launch}]
    set late_slack [time_value $output slack_max]
    set early_slack [time_value $output slack_min]
    table_row $port $direction $clock_name $edge clock_to_output_max [expr {$late_slack + $late}] $late $late_slack
    table_row $port $direction $clock_name $edge clock_to_output_min [expr {$early_slack - $early}] $early $early_slack
  }
}
close $table
puts "arcs: $readback_dir/arcs_$corner.tsv"
