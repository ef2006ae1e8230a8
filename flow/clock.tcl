# =============================================================================
# clock.tcl : clock tree of the core, video and TAP clocks
# =============================================================================

source flow/setup.tcl
load_stage 05_detail
load_constraints

save_stage 06_clock
