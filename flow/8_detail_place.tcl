# ============================================================================
# 8_detail_place.tcl : legal placement
# ============================================================================
# Reads 7_resize.odb, writes 8_detail_place.odb and .def.

source flow/common.tcl
open_stage 7_resize wide

# ============================================================================
# Synchroniser pairs
# ============================================================================
# Each synchroniser's second stage, and the gate that feeds it from the
# first stage, are set in one row beside the first stage, at the midpoint of
# the two stages' global places, so that legalising leaves the stages
# adjacent and the first stage's output short.
set block [ord::get_db_block]
set pairs [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^(.+)\.stage([12])(\[\d+\])?\$} $name -> prefix number bit]} {
        if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
            dict set pairs "$prefix$bit" $number $inst
        }
    }
}
if {[dict size $pairs] == 0} {
    error "detail place: no synchroniser stages found"
}

foreach key [lsort [dict keys $pairs]] {
    if {![dict exists $pairs $key 1] || ![dict exists $pairs $key 2]} {
        error "detail place: synchroniser $key has one stage only"
    }
    set first  [dict get $pairs $key 1]
    set second [dict get $pairs $key 2]

    set cells [list $first]
    set driver NULL
    foreach iterm [[[$second findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "NULL" && $driver ne $first && ![[$driver getMaster] isBlock]} {
        lappend cells $driver
    }
    lappend cells $second

    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    set x [expr {($x1 + $x2) / 2 - $width / 2}]
    set y [expr {($y1 + $y2) / 2}]
    foreach inst $cells {
        $inst setLocation $x $y
        incr x [[$inst getMaster] getWidth]
    }
}
puts "detail place: [dict size $pairs] synchroniser pairs set side by side"

# ============================================================================
# Legal placement
# ============================================================================
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/8_detail_place_faults.txt

save_stage 8_detail_place
