# =============================================================================
# band_compressor_compact.toml : sign-off of the compact derivative
# =============================================================================

# The derivative is the function of release 1.5 from the same RTL at
# 120 MHz, in the outline of its own limits (Band compressor: block plan,
# section 12). Its layout builds under build/compact (make compact-layout).
include = ["signoff/band_compressor_compact.limits.toml", "signoff/band_compressor_common.toml"]
design  = "design.json"

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

[vars]
layout = "build/compact/layout"

[files]
synth = "build/synth/band_compressor.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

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
# section 12). The power ratios, the gating report, the clock report, the
# spare report, the outline check and the pin comparison measure the others
# on its final netlist and layout.
[[goal]]
figure = "power_mw"
max    = 42.0

[[goal]]
figure = "setup_slack_ns"
min    = 0.30

[[goal]]
figure = "hold_slack_ns"
min    = 0.0
