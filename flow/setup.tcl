# =============================================================================
# setup.tcl : libraries, netlist and constraints of the layout
# =============================================================================

source flow/settings.tcl
set_thread_count $kit_threads

set layout_dir $::env(LAYOUT_DIR)
file mkdir $layout_dir

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

set macro_masters [list $macro_history $macro_head $macro_link $macro_fifo]

read_liberty $kit_platform/lib/sg13g2_stdcell_${kit_corner}.lib
foreach master $macro_masters {
  read_liberty $kit_sram/lib/${master}_${kit_sram_corner}.lib
}

# Load a stage database, or the netlist before the first stage
proc load_stage {stage} {
  global kit_platform kit_sram macro_masters layout_dir
  if {$stage eq "netlist"} {
    read_lef $kit_platform/lef/sg13g2_tech.lef
    read_lef $kit_platform/lef/sg13g2_stdcell.lef
    foreach master $macro_masters {
      read_lef $kit_sram/lef/$master.lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
  } else {
    read_db $layout_dir/$stage.odb
  }
}

# Constraints of the flow, with the sign-off derate
proc load_constraints {} {
  global kit_platform kit_derate
  read_sdc $::env(SDC_FILE)
  source $kit_platform/setRC.tcl
  set_timing_derate -early [expr {1.0 - $kit_derate}]
  set_timing_derate -late [expr {1.0 + $kit_derate}]
}

proc save_stage {stage} {
  global layout_dir
  write_db $layout_dir/$stage.odb
}

# scan_en and test_mode are constants in every mode, so repair_design leaves
# their buffer trees unrepaired while sign-off still holds their pins to the
# slew limit. Their case analysis is lifted for the repair alone.
proc repair_design_all_nets {args} {
  global place_case_ports
  set ports [get_ports $place_case_ports]
  unset_case_analysis $ports
  repair_design {*}$args
  set_case_analysis 0 $ports
}

