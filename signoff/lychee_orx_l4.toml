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
