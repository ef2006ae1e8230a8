# =============================================================================
# band_compressor_eco.toml : sign-off configuration of the release 1.1 ECO
# =============================================================================

include = "signoff/band_compressor.limits.toml"
design  = "build/eco/src/design.json"

[vars]
layout = "build/eco/layout"

[files]
synth = "build/eco/synth/band_compressor.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# -----------------------------------------------------------------------------
# Frozen start
# -----------------------------------------------------------------------------

# The start is the release 1.0 database. Only the changed cones, their
# repair and the fill around them may differ.
[frozen]
start  = "build/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["rebuffer13735",
          "rebuffer13736",
          "rebuffer14051",
          "rebuffer14052",
          "u_input_stage._0679_",
          "u_input_stage._1152_",
          "u_input_stage._1164_",
          "u_input_stage._1165_",
          "u_input_stage._1169_",
          "u_input_stage._1170_",
          "u_input_stage._1171_",
          "u_input_stage._1172_",
          "u_input_stage._1173_",
          "u_input_stage._1174_",
          "u_input_stage._1175_",
          "u_input_stage._1176_",
          "u_jtag_tap._313_",
          "u_jtag_tap._314_"]
reason = "logic cells of the old status and IDCODE cones that the patch leaves without a load are removed"

# -----------------------------------------------------------------------------
# Size of the change
# -----------------------------------------------------------------------------

# Bounds from the patch's synthesized size, taken before the layout ECO:
# 6 changed register inputs whose cones are copied back to the registers,
# 173 cells, 173 new and 91 reused nets, so 270 nets get a new pin. Repair
# and tie cells may add half the cone again, and a tenth of the cone may be
# resized. Start cells keep their places. The router may move the wires of
# as many neighbours as there are nets with a new pin.
[[goal]]
figure = "cells_added"
max    = 260

[[goal]]
figure = "cells_removed"
max    = 173

[[goal]]
figure = "cells_resized"
max    = 17

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 540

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
reason = "BIST results and status bits are levels, which change at most once a band, and the TAP captures them through two-flop synchronizers on tck"

