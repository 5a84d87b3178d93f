# ============================================================================
# power_estimate.tcl : workload power by group at the typical corner
# ============================================================================
# Run by the router from the repository root with PLATFORM_DIR, PNR_DIR and
# THREADS as for the stages, and:
#   ORX_GRADE     speed grade of the constraints, whose core period the
#                 workload must have run at
#   DATABASE      stage database (.odb) or its DEF
#   SAIF          activity of the workload run, BENCH_LOG that run's log
#   SAIF_SCOPE    instance of the design in the activity file
#   SPEF          extracted parasitics; placement estimates without it
#   POWER_REPORT  report file
# Exits 1 on a check that fails and 2 when an input cannot be read.

proc fail_input {message} {
    puts "power_estimate: cannot estimate: $message"
    exit 2
}

proc fail_check {message} {
    puts "power_estimate: FAIL, $message"
    exit 1
}

foreach name {PLATFORM_DIR PNR_DIR THREADS ORX_GRADE DATABASE SAIF BENCH_LOG POWER_REPORT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        fail_input "environment variable $name is not set"
    }
}
set database $env(DATABASE)
set saif     $env(SAIF)
set spef     [expr {[info exists env(SPEF)] ? $env(SPEF) : ""}]
set scope    [expr {[info exists env(SAIF_SCOPE)] && $env(SAIF_SCOPE) ne "" ? $env(SAIF_SCOPE) : "lychee_orx_tb/dut"}]
foreach file [list $database $saif $env(BENCH_LOG)] {
    if {![file isfile $file]} {
        fail_input "no file $file"
    }
}
if {$spef ne "" && ![file isfile $spef]} {
    fail_input "no parasitics file $spef"
}

# ============================================================================
# Workload run
# ============================================================================
# The activity counts only when its run finished the workload and passed.
set log [open $env(BENCH_LOG)]
set bench_text [read $log]
close $log
if {![regexp -line {^test workload, seed \d+: 0 errors$} $bench_text] || ![regexp -line {^BENCH PASS$} $bench_text]} {
    fail_check "the workload run of $env(BENCH_LOG) did not end with BENCH PASS"
}

# The file's duration is the length of the run, which starts at time zero.
set channel [open $saif]
set saif_head [read $channel 4096]
close $channel
if {![regexp {\(DURATION\s+([0-9.eE+]+)\s*\)} $saif_head -> duration]
    || ![regexp {\(TIMESCALE\s+([0-9]+)\s*(fs|ps|ns|us)\s*\)} $saif_head -> scale unit]} {
    fail_check "$saif has no DURATION and TIMESCALE in its header"
}
set unit_ns [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]
set duration_ns [expr {$duration * $scale * $unit_ns}]
if {$duration_ns <= 0} {
    fail_check "$saif lasts $duration_ns ns"
}

# ============================================================================
# Database at the typical corner, wide mode
# ============================================================================
source flow/common.tcl

# Power is judged at TT, 0.70 V. The macros have a typical view only, which
# common.tcl reads at every corner.
set corner_files(tt) {SEQ_%s_TT_nldm_220123.lib INVBUF_%s_TT_nldm_220122.lib.gz SIMPLE_%s_TT_nldm_211120.lib.gz AO_%s_TT_nldm_211120.lib.gz OA_%s_TT_nldm_211120.lib.gz}
read_libraries tt

set stage [file rootname [file tail $database]]
if {[file extension $database] eq ".def"} {
    read_views
    read_def $database
} else {
    read_db $database
}
set clock_tree_built [stage_has_tree $stage]
read_constraints wide

# The workload must have run at the core period that the grade's
# constraints give core_clk.
set core_period [get_property [get_clocks core_clk] period]
if {![regexp -line {^test workload, seed \d+, case \S+, core period ([0-9.]+) ns$} $bench_text -> bench_period]} {
    fail_check "the workload run of $env(BENCH_LOG) gives no core period"
}
if {abs(1000.0 * $bench_period - $core_period) > 0.5} {
    fail_check "the workload ran at a core period of $bench_period ns, and the constraints of grade $env(ORX_GRADE) time core_clk at [format %.1f $core_period] ps"
}

if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted, [file tail $spef]"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ============================================================================
# Activity
# ============================================================================
read_saif -scope $scope $saif

with_output_to_variable annotation_text {
    report_activity_annotation
}
set annotation [dict create]
foreach line [split $annotation_text "\n"] {
    if {[regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> source count]} {
        dict set annotation $source $count
    }
}
if {![dict exists $annotation saif]} {
    fail_check "read_saif annotated no pin from $saif under scope $scope"
}

