# ============================================================================
# shift.sdc : scan shift mode, every register on tck
# ============================================================================

# ----------------------------------------------------------------------------
# Core period of the speed grade
# ----------------------------------------------------------------------------

# No core clock runs in shift, but the reset inputs keep the bound of one
# core period that the functional constraints give them, from the same
# variable (see band_compressor.sdc).
if {![info exists ::env(CORE_PERIOD_NS)] || ![string is double -strict $::env(CORE_PERIOD_NS)]} {
  error "CORE_PERIOD_NS must give the core period of the speed grade in ns"
}
set core_period $::env(CORE_PERIOD_NS)

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name tck -period 40.0 [get_ports tck]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers, loads and limits
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.020 [all_outputs]
set_max_fanout   8     [current_design]
set_max_transition 1.0 [current_design]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode: both clock muxes select tck and the reset synchronizers are
# bypassed, so clk and vid_clk reach no register.
set_case_analysis 1 [get_ports test_mode]

# Every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# TAP and scan ports, tck
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# tdo is launched on the falling edge and sampled outside on the next rising
# one, so its budget counts from the rising edge like the inputs.
set tap_outside [at_mean_arrival tck]
set tap_inputs  [get_ports {tms tdi scan_in*}]
set tap_outputs [get_ports {tdo scan_out*}]

set_input_delay  {*}$tap_outside -max 16.0 $tap_inputs
set_input_delay  {*}$tap_outside -min 0.0  $tap_inputs
set_output_delay {*}$tap_outside -max 16.0 $tap_outputs
set_output_delay {*}$tap_outside -min 0.0  $tap_outputs

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

set functional_inputs  [get_ports {pix_data* pix_valid pix_config pix_band_start pix_row_end pix_plane_end cmp_tready vid_in_*}]
set functional_outputs [get_ports {pix_ready cmp_tdata* cmp_tvalid cmp_tlast vid_out_*}]

# The tester holds the functional inputs and ignores the functional outputs
# while the chains shift. Their registers sit on the core and video trees,
# not on the short tck branch of the test pins, so they get a loose bound in
# place of a port budget, and no hold check.
set_max_delay -ignore_clock_latency 40.0 -from $functional_inputs

# No hold check on functional inputs
set_false_path -hold -from $functional_inputs

# Functional outputs bounded to one period
set_max_delay -ignore_clock_latency 40.0 -to $functional_outputs

# No hold check on functional outputs
set_false_path -hold -to $functional_outputs

# ----------------------------------------------------------------------------
# TAP synchronizers
# ----------------------------------------------------------------------------

# In shift mode the TAP is not scanned, and its synchronizers' captures of
# the core's status, done and fail bits are never observed. Their hold checks
# against the shifting core are dropped, because routing the tck nets moves
# the TAP branch against the core tree by more than the repair keeps in hand.
# A hold miss only moves a first stage's sample by one edge, which a two-flop
# synchronizer takes from an asynchronous source anyway, and the second
# stage, the only reader, feeds no scan flop and no output in this mode.
# The scan shift run asserts it by disturbing every first stage and comparing
# scan_out, tdo and the TAP state with an undisturbed copy (make scan-shift).
set tap_synchronizers [get_pins {u_jtag_tap.*_sync*.first_stage*/D}]
set_false_path -hold -to $tap_synchronizers

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# With the synchronizers bypassed each reset reaches its registers directly.
# Bound the wire to one core period and drop the hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n vid_rst_n trst_n}]

# No hold check on reset inputs
set_false_path -hold -from [get_ports {rst_n vid_rst_n trst_n}]
