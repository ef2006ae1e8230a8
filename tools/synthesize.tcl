# ============================================================================
# synthesize.tcl : gate netlist of the band compressor
# ============================================================================

# Arguments: output folder, RTL file list, then any NAME=VALUE parameters of
# the top module. SYNTH_DEFINES holds NAME=VALUE macros of the sources.
lassign $argv out_dir file_list
set parameters [lrange $argv 2 end]
set defines    [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : ""}]

set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set tech_lef  $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef  $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macros {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_2P_512x16_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_2P_1024x32_c2_bm_bist
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set_thread_count 4

# The cell library comes first, because the first file sets the units.
read_liberty $cell_lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Wires come from the technology LEF, never from the library's load model.
read_lef -tech $tech_lef
read_lef -library $cell_lef

# Scan flops are swapped in by the layout flow, so synthesis must not use
# them as enable flops.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells sg13g2_slgcp_1

# Modules stay as groups so that cells can be counted by unit. Logic is still
# optimised across their borders.
set_keep_hierarchy -all -across

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set sources {}
set list_dir [file dirname $file_list]
foreach line [split [read [set channel [open $file_list]]] "\n"] {
    set line [string trim [regsub {(//|#).*$} $line ""]]
    if {$line ne ""} { lappend sources $line }
}
close $channel

set read_options [list -top band_compressor -include rtl]
foreach parameter $parameters {
    lappend read_options -parameter $parameter
}
foreach define $defines {
    lappend read_options -define $define
}
read_rtl {*}$read_options {*}$sources

read_sdc -read_dir /opt/signoff constraints/band_compressor.sdc

# The two screen matchers hold the same working flag. Each keeps its own, as
# the block plan gives it, so that no logic reads one in place of the other.
set_dont_touch [get_cells {g_matcher[0].u_matcher/working g_matcher[1].u_matcher/working}]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist -flat -paths $out_dir/band_compressor.v
write_register_record -flat $out_dir/registers.tsv

report_results              > $out_dir/results.txt
report_cell_usage           > $out_dir/cells_by_module.txt
report_cell_usage -flat     > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate             > $out_dir/estimate.txt

# Cells by unit, from the first level of each instance name
set units [dict create]
foreach cell [get_cells *] {
    set unit [lindex [split [get_full_name $cell] "./"] 0]
    regsub {\[[0-9]+\]$} $unit "" unit
    if {[string index $unit 0] eq "_"} { set unit top }
    dict incr units $unit
}
set channel [open $out_dir/cells_by_unit.txt w]
dict for {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    puts $channel [format "%-24s %7d" $unit $count]
}
close $channel
