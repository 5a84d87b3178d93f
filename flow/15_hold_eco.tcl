# ============================================================================
# 15_hold_eco.tcl : hold repair on the routed, extracted database
# ============================================================================
# Reads 14_detail_route.odb, writes 15_hold_eco.odb and .def, the router's
# violation report and the extraction before and after the repair. Stops if
# hold misses its margin or setup fails in any scene, or if a router or
# antenna violation remains.

source flow/common.tcl
source flow/route_common.tcl
if {$routed_extraction eq "signoff"} {
    open_routing_stage 14_detail_route [signoff_extraction 14_detail_route 15_hold_eco_before]
} else {
    open_routing_stage 14_detail_route
}

# Hold slack kept in hand in every scene (ps). 6 ps because a block's hold
# reads 4 to 6 ps worse in flat timing at the chip's top than alone, and
# 2 ps because the shift-mode port budgets count from a reference register
# that this session picks for both corners and sign-off for each, which
# read hold at SS 1.15 ps above sign-off's on release 1.4's layout and at
# FF 1.66 ps above on release 1.0's (runs hold-margin-01 and route-06). With
# the router's own extraction the difference reached 4.6 ps.
set hold_margin 8.0

# The kit has one set of extraction rules, so one extraction serves both
# corners. Each scene reads it on its own.
proc read_extraction {name} {
    if {$::routed_extraction eq "signoff"} {
        set spef [signoff_extraction 15_hold_eco $name]
    } else {
        set spef $::pnr_dir/$name.spef
        file delete -force $spef
        extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
        write_spef $spef
    }
    if {![file exists $spef]} {
        error "hold eco: no parasitics at $spef"
    }
    foreach scene [scene_names] {
        read_spef -corner $scene $spef
    }
}

# Scenes whose worst slack on one side lies under a limit
proc scenes_under {side limit} {
    set under {}
    foreach scene [scene_names] {
        if {[worst_slack -$side -scene $scene] < $limit} {
            lappend under $scene
        }
    }
    return $under
}

if {$routed_extraction ne "signoff"} {
    read_extraction 15_hold_eco_before
}
report_scene_slack 15_hold_eco "routed, extracted, before repair"

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Vt recovery
# ----------------------------------------------------------------------------
# With ORX_VT_FLOOR set, SLVT cells go back to LVT wherever setup slack
# stays at the floor (ps) or above. The two flavours share footprint and
# pins, so no wire changes. The clock network keeps its flavour, since a
# swap there would move clock arrivals: a first form that kept only the
# tree's nets took the scan_clk port buffer to LVT, 10 ps on every shift
# tree. Each round swaps
# the cells with slack over the floor and the round's reserve, then puts
# back the swapped cells that now lie on a path under the floor.
proc slvt_cells {} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

proc setup_slack_of {inst} {
    set slack 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set pin_slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
            if {$pin_slack ne "" && $pin_slack < $slack} {
                set slack $pin_slack
            }
        }
    }
    return $slack
}

# Every cell between a clock pin and the registers: port buffers, the rate
# and test muxes, the trees and the clock gates
proc clock_network {} {
    set cells [dict create]
    set front {}
    foreach port {core_clk obs_w_clk obs_n_clk ring_clk scan_clk} {
        lappend front [[$::block findBTerm $port] getNet]
    }
    while {[llength $front] > 0} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isInputSignal] || [dict exists $cells [$inst getName]] || [$master isBlock]
                || [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} {
                continue
            }
            dict set cells [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend front [$output getNet]
                }
            }
        }
    }
    return $cells
}

set vt_floor ""
if {[info exists env(ORX_VT_FLOOR)]} {
    set vt_floor $env(ORX_VT_FLOOR)
}
set vt_swapped 0
if {$vt_floor ne ""} {
    set slvt_before [llength [slvt_cells]]
    set clock_cells [clock_network]
    puts "vt recovery: [dict size $clock_cells] cells of the clock network keep their flavour"
    foreach scene [scene_names] {
        set setup_before($scene) [worst_slack -max -scene $scene]
    }
    foreach reserve {60.0 30.0 10.0 0.0} {
        set batch {}
        foreach inst [slvt_cells] {
            if {![info exists put_back([$inst getName])] && ![$inst isDoNotTouch] && ![dict exists $clock_cells [$inst getName]]
                && [setup_slack_of $inst] >= $vt_floor + $reserve} {
                lappend batch $inst
            }
        }
        foreach inst $batch {
            replace_cell [$inst getName] [string map {_ASAP7_75t_SL _ASAP7_75t_L} [[$inst getMaster] getName]]
        }
        set restored 0
        for {set pass 0} {$pass < 8} {incr pass} {
            set under {}
            foreach inst $batch {
                if {[setup_slack_of $inst] < $vt_floor} {
                    lappend under $inst
                }
            }
            if {[llength $under] == 0} {
                break
            }
            foreach inst $under {
                replace_cell [$inst getName] [string map {_ASAP7_75t_L _ASAP7_75t_SL} [[$inst getMaster] getName]]
                set put_back([$inst getName]) 1
                incr restored
            }
            set batch [lmap inst $batch {expr {[info exists put_back([$inst getName])] ? [continue] : $inst}}]
        }
        incr vt_swapped [llength $batch]
        puts "vt recovery: reserve $reserve ps, [llength $batch] cells to LVT, $restored put back"
    }
    set slvt_after [llength [slvt_cells]]
    puts "vt recovery: floor $vt_floor ps, SLVT cells $slvt_before before, $slvt_after after"
    report_scene_slack 15_hold_eco "routed, extracted, after Vt recovery"
    foreach scene [scene_names] {
        set limit [expr {min($setup_before($scene), $vt_floor)}]
        if {[worst_slack -max -scene $scene] < $limit - 0.01} {
            error "vt recovery: setup in $scene fell under $limit ps"
        }
    }
}
set hold_missing [scenes_under min $hold_margin]
puts "hold eco: hold margin of $hold_margin ps missed in {$hold_missing}"

