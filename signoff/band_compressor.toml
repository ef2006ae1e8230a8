# =============================================================================
# band_compressor.toml : sign-off of the 120 MHz grade
# =============================================================================

include = ["signoff/band_compressor.limits.toml", "signoff/band_compressor_common.toml"]
design  = "design.json"

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

[vars]
layout = "build/layout"

[files]
synth = "build/synth/band_compressor.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

# The one layout is closed at 7.69 ns. Each grade times it at its own core
# period, which the constraints read from CORE_PERIOD_NS.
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

# Targets of release 1.5 at 120 MHz that the sign-off command reports. The
# clock report, the clock map, the power ratios, the gating report, the
# reset depth and the spare report measure the others (Band compressor:
# block plan, sections 5.4, 6.6, 10 and 11). The command's own
# clock_latency_ns and clock_skew_ns count other pins than the plan's
# register insertion and skew, so they are not goals here.
[[goal]]
figure = "power_mw"
max    = 43.0

[[goal]]
figure = "setup_slack_ns"
min    = 0.30

[[goal]]
figure = "hold_slack_ns"
min    = 0.0
