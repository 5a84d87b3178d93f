# ============================================================================
# hold_buffers.tcl : hold buffers traced to their paths and clocks
# ============================================================================
# Run by the router from the repository root through make hold_buffers,
# which sets the environment read below. Exits 2 on a missing database,
# buffer or report line.

proc fail_input {message} {
    puts "hold_buffers: cannot trace: $message"
    exit 2
}

foreach name {HOLD_TRACE_BUILD CONSTRAINT_DIR OUT_DIR PLATFORM_DIR THREADS} {
    if {![info exists env($name)] || $env($name) eq ""} {
        fail_input "environment variable $name is not set"
    }
}
set stage [expr {[info exists env(HOLD_TRACE_STAGE)] && $env(HOLD_TRACE_STAGE) ne "" ? $env(HOLD_TRACE_STAGE) : "final"}]
set layout_dir     $env(HOLD_TRACE_BUILD)/pnr
set database       $layout_dir/$stage.odb
set spef           $layout_dir/$stage.spef
set constraint_dir $env(CONSTRAINT_DIR)
set out_dir        $env(OUT_DIR)

if {![file exists $database]} {
    fail_input "no database $database"
}
if {$stage eq "final" && ![file exists $spef]} {
    fail_input "no parasitics $spef for the routed database"
}
foreach mode {wide narrow shift} {
    if {![file exists $constraint_dir/$mode.sdc]} {
        fail_input "no constraints $constraint_dir/$mode.sdc"
    }
}
file mkdir $out_dir
set env(PNR_DIR) $out_dir

# ============================================================================
# Database, modes and parasitics
# ============================================================================
# Every mode at SS and FF in one session, as the repair stages time it.
source flow/common.tcl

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
set clock_tree_built 1
foreach mode $all_modes {
    read_sdc -mode $mode $constraint_dir/$mode.sdc
}
read_wire_values

if {[file exists $spef]} {
    foreach scene [scene_names] {
        read_spef -corner $scene $spef
    }
    set parasitics "extracted ([file tail $spef])"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set block [ord::get_db_block]

proc plain_name {name} {
    return [string map {\\ ""} $name]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# ============================================================================
# Hold buffers
# ============================================================================
# The repair names each cell it adds for hold hold<N>. Every such cell must
# be a buffer or a delay cell, with one input and one output.
set hold_buffers {}
set masters [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold[0-9]+$} $name]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|DLY)} $master]} {
        fail_input "$name is a $master, neither a buffer nor a delay cell"
    }
    set inputs  0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    if {$inputs != 1 || $outputs != 1} {
        fail_input "$name ($master) has $inputs inputs and $outputs outputs"
    }
    lappend hold_buffers $inst
    dict incr masters $master
}
if {[llength $hold_buffers] == 0} {
    fail_input "no cell named hold<N> in $database"
}
set hold_names [dict create]
foreach inst $hold_buffers {
    dict set hold_names [$inst getName] 1
}
puts "hold_buffers: [llength $hold_buffers] hold buffers in $database, $parasitics"
dict for {master count} $masters {
    puts [format "hold_buffers: master %-22s %5d" $master $count]
}

# Output nets of the buffers must carry parasitics.
if {[file exists $spef]} {
    close [file tempfile listing]
    report_parasitic_annotation -report_unannotated > $listing
    set stream [open $listing]
    set bare [dict create]
    foreach line [split [read $stream] "\n"] {
        dict set bare [string trim $line] 1
    }
    close $stream
    file delete $listing
    foreach inst $hold_buffers {
        set pin "[$inst getName]/[[[output_iterm $inst] getMTerm] getName]"
        if {[dict exists $bare $pin]} {
            fail_input "$pin drives a net without parasitics in $spef"
        }
    }
}

# ============================================================================
# Clock gates and their sinks
# ============================================================================
# Each gate's sinks are found from its GCLK through the tree's buffers and
# inverters. The gate's kind comes from its name: unit gates of the RTL,
# macro gates of the SRAM wrappers, and gates that synthesis inferred.
proc gate_kind {name} {
    if {[string match "*.u_macro_gate.u_icg" $name]} {
        return macro
    }
    if {[string match "*.u_clock_gate.u_icg" $name]} {
        return unit
    }
    if {[string match "*clockgate\$_*" $name]} {
        return inferred
    }
    return ""
}

