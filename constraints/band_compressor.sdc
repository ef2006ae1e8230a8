# ============================================================================
# band_compressor.sdc : functional constraints for synthesis and layout
# ============================================================================

# The layout flow sources this file a second time, after the clock tree,
# with ::clock_tree_built set to 1. The port budgets then count from the mean
# clock arrival at the registers instead of the clock port.

# ----------------------------------------------------------------------------
# Core period of the speed grade
# ----------------------------------------------------------------------------

# The core period is the one variable of the constraints. Each sign-off
# configuration sets CORE_PERIOD_NS in its modes' variables (8.33 ns for
# 120 MHz, 7.69 ns for 130 MHz), and the Makefile sets it for synthesis,
# the layout flow and the project's own timing runs. A run that leaves it
# unset stops here rather than time a grade that nobody chose.
if {![info exists ::env(CORE_PERIOD_NS)] || ![string is double -strict $::env(CORE_PERIOD_NS)]} {
  error "CORE_PERIOD_NS must give the core period of the speed grade in ns"
}
set core_period $::env(CORE_PERIOD_NS)

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name vid_clk -period 10.0 [get_ports vid_clk]
create_clock -name tck     -period 40.0 [get_ports tck]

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

# Functional mode: both clock muxes pass the functional clocks and the
# reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

# Clock gates and scan flops stay out of shift.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Pixel stream, clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_outside  [at_mean_arrival clk]
set pixel_inputs  [get_ports -filter "direction == input" pix_*]
set pixel_outputs [get_ports -filter "direction == output" pix_*]

set_input_delay  {*}$core_outside -max 3.3 $pixel_inputs
set_input_delay  {*}$core_outside -min 0.0 $pixel_inputs
set_output_delay {*}$core_outside -max 3.3 $pixel_outputs
set_output_delay {*}$core_outside -min 0.0 $pixel_outputs

# ----------------------------------------------------------------------------
# Compressed stream, clk
# ----------------------------------------------------------------------------

set stream_inputs  [get_ports -filter "direction == input" cmp_*]
set stream_outputs [get_ports -filter "direction == output" cmp_*]

set_input_delay  {*}$core_outside -max 4.2 $stream_inputs
set_input_delay  {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max 4.2 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# ----------------------------------------------------------------------------
# Video bus, vid_clk
# ----------------------------------------------------------------------------

set video_outside [at_mean_arrival vid_clk]

set_input_delay  {*}$video_outside -max 4.5 [get_ports vid_in_*]
set_input_delay  {*}$video_outside -min 0.0 [get_ports vid_in_*]
set_output_delay {*}$video_outside -max 5.0 [get_ports vid_out_*]
set_output_delay {*}$video_outside -min 0.0 [get_ports vid_out_*]

# ----------------------------------------------------------------------------
# TAP and scan ports, tck
# ----------------------------------------------------------------------------

# tdo is launched on the falling edge and sampled outside on the next rising
# one, so its budget counts from the rising edge like the inputs.
set tap_outside [at_mean_arrival tck]
set tap_inputs  [get_ports {tms tdi}]
set tap_outputs [get_ports {tdo}]

set_input_delay  {*}$tap_outside -max 16.0 $tap_inputs
set_input_delay  {*}$tap_outside -min 0.0  $tap_inputs
set_output_delay {*}$tap_outside -max 16.0 $tap_outputs
set_output_delay {*}$tap_outside -min 0.0  $tap_outputs

# The scan ports carry data only in shift mode, where they have their budget.
# Outside it the tester holds scan_in still and nothing reads the chain
# heads, so scan_in is held by case analysis. The tail registers still drive
# scan_out on tck, so bound that path to one tck period without a hold check.
set_case_analysis 0 [get_ports scan_in*]

# Scan outputs bounded to one tck period
set_max_delay -ignore_clock_latency 40.0 -to [get_ports scan_out*]

# No hold check on scan outputs
set_false_path -hold -to [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Each reset is asserted at any time and released through a synchronizer of
# its own clock. Bound the wire to one core period and drop the hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n vid_rst_n trst_n}]

# No hold check on reset inputs
set_false_path -hold -from [get_ports {rst_n vid_rst_n trst_n}]

# ----------------------------------------------------------------------------
# Crossings between tck and clk
# ----------------------------------------------------------------------------

# The BIST request, the status word and BIST done and fail cross only through
# two-flop synchronizers. Bound each direction to one core period, so that the
# bits of one word arrive within a core cycle of each other, and drop hold.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks clk]

# Status and results into tck
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks tck]

# No hold check into clk
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# No hold check into tck
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
