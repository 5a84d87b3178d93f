# ============================================================================
# 16_fill.tcl : filler cells in every row
# ============================================================================
# Reads 15_hold_eco.odb, writes 16_fill.odb and .def.

source flow/common.tcl
source flow/route_common.tcl
open_routing_stage 15_hold_eco

# The taps stay where they are; fillers take every empty site.

# Sites of a row that no cell covers
proc row_gaps {row} {
    set box   [$row getBBox]
    set site  [$row getSpacing]
    set covered {}
    foreach inst $::row_cells([$box yMin]) {
        set cell [$inst getBBox]
        set from [expr {max([$cell xMin], [$box xMin])}]
        set to   [expr {min([$cell xMax], [$box xMax])}]
        if {$to > $from} {
            lappend covered [list $from $to]
        }
    }
    set gaps 0
    set reach [$box xMin]
    foreach span [lsort -integer -index 0 $covered] {
        lassign $span from to
        if {$from > $reach} {
            incr gaps [expr {($from - $reach) / $site}]
        }
        set reach [expr {max($reach, $to)}]
    }
    if {[$box xMax] > $reach} {
        incr gaps [expr {([$box xMax] - $reach) / $site}]
    }
    return $gaps
}

# Empty sites over all rows; cells are found by the row they start in
proc empty_sites {} {
    array unset ::row_cells
    foreach row [[ord::get_db_block] getRows] {
        set ::row_cells([[$row getBBox] yMin]) {}
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set y [[$inst getBBox] yMin]
        if {[info exists ::row_cells($y)]} {
            lappend ::row_cells($y) $inst
        }
    }
    set empty 0
    foreach row [[ord::get_db_block] getRows] {
        incr empty [row_gaps $row]
    }
    return $empty
}

set empty_before [empty_sites]
filler_placement $filler_masters
global_connect
set empty_after [empty_sites]

check_placement -verbose -report_file_name $report_dir/16_fill_faults.txt

# Supply pins of every cell on their nets
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}

set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $filler_masters} {
        incr fillers
    }
}

set summary [open $report_dir/16_fill.txt w]
puts $summary "empty sites before fill   $empty_before"
puts $summary "filler cells placed       $fillers"
puts $summary "empty sites after fill    $empty_after"
puts $summary "supply pins without a net $unconnected"
close $summary
puts "fill: $fillers fillers; empty sites $empty_before before, $empty_after after; $unconnected supply pins without a net"

save_stage 16_fill

if {$empty_after > 0 || $unconnected > 0} {
    error "fill: $empty_after sites left empty, $unconnected supply pins without a net"
}
