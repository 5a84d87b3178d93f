# ============================================================================
# laypnr_options.tcl : laypnr's own options for the flow's stages
# ============================================================================
# Sourced by flow/common.tcl through PNR_TOOL_OPTIONS.

# repair_design leaves nets of ports under case analysis alone unless told
# (RSZ-9702); scan_en and test_mode need buffer trees all the same.
set tool_options(repair_design) {-case_ports}

# Hold repair pads endpoints that already meet its margin unless told not
# to: 2,258 of release 1.3's 4,040 hold buffers were such padding (run
# hold-trace-01). The margins of the stages stay as they are.
set tool_options(repair_hold) {-hold_missed_only}
