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
# obs_w is deselected: its input of the rate mux's OR gate is held at 0.
# Both AND gates stay free, so that their clock-gating checks are timed and
# each rate clock keeps its path from its receiver clock.
set_case_analysis 0 [get_pins u_clkrst.u_rate_or/A]

# ----------------------------------------------------------------------------
# Receiver port, west edge: obs_n at the pin
# ----------------------------------------------------------------------------
# The capture domain runs on cap_n, the receiver clock behind the rate mux.
# The port delays stay on obs_n, the receivers' clock at the pin, so that
# each path counts from the edge at the pin and reaches the capture
# registers through the mux and the capture tree (cap_n's own latency).
# Inputs are valid 65% of the period after the edge and held 0.25 ns;
# outputs are required 65% of the period before the next edge and held
# 0.10 ns.
set capture_clock  cap_n
set capture_period 4069.0

set rx_inputs  [get_ports {rx_data[*] rx_valid rx_band}]
set rx_outputs [get_ports {rx_cap_req rx_band_sel rx_gain_step[*]}]

set_input_delay  -clock obs_n -max 2644.85 $rx_inputs
set_input_delay  -clock obs_n -min 250.0   $rx_inputs
set_output_delay -clock obs_n -max 2644.85 $rx_outputs
set_output_delay -clock obs_n -min -100.0  $rx_outputs

source [file join [file dirname [info script]] functional.sdc]
