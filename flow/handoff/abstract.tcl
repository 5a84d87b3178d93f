# ============================================================================
# abstract.tcl : LEF abstract of the routed block
# ============================================================================
# Reads final.odb, writes lychee_orx.lef into HANDOFF_DIR.

source flow/common.tcl

set handoff_dir $env(HANDOFF_DIR)
file mkdir $handoff_dir

read_db $pnr_dir/final.odb

# Every layer that the block uses is blocked over the whole die, M8 and M9
# too, where the supply pins are its straps: the chip routes no signal over
# the block.
write_abstract_lef -bloat_occupied_layers $handoff_dir/lychee_orx.lef
