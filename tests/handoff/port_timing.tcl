# ============================================================================
# port_timing.tcl : worst slack of each port, flat or through the model
# ============================================================================
# Settings: SIDE (flat or model), CORNER, SDC, PORTS (a file of port names),
# and NETLIST and SPEF (flat) or MODEL and WRAPPER (model).

source $env(HANDOFF_TESTS)/kit.tcl

if {$env(SIDE) eq "flat"} {
    read_kit $env(CORNER)
    puts "figure kit read"
    read_verilog $env(NETLIST)
    link_design lychee_orx
    read_spef $env(SPEF)
} else {
    read_liberty $env(MODEL)
    read_verilog $env(WRAPPER)
    link_design orx_chip
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_sdc $env(SDC)
if {$env(SIDE) eq "flat"} {
    read_spef $env(SPEF)
}

# Worst slack over the paths from an input or to an output; none when no
# path is constrained.
proc port_slack {port side} {
    if {[get_property $port direction] eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
    } else {
        set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
    }
    set worst none
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set source [open $env(PORTS) r]
set names [split [string trim [read $source]] "\n"]
close $source
foreach name $names {
    set port [get_ports $name]
    puts [format "figure port %s %s %s" $name [port_slack $port max] [port_slack $port min]]
}
