# ============================================================================
# lychee_orx.layout.toml : the two-lane layout's bumps and shift-mode rx hold
# ============================================================================

# ----------------------------------------------------------------------------
# Receiver inputs in shift mode
# ----------------------------------------------------------------------------
# As the other functional ports: no hold is asked of the chip.
[[timing.port]]
name       = ["rx_data*", "rx_valid", "rx_band"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]

# ----------------------------------------------------------------------------
# Power: the chip's bumps, VDD and VSS alternating on a 50 um grid
# ----------------------------------------------------------------------------
# Copied from build/pnr/reports/3_pdn_bumps.toml, which flow/3_pdn.tcl writes
# for the die of the synthesis (223.560 x 149.040 um); 'make power_sources'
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
]

