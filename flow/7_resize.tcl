# ============================================================================
# 7_resize.tcl : port buffers, slew, load and fanout repair
# ============================================================================
# Reads 6_scan_stitch.odb, writes 7_resize.odb and .def.

source flow/common.tcl
open_stage 6_scan_stitch wide

estimate_parasitics -placement

# Every switching port gets its own buffer.
buffer_ports

# scan_en and test_mode are held by case analysis in every mode, but they
# still switch in the tester; their nets are repaired like the others.
repair_design {*}$tool_options(repair_design)

save_stage 7_resize
