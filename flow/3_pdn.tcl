# ============================================================================
# 3_pdn.tcl : power grid from M1 rails to M9 straps
# ============================================================================
# Reads 2_tapcell.odb, writes 3_pdn.odb and .def.

source flow/common.tcl
open_stage 2_tapcell wide

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M1 and M2 rails on the cell rows. M5 and M6 straps collect the rails at
# 5.4 um, as the platform's own grid does. M7 straps join them to an M8 and
# M9 mesh, which is fed from the bumps: M8 and M9 carry no signals, so their
# straps are wide (1.6 um) and close (a VDD and VSS pair every 6.4 um), and
# several lie under every bump.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 6.4  -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 6.4  -offset 1.0

# Via cut pitches: the default V6 arrays stand 34 nm apart, under the
# deck's 45 nm, and the default V8 arrays break the GDS check of wires.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The fakerams carry their supply on M4 stripes across the macro; the core
# grid's M5 straps cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -halo [list $macro_row_halo $macro_row_halo $macro_row_halo $macro_row_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $report_dir/3_pdn_$net.rpt
}

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------
# The chip's bumps sit on a 50 um grid from (25, 25) um of the die, VDD and
# VSS alternating in x and y. Each 16 um bump feeds the M9 straps of its net
# that run under it. The points are written as sign-off's power sources
# (the [power] table of signoff/lychee_orx.toml is copied from this file).
set bump_pitch  50.0
set bump_origin 25.0
set bump_half   8.0

proc strap_boxes {net_name layer_name} {
    set boxes {}
    set net [[ord::get_db_block] findNet $net_name]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
                continue
            }
            lappend boxes [list [dbu_to_um [$wire xMin]] [dbu_to_um [$wire yMin]] [dbu_to_um [$wire xMax]] [dbu_to_um [$wire yMax]]]
        }
    }
    return $boxes
}

set core_box [[ord::get_db_block] getCoreArea]
set core_lx [dbu_to_um [$core_box xMin]]
set core_ly [dbu_to_um [$core_box yMin]]
set core_ux [dbu_to_um [$core_box xMax]]
set core_uy [dbu_to_um [$core_box yMax]]

set sources [dict create VDD {} VSS {}]
set straps  [dict create VDD [strap_boxes VDD M9] VSS [strap_boxes VSS M9]]
for {set i 0} {$bump_origin + $i * $bump_pitch < $core_ux} {incr i} {
    for {set j 0} {$bump_origin + $j * $bump_pitch < $core_uy} {incr j} {
        set bump_x [expr {$bump_origin + $i * $bump_pitch}]
        set bump_y [expr {$bump_origin + $j * $bump_pitch}]
        if {$bump_x < $core_lx || $bump_y < $core_ly} {
            continue
        }
        set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
        set fed 0
        foreach box [dict get $straps $net] {
            lassign $box lx ly ux uy
            set strap_x [expr {($lx + $ux) / 2.0}]
            if {abs($strap_x - $bump_x) <= $bump_half && $bump_y >= $ly && $bump_y <= $uy} {
                dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $bump_y]
                incr fed
            }
        }
        if {$fed == 0} {
            error "pdn: the bump at ($bump_x, $bump_y) um has no $net strap under it"
        }
    }
}

set bumps [open $report_dir/3_pdn_bumps.toml w]
puts $bumps "# Written by flow/3_pdn.tcl for this die."
puts $bumps "\[power\]"
foreach net {VDD VSS} {
    puts $bumps "sources.$net = \["
    foreach point [dict get $sources $net] {
        puts $bumps "    $point,"
    }
    puts $bumps "\]"
}
close $bumps

save_stage 3_pdn
