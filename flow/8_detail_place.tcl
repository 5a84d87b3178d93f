# ============================================================================
# 8_detail_place.tcl : legal placement
# ============================================================================
# Reads 7_resize.odb, writes 8_detail_place.odb and .def.

source flow/common.tcl
open_stage 7_resize wide

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/8_detail_place_faults.txt

save_stage 8_detail_place
