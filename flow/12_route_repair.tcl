# ============================================================================
# 12_route_repair.tcl : setup and hold repair on global routes
# ============================================================================
# Reads 11_global_route.odb, writes 12_route_repair.odb and .def. Every
# mode is repaired at SS and FF together: setup binds at SS, hold at both.

source flow/common.tcl
source flow/route_common.tcl
open_routing_stage 11_global_route

# Slack kept in hand (ps). Setup keeps 1% of the core period for what
# extraction adds over the estimate from global routes. Hold keeps 12 ps:
# 6 ps because a block's hold reads 4 to 6 ps worse in flat timing at the
# chip's top than in the block alone, and 6 ps for what detailed routing
# and sign-off's extraction take off this estimate. In shift at FF the
# worst hold read 10.97 ps here after repair, 5.84 ps once extracted and
# 2.65 ps at sign-off.
set setup_margin 11.0
set hold_margin  12.0

estimate_parasitics -global_routing
report_scene_slack 12_route_repair "before repair"

# Scenes that miss a margin, on the setup (max) or hold (min) side
proc scenes_missing {side margin} {
    set missing {}
    foreach scene [scene_names] {
        if {[worst_slack -$side -scene $scene] < $margin} {
            lappend missing $scene
        }
    }
    return $missing
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Each side is repaired only where a scene misses its margin. Changed nets
# are routed again at the end of the incremental session, and the new
# cells are legalised before that.
set setup_missing [scenes_missing max $setup_margin]
set hold_missing  [scenes_missing min $hold_margin]
puts "route repair: setup margin missed in {$setup_missing}, hold margin missed in {$hold_missing}"

if {[llength $setup_missing] + [llength $hold_missing] > 0} {
    global_route -start_incremental
    repair_design {*}$tool_options(repair_design)
    if {[llength $setup_missing] > 0} {
        repair_timing -setup -setup_margin $setup_margin
    }
    if {[llength $hold_missing] > 0} {
        repair_timing -hold -hold_margin $hold_margin {*}$tool_options(repair_hold)
    }
    detailed_placement
    check_placement -verbose -report_file_name $report_dir/12_route_repair_faults.txt
    set congestion_file $report_dir/12_congestion.rpt
    file delete -force $congestion_file
    tee -variable route_log [list global_route -end_incremental -congestion_report_file $congestion_file -allow_congestion -verbose]
    lassign [routed_overflow $route_log] overflow_h overflow_v overflow
    puts "route repair: total overflow $overflow tracks after the changed nets were routed again"
    if {$overflow > 0} {
        save_stage 12_route_repair
        error "route repair: $overflow tracks over capacity after repair (gcells in $congestion_file)"
    }
    estimate_parasitics -global_routing
    report_scene_slack 12_route_repair "after repair"
}

report_scene_paths 12_route_repair
report_design_area

save_stage 12_route_repair
