# ============================================================================
# lychee_orx_l4.mk : settings of the four-lane derivative's layout
# ============================================================================

# ----------------------------------------------------------------------------
# Sources and build folder
# ----------------------------------------------------------------------------
DESIGN    := design_l4.json
BUILD_DIR := build/l4

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
GRADES       := 900m
LAYOUT_GRADE := 900m

SIGNOFF_CONFIG_900m  := signoff/lychee_orx_l4.toml
SIGNOFF_POWER_CONFIG := signoff/lychee_orx_l4.layout.toml

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core that the floorplan stage derived from the trial synthesis (run
# l4-trial-01): 70 height steps and 4,256 sites, a die of 234.144 x 155.520 um
# (aspect 1.5056) at 53.50% starting utilisation, pinned from then on. The
# area budget is the cell area at 55.0% on this core, less the macros.
CORE_WIDTH       := 229.824
CORE_HEIGHT      := 151.2
CELL_AREA_BUDGET := 12089

# ----------------------------------------------------------------------------
# Scan and shift mode
# ----------------------------------------------------------------------------
# Chains take one clock branch after another, so that few links cross
# between branches, and the chip holds the receiver inputs 50 ps in shift
# mode (run hold-margin-01). Sign-off's shift mode sets the same hold.
SCAN_BY_BRANCH := 1
SHIFT_RX_HOLD  := 50.0

# ----------------------------------------------------------------------------
# Routed stages
# ----------------------------------------------------------------------------
# The hold repair and the final stage time on sign-off's extraction of the
# routed DEF, read ahead of the constraints. The router's own extraction
# left sign-off's hold 3.4 to 4.7 ps under the flow's on release 1.4's
# layout (run hold-margin-01).
EXTRACTION := signoff

# The hold repair stage first swaps SLVT cells back to LVT wherever setup
# at SS keeps this floor (ps): the route repair's 11 ps setup margin and
# 4 ps for the hold cells that follow.
VT_FLOOR   := 15.0
