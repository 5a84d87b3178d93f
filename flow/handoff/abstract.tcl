# ============================================================================
# abstract.tcl : LEF abstract of the routed block
# ============================================================================
# Reads final.odb, writes HANDOFF_NAME.lef into HANDOFF_DIR.

source flow/common.tcl

set handoff_dir $env(HANDOFF_DIR)
set view_name   $env(HANDOFF_NAME)
file mkdir $handoff_dir/work

read_db $pnr_dir/final.odb
set block [ord::get_db_block]

# Every layer that the block uses is blocked over the whole die, M8 and M9
# too: the chip routes no signal over the block.
set blocked_lef $handoff_dir/work/$view_name.blocked.lef
write_abstract_lef -bloat_occupied_layers $blocked_lef

# ----------------------------------------------------------------------------
# Supply pin openings
# ----------------------------------------------------------------------------
# The supply pins are the M9 straps, and an obstruction over them would hide
# them from the chip router. Each shape is cut out of its layer's
# obstruction with the layer's spacing to wide shapes at the shape's length
# (1.0 um on M9 for the 1.6 um straps), so the pin and a strap of its width
# on it stay legal against the obstruction. The straps stand 1.6 um apart,
# so the openings meet and M9 stays blocked along the die's edges only. No
# chip wire could run between two straps anyway, as it would need 1.0 um to
# each.
set die [$block getDieArea]
set die_side [expr {max([$die dx], [$die dy])}]
array set openings {}
set supply_shapes 0
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {![$layer hasV55SpacingRules]} {
                error "layer [$layer getName] of supply pin [$term getName] has no spacing table"
            }
            set clearance [$layer findV55Spacing $die_side [expr {max([$box getDX], [$box getDY])}]]
            lappend openings([$layer getName]) [list \
                [expr {[$box xMin] - [$die xMin] - $clearance}] [expr {[$box yMin] - [$die yMin] - $clearance}] \
                [expr {[$box xMax] - [$die xMin] + $clearance}] [expr {[$box yMax] - [$die yMin] + $clearance}]]
            incr supply_shapes
        }
    }
}
if {$supply_shapes == 0} {
    error "the block has no supply pin shape"
}

# Boxes less openings, as rectangles. The area is cut into bands of y, and
# a piece with the x extent of one in the band below extends that one.
proc cut_openings {boxes openings} {
    set ys {}
    foreach box [concat $boxes $openings] {
        lappend ys [lindex $box 1] [lindex $box 3]
    }
    set ys [lsort -integer -unique $ys]
    set pieces {}
    set growing [dict create]
    foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
        set blocked {}
        set opened {}
        set xs {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$y0 <= $bottom && $y1 >= $top} {
                lappend blocked [list $x0 $x1]
                lappend xs $x0 $x1
            }
        }
        foreach box $openings {
            lassign $box x0 y0 x1 y1
            if {$y0 <= $bottom && $y1 >= $top} {
                lappend opened [list $x0 $x1]
                lappend xs $x0 $x1
            }
        }
        set runs {}
        set start ""
        set xs [lsort -integer -unique $xs]
        foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
            set inside 0
            foreach span $blocked {
                if {[lindex $span 0] <= $left && [lindex $span 1] >= $right} {
                    set inside 1
                }
            }
            foreach span $opened {
                if {[lindex $span 0] < $right && [lindex $span 1] > $left} {
                    set inside 0
                }
            }
            if {$inside && $start eq ""} {
                set start $left
            } elseif {!$inside && $start ne ""} {
                lappend runs [list $start $left]
                set start ""
            }
        }
        if {$start ne ""} {
            lappend runs [list $start [lindex $xs end]]
        }
        set next [dict create]
        foreach run $runs {
            dict set next $run [expr {[dict exists $growing $run] ? [dict get $growing $run] : $bottom}]
        }
        dict for {run y0} $growing {
            if {![dict exists $next $run]} {
                lappend pieces [list [lindex $run 0] $y0 [lindex $run 1] $bottom]
            }
        }
        set growing $next
    }
    dict for {run y0} $growing {
        lappend pieces [list [lindex $run 0] $y0 [lindex $run 1] [lindex $ys end]]
    }
    return $pieces
}

# ----------------------------------------------------------------------------
# Obstructions with the openings
# ----------------------------------------------------------------------------
set dbu [$block getDbUnitsPerMicron]
set source [open $blocked_lef]
set lines [split [read -nonewline $source] "\n"]
close $source

set obs_first [lsearch -exact $lines "  OBS"]
set obs_last  [lsearch -exact -start $obs_first $lines "  END"]
if {$obs_first < 0 || $obs_last < 0} {
    error "no obstruction section in $blocked_lef"
}
set obstructions [dict create]
foreach line [lrange $lines [expr {$obs_first + 1}] [expr {$obs_last - 1}]] {
    if {[regexp {^\s+LAYER (\S+) ;$} $line -> layer_name]} {
        dict set obstructions $layer_name {}
    } elseif {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
        set box {}
        foreach value [list $x0 $y0 $x1 $y1] {
            lappend box [expr {round($value * $dbu)}]
        }
        dict lappend obstructions $layer_name $box
    } else {
        error "unexpected obstruction line in $blocked_lef: $line"
    }
}

set obstruction_lines {}
dict for {layer_name boxes} $obstructions {
    if {[info exists openings($layer_name)]} {
        set boxes [cut_openings $boxes $openings($layer_name)]
        puts "abstract: $layer_name obstruction [llength $boxes] rectangles around\
              [llength $openings($layer_name)] supply pin shapes"
    }
    lappend obstruction_lines "    LAYER $layer_name ;"
    foreach box $boxes {
        set microns {}
        foreach value $box {
            lappend microns [string trimright [string trimright [format %.3f [expr {double($value) / $dbu}]] 0] .]
        }
        lappend obstruction_lines "     RECT  [join $microns { }] ;"
    }
}
set lef [open $handoff_dir/$view_name.lef w]
puts $lef [join [concat [lrange $lines 0 $obs_first] $obstruction_lines [lrange $lines $obs_last end]] "\n"]
close $lef
