# ============================================================================
# extract.tcl : routed parasitics as sign-off extracts them
# ============================================================================
# Run by OpenROAD in a session of its own, with EXTRACT_DEF and EXTRACT_SPEF
# set. The router's own extraction reads about a tenth more wire capacitance
# than sign-off's on the same routes, which left hold up to 4.6 ps
# optimistic (run hold-margin-01).

set platform_dir $env(PLATFORM_DIR)
set lef_dir      $platform_dir/lef

foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram_256x128.lef} {
    read_lef $lef_dir/$lef
}
read_def $env(EXTRACT_DEF)

# Via resistance per cut (ohm). The kit's LEF gives none; these are the
# platform's wire values, which sign-off sets the same way.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $env(EXTRACT_SPEF)
