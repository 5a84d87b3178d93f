# ============================================================================
# lychee_orx_l4.layout.toml : the four-lane layout's bumps and shift-mode rx hold
# ============================================================================

# ----------------------------------------------------------------------------
# Receiver inputs in shift mode
# ----------------------------------------------------------------------------
# The deframers drive rx_data, rx_valid and rx_band from their own scan flops
# on the chip's scan_clk and hold each bit 50 ps past the block's mean
# scan_clk arrival, as the integration notes require of the derivative's
# chip. That covers 30 ps of lateness at the port registers, the 8 ps hold
# uncertainty, the 8 ps hold margin and the registers' own hold, less the
# pin-to-register path, so the inputs take no hold buffers (ORX_SHIFT_RX_HOLD
# of the shift mode's constraints).
[[timing.port]]
name       = ["rx_data*", "rx_valid", "rx_band"]
modes      = ["shift"]
input_pct  = [0.5, 40.0]

# ----------------------------------------------------------------------------
# Power: the chip's bumps, VDD and VSS alternating on a 50 um grid
# ----------------------------------------------------------------------------
# Copied from build/l4/pnr/reports/3_pdn_bumps.toml, which flow/3_pdn.tcl
# writes for the derivative's die (234.144 x 155.520 um); 'make l4_power_sources'
# fails where they differ. Each bump feeds the M9 straps of its net that run
# under it.
[power]
sources.VDD = [
    ["M9", 31.960, 25.000],
    ["M9", 25.560, 25.000],
    ["M9", 19.160, 25.000],
    ["M9", 31.960, 125.000],
    ["M9", 25.560, 125.000],
    ["M9", 19.160, 125.000],
    ["M9", 76.760, 75.000],
    ["M9", 70.360, 75.000],
    ["M9", 127.960, 25.000],
    ["M9", 121.560, 25.000],
    ["M9", 127.960, 125.000],
    ["M9", 121.560, 125.000],
    ["M9", 179.160, 75.000],
    ["M9", 172.760, 75.000],
    ["M9", 230.360, 25.000],
    ["M9", 223.960, 25.000],
    ["M9", 217.560, 25.000],
    ["M9", 230.360, 125.000],
    ["M9", 223.960, 125.000],
    ["M9", 217.560, 125.000],
]
sources.VSS = [
    ["M9", 28.760, 75.000],
    ["M9", 22.360, 75.000],
    ["M9", 79.960, 25.000],
    ["M9", 73.560, 25.000],
    ["M9", 67.160, 25.000],
    ["M9", 79.960, 125.000],
    ["M9", 73.560, 125.000],
    ["M9", 67.160, 125.000],
    ["M9", 131.160, 75.000],
    ["M9", 124.760, 75.000],
    ["M9", 118.360, 75.000],
    ["M9", 182.360, 25.000],
    ["M9", 175.960, 25.000],
    ["M9", 169.560, 25.000],
    ["M9", 182.360, 125.000],
    ["M9", 175.960, 125.000],
    ["M9", 169.560, 125.000],
    ["M9", 227.160, 75.000],
    ["M9", 220.760, 75.000],
]
