# ============================================================================
# report_timing.tcl : timing of one mode at one corner, Vt mix
# ============================================================================
# Variables: STAGE (database to time), MODE (wide, narrow or shift), CORNER
# (ss or ff), ORX_GRADE (the constraints' speed grade). Writes
# reports/timing_<STAGE>_<MODE>_<CORNER>_<GRADE>.txt and a one-line summary.
# One corner is loaded, as sign-off does.

source flow/common.tcl

set stage  $env(STAGE)
set mode   $env(MODE)
set corner $env(CORNER)
open_stage $stage $mode $corner
estimate_parasitics -placement

set report_file $report_dir/timing_${stage}_${mode}_${corner}_$env(ORX_GRADE).txt
set report [open $report_file w]

proc section {title} {
    puts $::report ""
    puts $::report "== $title"
}

# ----------------------------------------------------------------------------
# Slack by clock
# ----------------------------------------------------------------------------
# The end format lists each endpoint with its slack under the heading of its
# path group, which is the capturing clock or an exception's group.
proc slack_by_group {side} {
    with_output_to_variable text {
        report_checks -path_delay $side -group_path_count 1000000 -format end -digits 2
    }
    set worst [dict create]
    set total [dict create]
    set count [dict create]
    set group ""
    foreach line [split $text "\n"] {
        if {[regexp {^(?:max_delay/setup|min_delay/hold) group (.+)$} $line -> name]} {
            set group [string trim $name]
            continue
        }
        if {![regexp {^\S+ \([^)]*\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> required arrival slack]} {
            continue
        }
        if {$group eq ""} {
            error "report_timing: an endpoint line before any group heading: $line"
        }
        if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
            dict set worst $group $slack
        }
        if {$slack < 0} {
            dict incr count $group
            dict set total $group [expr {[dict exists $total $group] ? [dict get $total $group] + $slack : $slack}]
        }
    }
    if {[dict size $worst] == 0} {
        error "report_timing: no endpoint read from report_checks -path_delay $side"
    }
    set lines {}
    foreach group [lsort [dict keys $worst]] {
        set tns [expr {[dict exists $total $group] ? [dict get $total $group] : 0.0}]
        set failing [expr {[dict exists $count $group] ? [dict get $count $group] : 0}]
        lappend lines [format "%-24s worst %9.2f ps   total %11.2f ps   failing %6d" $group [dict get $worst $group] $tns $failing]
    }
    return $lines
}

section "setup slack by path group ($mode, $corner, placement parasitics)"
foreach line [slack_by_group max] {
    puts $report $line
}
section "hold slack by path group ($mode, $corner, placement parasitics)"
foreach line [slack_by_group min] {
    puts $report $line
}

# The enable chains of the rate mux read each other's enable through their
# first stage. These crossings must be timed under their set_max_delay bound
# (the path group "path delay"), although the rate clocks form a logically
# exclusive group with -allow_paths.
section "enable chain crossings"
foreach stage1 {narrow_other_stage1 wide_other_stage1} {
    set endpoint [get_pins -quiet u_clkrst.${stage1}*/D]
    if {[llength $endpoint] != 1} {
        error "report_timing: no single endpoint u_clkrst.${stage1}/D"
    }
    with_output_to_variable text {
        report_checks -path_delay max -to $endpoint -format end -digits 2
    }
    set group ""
    set bounded ""
    foreach line [split $text "\n"] {
        if {[regexp {^max_delay/setup group (.+)$} $line -> name]} {
            set group [string trim $name]
        } elseif {$group eq "path delay" && [regexp {^\S+ \([^)]*\)\s+-?[0-9.]+} $line]} {
            set bounded $line
        }
    }
    if {$bounded eq ""} {
        error "report_timing: the crossing into $stage1 is not timed under its set_max_delay bound"
    }
    puts $report $bounded
}

section "worst and total slack"
puts $report "setup WNS [format %.2f [worst_slack -max]] ps  TNS [format %.2f [total_negative_slack -max]] ps"
puts $report "hold  WNS [format %.2f [worst_slack -min]] ps  TNS [format %.2f [total_negative_slack -min]] ps"

# ----------------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------------
# Standard cells only: taps, fill and macros are not counted.
set counts [dict create L 0 SL 0 R 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> vt]} {
        dict incr counts $vt
    }
}
set cells [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
section "threshold mix of $cells standard cells"
foreach vt {L SL R} {
    puts $report [format "%-4s %7d  %6.2f %%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max($cells, 1)}]]
}

section "worst setup paths"
close $report
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 2 >> $report_file
set report [open $report_file a]
section "worst hold paths"
close $report
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 2 >> $report_file
set report [open $report_file a]
section "design rule violations"
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

puts "timing $stage $mode $corner $env(ORX_GRADE): setup WNS [format %.2f [worst_slack -max]] ps, TNS [format %.2f [total_negative_slack -max]] ps, hold WNS [format %.2f [worst_slack -min]] ps, TNS [format %.2f [total_negative_slack -min]] ps, SLVT [format %.2f [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]] %"
