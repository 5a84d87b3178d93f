# ============================================================================
# shift.sdc : scan shift mode, scan_clk in every domain
# ============================================================================
# Units: ps and fF. Timed on the layout of wide mode.

set orx_mode shift
source [file join [file dirname [info script]] clocks.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Test mode: the test muxes pass scan_clk to every domain and the reset
# synchronisers hold their outputs inactive.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Rate select held as in wide mode, after its synchronisers. The test muxes
# keep both rate clocks from every register in this mode, so the value only
# sets the state in which the enable chains are timed, and wide is the
# state that the layout is built in.
set_case_analysis 1 [get_pins u_clkrst.u_wide_select_buf/Y]
set_case_analysis 0 [get_pins u_clkrst.u_narrow_select_buf/Y]

# ----------------------------------------------------------------------------
# Ports: 40% of scan_clk in and out
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers. The tester
# drives and strobes every port on scan_clk in this mode, so the functional
# ports take the scan ports' budget and stay timed.
source /opt/signoff/sdc.tcl

set scan_inputs  [get_ports {scan_in[*] coef_ready ring_in[*] ring_in_frame}]
set rx_inputs    [get_ports {rx_data[*] rx_valid rx_band}]
set scan_outputs [get_ports {scan_out[*] rx_cap_req rx_band_sel rx_gain_step[*] coef_valid coef_data[*] coef_index[*] coef_band ring_out[*] ring_out_frame}]
set scan_outside [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_outside -max 4000.0 $scan_inputs
set_input_delay  {*}$scan_outside -min 0.0    $scan_inputs

# Receiver inputs: the deframers drive them from their own scan flops on the
# chip's scan_clk. The derivative's chip holds each bit ORX_SHIFT_RX_HOLD ps
# past the block's mean arrival (integration notes); release 1.4 counts no
# hold, and its pin to port register path of about 9 ps took two hold
# buffers on each input.
if {[info exists ::ORX_SHIFT_RX_HOLD]} {
    set shift_rx_hold $::ORX_SHIFT_RX_HOLD
} elseif {[info exists ::env(ORX_SHIFT_RX_HOLD)]} {
    set shift_rx_hold $::env(ORX_SHIFT_RX_HOLD)
} else {
    set shift_rx_hold 0.0
}
set_input_delay  {*}$scan_outside -max 4000.0 $rx_inputs
set_input_delay  {*}$scan_outside -min $shift_rx_hold $rx_inputs
set_output_delay {*}$scan_outside -max 4000.0 $scan_outputs
set_output_delay {*}$scan_outside -min 0.0    $scan_outputs

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# rst_n is asynchronous and reaches only the reset synchronisers, whose
# outputs test_mode holds inactive. Its assertion is bounded to one core
# period, as in the functional modes.
set_max_delay $core_period -from [get_ports rst_n]
# Asynchronous input: the bound above replaces the hold check.
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# The enable chains stay on the receiver clocks. CAP_RATE reaches them from
# the ring registers, now on scan_clk, through their first stages, and their
# state returns to the status register through a synchroniser. Each direction
# is bounded by the shorter period of its two clocks.

# CAP_RATE into the enable chains
set_max_delay 2034.5 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks obs_w]
# Asynchronous clocks: no hold relation
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks obs_w]
# Enable state into the status register
set_max_delay 2034.5 -ignore_clock_latency -from [get_clocks obs_w] -to [get_clocks scan_clk]
# Asynchronous clocks: no hold relation
set_false_path -hold -from [get_clocks obs_w] -to [get_clocks scan_clk]

# CAP_RATE into the enable chains
set_max_delay 4069.0 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks obs_n]
# Asynchronous clocks: no hold relation
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks obs_n]
# Enable state into the status register
set_max_delay 4069.0 -ignore_clock_latency -from [get_clocks obs_n] -to [get_clocks scan_clk]
# Asynchronous clocks: no hold relation
set_false_path -hold -from [get_clocks obs_n] -to [get_clocks scan_clk]

# Each enable chain reads the other chain's state through its first stage.
# obs_w and obs_n both run at the mux inputs, so these are real crossings.
set_max_delay 2034.5 -ignore_clock_latency -from [get_clocks obs_w] -to [get_clocks obs_n]
# Asynchronous clocks: no hold relation
set_false_path -hold -from [get_clocks obs_w] -to [get_clocks obs_n]
# Each enable chain reads the other chain's state through its first stage.
set_max_delay 2034.5 -ignore_clock_latency -from [get_clocks obs_n] -to [get_clocks obs_w]
# Asynchronous clocks: no hold relation
set_false_path -hold -from [get_clocks obs_n] -to [get_clocks obs_w]
