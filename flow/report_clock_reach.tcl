# ============================================================================
# report_clock_reach.tcl : clocks at every register clock pin
# ============================================================================
# Variables: STAGE, MODE. Writes reports/clock_reach_<STAGE>_<MODE>.txt and
# fails where a register is clocked by the deselected rate clock, by two
# clocks, or by none, or where an enable chain flop leaves its own clock.

source flow/common.tcl

set stage $env(STAGE)
set mode  $env(MODE)
open_stage $stage $mode ss
estimate_parasitics -placement

# Deselected rate clock and the clock that runs the capture domain
array set idle_clock    {wide cap_n narrow cap_w shift {cap_w cap_n}}
array set domain_clock  {wide cap_w narrow cap_n shift scan_clk}

# Clocks at one pin, from the arrivals that the timer reports there
proc pin_clocks {pin} {
    with_output_to_variable text {
        report_arrival $pin
    }
    set clocks {}
    foreach {match name} [regexp -all -inline {\((\S+) [\^v]\)} $text] {
        if {$name ni $clocks} {
            lappend clocks $name
        }
    }
    return [lsort $clocks]
}

# Register groups
set groups [dict create]
set faults {}
foreach pin [all_registers -clock_pins] {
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

    if {[llength $clocks] != 1} {
        lappend faults "$inst: clocked by [llength $clocks] clocks ($clocks)"
    }
    foreach clock $idle_clock($mode) {
        if {$clock in $clocks} {
            lappend faults "$inst: clocked by the deselected rate clock $clock"
        }
    }
    if {[regexp {^u_clkrst\.(wide_.*|en_w)\$} $inst] && $clocks ne "obs_w"} {
        lappend faults "$inst: wide enable chain flop clocked by $clocks"
    }
    if {[regexp {^u_clkrst\.(narrow_.*|en_n)\$} $inst] && $clocks ne "obs_n"} {
        lappend faults "$inst: narrow enable chain flop clocked by $clocks"
    }
    if {[string match u_rx_front.* $inst] && $clocks ne $domain_clock($mode)} {
        lappend faults "$inst: receiver port register clocked by $clocks"
    }
}

set report_file $report_dir/clock_reach_${stage}_${mode}.txt
set report [open $report_file w]
puts $report "Register clock pins of $stage in $mode mode, by the clocks that reach them"
foreach clocks [lsort [dict keys $groups]] {
    set units [dict get $groups $clocks]
    set total [tcl::mathop::+ {*}[dict values $units]]
    set label [expr {$clocks eq "" ? "none" : [join $clocks ", "]}]
    puts $report [format "%-20s %6d  %s" $label $total [join [lmap {unit count} [lsort -stride 2 $units] {format "%s %d" $unit $count}] ", "]]
    puts [format "clock_reach %s %s: %-12s %6d registers" $stage $mode $label $total]
}
foreach fault $faults {
    puts $report "fault: $fault"
}
close $report

if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 19] {
        puts "clock_reach fault: $fault"
    }
    error "report_clock_reach: [llength $faults] registers are clocked wrongly in $mode mode"
}
