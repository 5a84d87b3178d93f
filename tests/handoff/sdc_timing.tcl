# ============================================================================
# sdc_timing.tcl : worst slack of the netlist under a hand-off SDC
# ============================================================================
# Settings: CORNER, NETLIST, SDC, SPEF, and REFERENCE_PINS, register clock
# pins whose clock arrivals are printed.

source $env(HANDOFF_TESTS)/kit.tcl

read_kit $env(CORNER)
puts "figure kit read"
read_verilog $env(NETLIST)
link_design lychee_orx

# As sign-off times: on-chip variation, with recovery, removal and clock
# gating checks, parasitics read before and after the constraints
read_spef $env(SPEF)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_sdc $env(SDC)
read_spef $env(SPEF)

puts "figure setup [worst_slack -max]"
puts "figure hold [worst_slack -min]"

# Clock arrivals at the reference registers
if {[info exists env(REFERENCE_PINS)]} {
    foreach name $env(REFERENCE_PINS) {
        set reference [get_pins -quiet $name]
        if {[llength $reference] == 1} {
            puts "figure reference_arrival $name [get_property $reference arrival_min_rise]\
                  [get_property $reference arrival_max_rise]"
        } else {
            puts "figure reference_arrival $name none"
        }
    }
}
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
