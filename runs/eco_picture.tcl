# ============================================================================
# eco_picture.tcl : the freeze ECO's cells on the layout
# ============================================================================
# Run by openroad with QT_QPA_PLATFORM=offscreen. Variables: PLATFORM_DIR,
# DEF (the ECO's routed DEF), OUT (file stem). Writes OUT_eco.png (the gates,
# their nets and registers) and OUT_eco_solver.png (the gates by the solver's
# phase register, close up).

set lef_dir $env(PLATFORM_DIR)/lef
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x64.lef fakeram_256x128.lef} {
    read_lef $lef_dir/$lef
}
read_def $env(DEF)

# The ECO's gates and nets carry the freeze prefix.
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "u_solver.freeze_*" [$inst getName]]} {
        lappend gates $inst
    }
}
if {[llength $gates] == 0} {
    error "eco_picture: no freeze gate in $env(DEF)"
}

# Area around the gates and the registers whose next state they change or
# whose state they decode, with a margin
proc gate_area {insts margin} {
    set block [ord::get_db_block]
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set units [$block getDefUnits]
    return [list [expr {$x0 / double($units) - $margin}] [expr {$y0 / double($units) - $margin}] \
                 [expr {$x1 / double($units) + $margin}] [expr {$y1 / double($units) + $margin}]]
}

set registers {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(u_solver\.phase\[|u_solver\.done\$|u_ring\.cfg_sweeps\[)} $name]} {
        lappend registers $inst
    }
}
set area [gate_area [concat $gates $registers] 3.0]
set solver_gates {}
foreach inst $gates {
    if {![string match "*freeze_zero*" [$inst getName]]} {
        lappend solver_gates $inst
    }
}
set solver_area [gate_area $solver_gates 1.5]
puts "eco_picture: [llength $gates] gates, [llength $registers] registers, area $area um, close-up $solver_area um"

proc draw_picture {} {
    # Cells in outline, wiring hidden but for the ECO's own nets
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    select -type Inst -name "u_solver.freeze_*" -highlight 0
    select -type Net -name "u_solver.freeze_*" -highlight 1
    foreach register $::registers {
        select -type Inst -name [$register getName] -highlight 2
    }
    save_image -area $::area -width 1600 $::env(OUT)_eco.png

    # Close-up with the wiring shown
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    save_image -area $::solver_area -width 1200 $::env(OUT)_eco_solver.png
}

gui::show draw_picture false
