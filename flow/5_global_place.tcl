# ============================================================================
# 5_global_place.tcl : timing-driven global placement
# ============================================================================
# Reads 4_scan_swap.odb, writes 5_global_place.odb and .def.

source flow/common.tcl
open_stage 4_scan_swap wide

# Cells, taps and the macros' halos fill some 40% of the free rows. A
# local density of 60% keeps logic near its macros and ports while leaving
# room for the tree and repair buffers.
set placement_density 0.60

global_placement -timing_driven -density $placement_density

save_stage 5_global_place
