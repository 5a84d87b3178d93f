# ============================================================================
# clocks.sdc : clocks, port loads and derates of every mode
# ============================================================================
# Units are those of the ASAP7 Liberty: ps and fF.

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# ORX_GRADE, a Tcl or environment variable, names the grade file that holds
# the core period. It has no default, so that no tool times one grade with
# the other's period unawares.
if {[info exists ::ORX_GRADE]} {
    set orx_grade $::ORX_GRADE
} elseif {[info exists ::env(ORX_GRADE)]} {
    set orx_grade $::env(ORX_GRADE)
} else {
    error "clocks.sdc: ORX_GRADE is not set (900m or 1g)"
}
set grade_file [file join [file dirname [info script]] grade_$orx_grade.sdc]
if {![file exists $grade_file]} {
    error "clocks.sdc: no grade file $grade_file"
}
source $grade_file

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Both receiver clocks are defined in every mode, so that the enable chains
# of the rate mux stay timed whichever input is selected.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name obs_w    -period 2034.5 [get_ports obs_w_clk]
create_clock -name obs_n    -period 4069.0 [get_ports obs_n_clk]
create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]

# Setup uncertainty 3% of each period, hold 8 ps
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup 61.04  [get_clocks obs_w]
set_clock_uncertainty -setup 122.07 [get_clocks obs_n]
set_clock_uncertainty -setup 300.0  [get_clocks ring_clk]
set_clock_uncertainty -hold  8.0    [get_clocks {core_clk obs_w obs_n ring_clk}]

# ----------------------------------------------------------------------------
# Rate clocks behind the mux
# ----------------------------------------------------------------------------
# Each gated branch of the rate mux carries a clock of its own, which clocks
# the capture domain in place of its receiver clock. -combinational keeps
# the enable flop of the branch out of the clock's source latency.
create_generated_clock -name cap_w -combinational -source [get_ports obs_w_clk] [get_pins u_clkrst.u_rate_and_w/Y]
create_generated_clock -name cap_n -combinational -source [get_ports obs_n_clk] [get_pins u_clkrst.u_rate_and_n/Y]

set_clock_uncertainty -setup 61.04  [get_clocks cap_w]
set_clock_uncertainty -setup 122.07 [get_clocks cap_n]
set_clock_uncertainty -hold  8.0    [get_clocks {cap_w cap_n}]

# The enables open one branch at a time, so the two never clock the capture
# domain together.
set_clock_groups -logically_exclusive -group [get_clocks cap_w] -group [get_clocks cap_n]

# scan_clk reaches registers in shift mode alone
if {$orx_mode eq "shift"} {
    create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
    set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
    set_clock_uncertainty -hold  8.0   [get_clocks scan_clk]
}

# Once the tree is built, arrivals come from the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set clock_ports [get_ports {core_clk obs_w_clk obs_n_clk ring_clk scan_clk}]
set data_inputs [get_ports {rx_data[*] rx_valid rx_band coef_ready ring_in[*] ring_in_frame rst_n test_mode scan_en scan_in[*]}]
set rx_outputs  [get_ports {rx_cap_req rx_band_sel rx_gain_step[*]}]
set other_outputs [get_ports {coef_valid coef_data[*] coef_index[*] coef_band ring_out[*] ring_out_frame scan_out[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs

set_load 8.0 $rx_outputs
set_load 4.0 $other_outputs

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10%: their delays
# on either side, and their setup and hold times. The hold check is early,
# so it takes 1.10 as well (0.90 would shrink the hold time).
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late  1.10 -cell_check [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