set gate_of [dict create]
set gates   [dict create]
foreach inst [$block getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} {
        continue
    }
    set gate [plain_name [$inst getName]]
    set kind [gate_kind $gate]
    if {$kind eq ""} {
        fail_input "clock gate $gate is of no known kind"
    }
    set sinks {}
    set front [list [[output_iterm $inst] getNet]]
    while {[llength $front] > 0} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV)} [[$load getMaster] getName]]} {
                set output [output_iterm $load]
                if {$output ne "NULL"} {
                    lappend front [$output getNet]
                }
            } else {
                set sink [plain_name [$load getName]]
                dict set gate_of $sink $gate
                lappend sinks $sink
            }
        }
    }
    dict set gates $gate [list $kind $sinks [[$inst getMaster] getName]]
}

# Clock domain of every sink, from the test mux at each tree's root
set domain_of [dict create]
foreach {root domain} {u_clkrst.u_test_mux_core core u_clkrst.u_test_mux_cap capture u_clkrst.u_test_mux_ring ring} {
    set inst [$block findInst $root]
    if {$inst eq "NULL"} {
        fail_input "no test mux $root"
    }
    set front [list [[output_iterm $inst] getNet]]
    set visited [dict create]
    while {[llength $front] > 0} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load   [$iterm getInst]
            set master [[$load getMaster] getName]
            set follow [regexp {^(BUF|INV|CKINV)} $master]
            if {[string match "ICG*" $master]} {
                set follow [expr {[[$iterm getMTerm] getName] eq "CLK"}]
            }
            if {$follow} {
                set output [output_iterm $load]
                if {$output ne "NULL"} {
                    lappend front [$output getNet]
                }
            } else {
                dict set domain_of [plain_name [$load getName]] $domain
            }
        }
    }
}

proc domain_of {inst_name} {
    if {[dict exists $::domain_of $inst_name]} {
        return [dict get $::domain_of $inst_name]
    }
    return "-"
}

proc gate_of {inst_name} {
    if {[dict exists $::gate_of $inst_name]} {
        return [dict get $::gate_of $inst_name]
    }
    return "-"
}

# ============================================================================
# Hold path of each buffer
# ============================================================================
# The worst hold path through the buffer's output, over the six scenes, is
# read in full and taken apart: launch and capture clock latency,
# reconvergence credit, uncertainty, hold time and data arrival. A report
# without these lines stops the trace.
proc report_numbers {line} {
    set words [regexp -all -inline {\S+} $line]
    set numbers {}
    foreach word $words {
        if {[string is double -strict $word]} {
            lappend numbers $word
        } else {
            break
        }
    }
    return $numbers
}

proc hold_terms {pin scene} {
    with_output_to_variable text {
        report_checks -through $pin -path_delay min -scenes $scene -format full -digits 3
    }
    set terms [dict create launch_latency 0.0 capture_latency 0.0 reconvergence 0.0 uncertainty 0.0 \
        hold_time 0.0 input_delay 0.0 output_delay 0.0]
    set side launch
    foreach line [split $text "\n"] {
        set numbers [report_numbers $line]
        if {[regexp {clock network delay} $line]} {
            dict set terms ${side}_latency [lindex $numbers 0]
        } elseif {[regexp {input external delay} $line]} {
            dict set terms input_delay [lindex $numbers 0]
        } elseif {[regexp {output external delay} $line]} {
            dict set terms output_delay [lindex $numbers 0]
        } elseif {[regexp {clock uncertainty} $line]} {
            dict set terms uncertainty [lindex $numbers 0]
        } elseif {[regexp {clock reconvergence pessimism} $line]} {
            dict set terms reconvergence [lindex $numbers 0]
        } elseif {[regexp {(library|clock gating) (hold|removal) time} $line]} {
            dict set terms hold_time [lindex $numbers 0]
        } elseif {[regexp {data arrival time} $line] && $side eq "launch"} {
            dict set terms arrival [lindex $numbers 0]
            set side capture
        } elseif {[regexp {data required time} $line]} {
            dict set terms required [lindex $numbers 0]
        } elseif {[regexp {slack \((MET|VIOLATED)\)} $line]} {
            dict set terms slack [lindex $numbers 0]
        }
    }
    foreach key {arrival required slack} {
        if {![dict exists $terms $key] || ![string is double -strict [dict get $terms $key]]} {
            fail_input "no $key in the hold report through [get_full_name $pin] ($scene):\n$text"
        }
    }

    # The parts read must add up to the required time that the report gives.
    set required 0.0
    foreach key {capture_latency uncertainty reconvergence hold_time output_delay} {
        set required [expr {$required + [dict get $terms $key]}]
    }
    if {abs($required - [dict get $terms required]) > 0.05} {
        fail_input "the hold report through [get_full_name $pin] ($scene) was not read in full:\n$text"
    }
    return $terms
}

