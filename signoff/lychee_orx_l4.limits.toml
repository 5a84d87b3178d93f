# Lychee-ORX four-lane derivative: the specification's limits for the level lychee_orx_l4
# (flat), the same block at LANES = 4 on an outline of its own. Source: Lychee-ORX
# requirements, items 1 and 3 to 6, with core_clk at 900 MHz and every limit as the
# two-lane block's (lychee_orx.limits.toml) but the lane count and the outline.
# Times in ns, loads in fF. Modes: wide (main), narrow, shift. Corners: the kit's SS, TT and FF.

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the 50,000 placed cells estimated for four lanes

[limits]
ir_drop_pct = 3.0              # static drop per rail (item 6)

[routing]
top_layer = "M7"               # signals on M1 to M7 (item 6)
top_supply_layer = "M9"        # power straps on M8 and M9

[power]
# SRAM power for the IR analysis (item 6); an estimate, not a macro datasheet figure.
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 5.0

# ---- Clocks (item 3): setup uncertainty 3% of the period, hold 8 ps.
[[timing.clock]]
name = ["core_clk"]
modes = ["wide", "narrow", "shift"]
period_ns = 1.111              # 900 MHz
uncertainty_ns = [0.008, 0.03333]

[[timing.clock]]
name = ["obs_w"]
modes = ["wide", "narrow", "shift"]
period_ns = 2.0345             # 491.52 MHz
uncertainty_ns = [0.008, 0.06104]

[[timing.clock]]
name = ["obs_n"]
modes = ["wide", "narrow", "shift"]
period_ns = 4.069              # 245.76 MHz
uncertainty_ns = [0.008, 0.12207]

# The rate clocks behind the glitch-free mux, where they are declared exclusive (item 9).
[[timing.clock]]
name = ["cap_w"]
modes = ["wide", "narrow", "shift"]
period_ns = 2.0345
uncertainty_ns = [0.008, 0.06104]
optional = true

[[timing.clock]]
name = ["cap_n"]
modes = ["wide", "narrow", "shift"]
period_ns = 4.069
uncertainty_ns = [0.008, 0.12207]
optional = true

[[timing.clock]]
name = ["ring_clk"]
modes = ["wide", "narrow", "shift"]
period_ns = 10.0               # 100 MHz
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0               # 100 MHz, shift only
uncertainty_ns = [0.008, 0.3]

# ---- West edge, receiver port on the capture clock (item 5), timed from the clock edge at the pin.
# Inputs valid 65% of the period after the edge, held 0.25 ns; outputs required 65% before the
# next edge, held 0.10 ns.
[[timing.port]]
name = ["rx_*"]
modes = ["wide"]
against = "pin"
input_ns = [0.25, 1.32243]     # 65% of 2.0345
output_ns = [-0.10, 1.32243]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = ["rx_*"]
modes = ["narrow"]
against = "pin"
input_ns = [0.25, 2.64485]     # 65% of 4.069
output_ns = [-0.10, 2.64485]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8.0

# ---- East edge, coefficient port on core_clk (item 5): 45% input and output delay.
[[timing.port]]
name = ["coef_*"]
modes = ["wide", "narrow"]
against = "mean"
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# ---- North edge, register ring on ring_clk (item 5): 50% delays.
[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["wide", "narrow"]
against = "mean"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# ---- North edge, scan ports on scan_clk in shift mode. The requirements give no tester
# budget; this is the plan's: 40% of the scan period in and out.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
against = "mean"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# ---- Clock pins: driven by the chip's clock buffers.
[[timing.port]]
name = ["core_clk", "obs_w_clk", "obs_n_clk", "ring_clk", "scan_clk"]
driver = "BUFx4_ASAP7_75t_L"

# ---- Every other pin (rst_n, test_mode, scan_en): drivers and loads only.
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# ---- Throughput (item 1): a 512-sample capture folds into one band's sums in about
# 78,000 cycles divided by the lane count. The workload run prints 'FIGURE lanes L' and
# 'FIGURE fold_cycles N': the core_clk cycles between the last sums write-backs of two
# successive captures in sustained operation (captures alternating bands).
[[goal]]
figure = "fold_lane_cycles"
value = "bench_fold_cycles * bench_lanes"
max = 81900                    # 78,000 + 5%

# The derivative's lane count (item 1: the lane count is 4), from the workload's 'FIGURE lanes'.
[[goal]]
figure = "bench_lanes"
min = 4
max = 4

# ---- Rate switch (item 8): no sample lost or repeated outside the flush. The rate-switch
# run prints 'FIGURE rate_switches N', 'FIGURE lost_samples N' and 'FIGURE repeated_samples N'.
# The capture clock's shortest pulse (at least 1.0 ns) is internal to the block, so the
# project's capture-domain simulation measures it, not this bench.
[[goal]]
figure = "bench_rate_switches"
min = 20

[[goal]]
figure = "bench_lost_samples"
max = 0

[[goal]]
figure = "bench_repeated_samples"
max = 0

# ---- Outline (item 6): a 3:2 rectangle at 54% starting utilisation of the four-lane netlist,
# derived from its trial synthesis: 234.144 x 155.520 um die (36,414 um2), held within 0.5%.
[[goal]]
figure = "die_area_um2"
min = 36232
max = 36596

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51
