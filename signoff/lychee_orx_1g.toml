# ============================================================================
# lychee_orx_1g.toml : sign-off configuration, fast grade (1 GHz)
# ============================================================================
# The limits are the specification's (locked). The layout's files, macros,
# crossings, scan and power sources are those of both grades
# (lychee_orx.common.toml); this file names the grade's limits, design
# description, constraints and goals.

include = ["signoff/lychee_orx_1g.limits.toml", "signoff/lychee_orx.common.toml"]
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

