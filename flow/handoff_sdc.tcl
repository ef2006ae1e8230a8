# =============================================================================
# handoff_sdc.tcl : constraints of one mode as timed on the final layout
# =============================================================================

source flow/settings.tcl
set_thread_count $kit_threads

set layout_dir $::env(LAYOUT_DIR)
set corner $::env(HANDOFF_CORNER)
set sdc_files $::env(HANDOFF_SDC_FILES)
set out_file $::env(HANDOFF_SDC_OUT)

set cell_corner(slow) $kit_corner
set cell_corner(fast) $clock_fast_corner
set sram_corner(slow) $kit_sram_corner
set sram_corner(fast) $clock_fast_sram_corner

# -----------------------------------------------------------------------------
# Final layout at one corner
# -----------------------------------------------------------------------------

read_liberty $kit_platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach master [list $macro_history $macro_head $macro_link $macro_fifo] {
  read_liberty $kit_sram/lib/${master}_$sram_corner($corner).lib
}
read_db $layout_dir/09_final.odb
read_spef $layout_dir/final_$corner.spef

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The port budgets count from the register nearest the clock's mean arrival,
# which the extracted tree decides, so the parasitics are read first and
# each corner is written in a session of its own.
set ::clock_tree_built 1
foreach sdc_file $sdc_files {
  read_sdc $sdc_file
}
write_sdc -digits 4 $out_file

# Every figure is written out, so the file must not read anything else.
set channel [open $out_file]
set text [read $channel]
close $channel
foreach line [split $text \n] {
  if {[regexp {^\s*(source|read_sdc|include)\M} $line]} {
    puts "FAILED handoff sdc: $out_file reads another file: $line"
    exit 1
  }
}

# The core clock must be written at the grade's period. Shift mode has no
# core clock.
set core_period $::env(CORE_PERIOD_NS)
if {[llength [get_clocks -quiet clk]]} {
  if {![regexp -line {^\s*create_clock\s+-name\s+clk\s+-period\s+([0-9.]+)} $text -> written_period]} {
    puts "FAILED handoff sdc: $out_file holds no period of clk"
    exit 1
  }
  if {abs($written_period - $core_period) > 1e-4} {
    puts "FAILED handoff sdc: clk is written at $written_period ns, not at $core_period ns"
    exit 1
  }
}
puts "handoff sdc: $out_file, [llength [split $text \n]] lines, $corner corner, core period $core_period ns"
