# ============================================================================
# 1_floorplan.tcl : fixed die, macros and pins
# ============================================================================
# Inputs: SYNTH_NETLIST. Writes 1_floorplan.odb and .def.

source flow/common.tcl

read_views
read_libraries
read_verilog $env(SYNTH_NETLIST)
link_design lychee_orx
read_constraints wide

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Size
# ============================================================================
# Starting utilisation: cell area with the scan flops swapped in (as
# 4_scan_swap.tcl swaps them: all but the rate mux's enable chains), plus the
# macro area, over the core area. The die is fixed below; the measures
# hold this figure to the 54% target within a point.

# Core to die margin (um): eight rows, on the M4 track pitch (0.048) and
# the site width (0.054) alike.
set core_margin 2.16

# The core height is whole 2.16 um steps, so that the macros flush with the
# south and north edges put their M4 pins on track (0.048 um) and rows stay
# whole (0.27 um). The width is whole sites.
set width_step  0.054

proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> edge size vt]} {
        return SDF${edge}x${size}_ASAP7_75t_$vt
    }
    return ""
}

proc master_area_um2 {master} {
    return [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area_um2 $master]}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![string match "u_clkrst.*" [$inst getName]]} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + [master_area_um2 $master]}]
}

# The variant's settings pin the core; a variant without them derives it
# from this netlist. The derived die is 3:2 within an aspect of 1.49 to 1.51,
# with a whole number of height steps, at a starting utilisation from 53.0%
# to 54.0%, nearest 53.5%, so that closure keeps room up to 55.0%.
set die_aspect_least 1.49
set die_aspect_most  1.51
set derived_least    0.530
set derived_most     0.540
set derived_aim      0.535
set height_step      2.16

proc derive_core {area} {
    set best {}
    set least_height [expr {sqrt($area / $::derived_most / 1.5) * 0.9}]
    set most_height  [expr {sqrt($area / $::derived_least / 1.5) * 1.1}]
    for {set steps [expr {int($least_height / $::height_step)}]} {$steps * $::height_step <= $most_height} {incr steps} {
        set height [expr {$steps * $::height_step}]
        set die_height [expr {$height + 2.0 * $::core_margin}]
        set widest [expr {$::die_aspect_most * $die_height - 2.0 * $::core_margin}]
        for {set sites [expr {int(ceil(($::die_aspect_least * $die_height - 2.0 * $::core_margin) / $::width_step))}]} \
            {$sites * $::width_step <= $widest} {incr sites} {
            set width [expr {$sites * $::width_step}]
            set utilisation [expr {$area / ($width * $height)}]
            if {$utilisation < $::derived_least || $utilisation > $::derived_most} {
                continue
            }
            set distance [expr {abs($utilisation - $::derived_aim)}]
            if {$best eq {} || $distance < [lindex $best 2]} {
                set best [list $width $height $distance]
            }
        }
    }
    if {$best eq {}} {
        error "floorplan: no core of whole steps meets the aspect and utilisation windows for [format %.1f $area] um2"
    }
    return [lrange $best 0 1]
}

