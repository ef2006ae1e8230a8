# =============================================================================
# eco.tcl : changes on the frozen database
# =============================================================================

source flow/setup.tcl
load_stage 05_detail
load_constraints

save_stage 09_eco
