# ============================================================================
# functional.sdc : ports, reset and crossings of wide and narrow mode
# ============================================================================
# Sourced by wide.sdc and narrow.sdc after their case analysis. Units: ps.

# ----------------------------------------------------------------------------
# Coefficient port, east edge: 45% of core_clk in and out
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

set coef_inputs  [get_ports coef_ready]
set coef_outputs [get_ports {coef_valid coef_data[*] coef_index[*] coef_band}]
set core_outside [at_mean_arrival core_clk]

set coef_budget [expr {0.45 * $core_period}]

set_input_delay  {*}$core_outside -max $coef_budget $coef_inputs
set_input_delay  {*}$core_outside -min 0.0    $coef_inputs
set_output_delay {*}$core_outside -max $coef_budget $coef_outputs
set_output_delay {*}$core_outside -min 0.0    $coef_outputs

# ----------------------------------------------------------------------------
# Register ring, north edge: 50% of ring_clk in and out
# ----------------------------------------------------------------------------
set ring_inputs  [get_ports {ring_in[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out[*] ring_out_frame}]
set ring_outside [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_outside -max 5000.0 $ring_inputs
set_input_delay  {*}$ring_outside -min 0.0    $ring_inputs
set_output_delay {*}$ring_outside -max 5000.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0    $ring_outputs

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# rst_n is asynchronous and reaches only the reset synchronisers. Its
# assertion is bounded to one core period; release is synchronised in each
# domain, so hold does not apply.
set_max_delay $core_period -from [get_ports rst_n]
# Asynchronous input: the bound above replaces the hold check.
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Every crossing passes a two-flop synchroniser, a Gray-coded FIFO pointer or
# a word that a synchronised toggle qualifies. Each direction is bounded by
# the shorter period of its two clocks, and its hold check is dropped because
# the clocks have no fixed phase. Both rate clocks reach the capture
# domain in either functional mode, so each is bounded; the enable chains
# run on the receiver clocks.

# Capture FIFO words and pointers, command and acknowledge toggles
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cap_w]
# Asynchronous clocks: no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cap_w]
# Capture FIFO words and pointers, command and acknowledge toggles
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cap_w] -to [get_clocks core_clk]
# Asynchronous clocks: no hold relation
set_false_path -hold -from [get_clocks cap_w] -to [get_clocks core_clk]

# Gain steps into the capture domain
set_max_delay 2034.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks cap_w]
# Asynchronous clocks: no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks cap_w]
# Scan path from the capture tree into the ring registers; the capture reset
# into the ring's synchroniser
set_max_delay 2034.5 -ignore_clock_latency -from [get_clocks cap_w] -to [get_clocks ring_clk]
# Asynchronous clocks: no hold relation
set_false_path -hold -from [get_clocks cap_w] -to [get_clocks ring_clk]

# Capture FIFO words and pointers, command and acknowledge toggles
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cap_n]
# Asynchronous clocks: no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cap_n]
# Capture FIFO words and pointers, command and acknowledge toggles
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cap_n] -to [get_clocks core_clk]
# Asynchronous clocks: no hold relation
set_false_path -hold -from [get_clocks cap_n] -to [get_clocks core_clk]

# Gain steps into the capture domain
set_max_delay 4069.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks cap_n]
# Asynchronous clocks: no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks cap_n]
# Scan path from the capture tree into the ring registers; the capture reset
# into the ring's synchroniser
set_max_delay 4069.0 -ignore_clock_latency -from [get_clocks cap_n] -to [get_clocks ring_clk]
# Asynchronous clocks: no hold relation
set_false_path -hold -from [get_clocks cap_n] -to [get_clocks ring_clk]

# Configuration words and status snapshots
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Asynchronous clocks: no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Status snapshots; the core reset into the ring's synchroniser
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Asynchronous clocks: no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# CAP_RATE into the enable chains
set_max_delay 2034.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks obs_w]
# Asynchronous clocks: no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks obs_w]
# CAP_RATE into the enable chains
set_max_delay 4069.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks obs_n]
# Asynchronous clocks: no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks obs_n]

# Enable state into the status register
set_max_delay 2034.5 -ignore_clock_latency -from [get_clocks obs_w] -to [get_clocks ring_clk]
# Asynchronous clocks: no hold relation
set_false_path -hold -from [get_clocks obs_w] -to [get_clocks ring_clk]
# Enable state into the status register
set_max_delay 4069.0 -ignore_clock_latency -from [get_clocks obs_n] -to [get_clocks ring_clk]
# Asynchronous clocks: no hold relation
set_false_path -hold -from [get_clocks obs_n] -to [get_clocks ring_clk]

# Enable state into the sequencer
set_max_delay $core_period -ignore_clock_latency -from [get_clocks obs_w] -to [get_clocks core_clk]
# Asynchronous clocks: no hold relation
set_false_path -hold -from [get_clocks obs_w] -to [get_clocks core_clk]
# Enable state into the sequencer
set_max_delay $core_period -ignore_clock_latency -from [get_clocks obs_n] -to [get_clocks core_clk]
# Asynchronous clocks: no hold relation
set_false_path -hold -from [get_clocks obs_n] -to [get_clocks core_clk]

# Each enable chain reads the other chain's state through its first stage.
# obs_w and obs_n both run at the mux inputs, so these are real crossings.
set_max_delay 2034.5 -ignore_clock_latency -from [get_clocks obs_w] -to [get_clocks obs_n]
# Asynchronous clocks: no hold relation
set_false_path -hold -from [get_clocks obs_w] -to [get_clocks obs_n]
# Each enable chain reads the other chain's state through its first stage.
set_max_delay 2034.5 -ignore_clock_latency -from [get_clocks obs_n] -to [get_clocks obs_w]
# Asynchronous clocks: no hold relation
set_false_path -hold -from [get_clocks obs_n] -to [get_clocks obs_w]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The chains are stitched after placement (flow/6_scan_stitch.tcl). With
# scan_en at 0, scan_in reaches only the first flops' scan inputs, which
# they ignore, and scan_out shows each chain's last flop. The tester drives
# and reads them in shift mode alone, so in the functional modes they are
# static: each path is bounded by one scan_clk period.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Static scan inputs: bounded by one scan period.
set_max_delay 10000.0 -from $scan_inputs
# Static scan inputs: the bound above replaces the hold check.
set_false_path -hold -from $scan_inputs
# Unread scan outputs: bounded by one scan period.
set_max_delay 10000.0 -to $scan_outputs
# Unread scan outputs: the bound above replaces the hold check.
set_false_path -hold -to $scan_outputs
