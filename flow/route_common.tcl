# ============================================================================
# route_common.tcl : layers, reports and checks of the routing stages
# ============================================================================
# Sourced after flow/common.tcl by the stages from global routing on. Every
# mode is timed at SS and at FF in one session (flow/common.tcl), so that
# repairs see setup and hold of all of them together.

# The stage database that routing starts from: the last stage of the tree
if {[info exists env(ROUTE_FROM)] && $env(ROUTE_FROM) ne ""} {
    set route_from $env(ROUTE_FROM)
}

# Signals route on M2 to M7; pins on M1 are reached from M2. M8 and M9
# carry the supply straps alone. Clock trunks keep to the clock layers.
set route_signal_layers M2-M7

# Fillers: plain ones only, which draw nothing but the rails and the
# threshold implants, so they cannot come too close to routed wires, as the
# decap cells' M1 shapes could. Each gap takes the fillers of its
# neighbours' threshold.
set filler_masters {}
foreach vt {L SL R} {
    lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Every mode at SS and FF, with the tree built, and the routing layers
proc open_routing_stage {stage {spef ""}} {
    open_scene_stage $stage $spef
    set_routing_layers -signal $::route_signal_layers -clock $::clock_layers
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# ORX_EXTRACTION names the extractor of the routed stages: router, the
# session's own, or signoff, sign-off's extractor and rules on the stage's
# DEF (flow/extract.tcl), run by EXTRACT_RUN. The kit has one set of rules,
# so one file serves both corners.
set routed_extraction router
if {[info exists env(ORX_EXTRACTION)] && $env(ORX_EXTRACTION) ne ""} {
    set routed_extraction $env(ORX_EXTRACTION)
}
if {$routed_extraction ni {router signoff}} {
    error "route common: ORX_EXTRACTION is '$routed_extraction', not router or signoff"
}

# Writes <name>.spef from the DEF of stage <stage>, which must be saved
proc signoff_extraction {stage name} {
    set spef $::pnr_dir/$name.spef
    file delete -force $spef
    set ::env(EXTRACT_DEF)  $::pnr_dir/$stage.def
    set ::env(EXTRACT_SPEF) $spef
    exec {*}$::env(EXTRACT_RUN) flow/extract.tcl > $::report_dir/${name}_extraction.log 2>@1
    if {![file exists $spef]} {
        error "extraction: no parasitics at $spef (see $::report_dir/${name}_extraction.log)"
    }
    return $spef
}

# ----------------------------------------------------------------------------
# Slack of every scene
# ----------------------------------------------------------------------------
# One line a scene: worst and total negative setup and hold slack (ps).
# Writes reports/<stage>_slack.txt, anew at the first call of a session,
# and prints the lines with a "slack" tag.
proc report_scene_slack {stage label} {
    set access [expr {[info exists ::slack_reported($stage)] ? "a" : "w"}]
    set ::slack_reported($stage) 1
    set report [open $::report_dir/${stage}_slack.txt $access]
    puts $report "== $label"
    puts $report [format "%-10s %10s %12s %10s %12s" scene setup_wns setup_tns hold_wns hold_tns]
    foreach scene [scene_names] {
        set line [format "%-10s %10.2f %12.2f %10.2f %12.2f" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
        puts $report $line
        puts "slack $stage $label $line"
    }
    close $report
}

# Paths behind the worst slack of each scene, setup and hold
proc report_scene_paths {stage} {
    set file $::report_dir/${stage}_paths.txt
    close [open $file w]
    foreach scene [scene_names] {
        foreach side {max min} {
            set report [open $file a]
            puts $report "\n== $scene $side"
            close $report
            report_checks -scenes $scene -path_delay $side -group_path_count 2 \
                -fields {slew capacitance fanout} -digits 2 >> $file
        }
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# ----------------------------------------------------------------------------
# Overflow of a global route
# ----------------------------------------------------------------------------
# The total line of the final congestion table ends with each layer's
# largest overflow on a horizontal and on a vertical gcell edge, summed
# over the layers, and the overflow summed over all edges, in tracks.
proc routed_overflow {text} {
    set table [string first "Final congestion report" $text]
    if {$table < 0} {
        error "global route: no final congestion report in the router's output"
    }
    foreach line [split [string range $text $table end] "\n"] {
        if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
            return [list $horizontal $vertical $total]
        }
    }
    error "global route: the final congestion report has no total line"
}

