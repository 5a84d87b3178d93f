# ============================================================================
# report_clock_reach.tcl : clocks at every register clock pin
# ============================================================================
# Variables: STAGE, MODE, and CONSTRAINTS, a folder that stands in for
# constraints/ (for spoilt copies). Writes reports/clock_reach_<STAGE>_<MODE>.txt.

source flow/common.tcl

set stage $env(STAGE)
set mode  $env(MODE)
set constraint_dir constraints
if {[info exists env(CONSTRAINTS)] && $env(CONSTRAINTS) ne ""} {
    set constraint_dir $env(CONSTRAINTS)
}

read_libraries ss
read_db $pnr_dir/$stage.odb
set ::clock_tree_built [stage_has_tree $stage]
read_sdc $constraint_dir/$mode.sdc
read_wire_values
sta::find_logic_constants

set faults {}
set report_lines {}

# ----------------------------------------------------------------------------
# Rate select at the enable logic
# ----------------------------------------------------------------------------
# The select is held after the synchronisers. The deselected chain's enable
# input must then be constant 0 and the selected chain's enable input free,
# so that a wrong pin or polarity shows.
array set selected_chain {wide wide narrow narrow shift wide}
array set select_pin     {wide u_clkrst.u_wide_select_buf/Y narrow u_clkrst.u_narrow_select_buf/Y}
array set enable_flop    {wide u_clkrst.en_w narrow u_clkrst.en_n}

foreach chain {wide narrow} {
    set pin [get_pins -quiet $select_pin($chain)]
    set enable [get_pins -quiet "$enable_flop($chain)\$*/D"]
    if {[llength $pin] != 1 || [llength $enable] != 1} {
        error "report_clock_reach: no single select pin $select_pin($chain) or enable input $enable_flop($chain)/D"
    }
    set held [sta::pin_case_logic_value $pin]
    set arriving [sta::pin_sim_logic_value $enable]
    if {$chain eq $selected_chain($mode)} {
        set expected_held 1
        set expected_arriving X
    } else {
        set expected_held 0
        set expected_arriving 0
    }
    lappend report_lines [format "select %-6s %-32s held %s, enable input %s" $chain [get_full_name $pin] $held $arriving]
    puts [format "clock_reach %s %s: %s select held %s, enable input %s" $stage $mode $chain $held $arriving]
    if {$held ne $expected_held} {
        lappend faults "$chain select [get_full_name $pin] held at $held, expected $expected_held"
    }
    if {$arriving ne $expected_arriving} {
        lappend faults "$chain enable input [get_full_name $enable] at $arriving, expected $expected_arriving"
    }
}

# ----------------------------------------------------------------------------
# Clocks at the register clock pins
# ----------------------------------------------------------------------------
proc pin_clocks {pin} {
    set names {}
    foreach clock [get_property $pin clocks] {
        lappend names [get_name $clock]
    }
    return [lsort -unique $names]
}

# Capture registers: those below the capture root, whatever clock runs it
set capture_pins [dict create]
foreach pin [get_fanout -from [get_pins u_clkrst.u_test_mux_cap/Y] -endpoints_only] {
    if {[get_property $pin is_register_clock]} {
        dict set capture_pins [get_full_name $pin] 1
    }
}
if {[dict size $capture_pins] == 0} {
    error "report_clock_reach: no register below u_clkrst.u_test_mux_cap/Y"
}

array set capture_clocks {wide {cap_n cap_w} narrow {cap_n cap_w} shift scan_clk}

set groups [dict create]
set capture_count 0
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set inst [get_full_name [$pin instance]]
    set clocks [pin_clocks $pin]
    if {[string match u_clkrst.* $inst]} {
        regsub {\$.*$} $inst {} unit
    } else {
        set unit [lindex [split $inst .] 0]
    }
    dict update groups $clocks units {
        dict incr units $unit
    }

    if {[regexp {^u_clkrst\.(wide_|en_w\$|u_wide_reset_sync\.)} $inst]} {
        set expected obs_w
    } elseif {[regexp {^u_clkrst\.(narrow_|en_n\$|u_narrow_reset_sync\.)} $inst]} {
        set expected obs_n
    } elseif {[dict exists $capture_pins $name]} {
        set expected $capture_clocks($mode)
        incr capture_count
    } elseif {$mode eq "shift"} {
        set expected scan_clk
    } else {
        set expected ""
    }

    if {$expected ne ""} {
        if {$clocks ne $expected} {
            lappend faults "$inst: clocked by {$clocks}, expected {$expected}"
        }
    } elseif {[llength $clocks] != 1} {
        lappend faults "$inst: clocked by [llength $clocks] clocks ($clocks)"
    } elseif {$clocks in {cap_w cap_n}} {
        lappend faults "$inst: rate clock $clocks outside the capture domain"
    }
}

if {$mode ne "shift"} {
    foreach pin [all_registers -clock_pins] {
        if {[string match u_rx_front.* [get_full_name [$pin instance]]] && ![dict exists $capture_pins [get_full_name $pin]]} {
            lappend faults "[get_full_name $pin]: receiver port register outside the capture tree"
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report_file $report_dir/clock_reach_${stage}_${mode}.txt
set report [open $report_file w]
puts $report "Register clock pins of $stage in $mode mode, by the clocks that reach them"
puts $report "Constraints: $constraint_dir/$mode.sdc"
foreach line $report_lines {
    puts $report $line
}
puts $report "capture registers below u_clkrst.u_test_mux_cap: $capture_count"
foreach clocks [lsort [dict keys $groups]] {
    set units [dict get $groups $clocks]
    set total [tcl::mathop::+ {*}[dict values $units]]
    set label [expr {$clocks eq "" ? "none" : [join $clocks ", "]}]
    puts $report [format "%-20s %6d  %s" $label $total [join [lmap {unit count} [lsort -stride 2 $units] {format "%s %d" $unit $count}] ", "]]
    puts [format "clock_reach %s %s: %-12s %6d registers" $stage $mode $label $total]
}
puts [format "clock_reach %s %s: %d capture registers" $stage $mode $capture_count]
foreach fault $faults {
    puts $report "fault: $fault"
}
close $report

if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 19] {
        puts "clock_reach fault: $fault"
    }
    error "report_clock_reach: [llength $faults] faults in $mode mode"
}
