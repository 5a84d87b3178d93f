{"top": "lychee_orx",
 "files": ["rtl/orx_aligner.v",
           "rtl/orx_basis.v",
           "rtl/orx_basis_power.v",
           "rtl/orx_basis_term.v",
           "rtl/orx_cap_writer.v",
           "rtl/orx_cdc_fifo.v",
           "rtl/orx_clkrst.v",
           "rtl/orx_clock_gate.v",
           "rtl/orx_divider.v",
           "rtl/orx_gram.v",
           "rtl/orx_gram_lane.v",
           "rtl/orx_mult.v",
           "rtl/orx_reset_sync.v",
           "rtl/orx_ring.v",
           "rtl/orx_rx_front.v",
           "rtl/orx_sequencer.v",
           "rtl/orx_solver.v",
           "rtl/orx_sram_256x128.v",
           "rtl/orx_sram_256x64.v",
           "rtl/orx_sync.v",
           "rtl/lychee_orx.v"],
 "inc": [],
 "clocks": [{"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
            {"port": "obs_w_clk", "period_ns": 2.0345, "target_ns": 2.0345},
            {"port": "obs_n_clk", "period_ns": 4.069, "target_ns": 4.069},
            {"port": "ring_clk", "period_ns": 10, "target_ns": 10},
            {"port": "scan_clk", "period_ns": null, "target_ns": 10}],
 "reset": {"port": "rst_n", "active": "low", "sync": false},
 "bench": {"top": "lychee_orx_tb",
           "files": ["tb/orx_tb_pkg.sv", "tb/models/fakeram_256x64.v", "tb/models/fakeram_256x128.v", "tb/lychee_orx_tb.sv"],
           "inc": [], "data": ["tests/cases"], "seconds": 40, "timescale": "1ns/1ps",
           "plusargs": ["+test=workload",
                        "+test=lag_pos",
                        "+test=lag_neg",
                        "+test=saturation",
                        "+test=cases",
                        "+test=backpressure",
                        "+test=clear",
                        "+test=rate_switch",
                        "+test=rate_switch +seed=2",
                        "+test=cap_reset",
                        "+test=ring,resets,core_late",
                        "+test=freeze"]},
 "spec": "doc/specification.rst", "model": "model/orx_model.py",
 "macros": ["fakeram_256x64", "fakeram_256x128"], "platform": "asap7",
 "flow": {"config": null, "sdc": ["constraints/wide.sdc"]},
 "goal": {"figure": "fold_lane_cycles", "claimed": null},
 "lineage": {"kind": "own", "documents": []}}