# ============================================================================
# Clock domains
# ============================================================================
# The domain of a clock cell, register or macro is that of the clock port
# whose tree reaches its clock pin; the test mux at the root of each tree
# names the domain behind it. Logic takes the domains of the registers and
# macros whose data inputs it feeds.
set block [ord::get_db_block]
set clock_ports {core_clk core obs_w_clk capture obs_n_clk capture ring_clk ring scan_clk scan}
set test_muxes  {u_clkrst.u_test_mux_core core u_clkrst.u_test_mux_cap capture u_clkrst.u_test_mux_ring ring}
set output_pins {Y Q QN GCLK CON SN H L}

proc is_output {master pin} {
    return [expr {$pin in $::output_pins || ([string match fakeram* $master] && [string match rd_out* $pin])}]
}

proc is_register {master} {
    return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]
}

proc is_clock_cell {master} {
    return [regexp {^(BUF|INV|CKINV|HB|ICG|AND2|OR2|AO22)} $master]
}

array set clock_cell {}
array set register_domain {}
dict for {port domain} $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || $bterm eq ""} {
        fail_input "no clock port $port"
    }
    set front [list [list [$bterm getNet] $domain]]
    for {set index 0} {$index < [llength $front]} {incr index} {
        lassign [lindex $front $index] net current
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set name   [$inst getName]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            set next   $current
            if {[dict exists $test_muxes $name]} {
                if {$current eq "scan"} {
                    if {![info exists clock_cell($name)]} {
                        set clock_cell($name) [dict get $test_muxes $name]
                    }
                    continue
                }
                set next [dict get $test_muxes $name]
            }
            if {$pin in {CLK clk} && ([is_register $master] || [string match fakeram* $master])} {
                if {![info exists register_domain($name)]} {
                    set register_domain($name) $current
                }
            } elseif {[is_clock_cell $master] && ![info exists clock_cell($name)] && ![is_output $master $pin]} {
                set clock_cell($name) $next
                foreach out [$inst getITerms] {
                    if {[is_output $master [[$out getMTerm] getName]] && [$out getNet] ne "NULL"} {
                        lappend front [list [$out getNet] $next]
                    }
                }
            }
        }
    }
}
if {[array size register_domain] == 0} {
    fail_check "no register is reached from a clock port"
}

# Backward from the data inputs of each domain's registers, one pass a
# domain, through every cell that is neither a register nor a clock cell.
# The queues are walked by index, since popping a long Tcl list copies it.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

array set logic_domains {}
foreach domain {core capture ring scan} {
    set front {}
    foreach {name each} [array get register_domain] {
        if {$each ne $domain} {
            continue
        }
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin ni {CLK clk} && ![is_output $master $pin] && [$iterm getNet] ne "NULL"} {
                lappend front [$iterm getNet]
            }
        }
    }
    array unset seen
    array unset seen_net
    for {set index 0} {$index < [llength $front]} {incr index} {
        set net [lindex $front $index]
        if {[info exists seen_net($net)]} {
            continue
        }
        set seen_net($net) 1
        set inst [driver_of $net]
        if {$inst eq ""} {
            continue
        }
        set name [$inst getName]
        if {[info exists seen($name)] || [info exists register_domain($name)] || [info exists clock_cell($name)]} {
            continue
        }
        set seen($name) 1
        lappend logic_domains($name) $domain
        set master [[$inst getMaster] getName]
        foreach iterm [$inst getITerms] {
            if {![is_output $master [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend front [$iterm getNet]
            }
        }
    }
}

# ============================================================================
# Power by group
# ============================================================================
# Every instance falls in one group. The capture and ring domains form one
# group, and cells of several domains or none (scan_en and test_mode trees,
# port buffers, ties) and taps stay apart as "other".
set groups {macros {core registers} {core clock tree} {core logic} {capture and ring} other}
foreach group $groups {
    set cells($group) 0
    foreach part {internal switching leakage total} {
        set power($group,$part) 0.0
    }
}

set scene [sta::cmd_scene]
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[info exists clock_cell($name)]} {
        set domain $clock_cell($name)
        set kind   clock
    } elseif {[string match fakeram* $master]} {
        set domain [expr {[info exists register_domain($name)] ? $register_domain($name) : "none"}]
        set kind   macro
    } elseif {[info exists register_domain($name)] || [is_register $master]} {
        set domain [expr {[info exists register_domain($name)] ? $register_domain($name) : "none"}]
        set kind   register
    } elseif {[info exists logic_domains($name)]} {
        set domain [expr {[llength $logic_domains($name)] == 1 ? [lindex $logic_domains($name) 0] : "shared"}]
        set kind   logic
    } else {
        set domain none
        set kind   logic
    }

    if {$kind eq "macro"} {
        set group macros
    } elseif {$domain eq "core"} {
        set group [dict get {clock {core clock tree} register {core registers} logic {core logic}} $kind]
    } elseif {$domain in {capture ring}} {
        set group {capture and ring}
    } else {
        set group other
    }

    incr cells($group)
    foreach part {internal switching leakage total} value [sta::instance_power [sta::db_inst_to_sta $inst] $scene] {
        set power($group,$part) [expr {$power($group,$part) + 1e3 * $value}]
    }
}

