# ============================================================================
# lychee_orx.common.toml : sign-off settings of every configuration
# ============================================================================
# Included by lychee_orx.toml and lychee_orx_1g.toml (one two-lane layout,
# signed off at both speed grades) and by lychee_orx_l4.toml (the four-lane
# derivative). The bump points of each die, and the receiver inputs' hold in
# shift mode, stand in a file of each layout (NAME.layout.toml).

# ----------------------------------------------------------------------------
# Ports in shift mode
# ----------------------------------------------------------------------------
# In shift mode every domain runs on scan_clk, and the tester drives and
# strobes the functional ports on it too. They take the scan ports' budget
# (40% in and out), so that their paths into the scan flops stay timed. The
# receiver inputs' hold in shift mode is each layout's (its .layout.toml).
[[timing.port]]
name       = ["rx_cap_req", "rx_band_sel", "rx_gain_step*", "coef_*", "ring_in*", "ring_out*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ----------------------------------------------------------------------------
# Macros: the kit's views, the bench's own models (the kit's model ORs writes)
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "the asynchronous reset reaches only the reset synchronisers of the five domains"

[[crossing]]
scheme = "reset"
from   = ["u_clkrst.u_ring_reset_sync.stage2"]
to     = ["u_clkrst.narrow_select_stage1"]
reason = "synthesis folds the ring domain's synchronised reset, which clears CAP_RATE, into the narrow chain's CAP_RATE input; it reaches only that first stage"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cap_writer.cmd_toggle", "u_rx_front.cmd_seen", "u_cdc_fifo.read_gray", "u_cdc_fifo.write_gray", "u_ring.config_toggle", "u_ring.gain_step_toggle", "u_ring.status_request", "u_ring.status_ack", "u_clkrst.en_w", "u_clkrst.en_n"]
reason = "toggles of the capture command and its acknowledge, of configuration, gain step and status; Gray FIFO pointers; the rate enables into the other enable chain and into the status; each into a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clkrst.u_core_reset_sync.stage2", "u_clkrst.u_cap_reset_sync.stage2"]
to     = ["u_ring.u_live_sync.stage1*"]
reason = "the core and capture domains' synchronised resets into the ring, which holds each domain's configuration toggle until the domain is out of reset and then resends the registers"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_ring.cap_rate"]
to       = ["u_clkrst.wide_select_stage1", "u_clkrst.narrow_select_stage1"]
gated_by = ["u_clkrst.u_ring_reset_sync.stage2"]
reason   = "CAP_RATE into the first stage of each enable chain; synthesis folds the ring domain's reset, which clears CAP_RATE, into the input as a clear"

[[crossing]]
scheme = "qualified"
from   = ["u_cap_writer.cmd_start", "u_cap_writer.cmd_band"]
reason = "capture command fields, held from before the command toggle until its acknowledge; the capture side acts on them when the synchronised toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc_fifo.storage"]
reason = "FIFO words, written before the Gray write pointer moves and read only below the synchronised write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.ring_run", "u_ring.cap_rate", "u_ring.ring_forget_k", "u_ring.ring_sweeps", "u_ring.ring_lag_win", "u_ring.ring_frac_sel", "u_ring.ring_gain0_i", "u_ring.ring_gain0_q", "u_ring.ring_gain1_i", "u_ring.ring_gain1_q", "u_ring.ring_diag_floor", "u_ring.event_clear", "u_ring.event_sat_clear0", "u_ring.event_sat_clear1"]
to     = ["u_ring.cfg_*"]
reason = "configuration registers and write events, held since the write; the core copies them when the synchronised configuration toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.ring_gain_step0", "u_ring.ring_gain_step1"]
reason = "gain steps, held since the write; the capture domain copies them when the synchronised gain step toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.status_held"]
reason = "status snapshot, held by the core from its acknowledge on; the ring copies it when the synchronised acknowledge arrives"

# ----------------------------------------------------------------------------
# Scan: flops are swapped after the floorplan and stitched after placement
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are made after synthesis; the RTL ties scan_out low"

# The chains pass from the capture tree to the ring tree and from the ring
# tree to the core tree through lockup latches (flow/6_scan_stitch.tcl).
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches where a chain passes from one clock tree to the next; each holds the bit for half a cycle of the tree that the chain leaves"
