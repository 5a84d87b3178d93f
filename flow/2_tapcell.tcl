# ============================================================================
# 2_tapcell.tcl : well taps and row ends
# ============================================================================
# Reads 1_floorplan.odb, writes 2_tapcell.odb and .def.

source flow/common.tcl
open_stage 1_floorplan wide

# Taps every 25 um along each row keep every cell well within the kit's
# 30 um. The tap cell also ends each row. Rows stop short of the macros by
# the row halo on every side.
set tap_pitch 25.0

tapcell -distance $tap_pitch \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_row_halo \
    -halo_width_y $macro_row_halo

save_stage 2_tapcell
