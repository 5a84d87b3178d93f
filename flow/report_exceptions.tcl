# ============================================================================
# report_exceptions.tcl : endpoints that each timing exception covers
# ============================================================================
# Variables: STAGE, MODE. Writes reports/exceptions_<STAGE>_<MODE>.txt with
# one line an exception of the mode's constraints, as the timer holds them:
# its kind, its bound, its -from and -to, and the endpoints whose paths it
# covers, setup side for set_max_delay, hold side for set_false_path -hold.

source flow/common.tcl

set stage $env(STAGE)
set mode  $env(MODE)
open_stage $stage $mode ss

# The timer writes the exceptions back with each option on a line of its own.
set written [file join $report_dir exceptions_${stage}_${mode}.sdc]
write_sdc -no_timestamp $written
set source [open $written r]
set text [string map [list "\\\n" " "] [read $source]]
close $source

# The bracketed object query after an option, such as [get_clocks {core_clk}]
# or [list [get_ports {scan_in[0]}] ...], with its brackets balanced
proc option_value {command option} {
    set start [string first "$option \[" $command]
    if {$start < 0} {
        return ""
    }
    set start [expr {$start + [string length $option] + 1}]
    set depth 0
    for {set index $start} {$index < [string length $command]} {incr index} {
        set char [string index $command $index]
        if {$char eq "\["} {
            incr depth
        } elseif {$char eq "\]"} {
            incr depth -1
            if {$depth == 0} {
                return [string range $command $start $index]
            }
        }
    }
    error "report_exceptions: unbalanced brackets after $option in: $command"
}

# Names in a query, for the report
proc query_names {query} {
    if {$query eq ""} {
        return "*"
    }
    set names [regexp -all -inline {\{[^\}]*\}} $query]
    set names [lmap name $names {string trim $name "{}"}]
    if {[llength $names] > 3} {
        return "[lindex $names 0] and [expr {[llength $names] - 1}] more"
    }
    return [join $names " "]
}

set lines {}
set total 0
foreach command [split $text "\n"] {
    set command [string trim $command]
    if {![regexp {^(set_max_delay|set_false_path)\s} $command -> kind]} {
        continue
    }
    set from [option_value $command -from]
    set to   [option_value $command -to]
    set side [expr {[string match "* -hold*" $command] ? "min" : "max"}]
    if {$kind eq "set_false_path" && $side eq "max"} {
        error "report_exceptions: a full false path in $mode mode: $command"
    }
    set bound [expr {$kind eq "set_max_delay" ? [lindex [split $command] end] : "-"}]

    # A hold exception removes the hold check of the paths that the setup
    # side times, so both are counted on the setup side.
    set arguments [list -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {$from ne ""} {
        lappend arguments -from [eval [string range $from 1 end-1]]
    }
    if {$to ne ""} {
        lappend arguments -to [eval [string range $to 1 end-1]]
    }
    set endpoints [dict create]
    foreach path [find_timing_paths {*}$arguments] {
        dict set endpoints [get_full_name [get_property $path endpoint]] 1
    }
    set count [dict size $endpoints]
    incr total $count
    set from_names [query_names $from]
    set to_names   [query_names $to]
    set label [expr {$kind eq "set_max_delay" ? "max_delay" : "false -hold"}]
    lappend lines [format "%-12s %9s  %-30s %-30s %6d" $label $bound $from_names $to_names $count]
}

if {[llength $lines] == 0} {
    error "report_exceptions: no exception read back from the constraints of $mode mode"
}

set report [open $report_dir/exceptions_${stage}_${mode}.txt w]
puts $report "Exceptions of $mode mode on $stage, and the endpoints whose paths each covers"
puts $report [format "%-12s %9s  %-30s %-30s %6s" kind bound_ps from to ends]
foreach line $lines {
    puts $report $line
    puts "exceptions $mode: $line"
}
puts $report "exceptions [llength $lines], endpoint counts added up $total"
close $report
puts "exceptions $mode: [llength $lines] exceptions, endpoint counts added up $total"
