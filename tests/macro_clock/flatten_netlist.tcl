# ============================================================================
# flatten_netlist.tcl : routed netlist as one module of gates
# ============================================================================
# Run as: yosys -c flatten_netlist.tcl, with NETLIST, FLAT_NETLIST and
# LIBERTY_DIR in the environment, and KEEP_NETS=1 to keep every wire name.

yosys -import

set netlist      $::env(NETLIST)
set flat_netlist $::env(FLAT_NETLIST)
set liberty_dir  $::env(LIBERTY_DIR)

# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------
# Functions are equal across corners, so the typical files are read. The
# clock gates have no function in Liberty and are skipped here, then mapped
# onto the test's own model below.
foreach vt {RVT LVT SLVT} {
    foreach group {AO OA INVBUF SIMPLE SEQ} {
        set files [glob -nocomplain $liberty_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
        if {[llength $files] != 1} {
            error "flatten_netlist: [llength $files] Liberty files for ${group} ${vt}"
        }
        read_liberty -ignore_miss_func [lindex $files 0]
    }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_verilog $netlist
delete t:FILLER* t:TAPCELL* t:DECAP*
chtype -set kit_clock_gate t:ICGx*_ASAP7_75t_*

# The macros stay as instances of the testbench's models. Any other cell
# without a function is left unknown here, so the simulator build fails on it.
hierarchy -top lychee_orx

# After the purge a net keeps one name, not always the netlist's own. An
# activity trace must name every net as the layout does, so with KEEP_NETS
# the netlist's wires are marked to be kept.
if {[info exists ::env(KEEP_NETS)] && $::env(KEEP_NETS) eq "1"} {
    setattr -set keep 1 lychee_orx/w:*
}
flatten -noscopeinfo
opt_clean -purge
stat
write_verilog -noattr $flat_netlist
