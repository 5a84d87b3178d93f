# ============================================================================
# lychee_orx.toml : sign-off configuration, standard grade (900 MHz)
# ============================================================================
# The limits are the specification's (locked). Macros, crossings and scan
# are those of every configuration (lychee_orx.common.toml), and the power
# sources and the receiver inputs' hold in shift mode those of the two-lane
# layout (lychee_orx.layout.toml); this file names
# the grade's limits, design description, constraints and goals.

include = ["signoff/lychee_orx.limits.toml", "signoff/lychee_orx.common.toml", "signoff/lychee_orx.layout.toml"]
design  = "design.json"

[files]
synth = "build/synth/lychee_orx.synth.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"

# ----------------------------------------------------------------------------
# Modes: wide is the main mode; all three are timed on one layout
# ----------------------------------------------------------------------------
# ORX_GRADE picks constraints/grade_900m.sdc, which holds the 1.111 ns core period.
[[mode]]
name = "wide"
sdc  = ["constraints/wide.sdc"]
vars = { ORX_GRADE = "900m" }

[[mode]]
name = "narrow"
sdc  = ["constraints/narrow.sdc"]
vars = { ORX_GRADE = "900m" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { ORX_GRADE = "900m" }

# ----------------------------------------------------------------------------
# Power with gated macro and register clocks (specification section 14)
# ----------------------------------------------------------------------------
# power_mw less the macros' IR estimate of power.macro_mw (28.0 mW), on the
# whole workload run. The maximum is the planned figure that
# tests/analysis/power_baseline.py derives from release 1.2's sign-off run,
# below the bar of 75% of the baseline (26.79 mW).
[[goal]]
figure = "core_power_mw"
value  = "power_mw - 28.0"
max    = 20.87
