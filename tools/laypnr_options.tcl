# ============================================================================
# laypnr_options.tcl : laypnr's own options for the flow's stages
# ============================================================================
# Sourced by flow/common.tcl through PNR_TOOL_OPTIONS.

# repair_design leaves nets of ports under case analysis alone unless told
# (RSZ-9702); scan_en and test_mode need buffer trees all the same.
set tool_options(repair_design) {-case_ports}
