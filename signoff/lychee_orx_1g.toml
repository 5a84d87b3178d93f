# ============================================================================
# lychee_orx_1g.toml : sign-off configuration, fast grade (1 GHz)
# ============================================================================
# The limits are the specification's (locked). Macros, crossings and scan
# are those of every configuration (lychee_orx.common.toml), and the power
# sources and the receiver inputs' hold in shift mode those of the two-lane
# layout (lychee_orx.layout.toml); this file names
# the grade's limits, design description, constraints and goals.

include = ["signoff/lychee_orx_1g.limits.toml", "signoff/lychee_orx.common.toml", "signoff/lychee_orx.layout.toml"]
design  = "design_1g.json"

[files]
synth = "build/synth/lychee_orx.synth.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"

# ----------------------------------------------------------------------------
# Modes: wide is the main mode; all three are timed on one layout
# ----------------------------------------------------------------------------
# ORX_GRADE picks constraints/grade_1g.sdc, which holds the 1.000 ns core period.
[[mode]]
name = "wide"
sdc  = ["constraints/wide.sdc"]
vars = { ORX_GRADE = "1g" }

[[mode]]
name = "narrow"
sdc  = ["constraints/narrow.sdc"]
vars = { ORX_GRADE = "1g" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { ORX_GRADE = "1g" }

# ----------------------------------------------------------------------------
# Power of the fast grade (specification section 15.4)
# ----------------------------------------------------------------------------
# power_mw less the macros' IR estimate of power.macro_mw (28.0 mW), on the
# whole workload run at 1.000 ns. The maximum is the planned figure that
# tests/analysis/power_plan.py derives from release 1.3's sign-off figures
# and the trial's tree-stage estimates, rounded up.
[[goal]]
figure = "core_power_mw"
value  = "power_mw - 28.0"
max    = 21.41
