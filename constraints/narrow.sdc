# ============================================================================
# narrow.sdc : narrow capture mode, obs_n selected
# ============================================================================
# Units: ps and fF. Timed on the layout of wide mode.

set orx_mode narrow
source [file join [file dirname [info script]] clocks.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: the test muxes pass the functional clocks.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops and clock gates take their functional inputs.
set_case_analysis 0 [get_ports scan_en]
# Rate select, held after its synchronisers at the enable logic of each
# chain (wide chain 0, narrow chain 1). The enable flops lie between these
# pins and the mux, so both rate clocks stay live and the exclusive group
# of cap_w and cap_n separates them. CAP_RATE's crossing into each chain
# stays timed.
set_case_analysis 0 [get_pins u_clkrst.u_wide_select_buf/Y]
set_case_analysis 1 [get_pins u_clkrst.u_narrow_select_buf/Y]

# ----------------------------------------------------------------------------
# Receiver port, west edge: obs_n at the pin
# ----------------------------------------------------------------------------
# The capture registers see both rate clocks. The port delays stay on
# obs_n, the receivers' clock at the pin, so that each path counts from the
# edge at the pin and reaches the capture registers through the mux and the
# capture tree (cap_n's own latency). Inputs are valid 65% of the period
# after the edge and held 0.25 ns; outputs are required 65% of the period
# before the next edge and held 0.10 ns.

set rx_inputs  [get_ports {rx_data[*] rx_valid rx_band}]
set rx_outputs [get_ports {rx_cap_req rx_band_sel rx_gain_step[*]}]

set_input_delay  -clock obs_n -max 2644.85 $rx_inputs
set_input_delay  -clock obs_n -min 250.0   $rx_inputs
set_output_delay -clock obs_n -max 2644.85 $rx_outputs
set_output_delay -clock obs_n -min -100.0  $rx_outputs

# The receivers send on obs_n only while cap_n clocks the capture domain,
# so the port never meets cap_w in this mode. Both directions are cut by
# clock, inputs into cap_w and outputs launched by it.
set_clock_groups -name receiver_port -logically_exclusive -group [get_clocks obs_n] -group [get_clocks cap_w]

source [file join [file dirname [info script]] functional.sdc]
