# =============================================================================
# band_compressor_common.toml : sign-off settings shared by every product
# and grade
# =============================================================================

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

[[fault]]
name    = "input_held_late_clear"
patch   = "tests/faults/late_clear.patch"
command = "make bench-held"
says    = "INPUT_HELD reads 0, expected 1"

[[fault]]
name    = "bist_take_after_word"
patch   = "tests/faults/bist_take_after_word.patch"
command = "make bench-bist-request"
says    = "ERROR word taken at E-1: output word"

[[fault]]
name    = "bist_armed_through_run"
patch   = "tests/faults/bist_armed_through_run.patch"
command = "make bench-bist-request"
says    = "ERROR request low in mid march: no second run"
