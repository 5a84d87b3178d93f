# ============================================================================
# parasitics.tcl : parasitics of the routed block for the hand-off
# ============================================================================
# Reads final.def, writes work/HANDOFF_NAME.spef into HANDOFF_DIR. Run by
# OpenROAD, whose extraction sign-off's parasitics come from.

source flow/common.tcl

set handoff_dir $env(HANDOFF_DIR)
set view_name   $env(HANDOFF_NAME)
file mkdir $handoff_dir/work

read_libraries ss
read_views
read_def $pnr_dir/final.def

# The platform's wire values carry the via resistances, which extraction
# takes from the cut layers; the Liberty read above sets their unit.
source $platform_dir/setRC.tcl
foreach layer {V1 V4 V6 V8} {
    puts "parasitics: $layer [[[ord::get_db_tech] findLayer $layer] getResistance] ohm a cut"
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/work/$view_name.spef
