# ============================================================================
# synchronisers.tcl : settling slack and spacing of core synchronisers
# ============================================================================

proc fail_input {message} {
    puts "synchronisers: cannot measure: $message"
    exit 2
}

foreach name {PNR_DIR PLATFORM_DIR ORX_GRADE} {
    if {![info exists env($name)] || $env($name) eq ""} {
        fail_input "environment variable $name is not set"
    }
}
if {![info exists env(THREADS)]} {
    set env(THREADS) 2
}
set stage [expr {[info exists env(STAGE)] && $env(STAGE) ne "" ? $env(STAGE) : "final"}]
set spef  [expr {[info exists env(SPEF)] ? $env(SPEF) : ""}]
set grade $env(ORX_GRADE)

if {![file exists $env(PNR_DIR)/$stage.odb]} {
    fail_input "no database $env(PNR_DIR)/$stage.odb"
}
if {$spef ne "" && ![file exists $spef]} {
    fail_input "no parasitics file $spef"
}
if {$stage eq "final" && $spef eq ""} {
    fail_input "the routed database is measured with its extracted parasitics, and SPEF is not set"
}

# ============================================================================
# Database, wide mode at SS, parasitics
# ============================================================================
source flow/common.tcl
if {$stage eq "final"} {
    read_libraries ss
    read_db $pnr_dir/final.odb
    set clock_tree_built 1
    read_constraints wide
} else {
    open_stage $stage wide ss
}
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted ([file tail $spef])"
} else {
    estimate_parasitics -placement
    set parasitics "placement"
}

# A net without parasitics would be timed as a bare wire of no delay, so
# every driver on the measured paths must be annotated.
set unannotated [dict create]
if {$spef ne ""} {
    close [file tempfile listing]
    report_parasitic_annotation -report_unannotated > $listing
    set stream [open $listing]
    foreach line [split [read $stream] "\n"] {
        set pin [string trim $line]
        if {$pin ne "" && ![string match "Found *" $pin]} {
            dict set unannotated $pin 1
        }
    }
    close $stream
    file delete $listing
}

# ============================================================================
# Classes and limits
# ============================================================================
# Each class is one synchroniser instance of the RTL, with its bit count.
set classes {
    acknowledge    u_cap_writer.u_ack_sync             1 "capture command acknowledge toggle"
    write_pointer  u_cdc_fifo.u_write_pointer_sync     4 "FIFO write pointer, Gray"
    configuration  u_ring.u_config_sync                1 "ring configuration toggle"
    status_request u_ring.u_status_request_sync        1 "ring status request toggle"
    rate_enable    u_sequencer.u_enable_sync           2 "rate enables en_w and en_n"
    core_reset     u_clkrst.u_core_reset_sync          1 "core reset release"
}

# Centre to centre, in x plus y. Both stages in one row with the gate
# between them are 1.57 um (DFFASRHQNx1, INVx1) or 1.67 um (SDFHx1, NOR2x1)
# apart, and 3 um lets legalisation shift them by about one flop width
# more. Each um adds about 0.1 fF to the first stage's output, the node
# that settles, which carries 0.6 to 1.7 fF of pins.
set distance_limit 3.0

# ============================================================================
# Synchroniser stages in the layout
# ============================================================================
# The stages keep their RTL names through synthesis, as
# PREFIX.stage1[BIT]$SUFFIX; the database escapes the brackets.
proc plain_name {name} {
    return [string map {\\ ""} $name]
}

set block [ord::get_db_block]
set stages [dict create]
foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    if {![regexp {^(.+)\.stage([12])(?:\[(\d+)\])?\$} $name -> prefix number bit]} {
        continue
    }
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
        continue
    }
    if {$bit eq ""} {
        set bit 0
    }
    if {[dict exists $stages $prefix $bit $number]} {
        fail_input "two cells for stage $number of $prefix bit $bit"
    }
    dict set stages $prefix $bit $number $inst
}
if {[dict size $stages] == 0} {
    fail_input "no synchroniser stage found in $pnr_dir/$stage.odb"
}

