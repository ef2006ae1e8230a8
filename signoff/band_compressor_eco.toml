# =============================================================================
# band_compressor_eco.toml : sign-off of release 1.4.1, a metal-only change
# =============================================================================

include = "signoff/band_compressor.limits.toml"
design  = "build/eco_metal/src/design.json"

[vars]
layout = "build/eco_metal/layout"

[files]
synth = "build/eco_metal/synth/band_compressor.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# -----------------------------------------------------------------------------
# Frozen start
# -----------------------------------------------------------------------------

# The start is the release 1.4 database, whose base layers are committed.
# Only metal may change. The check counts a cell whose pins are rewired as
# unchanged, so the exceptions are the three spare flops that take the RTL
# registers' names: each counts as a cell removed under its spare name and
# added under the register's, and the clock tree counts it as a sink added
# to its leaf (the flag on a framing-clock leaf, the synchronizer on the tck
# leaf of the status synchronizers).
[frozen]
start  = "build/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_g35_flop_1", "spare_g35_flop_0", "spare_g28_flop_0",
          "u_input_stage.status_input_held*", "u_jtag_tap.g_flag_sync*5*.u_sync.first_stage*",
          "u_jtag_tap.g_flag_sync*5*.u_sync.second_stage*"]
reason = "metal-only change of release 1.4.1: three spare flops take the names of the INPUT_HELD flag and its synchronizer stages and join a clock leaf each"

# -----------------------------------------------------------------------------
# Size of the change
# -----------------------------------------------------------------------------

# Goals from the plan of the change (make eco-plan), set before it was
# routed. No cell is added, removed, moved or resized. The three spare flops
# that take RTL registers' names count as removed and added. The script
# changes 56 nets: 21 new nets, the base nets that gain or lose a pin, the
# clock leaves and reset nets of the new flops and the spares' tie nets. The
# router may move the wires of as many neighbours again where a new wire
# needs their track.
[[goal]]
figure = "cells_added"
max    = 3

[[goal]]
figure = "cells_removed"
max    = 3

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 112

[power]
workload = "test=workload"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/band_compressor.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/band_compressor.sdc", "constraints/bist.sdc"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chain wiring, lockup latches and their enable gates are added by the layout flow; the RTL holds only the chain ends"

[[allow]]
what   = "latch"
names  = ["u_scan_access.g_head*", "u_scan_access.g_tail*", "scan_lockup_*"]
reason = "lockup latches at the chain ends and where a chain changes clock tree, transparent while their clock is low so that shift has no hold race between trees"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "vid_rst_n", "trst_n"]
modes  = ["func", "bist"]
reason = "each reset is asserted at any time and released through a reset synchronizer of its own clock"

[[crossing]]
scheme = "other"
from   = ["rst_n", "vid_rst_n", "trst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds every reset still while the chains shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_jtag_tap.bist_request*"]
modes  = ["func", "bist"]
reason = "the BIST request level crosses from tck into the core through a two-flop synchronizer on the ungated clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_memory_bist.bist_done*", "u_memory_bist.bist_fail*", "u_memory_bist.g_collar*.u_collar.fail*", "u_input_stage.status*"]
modes  = ["func", "bist"]
reason = "BIST results and sticky status bits are levels that the TAP captures through two-flop synchronizers on tck"


# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

[[fault]]
name    = "bist_head_port_a_read"
patch   = "tests/faults/bist_head_port_a_read.patch"
command = "make bist-head-plant"
says    = "failing macros: none (planted in head_0)"

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

# The targets of release 1.4 that the sign-off command reports, set before
# the run that judges them. The clock report, the clock map, the power
# table, the power ratios, the reset depth and the spare report measure the
# others (Band compressor: block plan, sections 5.4.6, 5.4.7, 6.6 and 10).
# The command's own clock_latency_ns and clock_skew_ns count other pins than
# the plan's register insertion and skew, so they are not goals here.
[[goal]]
figure = "power_mw"
max    = 42.0

[[goal]]
figure = "setup_slack_ns"
min    = 0.30

[[goal]]
figure = "hold_slack_ns"
min    = 0.0
