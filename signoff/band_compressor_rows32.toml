# =============================================================================
# band_compressor_rows32.toml : sign-off of the long-screen derivative
# =============================================================================

# The derivative is the function of release 1.5 with a history of 32 rows,
# from the same RTL with BAND_HISTORY_ROWS at 32 (its design file), at
# 120 MHz in the outline of its own limits (Band compressor: block plan,
# section 13). Its netlist and layout build under build/rows32
# (make rows32-layout).
include = ["signoff/band_compressor_rows32.limits.toml", "signoff/band_compressor_common.toml"]
design  = "designs/band_compressor_rows32.json"

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

[vars]
layout = "build/rows32/layout"

[files]
synth = "build/rows32/synth/band_compressor.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# The history banks
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# The rtl check does not follow synthesis on the history request path of the
# 32-row netlist, although every register there is kept under its own name.
# It finds these registers and the history banks' addresses and enables
# differing from the RTL, while the equivalence checker proves the
# synthesized and placed netlists equal to the RTL with the registers free,
# and gate-level simulation of the derivative's bench passes on both
# netlists. They rest on the check's random runs.
[[retimed]]
registers = ["u_candidate_generator.request_valid", "u_candidate_generator.request_bank",
             "u_candidate_generator.request_address", "u_candidate_generator.request_class",
             "u_candidate_generator.hash_loaded", "u_candidate_generator.p6_loaded",
             "u_candidate_generator.p6_reloaded", "u_history_memory.a_capture_enable",
             "u_history_memory.b_capture_enable", "u_history_memory.p7_bank",
             "u_history_memory.p7_granted", "u_history_memory.p7_port_b"]
reason = "the rtl check does not follow synthesis on the 32-row history request path, which the equivalence checker proves equal to the RTL"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

# The derivative is closed and timed at 8.33 ns.
[[mode]]
name = "func"
sdc  = ["constraints/band_compressor.sdc"]
vars = { CORE_PERIOD_NS = "8.33" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_NS = "8.33" }

[[mode]]
name = "bist"
sdc  = ["constraints/band_compressor.sdc", "constraints/bist.sdc"]
vars = { CORE_PERIOD_NS = "8.33" }

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

# Targets of the derivative that the sign-off command reports (block plan,
# section 13.8). The power goal is release 1.5's 42.463 mW with the history
# banks' added read and write energy at the workload's access counts
# (5.48 mW over its run of 92.0 us). The
# power ratios, the gating report, the clock report, the spare report, the
# outline check and the pin comparison measure the others on its final
# netlist and layout.
[[goal]]
figure = "power_mw"
max    = 47.9

[[goal]]
figure = "setup_slack_ns"
min    = 0.30

[[goal]]
figure = "hold_slack_ns"
min    = 0.0
