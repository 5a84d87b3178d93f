# ============================================================================
# netlist.tcl : routed netlist and constraints of every mode
# ============================================================================
# Reads final.odb, writes lychee_orx.v and lychee_orx_<mode>.sdc into
# HANDOFF_DIR.

source flow/common.tcl
source flow/route_common.tcl

set handoff_dir $env(HANDOFF_DIR)
file mkdir $handoff_dir

read_libraries ss
read_db $pnr_dir/final.odb

# One scene a mode at SS, the tree built
foreach mode $all_modes {
    set_mode $mode
}
foreach mode $all_modes {
    define_scene ${mode}_ss -mode $mode -liberty [concat [kit_library_files ss] [macro_library_files]]
}
set ::clock_tree_built 1
foreach mode $all_modes {
    read_sdc -mode $mode constraints/$mode.sdc
}

# Fillers and taps carry no logic and stay out of the netlist.
write_verilog -remove_cells [concat $filler_masters [list $tap_master]] \
    $handoff_dir/lychee_orx.v

# Each mode's constraints as the timer holds them, with the tree's port
# reference pins resolved
foreach mode $all_modes {
    write_sdc -mode $mode $handoff_dir/lychee_orx_$mode.sdc
}