if {$env(ORX_CORE_WIDTH) ne "" && $env(ORX_CORE_HEIGHT) ne ""} {
    set core_width  $env(ORX_CORE_WIDTH)
    set core_height $env(ORX_CORE_HEIGHT)
    set core_source pinned
} else {
    lassign [derive_core [expr {$cell_area + $macro_area}]] core_width core_height
    set core_source derived
}
set die_height  [expr {$core_height + 2.0 * $core_margin}]
set die_width   [expr {$core_width + 2.0 * $core_margin}]
set m $core_margin
set die_ux  [format %.3f $die_width]
set die_uy  [format %.3f $die_height]
set core_ux [format %.3f [expr {$die_width - $m}]]
set core_uy [format %.3f [expr {$die_height - $m}]]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_ux $die_uy] \
    -core_area [list $m $m $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

set utilisation [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set summary [open $report_dir/1_floorplan.txt w]
puts $summary [format "cell area, scan flops swapped  %10.1f um2" $cell_area]
puts $summary [format "macro area                     %10.1f um2" $macro_area]
puts $summary [format "die                            %7.3f x %7.3f um (aspect %.4f)" $die_width $die_height [expr {$die_width / $die_height}]]
puts $summary [format "core ($core_source)%s %7.3f x %7.3f um" [string repeat " " [expr {19 - [string length $core_source]}]] $core_width $core_height]
puts $summary [format "starting utilisation           %10.2f %%" [expr {100.0 * $utilisation}]]
close $summary

# ============================================================================
# Macros
# ============================================================================
# Every fakeram pin sits on the macro's left edge (M4). MY turns the pins to
# the right edge, so an MY macro and an R0 macro face each other across a
# pin channel. Sizes in um. The capture channels take what the core width
# leaves, from 10 to 12 um; the sums pair's channel is 11 um, which keeps
# that pair 44.4 um wide. The mouth depth is how far a channel's soft
# blockage reaches on each side of its open end.
set macro_width    16.72
set capture_height 42.0
set sums_height    84.0
set west_strip     20.0
set channel_least  10.0
set channel_most   12.0
set sums_channel   11.0
set mouth_depth    5.0
# Back-to-back macros keep their M4 obstructions apart: the rule beside wide
# M4 is 0.072 um, and half a micron leaves room for the placement grid.
set back_gap       0.5

proc macro_of {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros found inside $wrapper, expected 1"
    }
    return [lindex $found 0]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc place_fixed_macro {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# A soft blockage across a channel's mouth keeps global placement from
# crowding the wires that leave the channel; repair and hold buffers may
# still go there. The channel itself holds the wrappers' registers.
proc soft_blockage {lx ly ux uy} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [um_to_dbu $lx] [um_to_dbu $ly] [um_to_dbu $ux] [um_to_dbu $uy]]
    $blockage setSoft
}

# Capture row along the south edge: one facing pair per stream, set 0 on the
# west (MY) and set 1 on the east (R0), so that the select between the two
# sets of a stream stays inside one channel. The pairs stand back to back,
# half a micron apart.
set pair_count  3
set sums_width  [expr {2.0 * $macro_width + $sums_channel}]
set room        [expr {$core_width - $west_strip - $sums_width - 2.0 * $pair_count * $macro_width - ($pair_count - 1) * $back_gap}]
set channel     [expr {$room / $pair_count}]
if {$channel > $channel_most} {
    set channel $channel_most
}
if {$channel < $channel_least} {
    error "floorplan: pin channels of [format %.2f $channel] um, under $channel_least um; the macro rows do not fit the core"
}

set x [snap_up [expr {$m + $west_strip}] $width_step]
set capture_top [expr {$m + $capture_height}]
foreach stream {ref0 ref1 obs} {
    place_fixed_macro [macro_of u_cap0_$stream] $x $m MY
    set channel_lx [expr {$x + $macro_width}]
    set x [snap_up [expr {$channel_lx + $channel}] $width_step]
    place_fixed_macro [macro_of u_cap1_$stream] $x $m R0
    soft_blockage $channel_lx [expr {$capture_top - $mouth_depth}] $x [expr {$capture_top + $mouth_depth}]
    set x [snap_up [expr {$x + $macro_width + $back_gap}] $width_step]
}
set capture_east $x

# Sums pair flush with the north and east core edges, channel opening south
set sums_y   [expr {$m + $core_height - $sums_height}]
set sums1_x  [expr {floor(($m + $core_width - $macro_width) / $width_step + 1e-9) * $width_step}]
set sums0_x  [expr {floor(($sums1_x - $sums_channel - $macro_width) / $width_step + 1e-9) * $width_step}]
if {$sums0_x < $capture_east} {
    error "floorplan: the sums pair at x = $sums0_x um overlaps the capture row, which ends at $capture_east um"
}
place_fixed_macro [macro_of u_sums0] $sums0_x $sums_y MY
place_fixed_macro [macro_of u_sums1] $sums1_x $sums_y R0
soft_blockage [expr {$sums0_x + $macro_width}] [expr {$sums_y - $mouth_depth}] $sums1_x [expr {$sums_y + $mouth_depth}]

set summary [open $report_dir/1_floorplan.txt a]
puts $summary [format "capture pin channels           %10.2f um" $channel]
puts $summary [format "sums pin channel               %10.2f um" [expr {$sums1_x - $sums0_x - $macro_width}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $summary [format "%-30s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]]
    }
}
close $summary

# ============================================================================
# Pins
# ============================================================================
# West and east edge pins run on M4 (horizontal), north edge pins on M5
# (vertical). Buses go in bit order. Rows of pins stop 1 um short of the
# core's corners; the ring and test pins take the west 40% of the north
# edge; the scan pins start 6 um east of the middle and span up to 24 um.
set pin_inset        1.0
set north_west_share 0.4
set clock_pin_gap    2.0
set scan_pin_offset  6.0
set scan_pin_span    24.0

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Places the ports evenly from one end of a stretch to the other: along y
# on the west and east edges, along x on the north edge.
proc place_row {ports edge from to} {
    set count [llength $ports]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
    set position $from
    foreach port $ports {
        switch $edge {
            west  { place_pin -pin_name $port -layer M4 -location [list 0.0 $position] -force_to_die_boundary }
            east  { place_pin -pin_name $port -layer M4 -location [list $::die_ux $position] -force_to_die_boundary }
            north { place_pin -pin_name $port -layer M5 -location [list $position $::die_uy] -force_to_die_boundary }
        }
        set position [expr {$position + $step}]
    }
}

# West edge, north to south: outputs, valid and band, then the data from
# bit 95 down to bit 0, over the whole capture strip.
set west_ports [concat rx_cap_req rx_band_sel [lreverse [bus rx_gain_step 6]] rx_valid rx_band [lreverse [bus rx_data 96]]]
place_row $west_ports west [expr {$m + $core_height - $pin_inset}] [expr {$m + $pin_inset}]

# East edge, below the sums pair: the coefficient port beside the solver
set east_ports [concat coef_ready coef_valid coef_band [lreverse [bus coef_index 4]] [lreverse [bus coef_data 32]]]
place_row $east_ports east [expr {$sums_y - 2.0 * $pin_inset}] [expr {$m + $pin_inset}]

# North edge, west half: receiver clocks at the corner by the rate mux, then
# the ring, reset and test pins
set north_west_ports [concat obs_w_clk obs_n_clk ring_clk ring_in_frame [bus ring_in 8] ring_out_frame [bus ring_out 8] rst_n test_mode scan_en]
place_row $north_west_ports north [expr {$m + $pin_inset}] [expr {$m + $north_west_share * $core_width}]

# North edge, middle: core and scan clocks, then the scan chains' ends
set middle [expr {$m + 0.5 * $core_width}]
place_row {core_clk scan_clk} north $middle [expr {$middle + $clock_pin_gap}]
set scan_ports [concat [bus scan_in 12] [bus scan_out 12]]
set scan_from  [expr {$middle + $scan_pin_offset}]
place_row $scan_ports north $scan_from [expr {min($scan_from + $scan_pin_span, $sums0_x - 2.0 * $pin_inset)}]

save_stage 1_floorplan
