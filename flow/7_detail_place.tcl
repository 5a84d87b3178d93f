# ============================================================================
# 7_detail_place.tcl : legal placement
# ============================================================================
# Reads 6_resize.odb, writes 7_detail_place.odb and .def.

source flow/common.tcl
open_stage 6_resize wide

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/7_detail_place_faults.txt

save_stage 7_detail_place
