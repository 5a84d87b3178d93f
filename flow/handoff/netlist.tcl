# ============================================================================
# netlist.tcl : routed netlist with scan
# ============================================================================
# Reads final.odb, writes HANDOFF_NAME.v into HANDOFF_DIR.

source flow/common.tcl
source flow/route_common.tcl

set handoff_dir $env(HANDOFF_DIR)
set view_name   $env(HANDOFF_NAME)
file mkdir $handoff_dir

read_db $pnr_dir/final.odb

# Fillers and taps carry no logic and stay out of the netlist.
write_verilog -remove_cells [concat $filler_masters [list $tap_master]] $handoff_dir/$view_name.v
