# ============================================================================
# layout_pictures.tcl : pictures of the routed layout
# ============================================================================
# Run by openroad with QT_QPA_PLATFORM=offscreen. Variables: PLATFORM_DIR,
# DEF (the routed DEF), OUT (file stem). Writes OUT_layout.png (the whole
# die: cells, macros and signal wires, supply straps hidden) and
# OUT_clock.png (clock nets, clock tree cells, registers and macros).

set lef_dir $env(PLATFORM_DIR)/lef
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x64.lef fakeram_256x128.lef} {
    read_lef $lef_dir/$lef
}
read_def $env(DEF)

# Pixels across the die; the small picture heads the README
set picture_width 1600
set small_width   640

proc draw_pictures {} {
    set out $::env(OUT)
    gui::fit

    # Whole die
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width $::picture_width ${out}_layout.png
    save_image -width $::small_width ${out}_small.png

    # Clock trees
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
    gui::set_display_controls "Instances/StdCells/Sequential" visible true
    gui::set_display_controls "Instances/Macro" visible true
    save_image -width $::picture_width ${out}_clock.png
}

gui::show draw_pictures false