proc pin_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set inst [$pin instance]
    set cell [get_property $inst ref_name]
    set port [get_property $pin lib_pin_name]
    if {[string match "fakeram*" $cell]} {
        return macro
    }
    if {[string match "DLL*" $cell] || [string match "DHL*" $cell]} {
        return latch_$port
    }
    if {[string match "SDF*" $cell] || [string match "DFF*" $cell]} {
        return flop_$port
    }
    if {[string match "ICG*" $cell]} {
        return gate_$port
    }
    return other_$port
}

proc inst_of {pin} {
    if {[get_property $pin is_port]} {
        return [get_full_name $pin]
    }
    return [get_full_name [$pin instance]]
}

set setup_scenes {wide_ss narrow_ss}
set table [open $out_dir/hold_buffers.tsv w]
set columns {buffer master scene hold_slack startpoint start_kind endpoint end_kind
    launch_gate capture_gate launch_domain capture_domain launch_latency capture_latency
    reconvergence uncertainty hold_time input_delay output_delay data_delay buffers_on_path
    buffer_delay setup_slack setup_endpoint}
foreach scene [scene_names] {
    lappend columns slack_$scene
}
puts $table [join $columns "\t"]
set unconstrained 0
foreach inst $hold_buffers {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set output [get_pins $name/[[[output_iterm $inst] getMTerm] getName]]

    set worst ""
    set scene_slacks {}
    foreach scene [scene_names] {
        set scene_slack "-"
        foreach path [find_timing_paths -through $output -path_delay min -scenes $scene] {
            set slack [get_property $path slack]
            if {$scene_slack eq "-" || $slack < $scene_slack} {
                set scene_slack $slack
            }
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $scene $path]
            }
        }
        lappend scene_slacks [expr {$scene_slack eq "-" ? "-" : [format %.3f $scene_slack]}]
    }
    if {$worst eq ""} {
        incr unconstrained
        puts $table [join [concat [list $name $master] [lrepeat 22 -] $scene_slacks] "\t"]
        continue
    }
    lassign $worst slack scene path
    set terms [hold_terms $output $scene]

    # Span of the hold buffers on the path, from the first one's input to
    # the last one's output
    set first ""
    set last  ""
    set count 0
    foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        if {[get_property $point_pin is_port]} {
            continue
        }
        if {[dict exists $hold_names [get_full_name [$point_pin instance]]]} {
            set arrival [get_property $point arrival]
            if {[get_property $point_pin direction] eq "input"} {
                if {$first eq ""} {
                    set first $arrival
                }
            } else {
                set last $arrival
                incr count
            }
        }
    }
    if {$first eq "" || $last eq ""} {
        fail_input "the worst hold path through $name does not pass $name"
    }

    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set launch_origin [expr {[dict get $terms launch_latency] + [dict get $terms input_delay]}]
    set data_delay [expr {[dict get $terms arrival] - $launch_origin}]

    set setup_slack "-"
    set setup_end   "-"
    foreach path [find_timing_paths -through $output -path_delay max -scenes $setup_scenes] {
        set value [get_property $path slack]
        if {$setup_slack eq "-" || $value < $setup_slack} {
            set setup_slack $value
            set setup_end [get_full_name [get_property $path endpoint]]
        }
    }

    set row [list $name $master $scene [format %.3f $slack] \
        [get_full_name $start] [pin_kind $start] [get_full_name $end] [pin_kind $end] \
        [gate_of [inst_of $start]] [gate_of [inst_of $end]] [domain_of [inst_of $start]] [domain_of [inst_of $end]]]
    foreach key {launch_latency capture_latency reconvergence uncertainty hold_time input_delay output_delay} {
        lappend row [format %.3f [dict get $terms $key]]
    }
    lappend row [format %.3f $data_delay] $count [format %.3f [expr {$last - $first}]]
    lappend row [expr {$setup_slack eq "-" ? "-" : [format %.3f $setup_slack]}] $setup_end {*}$scene_slacks
    puts $table [join $row "\t"]
}
close $table
puts "hold_buffers: [llength $hold_buffers] buffers traced, $unconstrained on no hold path"

