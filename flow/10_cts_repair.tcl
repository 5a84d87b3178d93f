# ============================================================================
# 10_cts_repair.tcl : timing repair behind the clock trees
# ============================================================================
# Reads 9_cts.odb, writes 10_cts_repair.odb and .def, and
# reports/10_cts_repair_slack.txt.
#
# The constraints of every mode are read again with the trees built, so
# that clocks propagate and port budgets count from the registers' mean
# arrival. Setup is repaired at SS, hold at SS and FF, in all three modes.

source flow/common.tcl
open_scene_stage 9_cts

estimate_parasitics -placement

# ============================================================================
# Slack of every scene
# ============================================================================
proc report_scene_slack {label} {
    set report [open $::report_dir/10_cts_repair_slack.txt a]
    puts $report "== $label"
    puts $report [format "%-10s %10s %12s %10s %12s" scene setup_wns setup_tns hold_wns hold_tns]
    foreach scene [scene_names] {
        set line [format "%-10s %10.2f %12.2f %10.2f %12.2f" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
        puts $report $line
        puts "slack 10_cts_repair $label $line"
    }
    close $report
}

close [open $report_dir/10_cts_repair_slack.txt w]
report_scene_slack "after the tree"

# ============================================================================
# Scan clock balance
# ============================================================================
# In shift mode scan_clk reaches the three trees through their test muxes.
# The capture and ring trees are shallower than the core tree, which left
# scan_clk's arrivals 101 ps apart at SS over the three (route-03), against
# 80 ps for a domain. Buffers on scan_clk ahead of the capture and ring muxes
# bring each tree's mean arrival to within half a buffer of the core tree's.
# Functional clocks do not pass them.
set scan_buffer    BUFx2_ASAP7_75t_R
set scan_scene     shift_ss
set scan_buffers   0

# Test mux that a register's clock comes from, through the tree's cells
proc tree_mux_of {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match "u_clkrst.u_test_mux_*" [$inst getName]]} {
            return [$inst getName]
        }
        set master [[$inst getMaster] getName]
        if {[string match "ICG*" $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Mean scan_clk arrival at a sample of each tree's register clock pins
set tree_pins [dict create]
set index 0
foreach pin [all_registers -clock_pins] {
    if {[incr index] % 8 != 0} {
        continue
    }
    set mux [tree_mux_of $pin]
    if {$mux ne ""} {
        dict lappend tree_pins $mux $pin
    }
}

proc mean_scan_arrival {mux} {
    set total 0.0
    set count 0
    foreach pin [dict get $::tree_pins $mux] {
        with_output_to_variable text {
            report_arrival -scene $::scan_scene $pin
        }
        if {[regexp {\(scan_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            set total [expr {$total + ($early + $late) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        error "cts repair: no scan_clk arrival at the registers of $mux"
    }
    return [expr {$total / $count}]
}

set core_mean [mean_scan_arrival u_clkrst.u_test_mux_core]
foreach mux {u_clkrst.u_test_mux_cap u_clkrst.u_test_mux_ring} {
    set mean [mean_scan_arrival $mux]
    set step 0.0
    while {$core_mean - $mean > $step / 2.0} {
        if {[incr scan_buffers] > 24} {
            error "cts repair: scan_clk ahead of $mux still $mean ps against $core_mean ps"
        }
        set name [string map {u_clkrst.u_test_mux_ scan_balance_} $mux]
        insert_buffer -buffer_cell $scan_buffer -load_pins [get_pins $mux/A2] \
            -buffer_name ${name}_$scan_buffers -net_name ${name}_net_$scan_buffers
        estimate_parasitics -placement
        set next [mean_scan_arrival $mux]
        set step [expr {$next - $mean}]
        set mean $next
    }
    puts [format "scan balance: %s mean arrival %.1f ps, core tree %.1f ps" $mux $mean $core_mean]
}
puts "scan balance: $scan_buffers buffers on scan_clk"

# ============================================================================
# Repair
# ============================================================================
# Hold is repaired 10 ps past zero, for the step from estimated wires to
# extracted ones.
set hold_margin 10.0

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin {*}$tool_options(repair_hold)

detailed_placement
check_placement -verbose -report_file_name $report_dir/10_cts_repair_faults.txt

estimate_parasitics -placement
report_scene_slack "after repair"

save_stage 10_cts_repair