proc clock_names {pin} {
    set names {}
    foreach clock [get_property $pin clocks] {
        lappend names [get_name $clock]
    }
    return [lsort $names]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
                 [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

# ============================================================================
# Setup path from stage 1 to stage 2
# ============================================================================
# The expanded report of the one path gives the launch clock at stage 1,
# its output, the data arrival at stage 2, uncertainty, pessimism removal,
# setup and the required time. The capture clock's arrival follows from the
# required time, so the figure is read the same way with ideal clocks.
proc pin_direction {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return ""
    }
    return [get_property $pin direction]
}

proc settling_path {first second} {
    set launch_pin [get_pins [plain_name [$first getName]]/CLK]
    set data_pin   [get_pins -quiet [plain_name [$second getName]]/D]
    if {$data_pin eq ""} {
        fail_input "no D pin on [plain_name [$second getName]]"
    }
    set launch_name [get_full_name $launch_pin]
    set first_name  [get_full_name [$launch_pin instance]]

    with_output_to_variable text {
        report_checks -from $launch_pin -to $data_pin -path_delay max -format full_clock_expanded \
            -fields {input_pins capacitance} -digits 3
    }
    set values [dict create uncertainty 0.0 pessimism 0.0]
    set side launch
    set between_cells {}
    set output_seen 0
    set wire 0.0
    set logic 0.0
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {\s[\^v]\s+(\S+)\s+\(} $line -> pin] && [dict exists $::unannotated $pin]} {
            fail_input "the net driven by $pin on the path from $first_name has no parasitics"
        }
        if {[regexp {^Path Group: (\S+)} $line -> group]} {
            dict set values group $group
        } elseif {$side eq "launch" && [regexp {^(?:(-?[0-9.]+)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> load delay time pin]} {
            if {$pin eq $launch_name} {
                dict set values launch_clock $time
            } elseif {[dict exists $values launch_clock] && !$output_seen} {
                if {[string first "$first_name/" $pin] != 0} {
                    fail_input "unparsed path: $pin follows the clock pin of $first_name"
                }
                if {$load eq ""} {
                    fail_input "unparsed path: no load on $pin"
                }
                dict set values output $time
                dict set values load $load
                set output_seen 1
            } elseif {$output_seen} {
                set direction [pin_direction $pin]
                if {$direction eq "input"} {
                    set wire [expr {$wire + $delay}]
                } elseif {$direction eq "output"} {
                    set logic [expr {$logic + $delay}]
                    lappend between_cells [get_property [get_cells [regsub {/[^/]+$} $pin ""]] ref_name]
                } else {
                    fail_input "unparsed path: pin $pin has no direction"
                }
            }
        } elseif {$side eq "launch" && [regexp {^(-?[0-9.]+)\s+data arrival time$} $line -> time]} {
            dict set values arrival $time
            set side capture
        } elseif {$side eq "capture" && [regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock core_clk \(rise edge\)$} $line -> delay time]} {
            dict set values period $time
        } elseif {[regexp {^(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty$} $line -> delay]} {
            dict set values uncertainty [expr {-$delay}]
        } elseif {[regexp {^(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism$} $line -> delay]} {
            dict set values pessimism $delay
        } elseif {[regexp {^(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time$} $line -> delay]} {
            dict set values setup [expr {-$delay}]
        } elseif {$side eq "capture" && ![dict exists $values required] \
                  && [regexp {^(-?[0-9.]+)\s+data required time$} $line -> time]} {
            dict set values required $time
        } elseif {[regexp {^(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
            dict set values slack $slack
        }
    }
    foreach key {group launch_clock output arrival period setup required slack} {
        if {![dict exists $values $key]} {
            fail_input "no $key read from the path $launch_name to [get_full_name $data_pin]:\n$text"
        }
    }
    dict with values {
        set clock_to_output [expr {$output - $launch_clock}]
        set between [expr {$arrival - $output}]
        set capture_clock [expr {$required + $setup + $uncertainty - $pessimism}]
        set skew [expr {$capture_clock - $period - $launch_clock + $pessimism}]
        set difference [expr {$required - $arrival - $slack}]
    }
    if {abs($difference) > 0.01} {
        fail_input "unparsed path into [get_full_name $data_pin]: required less arrival differs from the slack by $difference ps"
    }
    if {abs($wire + $logic - $between) > 0.01} {
        fail_input "wire and cell delays between the stages of $first_name do not add up"
    }
    dict set values clock_to_output $clock_to_output
    dict set values wire $wire
    dict set values logic $logic
    dict set values skew $skew
    dict set values between_cells $between_cells
    return $values
}

# ============================================================================
# Pairs into core_clk
# ============================================================================
set misses 0
set class_of [dict create]
foreach {class prefix width description} $classes {
    dict set class_of $prefix $class
}

set period [get_property [get_clocks core_clk] period]
puts [format "synchronisers %s: database %s, wide mode at SS, %s parasitics, core_clk %.1f ps" \
    $grade $pnr_dir/$stage.odb $parasitics $period]
puts "synchronisers $grade: the slack includes setup uncertainty, OCV and the skew between the stages; distance between cell centres in x plus y, limit $distance_limit um"

set other {}
set results [dict create]
foreach prefix [lsort [dict keys $stages]] {
    set bits [dict get $stages $prefix]
    set into_core 0
    foreach bit [dict keys $bits] {
        foreach number {1 2} {
            if {![dict exists $bits $bit $number]} {
                puts "synchronisers: MISS: $prefix bit $bit has no stage $number"
                incr misses
                continue
            }
            set inst [dict get $bits $bit $number]
            set clocks [clock_names [get_pins [plain_name [$inst getName]]/CLK]]
            if {"core_clk" in $clocks} {
                set into_core 1
            }
        }
    }
    if {!$into_core} {
        lappend other $prefix
        continue
    }
    if {![dict exists $class_of $prefix]} {
        puts "synchronisers: MISS: $prefix is clocked by core_clk and belongs to no class"
        incr misses
        continue
    }
    foreach bit [lsort -integer [dict keys $bits]] {
        if {![dict exists $bits $bit 1] || ![dict exists $bits $bit 2]} {
            continue
        }
        set first  [dict get $bits $bit 1]
        set second [dict get $bits $bit 2]
        foreach inst [list $first $second] {
            if {![$inst isPlaced]} {
                fail_input "[plain_name [$inst getName]] is not placed"
            }
            set clocks [clock_names [get_pins [plain_name [$inst getName]]/CLK]]
            if {$clocks ne "core_clk"} {
                puts "synchronisers: MISS: [plain_name [$inst getName]] is clocked by {$clocks}, not core_clk alone"
                incr misses
            }
        }
        set path [settling_path $first $second]
        if {[dict get $path group] ne "core_clk"} {
            puts "synchronisers: MISS: the path from $prefix stage 1 bit $bit is in group [dict get $path group], not core_clk"
            incr misses
        }
        lassign [centre $first] x1 y1
        lassign [centre $second] x2 y2
        set distance [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        dict set path distance $distance
        dict set path cells [list [[$first getMaster] getName] [[$second getMaster] getName]]
        dict set results $prefix $bit $path
    }
}

# ============================================================================
# Report
# ============================================================================
puts [format "synchronisers %s %-14s %-44s %8s %7s %6s %6s %6s %6s %6s %6s %7s  %s" \
    $grade class "stage 1" slack clk-q load wire logic setup skew uncert um "stage 1, stage 2, cells between"]
foreach {class prefix width description} $classes {
    if {![dict exists $results $prefix]} {
        puts "synchronisers: MISS: no synchroniser of class $class ($prefix, $description) clocked by core_clk"
        incr misses
        continue
    }
    set pairs [dict get $results $prefix]
    if {[dict size $pairs] != $width} {
        puts "synchronisers: MISS: class $class has [dict size $pairs] pairs, the RTL has $width"
        incr misses
    }
    set worst_slack ""
    set worst_distance 0.0
    foreach bit [lsort -integer [dict keys $pairs]] {
        set path [dict get $pairs $bit]
        set slack    [dict get $path slack]
        set distance [dict get $path distance]
        set name [expr {$width > 1 ? "$prefix.stage1\[$bit\]" : "$prefix.stage1"}]
        puts [format "synchronisers %s %-14s %-44s %8.1f %7.1f %6.2f %6.1f %6.1f %6.1f %6.1f %6.1f %7.2f  %s" \
            $grade $class $name $slack [dict get $path clock_to_output] [dict get $path load] [dict get $path wire] \
            [dict get $path logic] [dict get $path setup] [dict get $path skew] [dict get $path uncertainty] \
            $distance [join [concat [dict get $path cells] [dict get $path between_cells]] " "]]
        if {$slack < 0.0} {
            puts [format "synchronisers: MISS: %s settling slack %.1f ps below zero" $name $slack]
            incr misses
        }
        if {$distance > $distance_limit} {
            puts [format "synchronisers: MISS: %s stages %.2f um apart, over %.1f um" $name $distance $distance_limit]
            incr misses
        }
        if {$worst_slack eq "" || $slack < $worst_slack} {
            set worst_slack $slack
        }
        set worst_distance [expr {max($worst_distance, $distance)}]
    }
    puts [format "synchronisers %s class %-14s %d pairs, worst slack %.1f ps, farthest %.2f um (%s)" \
        $grade $class [dict size $pairs] $worst_slack $worst_distance $description]
}
puts "synchronisers $grade: not into core_clk: [join $other {, }]"

if {$misses > 0} {
    puts "synchronisers $grade: $misses misses"
    exit 1
}
puts "synchronisers $grade: every pair within its limits"
exit 0
