# ============================================================================
# netlist_check.tcl : hand-off netlist and parasitics in the timer
# ============================================================================
# Settings: NETLIST, SPEF, PLATFORM_DIR, HANDOFF_TESTS.

source $env(HANDOFF_TESTS)/kit.tcl

read_kit ss
puts "figure kit read"
read_verilog $env(NETLIST)
link_design lychee_orx

# Instances by library cell; one without a cell of the kit is a black box.
set unbound {}
set scan_flops 0
set instances 0
foreach instance [get_cells *] {
    incr instances
    set cell [get_property $instance liberty_cell]
    if {$cell in {"" NULL}} {
        lappend unbound [get_full_name $instance]
    } elseif {[llength [get_lib_pins -quiet [get_name $cell]/SI]] > 0} {
        incr scan_flops
    }
}
puts "figure instances $instances"
puts "figure scan_flops $scan_flops"
puts "figure unbound [llength $unbound] [lrange $unbound 0 4]"

# Each scan input reaches a scan pin through buffers at most, and each
# scan output leaves a register.
proc buffering {instance} {
    return [expr {[get_property $instance is_buffer] || [get_property $instance is_inverter]}]
}

proc reaches_scan_pin {net depth} {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set instance [get_cells -of_objects $pin]
        if {[get_name $pin] eq "SI"} {
            return 1
        }
        if {$depth > 0 && [buffering $instance]} {
            set output [get_pins -of_objects $instance -filter "direction == output"]
            if {[reaches_scan_pin [get_nets -of_objects $output] [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

proc leaves_register {net depth} {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set instance [get_cells -of_objects $pin]
        if {[llength [get_pins -quiet -of_objects $instance -filter "name == CLK"]] > 0} {
            return 1
        }
        if {$depth > 0 && [buffering $instance]} {
            set input [get_pins -of_objects $instance -filter "direction == input"]
            if {[leaves_register [get_nets -of_objects $input] [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

foreach index {0 1 2 3 4 5 6 7 8 9 10 11} {
    set first [reaches_scan_pin [get_nets scan_in\[$index\]] 8]
    set last  [leaves_register [get_nets scan_out\[$index\]] 8]
    puts "figure chain $index $first $last"
}

# Parasitics of every net. A driver whose net has no load has no wire and
# no parasitics, and is counted apart.
read_spef $env(SPEF)
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set unloaded 0
set missing {}
foreach line [split $report "\n"] {
    set name [string trim $line]
    if {[regexp {^Found (\d+) (partially )?unannotated} $name -> count partial]} {
        puts "figure [expr {$partial eq "" ? "unannotated" : "partial"}] $count"
        continue
    }
    if {$name eq "" || [llength [get_pins -quiet $name]] == 0} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    set loads 0
    if {$net ni {"" NULL}} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        set port [get_ports -quiet [get_full_name $net]]
        if {$port ne "" && [get_property $port direction] eq "output"} {
            incr loads
        }
    }
    if {$loads == 0} {
        incr unloaded
    } else {
        lappend missing $name
    }
}
puts "figure unloaded $unloaded"
puts "figure missing [llength $missing] [lrange $missing 0 4]"
