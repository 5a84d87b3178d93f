# ============================================================================
# 5_global_place.tcl : clock roots by their pins, global placement
# ============================================================================
# Reads 4_scan_swap.odb, writes 5_global_place.odb and .def.

source flow/common.tcl
open_stage 4_scan_swap wide

set block [ord::get_db_block]

# ============================================================================
# Clock roots
# ============================================================================
# The rate mux and the test muxes are fixed beside their clock pins, so
# that the way from each clock pin to its tree's root stays short: the rate
# mux and the capture test mux at the north-west corner by the obs clock
# pins, the ring test mux by ring_clk and the core test mux by core_clk.
# Each cell takes the free sites nearest to its pin, in the rows below it.
set clock_roots {
    u_clkrst.u_rate_and_w    obs_w_clk
    u_clkrst.u_rate_and_n    obs_n_clk
    u_clkrst.u_rate_or       obs_n_clk
    u_clkrst.u_test_mux_cap  obs_n_clk
    u_clkrst.u_test_mux_ring ring_clk
    u_clkrst.u_test_mux_core core_clk
}

# Rows searched below the pin, and sites searched on each side
set search_rows  12
set search_sites 200

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Boxes of the cells that stand already: taps, row ends and macros
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        lappend taken [box_of $inst]
    }
}

proc pin_location {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "global place: no port $port"
    }
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} {
        error "global place: port $port has no pin"
    }
    return [list $x $y]
}

# Rows sorted by their distance from y, nearest first
proc rows_near {y count} {
    set ranked {}
    foreach row [[ord::get_db_block] getRows] {
        lappend ranked [list [expr {abs([lindex [$row getOrigin] 1] - $y)}] $row]
    }
    return [lrange [lmap entry [lsort -integer -index 0 $ranked] {lindex $entry 1}] 0 [expr {$count - 1}]]
}

proc place_by_pin {inst_name port} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "global place: no clock cell $inst_name"
    }
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    lassign [pin_location $port] pin_x pin_y

    foreach row [rows_near $pin_y $::search_rows] {
        set row_box  [$row getBBox]
        set site     [$row getSpacing]
        lassign [$row getOrigin] row_x row_y
        set first [expr {round(double($pin_x - $row_x) / $site)}]
        for {set step 0} {$step <= $::search_sites} {incr step} {
            foreach index [list [expr {$first - $step}] [expr {$first + $step}]] {
                set x [expr {$row_x + $index * $site}]
                if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
                    continue
                }
                set box [list $x $row_y [expr {$x + $width}] [expr {$row_y + $height}]]
                set free 1
                foreach other $::taken {
                    if {[overlaps $box $other]} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    $inst setOrient [$row getOrient]
                    $inst setLocation $x $row_y
                    $inst setPlacementStatus FIRM
                    lappend ::taken $box
                    return [list [dbu_to_um $x] [dbu_to_um $row_y]]
                }
            }
        }
    }
    error "global place: no free sites for $inst_name near port $port"
}

set summary [open $report_dir/5_clock_roots.txt w]
foreach {inst_name port} $clock_roots {
    lassign [place_by_pin $inst_name $port] x y
    puts $summary [format "%-26s %-10s %8.3f %8.3f" $inst_name $port $x $y]
}
close $summary

# ============================================================================
# Global placement
# ============================================================================
# Cells, taps and the macros' halos fill some 40% of the free rows. A
# local density of 60% keeps logic near its macros and ports while leaving
# room for the tree and repair buffers.
set placement_density 0.60

global_placement -timing_driven -density $placement_density

save_stage 5_global_place
