# =============================================================================
# taps.tcl : rows around the macros
# =============================================================================

# The kit has no tap or end cap cells, so this stage only cuts the rows
# under the macros and their halos.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
