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
array set tool_options {repair_design {}}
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

# Cells that no stage adds: no scan twin (DFFHQx4, DFFLQx4), fractional
# sizes (pin access), and clock gates beyond those of the RTL.
set barred_cells {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* ICG*}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The SS corner is the corner of placement. LVT is read first, then SLVT
# and RVT; the macros have a typical view only.
proc read_libraries {} {
    set lib_dir $::platform_dir/lib/NLDM
    foreach vt {LVT SLVT RVT} {
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/fakeram_256x64.lib
    read_liberty $lib_dir/fakeram_256x128.lib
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
# the constraints of a mode, and the wire values of the platform.
proc open_stage {stage mode} {
    read_libraries
    read_db $::pnr_dir/$stage.odb
    read_constraints $mode
}

proc read_constraints {mode} {
    read_sdc constraints/$mode.sdc
    source $::platform_dir/setRC.tcl
    set_dont_use $::barred_cells
}

proc save_stage {stage} {
    write_db  $::pnr_dir/$stage.odb
    write_def $::pnr_dir/$stage.def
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
