# =============================================================================
# instance_power.tcl : power of every instance for each activity file
# =============================================================================

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
source $::env(POWER_RC)

if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

set scene [sta::cmd_scene]
set cells [get_cells *]

foreach {label activity} $::env(POWER_RUNS) {
  puts "run $label"
  read_saif -scope $::env(POWER_SCOPE) $activity
  report_activity_annotation
  report_power

  set out [open $::env(POWER_OUTPUT)/$label.power w]
  foreach cell $cells {
    puts $out "[get_full_name $cell] [sta::instance_power $cell $scene]"
  }
  close $out
}
