# ============================================================================
# common.tcl : libraries, settings and database hand-over of every stage
# ============================================================================
# Each stage runs from the repository root with these variables set:
#   PLATFORM_DIR  the ASAP7 platform folder of the installed flow
#   PNR_DIR       folder of the stage databases and reports
#   THREADS       threads of the session

set platform_dir $env(PLATFORM_DIR)
set pnr_dir      $env(PNR_DIR)
set report_dir   $pnr_dir/reports
file mkdir $report_dir

set_thread_count $env(THREADS)

# Options that only the installed router takes stand in a file of tools/,
# named by PNR_TOOL_OPTIONS; without it each step runs with plain options.
array set tool_options {repair_design {} repair_hold {}}
if {[info exists env(PNR_TOOL_OPTIONS)] && $env(PNR_TOOL_OPTIONS) ne ""} {
    source $env(PNR_TOOL_OPTIONS)
}

# ----------------------------------------------------------------------------
# Settings shared by the stages
# ----------------------------------------------------------------------------
set site_name   asap7sc7p5t
set tap_master  TAPCELL_ASAP7_75t_L

# Placement rows are cut this far from every macro (um), in x and y.
set macro_row_halo 2.0

# Routing layers: signals on M1 to M7, the grid's straps on M8 and M9.
# Clock trunks run on M5 and M6 with a rule of double width and double
# spacing there; the stages from the tree on give it to every clock net.
set signal_layers  M1-M7
set power_layers   {M8 M9}
set clock_layers   M5-M6
set clock_ndr_name clock_double

# The stages from this number on have clock trees: their constraints are
# read with propagated clocks and port budgets from the tree's arrivals.
set first_tree_stage 9

# Cells that no stage adds: no scan twin (DFFHQx4, DFFLQx4), fractional
# sizes (pin access), and clock gates beyond those of the RTL and synthesis.
set barred_cells {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* ICG*}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Placement works at SS. LVT is read first, then SLVT and RVT. The macros
# have a typical view only, read at every corner with its own derate (see
# constraints/clocks.sdc).
array set corner_files {
    ss {SEQ_%s_SS_nldm_220123.lib INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz}
    ff {SEQ_%s_FF_nldm_220123.lib INVBUF_%s_FF_nldm_220122.lib.gz SIMPLE_%s_FF_nldm_211120.lib.gz AO_%s_FF_nldm_211120.lib.gz OA_%s_FF_nldm_211120.lib.gz}
}

proc kit_library_files {corner} {
    set files {}
    foreach vt {LVT SLVT RVT} {
        foreach pattern $::corner_files($corner) {
            lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_[format $pattern $vt]
        }
    }
    return $files
}

proc macro_library_files {} {
    set lib_dir $::platform_dir/lib/NLDM
    return [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib]
}

proc read_libraries {{corner ss}} {
    foreach file [concat [kit_library_files $corner] [macro_library_files]] {
        read_liberty $file
    }
}

proc read_views {} {
    set lef_dir $::platform_dir/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $lef_dir/fakeram_256x64.lef
    read_lef $lef_dir/fakeram_256x128.lef
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------
# A stage reads the database of the stage before it, with the libraries and
# the constraints of a mode, and the wire values of the platform. Stages
# from the tree on read the constraints as sign-off does, with the tree
# built.
proc open_stage {stage mode {corner ss}} {
    read_libraries $corner
    read_db $::pnr_dir/$stage.odb
    set ::clock_tree_built [stage_has_tree $stage]
    read_constraints $mode
}

proc stage_has_tree {stage} {
    if {$stage eq "final"} {
        return 1
    }
    if {![regexp {^([0-9]+)_} $stage -> number]} {
        error "common: stage name '$stage' has no number"
    }
    return [expr {$number >= $::first_tree_stage}]
}

proc read_constraints {mode} {
    read_sdc constraints/$mode.sdc
    read_wire_values
    set_dont_use $::barred_cells
}

# The platform's clock wire value (51 ohm/um) is that of the lower layers;
# the clock trunks run on M6 across and M5 up and down.
proc read_wire_values {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layers {M6 M5}
}

# Each stage writes its database, its DEF and its netlist.
proc save_stage {stage} {
    write_db  $::pnr_dir/$stage.odb
    write_def $::pnr_dir/$stage.def
    write_verilog $::pnr_dir/$stage.v
}

# ----------------------------------------------------------------------------
# Sessions of every mode and corner
# ----------------------------------------------------------------------------
# Repairs after the tree see setup and hold of the three modes at SS and FF
# together: one scene a mode and corner. The SS libraries are read first,
# so that pins and functions come from them.
set all_modes   {wide narrow shift}
set all_corners {ss ff}

proc open_scene_stage {stage {spef ""}} {
    foreach corner $::all_corners {
        foreach file [kit_library_files $corner] {
            read_liberty $file
        }
    }
    foreach file [macro_library_files] {
        read_liberty $file
    }
    read_db $::pnr_dir/$stage.odb
    foreach mode $::all_modes {
        set_mode $mode
    }
    foreach mode $::all_modes {
        foreach corner $::all_corners {
            define_scene ${mode}_$corner -mode $mode -liberty [concat [kit_library_files $corner] [macro_library_files]]
        }
    }
    # Extracted parasitics go in ahead of the constraints, so that the port
    # budgets' reference registers are picked on extracted arrivals, as
    # sign-off picks them.
    if {$spef ne ""} {
        foreach scene [scene_names] {
            read_spef -corner $scene $spef
        }
    }
    set ::clock_tree_built [stage_has_tree $stage]
    foreach mode $::all_modes {
        read_sdc -mode $mode constraints/$mode.sdc
    }
    read_wire_values
    set_dont_use $::barred_cells
}

proc scene_names {} {
    set names {}
    foreach mode $::all_modes {
        foreach corner $::all_corners {
            lappend names ${mode}_$corner
        }
    }
    return $names
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
proc um_to_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

proc dbu_to_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}
