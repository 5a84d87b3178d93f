# ============================================================================
# 13_antenna.tcl : antenna check and repair on global routes
# ============================================================================
# Reads 12_route_repair.odb, writes 13_antenna.odb and .def.

source flow/common.tcl
source flow/route_common.tcl
open_routing_stage 12_route_repair

# The kit's technology LEF states no antenna rules, so the check is expected
# to find nothing. A violation is repaired all the same and its nets are
# routed again; the kit has no diode cell, so the repair can only use
# repeaters and load gates.
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} {
        incr antenna_rules
    }
}

set violations [check_antennas -report_file $report_dir/13_antenna.rpt]
if {$violations > 0} {
    global_route -start_incremental
    repair_antennas
    detailed_placement
    global_route -end_incremental
    set violations [check_antennas -report_file $report_dir/13_antenna_repaired.rpt]
}

set summary [open $report_dir/13_antenna.txt w]
puts $summary "layers with antenna rules  $antenna_rules"
puts $summary "nets over the antenna rule $violations"
close $summary
puts "antenna: $antenna_rules layers with rules, $violations nets over the rule"

save_stage 13_antenna

if {$violations > 0} {
    error "antenna: $violations nets still over the rule after repair"
}
