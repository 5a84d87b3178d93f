# ============================================================================
# gates_picture.tcl : clock gates of release 1.3 on the layout
# ============================================================================
# Run by openroad with QT_QPA_PLATFORM=offscreen. Variables: PLATFORM_DIR,
# DEF (the routed DEF), OUT (file stem). Writes OUT_gates.png: the whole die
# with the macro gates and their clock nets in the first highlight colour,
# the gates that synthesis inferred and their clock nets in the second, and
# the units' own gates in the third.

set lef_dir $env(PLATFORM_DIR)/lef
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x64.lef fakeram_256x128.lef} {
    read_lef $lef_dir/$lef
}
read_def $env(DEF)

# Gates by kind
set macro_gates {}
set inferred_gates {}
set unit_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {[string match "*.u_macro_gate.*" $name]} {
        lappend macro_gates $inst
    } elseif {[string match "*.u_clock_gate.*" $name]} {
        lappend unit_gates $inst
    } else {
        lappend inferred_gates $inst
    }
}
if {[llength $macro_gates] != 8 || [llength $inferred_gates] == 0 || [llength $unit_gates] != 4} {
    error "gates_picture: [llength $macro_gates] macro, [llength $inferred_gates] inferred and [llength $unit_gates] unit gates in $env(DEF)"
}
puts "gates_picture: [llength $macro_gates] macro gates, [llength $inferred_gates] inferred gates, [llength $unit_gates] unit gates"

proc mark {insts group with_nets} {
    foreach inst $insts {
        select -type Inst -name [$inst getName] -highlight $group
        if {$with_nets} {
            select -type Net -name [[[$inst findITerm GCLK] getNet] getName] -highlight $group
        }
    }
}

proc draw_picture {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    mark $::macro_gates 0 1
    mark $::inferred_gates 1 1
    mark $::unit_gates 2 0
    save_image -width 1600 $::env(OUT)_gates.png
}

gui::show draw_picture false
