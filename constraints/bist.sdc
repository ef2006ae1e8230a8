# ============================================================================
# bist.sdc : memory BIST mode, read after band_compressor.sdc
# ============================================================================

# ----------------------------------------------------------------------------
# Macro ports
# ----------------------------------------------------------------------------

# During a BIST run every macro takes its BIST ports. The enable comes from a
# register, so it is set here by case analysis on the macro pins.
set_case_analysis 1 [get_pins -hierarchical */A_BIST_EN]

# Only the two-port macros have a second BIST port.
set_case_analysis 1 [get_pins -hierarchical */B_BIST_EN]
