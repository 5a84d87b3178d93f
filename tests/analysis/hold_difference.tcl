# ============================================================================
# hold_difference.tcl : hold slack of every endpoint, as the flow times it
# ============================================================================
# Run by the router from the checkout that built the layout, through make
# hold_difference. Exits 2 on a missing database, parasitics file or
# constraint file, or on a scene without a hold endpoint.

proc fail_input {message} {
    puts "hold_difference: cannot time: $message"
    exit 2
}

foreach name {HOLD_DIFF_BUILD OUT_DIR PLATFORM_DIR THREADS ORX_GRADE} {
    if {![info exists env($name)] || $env($name) eq ""} {
        fail_input "environment variable $name is not set"
    }
}
set database $env(HOLD_DIFF_BUILD)/pnr/final.odb
set spef     $env(HOLD_DIFF_BUILD)/pnr/final.spef
if {[info exists env(HOLD_DIFF_SPEF)] && $env(HOLD_DIFF_SPEF) ne ""} {
    set spef $env(HOLD_DIFF_SPEF)
}
set session scenes
if {[info exists env(HOLD_DIFF_SESSION)] && $env(HOLD_DIFF_SESSION) ne ""} {
    set session $env(HOLD_DIFF_SESSION)
}
set spef_first [expr {[info exists env(HOLD_DIFF_SPEF_FIRST)] && $env(HOLD_DIFF_SPEF_FIRST) eq "1"}]
set out_dir $env(OUT_DIR)

if {![file exists $database]} {
    fail_input "no database $database"
}
if {![file exists $spef]} {
    fail_input "no parasitics $spef"
}
foreach mode {wide narrow shift} {
    if {![file exists constraints/$mode.sdc]} {
        fail_input "no constraints [pwd]/constraints/$mode.sdc"
    }
}
if {$session ni {scenes single}} {
    fail_input "HOLD_DIFF_SESSION is '$session', not scenes or single"
}
file mkdir $out_dir
set env(PNR_DIR) $out_dir

source flow/common.tcl

# ============================================================================
# Session
# ============================================================================
# scenes: the six scenes of one session, as every stage from the tree on
# times the layout. single: one mode and corner, as sign-off does, with
# HOLD_DIFF_MODE and HOLD_DIFF_CORNER.
proc read_parasitics {} {
    foreach scene $::timed_scenes {
        if {$::session eq "scenes"} {
            read_spef -corner $scene $::spef
        } else {
            read_spef $::spef
        }
    }
}

if {$session eq "scenes"} {
    set timed_scenes [scene_names]
    foreach corner $all_corners {
        foreach file [kit_library_files $corner] {
            read_liberty $file
        }
    }
    foreach file [macro_library_files] {
        read_liberty $file
    }
    read_db $database
    foreach mode $all_modes {
        set_mode $mode
    }
    foreach mode $all_modes {
        foreach corner $all_corners {
            define_scene ${mode}_$corner -mode $mode -liberty [concat [kit_library_files $corner] [macro_library_files]]
        }
    }
    if {$spef_first} {
        read_parasitics
    }
    set clock_tree_built 1
    foreach mode $all_modes {
        read_sdc -mode $mode constraints/$mode.sdc
    }
} else {
    foreach name {HOLD_DIFF_MODE HOLD_DIFF_CORNER} {
        if {![info exists env($name)] || $env($name) eq ""} {
            fail_input "a single session needs $name"
        }
    }
    set mode   $env(HOLD_DIFF_MODE)
    set corner $env(HOLD_DIFF_CORNER)
    if {$mode ni $all_modes || $corner ni $all_corners} {
        fail_input "no scene ${mode}_$corner"
    }
    set timed_scenes [list ${mode}_$corner]
    read_libraries $corner
    read_db $database
    if {$spef_first} {
        read_parasitics
    }
    set clock_tree_built 1
    read_sdc constraints/$mode.sdc
}
read_wire_values
read_parasitics
puts "hold_difference: $session session, parasitics $spef[expr {$spef_first ? ", also read ahead of the constraints" : ""}]"

# ============================================================================
# Endpoints
# ============================================================================
# One line an endpoint and path group, then the worst paths of each group
# with their clock paths, which name the reference register of an input
# delay.
foreach scene $timed_scenes {
    set scene_option [expr {$session eq "scenes" ? [list -scenes $scene] : {}}]
    set listing $out_dir/$scene.end
    report_checks {*}$scene_option -path_delay min -group_path_count 100000000 \
        -format end -digits 4 > $listing
    set stream [open $listing]
    set endpoints [regexp -all -line {\(MET\)$|\(VIOLATED\)$} [read $stream]]
    close $stream
    if {$endpoints == 0} {
        fail_input "no hold endpoint in $listing"
    }
    report_checks {*}$scene_option -path_delay min -group_path_count 3 \
        -format json -digits 4 > $out_dir/$scene.json
    report_checks {*}$scene_option -path_delay min -group_path_count 3 \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 4 > $out_dir/$scene.rpt
    set worst [worst_slack {*}[expr {$session eq "scenes" ? [list -scene $scene] : {}}] -min]
    puts [format "hold_difference: %-10s %6d endpoints, worst hold %8.3f ps" $scene $endpoints $worst]
}