foreach group $groups {
    if {$group ne "other" && $cells($group) == 0} {
        fail_check "the group '$group' holds no cell"
    }
}

# ============================================================================
# Pins annotated from the activity file
# ============================================================================
# Every register output and every macro clock pin must carry an activity of
# its own from the file. A pin left to the propagated default would give a
# figure that no longer follows the workload.
proc annotated {pin} {
    return [expr {[lindex [get_property $pin activity] 2] eq $::saif_origin}]
}
set saif_origin saif

set register_outputs 0
set register_annotated 0
set macro_clocks 0
set macro_annotated 0
set unannotated {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set macro [string match fakeram* $master]
    if {!$macro && ![is_register $master]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [sta::db_to_sta_pin $iterm]
        if {$macro && $pin_name eq "clk"} {
            incr macro_clocks
            if {[annotated $pin]} {
                incr macro_annotated
            } else {
                lappend unannotated [get_full_name $pin]
            }
        } elseif {!$macro && $pin_name in {Q QN}} {
            incr register_outputs
            if {[annotated $pin]} {
                incr register_annotated
            } elseif {[llength $unannotated] < 10} {
                lappend unannotated [get_full_name $pin]
            }
        }
    }
}

# ============================================================================
# Report
# ============================================================================
set total(cells) 0
foreach part {internal switching leakage total} {
    set total($part) 0.0
    foreach group $groups {
        set total($part) [expr {$total($part) + $power($group,$part)}]
    }
}
foreach group $groups {
    incr total(cells) $cells($group)
}

set report [open $env(POWER_REPORT) w]
puts $report "power_estimate: $database, wide mode, TT, $parasitics, grade $env(ORX_GRADE) (core_clk [format %.1f $core_period] ps)"
puts $report "power_estimate: activity $saif, scope $scope, [format %.3f $duration_ns] ns"
foreach source [lsort [dict keys $annotation]] {
    puts $report [format "power_estimate: pins %-12s %9d" $source [dict get $annotation $source]]
}
puts $report "power_estimate: register outputs annotated $register_annotated of $register_outputs, macro clock pins $macro_annotated of $macro_clocks"
puts $report ""
puts $report [format "%-18s %7s %10s %10s %10s %10s %7s" group cells internal switching leakage "total mW" share]
foreach group [concat $groups total] {
    if {$group eq "total"} {
        set row [list total $total(cells) $total(internal) $total(switching) $total(leakage) $total(total)]
    } else {
        set row [list $group $cells($group) $power($group,internal) $power($group,switching) $power($group,leakage) $power($group,total)]
    }
    lassign $row name count internal switching leakage sum
    puts $report [format "%-18s %7d %10.3f %10.3f %10.4f %10.3f %6.1f%%" $name $count $internal $switching $leakage $sum \
        [expr {100.0 * $sum / max($total(total), 1e-9)}]]
}
puts $report ""
close $report
report_power -digits 4 >> $env(POWER_REPORT)

set channel [open $env(POWER_REPORT)]
puts [read $channel]
close $channel

# ============================================================================
# Annotation checks
# ============================================================================
if {$macro_annotated < $macro_clocks || $macro_clocks == 0} {
    fail_check "$macro_annotated of $macro_clocks macro clock pins carry activity from $saif (first without: [lrange $unannotated 0 3])"
}
if {$register_outputs == 0 || $register_annotated < 0.99 * $register_outputs} {
    fail_check "$register_annotated of $register_outputs register outputs carry activity from $saif (first without: [lrange $unannotated 0 3])"
}
puts "power_estimate: $stage, grade $env(ORX_GRADE), [format %.3f $total(total)] mW over [format %.1f [expr {$duration_ns / 1e3}]] us"
