# ============================================================================
# kit.tcl : kit and macro Liberty files for the timer of the checks
# ============================================================================

array set corner_files {
    ss {SEQ_%s_SS_nldm_220123.lib INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz}
    ff {SEQ_%s_FF_nldm_220123.lib INVBUF_%s_FF_nldm_220122.lib.gz SIMPLE_%s_FF_nldm_211120.lib.gz AO_%s_FF_nldm_211120.lib.gz OA_%s_FF_nldm_211120.lib.gz}
}

# The three threshold flavours of the standard cells and the two macros.
# A copy in HANDOFF_LIBERTY, where the clock gates' arcs carry no condition,
# replaces the kit's file.
proc read_kit {corner} {
    set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
    foreach vt {LVT SLVT RVT} {
        foreach pattern $::corner_files($corner) {
            set name asap7sc7p5t_[format $pattern $vt]
            set copy [expr {[info exists ::env(HANDOFF_LIBERTY)] ? "$::env(HANDOFF_LIBERTY)/$name" : ""}]
            read_liberty [expr {$copy ne "" && [file exists $copy] ? $copy : "$lib_dir/$name"}]
        }
    }
    read_liberty $lib_dir/fakeram_256x64.lib
    read_liberty $lib_dir/fakeram_256x128.lib
}
