# ============================================================================
# 11_global_route.tcl : global routing of signals on M2 to M7
# ============================================================================
# Reads the tree stage's database (ROUTE_FROM), writes 11_global_route.odb,
# .def and .guide, and the congestion report. Stops if any overflow remains.

source flow/common.tcl
source flow/route_common.tcl
open_routing_stage $route_from

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Capacity kept back from the router, by layer, read off the congestion
# map of a route without any (runs/congestion_map.py on the tree stage's
# database). Share of tracks used in the gcells that a layer's routes
# cross, 99th percentile: M2 51%, M3 76%, M4 76%, M5 51%, M6 67%, M7 45%.
# M2 is the pin access layer of every cell, so half of it is left to the
# detailed router; M3 keeps 30% for the hops up from the pins. M6 is the
# only horizontal signal layer across the sums macros, whose obstructions
# cover M1 to M4, and is full over them: it keeps all of its tracks. The
# other layers keep a tenth.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.00
set_global_routing_layer_adjustment M7 0.10

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# The route may end with overflow so that the report and the database are
# written; the stage then stops below.
set congestion_file $report_dir/11_congestion.rpt
file delete -force $congestion_file
tee -variable route_log [list global_route -congestion_report_file $congestion_file -allow_congestion -verbose]
write_guides $pnr_dir/11_global_route.guide
report_wire_length -summary -global_route

# ----------------------------------------------------------------------------
# Overflow
# ----------------------------------------------------------------------------
lassign [routed_overflow $route_log] overflow_h overflow_v overflow
set summary [open $report_dir/11_global_route.txt w]
puts $summary "largest horizontal edge overflow, summed over the layers  $overflow_h tracks"
puts $summary "largest vertical edge overflow, summed over the layers    $overflow_v tracks"
puts $summary "total overflow                                            $overflow tracks"
close $summary
puts "global route: total overflow $overflow tracks (largest edge overflow summed over the layers: horizontal $overflow_h, vertical $overflow_v)"

estimate_parasitics -global_routing
report_scene_slack 11_global_route "global route, estimated from the routes"

save_stage 11_global_route

if {$overflow > 0} {
    error "global route: $overflow tracks over capacity (gcells in $congestion_file); detailed routing must not start with overflow"
}