set added    0
set resized  0
set rerouted {}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Master, orientation and place of a cell, and the pins of a net
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
}

proc net_terms {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend terms [$bterm getName]
    }
    return [lsort $terms]
}

if {[llength $hold_missing] > 0} {
    foreach inst [$block getInsts] {
        set cell_before([$inst getName]) [cell_state $inst]
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            set terms_before([$net getName]) [net_terms $net]
        }
    }

    # Every scene is repaired in this one session, so that a buffer for one
    # mode is timed in the others too.
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin {*}$tool_options(repair_hold)

    # Only new and resized cells may move: the others are locked while they
    # are legalised, and get their own status back after.
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists cell_before($name)] && [lindex $cell_before($name) 0] eq [[$inst getMaster] getName]} {
            lappend held [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach entry $held {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
    check_placement -verbose -report_file_name $report_dir/15_hold_eco_faults.txt

    # Nets whose pins changed or moved lose their wires, so that the router
    # draws them anew rather than mending the old ones.
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![info exists cell_before($name)]} {
            incr added
            set changed_cell($name) 1
        } elseif {$cell_before($name) ne [cell_state $inst]} {
            if {[lindex $cell_before($name) 0] ne [[$inst getMaster] getName]} {
                incr resized
            }
            set changed_cell($name) 1
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set changed [expr {![info exists terms_before($name)] || $terms_before($name) ne [net_terms $net]}]
        foreach iterm [$net getITerms] {
            if {[info exists changed_cell([[$iterm getInst] getName])]} {
                set changed 1
            }
        }
        if {$changed} {
            lappend rerouted $name
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    puts "hold eco: $added cells added, $resized resized, [llength $rerouted] nets to route again"

    set congestion_file $report_dir/15_congestion.rpt
    file delete -force $congestion_file
    tee -variable route_log [list global_route -end_incremental -congestion_report_file $congestion_file -allow_congestion -verbose]
    lassign [routed_overflow $route_log] overflow_h overflow_v overflow
    if {$overflow > 0} {
        save_stage 15_hold_eco
        error "hold eco: $overflow tracks over capacity after repair (gcells in $congestion_file)"
    }
}

# ----------------------------------------------------------------------------
# Detailed routing of the changed nets
# ----------------------------------------------------------------------------
set violation_file $report_dir/15_route_drc.rpt
file delete -force $violation_file

proc route_changes {violation_file} {
    detailed_route -output_drc $violation_file \
        -bottom_routing_layer M2 \
        -top_routing_layer M7 \
        -verbose 1
}

# Rerouted nets can break the antenna rule again, and each repair needs
# another detailed route. Every entry of the router's report counts here,
# also one between macro obstructions alone.
set violations     0
set antenna_faults 0
if {[llength $hold_missing] > 0} {
    route_changes $violation_file
    set antenna_faults [check_antennas -report_file $report_dir/15_antenna.rpt]
    for {set round 1} {$antenna_faults > 0 && $round <= 3} {incr round} {
        repair_antennas
        route_changes $violation_file
        set antenna_faults [check_antennas -report_file $report_dir/15_antenna.rpt]
    }

    if {![file exists $violation_file]} {
        error "hold eco: no violation report at $violation_file"
    }
    set markers [open $violation_file r]
    set violations [regexp -all -line {^\s*violation type:} [read $markers]]
    close $markers
}

set summary [open $report_dir/15_hold_eco.txt w]
puts $summary "hold margin          $hold_margin ps"
puts $summary "scenes under margin  [llength $hold_missing]"
puts $summary "cells added          $added"
puts $summary "cells resized        $resized"
puts $summary "nets routed again    [llength $rerouted]"
puts $summary "router violations    $violations"
puts $summary "antenna violations   $antenna_faults"
close $summary
puts "hold eco: $violations router violations, $antenna_faults antenna violations"

save_stage 15_hold_eco

if {$violations > 0 || $antenna_faults > 0} {
    error "hold eco: $violations router violations and $antenna_faults antenna violations remain"
}

# ----------------------------------------------------------------------------
# Routed timing after the repair
# ----------------------------------------------------------------------------
read_extraction 15_hold_eco
report_scene_slack 15_hold_eco "routed, extracted, after repair"
report_scene_paths 15_hold_eco

set hold_left  [scenes_under min $hold_margin]
set setup_left [scenes_under max 0.0]
if {[llength $hold_left] + [llength $setup_left] > 0} {
    error "hold eco: hold under $hold_margin ps in {$hold_left}, setup failing in {$setup_left}"
}
