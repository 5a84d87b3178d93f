# ============================================================================
# 17_final.tcl : final database, extraction and routed timing
# ============================================================================
# Reads 16_fill.odb. Writes final.odb, final.def and final.v first, since
# extraction drops the router's patches from the database it works on;
# then final.spef and the routed timing of every mode at SS and FF.

source flow/common.tcl
source flow/route_common.tcl

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so one extraction serves both
# corners; it is read for each scene on its own. Fill adds no signal wire,
# so sign-off's extractor reads the filled stage's DEF.
if {$routed_extraction eq "signoff"} {
    open_routing_stage 16_fill [signoff_extraction 16_fill final]
    save_stage final
} else {
    open_routing_stage 16_fill
    save_stage final
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $pnr_dir/final.spef
    foreach scene [scene_names] {
        read_spef -corner $scene $pnr_dir/final.spef
    }
}

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
report_scene_slack final "routed, extracted"
report_scene_paths final

set report [open $report_dir/final_slack.txt a]
puts $report "\n== clock skew (ps) by scene, setup side, with uncertainty and CRPR"
close $report
foreach mode $all_modes {
    foreach corner $all_corners {
        set report [open $report_dir/final_slack.txt a]
        puts $report "-- ${mode}_$corner"
        close $report
        report_clock_skew -scenes ${mode}_$corner -digits 2 >> $report_dir/final_slack.txt
    }
}