# ============================================================================
# Arrival at the gated branches
# ============================================================================
# Mean, earliest and latest clock arrival (midway between early and late)
# at each gate's sinks and at the core tree's ungated registers, in wide
# mode at SS and FF.
proc rise_arrival {pin scene} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 3 $pin
    }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return {}
    }
    return [expr {($early + $late) / 2.0}]
}

# Sinks of each branch: every register and macro clock pin, grouped by the
# gate that drives it
set branch_pins [dict create]
foreach pin [all_registers -clock_pins] {
    set inst [get_full_name [$pin instance]]
    if {[dict exists $gate_of $inst]} {
        dict lappend branch_pins [dict get $gate_of $inst] $pin
    } else {
        dict lappend branch_pins ungated $pin
    }
}
if {![dict exists $branch_pins ungated]} {
    fail_input "every register lies behind a clock gate"
}

set branches [open $out_dir/gated_branches.tsv w]
puts $branches [join {branch kind cell scene sinks mean earliest latest} "\t"]
foreach scene {wide_ss wide_ff} {
    dict for {branch pins} $branch_pins {
        set kind [expr {$branch eq "ungated" ? "ungated" : [lindex [dict get $gates $branch] 0]}]
        set cell [expr {$branch eq "ungated" ? "-" : [lindex [dict get $gates $branch] 2]}]
        set times {}
        foreach pin $pins {
            set time [rise_arrival $pin $scene]
            if {$time ne {}} {
                lappend times $time
            }
        }
        if {[llength $times] == 0} {
            puts $branches [join [list $branch $kind $cell $scene 0 - - -] "\t"]
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $branches [join [list $branch $kind $cell $scene [llength $times] [format %.2f $mean] \
            [format %.2f [tcl::mathfunc::min {*}$times]] [format %.2f [tcl::mathfunc::max {*}$times]]] "\t"]
    }
}
close $branches
# ============================================================================
# Setup at the macro pins
# ============================================================================
# A macro clocked earlier needs fewer buffers at its inputs and costs the
# setup of the paths that end there. Worst setup into each macro's inputs
# and out of its outputs, and worst hold out of its outputs, at 900 MHz.
set macros [open $out_dir/macro_pins.tsv w]
puts $macros [join {macro input_setup output_setup output_hold} "\t"]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name    [plain_name [$inst getName]]
    set inputs  [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set row [list $name]
    foreach {side pins delay scenes} [list to $inputs max $setup_scenes through $outputs max $setup_scenes \
            through $outputs min [scene_names]] {
        set worst "-"
        foreach path [find_timing_paths -$side $pins -path_delay $delay -scenes $scenes] {
            set slack [get_property $path slack]
            if {$worst eq "-" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq "-"} {
            fail_input "no $delay path $side the pins of $name"
        }
        lappend row [format %.3f $worst]
    }
    puts $macros [join $row "\t"]
}
close $macros

puts "hold_buffers: wrote $out_dir/hold_buffers.tsv, gated_branches.tsv and macro_pins.tsv"
