# ============================================================================
# freeze.tcl : coefficient freeze gates on release 1.1's layout
# ============================================================================
# Reads 19_release_final.odb, a copy of release 1.1's final database, and writes
# final.odb, .def, .v and .spef beside it, with the removed filler cells and
# the changed nets in reports/. Stops on a placement, router or antenna
# violation, a setup miss or hold under its margin in any scene.

source flow/common.tcl
source flow/route_common.tcl
open_routing_stage 19_release_final

set block [ord::get_db_block]
set db    [ord::get_db]

# Hold slack kept in hand in every scene (ps), as in the release's hold repair
set hold_margin 8.0

# ----------------------------------------------------------------------------
# Registers of the change
# ----------------------------------------------------------------------------
# Registers keep their RTL names through synthesis; the layout escapes the
# brackets of a bus bit.
proc register_bits {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp "^${pattern}\\\[(\[0-9\]+)\\\]\\\$" $name -> bit]} {
            lappend found [list $bit $inst]
        }
    }
    set bits {}
    foreach entry [lsort -integer -index 0 $found] {
        lappend bits [lindex $entry 1]
    }
    return $bits
}

proc register {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[regexp "^${pattern}\\\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "freeze: [llength $found] registers match $pattern"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "freeze: [$inst getName]/$pin has no net"
    }
    return $net
}

set phase  [register_bits {u_solver\.phase}]
set sweeps [register_bits {u_ring\.cfg_sweeps}]
set done   [register {u_solver\.done}]
if {[llength $phase] != 4 || [llength $sweeps] != 4} {
    error "freeze: [llength $phase] phase and [llength $sweeps] cfg_sweeps bits found, 4 of each expected"
}

# The scan flops have QN only and keep the RTL's polarity at D, so QN is the
# inverted state. DONE is the only phase code with bit 3 set, so done and
# phase[3] share their D net.
set phase0_next [pin_net [lindex $phase 0] D]
set phase3_next [pin_net [lindex $phase 3] D]
if {[pin_net $done D] ne $phase3_next} {
    error "freeze: done and phase\[3\] do not share their D net"
}
set phase_inverted {}
foreach inst $phase {
    lappend phase_inverted [pin_net $inst QN]
}
set sweeps_inverted {}
foreach inst $sweeps {
    lappend sweeps_inverted [pin_net $inst QN]
}

# ----------------------------------------------------------------------------
# State before the change
# ----------------------------------------------------------------------------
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

foreach inst [$block getInsts] {
    set cell_before([$inst getName]) [cell_state $inst]
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        set terms_before([$net getName]) [net_terms $net]
    }
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
set new_nets {
    u_solver.freeze_idle u_solver.freeze_zero u_solver.freeze_start
    u_solver.freeze_start_n u_solver.freeze_phase0 u_solver.freeze_phase3
}
foreach name $new_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "freeze: net $name is in the layout already"
    }
    odb::dbNet_create $block $name
}

proc names {nets} {
    set names {}
    foreach net $nets {
        lappend names [$net getName]
    }
    return $names
}
lassign [names $phase_inverted] idle_a idle_b idle_c idle_d
lassign [names $sweeps_inverted] zero_a zero_b zero_c zero_d
set phase0_old [$phase0_next getName]
set phase3_old [$phase3_next getName]

# name, cell, pins and their nets, and the registers that it is placed by
set gates [list \
    [list u_solver.freeze_idle_gate    AND4x1_ASAP7_75t_R \
        [list A $idle_a B $idle_b C $idle_c D $idle_d Y u_solver.freeze_idle] $phase] \
    [list u_solver.freeze_zero_gate    AND4x1_ASAP7_75t_R \
        [list A $zero_a B $zero_b C $zero_c D $zero_d Y u_solver.freeze_zero] $sweeps] \
    [list u_solver.freeze_start_gate   AND2x2_ASAP7_75t_R \
        [list A u_solver.freeze_idle B u_solver.freeze_zero Y u_solver.freeze_start] $phase] \
    [list u_solver.freeze_start_n_gate INVx1_ASAP7_75t_R \
        [list A u_solver.freeze_start Y u_solver.freeze_start_n] $phase] \
    [list u_solver.freeze_phase0_gate  AND2x2_ASAP7_75t_R \
        [list A $phase0_old B u_solver.freeze_start_n Y u_solver.freeze_phase0] [lrange $phase 0 0]] \
    [list u_solver.freeze_phase3_gate  AO21x1_ASAP7_75t_R \
        [list A1 $phase0_old A2 u_solver.freeze_start B $phase3_old Y u_solver.freeze_phase3] [lrange $phase 3 3]] \
]

