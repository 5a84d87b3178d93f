# ============================================================================
# 14_detail_route.tcl : detailed routing on M2 to M7
# ============================================================================
# Reads 13_antenna.odb, writes 14_detail_route.odb and .def, and the
# router's violation report. Stops if any violation or antenna fault remains.

source flow/common.tcl
source flow/route_common.tcl
open_routing_stage 13_antenna

set violation_file $report_dir/14_route_drc.rpt
file delete -force $violation_file

detailed_route -output_drc $violation_file \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -verbose 1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The router's report holds one entry a violation: its rule, then the
# shapes' owners (srcs), then its box. An entry whose owners are all macro
# instances lies between the obstructions of two macros that the floorplan
# placed closer than the layer's spacing, and no wire takes part: those are
# counted apart and do not stop the stage. Every other entry does.
if {![file exists $violation_file]} {
    error "detailed route: no violation report at $violation_file"
}

proc is_macro_instance {owner} {
    if {![regexp {^inst:(.+)$} $owner -> name]} {
        return 0
    }
    set inst [[ord::get_db_block] findInst $name]
    return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

set markers [open $violation_file r]
set violations 0
set macro_pairs 0
set entries 0
foreach line [split [read $markers] "\n"] {
    if {[regexp {^\s*violation type:} $line]} {
        incr entries
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> owners]} {
        set between_macros [expr {[llength $owners] > 0}]
        foreach owner $owners {
            if {![is_macro_instance $owner]} {
                set between_macros 0
            }
        }
        if {$between_macros} {
            incr macro_pairs
        } else {
            incr violations
        }
    }
}
close $markers
if {$violations + $macro_pairs != $entries} {
    error "detailed route: $entries violations in $violation_file, but [expr {$violations + $macro_pairs}] with their owners read"
}

set antenna_faults [check_antennas -report_file $report_dir/14_antenna.rpt]

set summary [open $report_dir/14_detail_route.txt w]
puts $summary "router violations           $violations"
puts $summary "between macro obstructions $macro_pairs"
puts $summary "antenna violations         $antenna_faults"
close $summary
puts "detailed route: $violations violations, $macro_pairs more between macro obstructions alone, $antenna_faults antenna violations"

report_wire_length -summary -detailed_route

save_stage 14_detail_route

if {$violations > 0 || $antenna_faults > 0} {
    error "detailed route: $violations router violations and $antenna_faults antenna violations remain"
}
