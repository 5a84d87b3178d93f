# ============================================================================
# lychee_orx_l4.toml : sign-off configuration, four-lane derivative
# ============================================================================
# The limits are the specification's (locked). Macros, crossings and scan
# are those of every configuration (lychee_orx.common.toml), and the power
# sources and the receiver inputs' hold in shift mode those of the
# derivative's layout (lychee_orx_l4.layout.toml). The design description
# defines ORX_LANES as 4.

include = ["signoff/lychee_orx_l4.limits.toml", "signoff/lychee_orx.common.toml", "signoff/lychee_orx_l4.layout.toml"]
design  = "design_l4.json"

# Twice the tools' time-outs. At 77,000 cells the proof that mutant 100 of
# the four-lane draw (the divider's active flag) changes no output ends
# near its time-out: it was proved in run l4-function-01 and undecided in
# two runs on a loaded machine, which moves the control mutants from 15 to
# 14 of 20 caught.
patience = 2

[files]
synth = "build/l4/synth/lychee_orx.synth.v"
def   = "build/l4/pnr/final.def"
gds   = "build/l4/pnr/final.gds"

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

# The receiver inputs' hold in shift mode is the derivative's own
# (lychee_orx_l4.layout.toml).
[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { ORX_GRADE = "900m", ORX_SHIFT_RX_HOLD = "50.0" }

# ----------------------------------------------------------------------------
# Power of the derivative (specification 16.7)
# ----------------------------------------------------------------------------
# power_mw less the macros' IR estimate of power.macro_mw (28.0 mW), on the
# whole workload run. The maximum is the planned figure that
# tests/analysis/power_plan_l4.py derives from release 1.4's sign-off figures
# by group, each scaled by its activity in the four-lane workload, plus the
# trial's cost and a 1% allowance, rounded up. It is set before the
# derivative's first routed layout and is not raised after a run.
[[goal]]
figure = "core_power_mw"
value  = "power_mw - 28.0"
max    = 24.70