foreach gate $gates {
    lassign $gate name cell pins
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "freeze: no cell $cell"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "freeze: $name is in the layout already"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins {
        set found [$block findNet $net]
        if {$found eq "NULL"} {
            error "freeze: no net $net for $name/$pin"
        }
        [$inst findITerm $pin] connect $found
    }
}

# The registers take the new next states.
set freeze_phase0 [$block findNet u_solver.freeze_phase0]
set freeze_phase3 [$block findNet u_solver.freeze_phase3]
foreach {inst net} [list [lindex $phase 0] $freeze_phase0 [lindex $phase 3] $freeze_phase3 $done $freeze_phase3] {
    set iterm [$inst findITerm D]
    $iterm disconnect
    $iterm connect $net
}

# ----------------------------------------------------------------------------
# Sites: filler runs nearest each gate's registers
# ----------------------------------------------------------------------------
# Fillers of each row, by their lower edge, in x order
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $filler_masters} {
        lassign [$inst getLocation] x y
        lappend fillers_of($y) [list $x [[$inst getMaster] getWidth] $inst]
    }
}
foreach y [array names fillers_of] {
    set fillers_of($y) [lsort -integer -index 0 $fillers_of($y)]
}

proc centre {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        set box [$inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# The run of abutting fillers, not yet taken, that covers a width nearest a
# point: {distance x y fillers}
proc nearest_run {width point} {
    lassign $point target_x target_y
    set best {}
    set rows {}
    foreach y [array names ::fillers_of] {
        lappend rows [list [expr {abs($y - $target_y)}] $y]
    }
    foreach entry [lsort -integer -index 0 $rows] {
        set y [lindex $entry 1]
        set row_distance [expr {abs($y - $target_y)}]
        if {[llength $best] > 0 && $row_distance >= [lindex $best 0]} {
            break
        }
        set row $::fillers_of($y)
        set count [llength $row]
        for {set first 0} {$first < $count} {incr first} {
            lassign [lindex $row $first] start
            if {[info exists ::taken([lindex $row $first 2])]} {
                continue
            }
            set distance [expr {abs($start + $width / 2 - $target_x) + $row_distance}]
            if {[llength $best] > 0 && $distance >= [lindex $best 0]} {
                continue
            }
            set reach $start
            set run {}
            for {set next $first} {$next < $count && $reach - $start < $width} {incr next} {
                lassign [lindex $row $next] x filler_width inst
                if {$x != $reach || [info exists ::taken($inst)]} {
                    break
                }
                lappend run $inst
                incr reach $filler_width
            }
            if {$reach - $start >= $width} {
                set best [list $distance $start $y $run]
            }
        }
    }
    if {[llength $best] == 0} {
        error "freeze: no run of fillers $width wide"
    }
    return $best
}

set removed {}
set gate_insts {}
foreach gate $gates {
    lassign $gate name cell pins registers
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    lassign [nearest_run $width [centre $registers]] distance x y run
    set orient [[lindex $run 0] getOrient]
    foreach filler $run {
        set taken($filler) 1
        lappend removed [$filler getName]
        odb::dbInst_destroy $filler
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend gate_insts $inst
    puts [format "freeze: %-28s %-20s at (%.3f, %.3f) %s, %.1f um from its registers, %d fillers out" \
        $name $cell [dbu_to_um $x] [dbu_to_um $y] $orient [dbu_to_um $distance] [llength $run]]
}

# ----------------------------------------------------------------------------
# Legalisation of the new cells alone
# ----------------------------------------------------------------------------
set held {}
foreach inst [$block getInsts] {
    if {$inst ni $gate_insts} {
        lappend held [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
set placed_at {}
foreach inst $gate_insts {
    lappend placed_at [$inst getLocation]
}
detailed_placement
foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
foreach inst $gate_insts location $placed_at {
    if {[$inst getLocation] ne $location} {
        error "freeze: legalisation moved [$inst getName] from $location to [$inst getLocation]"
    }
}
global_connect

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------
# Nets whose pins changed lose their wires, so that the router draws them
# anew rather than mending the old ones.
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![info exists terms_before($name)] || $terms_before($name) ne [net_terms $net]} {
        lappend rerouted $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "freeze: [llength $gate_insts] gates, [llength $removed] fillers out, [llength $rerouted] nets to route"

set congestion_file $report_dir/eco_congestion.rpt
file delete -force $congestion_file
tee -variable route_log [list global_route -end_incremental -congestion_report_file $congestion_file -allow_congestion -verbose]
lassign [routed_overflow $route_log] overflow_h overflow_v overflow
if {$overflow > 0} {
    error "freeze: $overflow tracks over capacity (gcells in $congestion_file)"
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
set violation_file $report_dir/eco_route_drc.rpt
file delete -force $violation_file
detailed_route -output_drc $violation_file \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -verbose 1
if {![file exists $violation_file]} {
    error "freeze: no violation report at $violation_file"
}
set markers [open $violation_file r]
set violations [regexp -all -line {^\s*violation type:} [read $markers]]
close $markers

# Antenna diodes would need sites of their own on the filled rows, so a
# violation stops the stage instead of a repair.
set antenna_faults [check_antennas -report_file $report_dir/eco_antenna.rpt]

# ----------------------------------------------------------------------------
# Refill
# ----------------------------------------------------------------------------
# Only the sites that the gates left free are empty.
filler_placement -prefix ECO_FILLER_ $filler_masters
global_connect
set refilled {}
foreach inst [$block getInsts] {
    if {![info exists cell_before([$inst getName])] && $inst ni $gate_insts} {
        lappend refilled [$inst getName]
    }
}
check_placement -verbose -report_file_name $report_dir/eco_placement_faults.txt

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}

# Cells of the start that moved or changed
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists cell_before($name)] && $cell_before($name) ne [cell_state $inst]} {
        lappend moved $name
    }
}

save_stage final

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc write_list {file items} {
    set channel [open $file w]
    foreach item $items {
        puts $channel $item
    }
    close $channel
}

write_list $report_dir/eco_removed_fillers.txt [lsort $removed]
write_list $report_dir/eco_refill.txt [lsort $refilled]
write_list $report_dir/eco_nets.txt [lsort $rerouted]

set summary [open $report_dir/eco.txt w]
puts $summary "gates added          [llength $gate_insts]"
puts $summary "fillers added        [llength $refilled]"
puts $summary "fillers removed      [llength $removed]"
puts $summary "start cells moved    [llength $moved]"
puts $summary "nets routed again    [llength $rerouted]"
puts $summary "router violations    $violations"
puts $summary "antenna violations   $antenna_faults"
puts $summary "supply pins unjoined $unconnected"
close $summary
puts "freeze: [llength $refilled] fillers added, [llength $moved] start cells moved, $violations router violations, $antenna_faults antenna violations"

if {$violations > 0 || $antenna_faults > 0 || [llength $moved] > 0 || $unconnected > 0} {
    error "freeze: $violations router violations, $antenna_faults antenna violations, [llength $moved] start cells moved, $unconnected supply pins without a net"
}

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/final.spef
foreach scene [scene_names] {
    read_spef -corner $scene $pnr_dir/final.spef
}
report_scene_slack final "ECO, routed, extracted"
report_scene_paths final

set hold_left  {}
set setup_left {}
foreach scene [scene_names] {
    if {[worst_slack -min -scene $scene] < $hold_margin} {
        lappend hold_left $scene
    }
    if {[worst_slack -max -scene $scene] < 0.0} {
        lappend setup_left $scene
    }
}
if {[llength $hold_left] + [llength $setup_left] > 0} {
    error "freeze: hold under $hold_margin ps in {$hold_left}, setup failing in {$setup_left}"
}
