# ============================================================================
# lychee_orx.mk : settings of the two-lane layout (release 1.4)
# ============================================================================

# ----------------------------------------------------------------------------
# Sources and build folder
# ----------------------------------------------------------------------------
DESIGN    := design.json
BUILD_DIR := build

# ----------------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------------
# constraints/grade_GRADE.sdc holds each grade's core period. The layout is
# built with the fast grade's constraints and signed off at both.
GRADES       := 900m 1g
LAYOUT_GRADE := 1g

SIGNOFF_CONFIG_900m := signoff/lychee_orx.toml
SIGNOFF_CONFIG_1g   := signoff/lychee_orx_1g.toml

# Bump points of this die, shared by both grades' configurations
SIGNOFF_POWER_CONFIG := signoff/lychee_orx.layout.toml

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Release 1.3's core, pinned, so that the outline, pins and macro placement
# and the LEF stay as released. The area budget is the cell area at 55.0%
# starting utilisation on this core, less the macros.
CORE_WIDTH       := 219.24
CORE_HEIGHT      := 144.72
CELL_AREA_BUDGET := 10428

# ----------------------------------------------------------------------------
# Scan and shift mode
# ----------------------------------------------------------------------------
# Chains walk each domain by location alone, and the receiver inputs take
# no hold from the chip in shift mode (release 1.4).
SCAN_BY_BRANCH := 0
SHIFT_RX_HOLD  := 0.0

# ----------------------------------------------------------------------------
# Routed stages
# ----------------------------------------------------------------------------
# The hold repair and the final stage time on the router's own extraction,
# so that release 1.4's layout rebuilds byte for byte.
EXTRACTION := router

# No Vt recovery: release 1.4's cells stay as they are.
VT_FLOOR   :=
