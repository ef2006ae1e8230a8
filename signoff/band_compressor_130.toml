# =============================================================================
# band_compressor_130.toml : sign-off of the 130 MHz grade
# =============================================================================

include = ["signoff/band_compressor_130.limits.toml", "signoff/band_compressor_common.toml"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

# The one layout is closed at 7.69 ns. Each grade times it at its own core
# period, which the constraints read from CORE_PERIOD_NS.
[[mode]]
name = "func"
sdc  = ["constraints/band_compressor.sdc"]
vars = { CORE_PERIOD_NS = "7.69" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_NS = "7.69" }

[[mode]]
name = "bist"
sdc  = ["constraints/band_compressor.sdc", "constraints/bist.sdc"]
vars = { CORE_PERIOD_NS = "7.69" }

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

# Targets of release 1.5 at 130 MHz that the sign-off command reports, on
# the same layout as the 120 MHz grade (Band compressor: block plan,
# section 11).
[[goal]]
figure = "power_mw"
max    = 46.5

[[goal]]
figure = "setup_slack_ns"
min    = 0.10

[[goal]]
figure = "hold_slack_ns"
min    = 0.0
