# ============================================================================
# exceptions.tcl : timing exceptions of every mode, with their reasons
# ============================================================================
# Usage: tclsh tests/analysis/exceptions.tcl [CONSTRAINTS_DIR]
#
# Reads each mode's constraints in a plain Tcl interpreter, with the SDC
# commands replaced by recorders, and prints the case analysis, generated
# clocks, clock groups and path exceptions as a reStructuredText table. The
# reason of each is the comment block right above it. Exits 2 when a mode's
# file is missing or fails to read.

set constraints_dir [expr {$argc > 0 ? [lindex $argv 0] : "constraints"}]
set modes {wide narrow shift}

# ----------------------------------------------------------------------------
# Recorders
# ----------------------------------------------------------------------------
set records {}

proc record {kind value from to} {
    set frame [info frame [expr {[info frame] - 2}]]
    if {![dict exists $frame file] || ![dict exists $frame line]} {
        error "no source line for a $kind"
    }
    lappend ::records [list $::current_mode [file tail [dict get $frame file]] [dict get $frame line] $kind $value $from $to]
}

proc option {arguments name} {
    set index [lsearch -exact $arguments $name]
    return [expr {$index < 0 ? "" : [lindex $arguments [expr {$index + 1}]]}]
}

foreach name {get_ports get_pins get_clocks get_cells get_lib_cells} {
    proc $name {args} {
        return [join [lsearch -all -inline -not -glob $args -*] " "]
    }
}
proc all_clocks {} { return "all clocks" }
foreach name {create_clock set_clock_uncertainty set_propagated_clock set_driving_cell set_load \
              set_timing_derate set_input_delay set_output_delay set_clock_latency} {
    proc $name {args} {}
}
proc at_mean_arrival {clock} { return [list -clock $clock] }

proc set_case_analysis {value objects} {
    record "case analysis" $value "" $objects
}

proc create_generated_clock {args} {
    record "generated clock" [option $args -name] [option $args -source] [lindex $args end]
}

proc set_clock_groups {args} {
    set groups {}
    foreach {index} [lsearch -all -exact $args -group] {
        lappend groups [lindex $args [expr {$index + 1}]]
    }
    set kind "clock groups"
    foreach flavour {-logically_exclusive -physically_exclusive -asynchronous} {
        if {[lsearch -exact $args $flavour] >= 0} {
            set kind "clock groups, [string map {_ " "} [string range $flavour 1 end]]"
        }
    }
    record $kind "" [lindex $groups 0] [join [lrange $groups 1 end] ", "]
}

proc path_ends {arguments} {
    set from [option $arguments -from]
    set to [option $arguments -to]
    set through [option $arguments -through]
    if {$through ne ""} {
        append to " (through $through)"
    }
    return [list $from $to]
}

proc set_max_delay {args} {
    set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
    record "max delay" $value {*}[path_ends $args]
}

proc set_min_delay {args} {
    set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
    record "min delay" $value {*}[path_ends $args]
}

proc set_false_path {args} {
    set kind "false path"
    foreach side {-setup -hold} {
        if {[lsearch -exact $args $side] >= 0} {
            append kind ", [string range $side 1 end]"
        }
    }
    record $kind "" {*}[path_ends $args]
}

proc set_multicycle_path {args} {
    set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
    record "multicycle path" $value {*}[path_ends $args]
}

proc set_disable_timing {args} {
    record "disabled arc" "[option $args -from] to [option $args -to]" "" [lindex $args end]
}

# The sign-off helpers are replaced above; every other file is read.
rename source tcl_source
proc source {path} {
    if {[string match /opt/* $path]} {
        return
    }
    uplevel 1 [list tcl_source $path]
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
foreach mode $modes {
    set path [file join $constraints_dir $mode.sdc]
    if {![file exists $path]} {
        puts "exceptions: cannot read: no file $path"
        exit 2
    }
    set current_mode $mode
    if {[catch {source $path} message]} {
        puts "exceptions: cannot read $path: $message"
        exit 2
    }
}

# ----------------------------------------------------------------------------
# Reasons: the comment block right above each line
# ----------------------------------------------------------------------------
proc reason {file line} {
    set handle [open [file join $::constraints_dir $file]]
    set lines [split [read $handle] "\n"]
    close $handle
    set text {}
    for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
        set current [string trim [lindex $lines $index]]
        if {![string match "#*" $current] || [string match "# ---*" $current]} {
            break
        }
        set text [linsert $text 0 [string trim [string range $current 1 end]]]
    }
    return [join $text " "]
}

# One row for each file line and reading, with the modes that share it
set rows [dict create]
foreach entry $records {
    lassign $entry mode file line kind value from to
    set key [list $file $line $kind $value $from $to]
    dict lappend rows $key $mode
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
proc wrap {text width} {
    set lines {}
    set current ""
    foreach word [split $text " "] {
        if {$current ne "" && [string length "$current $word"] > $width} {
            lappend lines $current
            set current $word
        } else {
            set current [string trim "$current $word"]
        }
    }
    lappend lines $current
    return $lines
}

set header {modes file kind value from to reason}
set table {}
dict for {key modes_of} $rows {
    lassign $key file line kind value from to
    set mode_text [expr {[llength $modes_of] == [llength $modes] ? "all" : [join $modes_of ", "]}]
    lappend table [list $mode_text "$file:$line" $kind $value $from $to [reason $file $line]]
}

set reason_width 60
set widths {}
foreach column {0 1 2 3 4 5} {
    set width [string length [lindex $header $column]]
    foreach row $table {
        set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
}
lappend widths $reason_width

set rule [join [lmap width $widths {string repeat = $width}] " "]
proc line_of {cells widths} {
    set parts {}
    foreach cell $cells width $widths {
        lappend parts [format "%-*s" $width $cell]
    }
    return [string trimright [join $parts " "]]
}

puts "exceptions: [llength $records] exceptions read from $constraints_dir, [dict size $rows] rows"
puts ""
puts $rule
puts [line_of $header $widths]
puts $rule
foreach row $table {
    set reason_lines [wrap [lindex $row 6] $reason_width]
    puts [line_of [lreplace $row 6 6 [lindex $reason_lines 0]] $widths]
    foreach more [lrange $reason_lines 1 end] {
        puts [line_of [list "" "" "" "" "" "" $more] $widths]
    }
}
puts $rule
