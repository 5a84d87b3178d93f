# ============================================================================
# 9_cts.tcl : clock trees of core, capture and ring
# ============================================================================
# Reads 8_detail_place.odb, writes 9_cts.odb and .def, and
# reports/9_cts_clocks.txt.
#
# The trees are built in wide mode from the test muxes' outputs. The
# capture tree serves obs_w and obs_n alike below the rate mux, and every
# tree serves scan_clk in shift mode.

source flow/common.tcl
open_stage 8_detail_place wide

set block [ord::get_db_block]

# ============================================================================
# Cells and limits
# ============================================================================
# SLVT buffers and inverters only. Skew is held to 50 ps in the tree, which
# leaves 30 ps of the 80 ps limit to routing and the corners. A slew of
# 60 ps at the register clock pins at SS keeps the typical corner well
# under sign-off's 60 ps.
set clock_cells {
    BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
    INVx4_ASAP7_75t_SL INVx6_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx11_ASAP7_75t_SL INVx13_ASAP7_75t_SL
}
set root_cell     BUFx16f_ASAP7_75t_SL
set tree_skew     50.0
set sink_slew     60.0

# ============================================================================
# Trees
# ============================================================================
clock_tree_synthesis \
    -buf_list $clock_cells \
    -root_buf $root_cell \
    -max_skew $tree_skew \
    -max_slew $sink_slew \
    -apply_ndr none \
    -no_gate_clones

# ============================================================================
# SRAM clock pins
# ============================================================================
# Each macro's clock pin hangs behind its own clock gate in the wrapper, and
# the tree builder takes the gate's clock pin as a sink of the core tree,
# beside the registers. Each macro must hang on a net that a tree cell or its
# gate drives, and tests/measures/clock_tree.tcl holds its arrival to the
# core domain's skew.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set net [[$inst findITerm clk] getNet]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|ICG)} [[$driver getMaster] getName]]} {
            error "cts: macro [$inst getName] is not clocked from the tree"
        }
    }
}

# ============================================================================
# Routing rule of the clock nets
# ============================================================================
# Double width and double spacing on M5 and M6, where the trunks run; the
# lower layers keep their own, so that every pin can be reached. The nets
# from scan_clk to the test muxes take the rule too.
create_ndr -name $clock_ndr_name -width {M5:M6 *2} -spacing {M5:M6 *2}
assign_ndr -ndr $clock_ndr_name -all_clocks

proc scan_clock_nets {} {
    set block [ord::get_db_block]
    set nets {}
    set front [list [[$block findBTerm scan_clk] getNet]]
    while {[llength $front] > 0} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend front [[$inst findITerm Y] getNet]
            }
        }
    }
    return $nets
}
foreach net [scan_clock_nets] {
    assign_ndr -ndr $clock_ndr_name -net [$net getName]
}

# ============================================================================
# Legal placement and report
# ============================================================================
detailed_placement
check_placement -verbose -report_file_name $report_dir/9_cts_faults.txt

estimate_parasitics -placement
set report_file $report_dir/9_cts_clocks.txt
set report [open $report_file w]
puts $report "# Written by flow/9_cts.tcl: wide mode, SS, placement parasitics"
close $report
report_clock_latency -digits 1 >> $report_file
report_clock_skew -digits 1 >> $report_file

save_stage 9_cts
