// ============================================================================
// rate_enables.sv : rate mux enables with both receiver clocks running
// ============================================================================

module rate_enables (
    input  wire        obs_w_clk,
    input  wire        obs_n_clk,
    input  wire        core_clk,
    input  wire        ring_clk,
    input  wire        scan_clk,
    input  wire        rst_n,

    // ring
    input  wire [7:0]  ring_in,
    input  wire        ring_in_frame,
    input  wire [5:0]  st_delay0,
    input  wire [5:0]  st_delay1,
    input  wire [8:0]  st_lo0,
    input  wire [8:0]  st_hi0,
    input  wire [8:0]  st_lo1,
    input  wire [8:0]  st_hi1,

    // sequencer's units
    input  wire        cw_done,
    input  wire        cw_busy,
    input  wire        al_done,
    input  wire        al_busy,
    input  wire        gr_done,
    input  wire        gr_busy,
    input  wire        gr_sat,
    input  wire        sv_done,
    input  wire        sv_busy
);

    // ------------------------------------------------------------------------
    // Block parts, joined as in the top
    // ------------------------------------------------------------------------
    wire        core_clk_root;
    wire        cap_clk_root;
    wire        ring_clk_root;
    wire        core_rst_n;
    wire        cap_rst_n;
    wire        ring_rst_n;
    wire        en_w;
    wire        en_n;
    wire        cap_rate;

    orx_clkrst u_clkrst (
        .core_clk      (core_clk),
        .obs_w_clk     (obs_w_clk),
        .obs_n_clk     (obs_n_clk),
        .ring_clk      (ring_clk),
        .scan_clk      (scan_clk),
        .rst_n         (rst_n),
        .test_mode     (1'b0),
        .cap_rate      (cap_rate),
        .core_clk_root (core_clk_root),
        .cap_clk_root  (cap_clk_root),
        .ring_clk_root (ring_clk_root),
        .core_rst_n    (core_rst_n),
        .cap_rst_n     (cap_rst_n),
        .ring_rst_n    (ring_rst_n),
        .en_w          (en_w),
        .en_n          (en_n)
    );

    wire [7:0]  ring_out;
    wire        ring_out_frame;
    wire        cfg_run;
    wire        cfg_rate;
    wire [3:0]  cfg_forget_k;
    wire [3:0]  cfg_sweeps;
    wire [3:0]  cfg_lag_win;
    wire [2:0]  cfg_frac_sel;
    wire [15:0] cfg_gain0_i;
    wire [15:0] cfg_gain0_q;
    wire [15:0] cfg_gain1_i;
    wire [15:0] cfg_gain1_q;
    wire [15:0] cfg_diag_floor;
    wire        cfg_clear;
    wire        cfg_sat_clear0;
    wire        cfg_sat_clear1;
    wire [5:0]  cap_gain_step0;
    wire [5:0]  cap_gain_step1;

    wire        st_idle;
    wire        st_cap_idle;
    wire        st_clear_busy;
    wire        st_sat0;
    wire        st_sat1;
    wire [15:0] st_folds0;
    wire [15:0] st_folds1;

    orx_ring u_ring (
        .ring_clk       (ring_clk_root),
        .ring_rst_n     (ring_rst_n),
        .ring_in        (ring_in),
        .ring_in_frame  (ring_in_frame),
        .ring_out       (ring_out),
        .ring_out_frame (ring_out_frame),
        .cap_rate       (cap_rate),
        .core_clk       (core_clk_root),
        .core_rst_n     (core_rst_n),
        .cfg_run        (cfg_run),
        .cfg_rate       (cfg_rate),
        .cfg_forget_k   (cfg_forget_k),
        .cfg_sweeps     (cfg_sweeps),
        .cfg_lag_win    (cfg_lag_win),
        .cfg_frac_sel   (cfg_frac_sel),
        .cfg_gain0_i    (cfg_gain0_i),
        .cfg_gain0_q    (cfg_gain0_q),
        .cfg_gain1_i    (cfg_gain1_i),
        .cfg_gain1_q    (cfg_gain1_q),
        .cfg_diag_floor (cfg_diag_floor),
        .cfg_clear      (cfg_clear),
        .cfg_sat_clear0 (cfg_sat_clear0),
        .cfg_sat_clear1 (cfg_sat_clear1),
        .st_idle        (st_idle),
        .st_cap_idle    (st_cap_idle),
        .st_clear_busy  (st_clear_busy),
        .st_sat0        (st_sat0),
        .st_sat1        (st_sat1),
        .st_delay0      (st_delay0),
        .st_delay1      (st_delay1),
        .st_lo0         (st_lo0),
        .st_hi0         (st_hi0),
        .st_lo1         (st_lo1),
        .st_hi1         (st_hi1),
        .st_folds0      (st_folds0),
        .st_folds1      (st_folds1),
        .en_w           (en_w),
        .en_n           (en_n),
        .cap_clk        (cap_clk_root),
        .cap_rst_n      (cap_rst_n),
        .cap_gain_step0 (cap_gain_step0),
        .cap_gain_step1 (cap_gain_step1)
    );

    wire        cw_start;
    wire        cw_band;
    wire        cw_abort;
    wire        al_start;
    wire        al_band;
    wire        al_abort;
    wire        gr_start;
    wire        gr_band;
    wire        gr_abort;
    wire        sv_start;
    wire        sv_band;
    wire        sv_abort;
    wire [1:0]  cap_owner0;
    wire [1:0]  cap_owner1;
    wire [1:0]  sums_owner0;
    wire [1:0]  sums_owner1;
    wire        clr_ce;
    wire        clr_we;
    wire [7:0]  clr_addr;

    orx_sequencer u_sequencer (
        .clk            (core_clk_root),
        .rst_n          (core_rst_n),
        .cfg_run        (cfg_run),
        .cfg_rate       (cfg_rate),
        .cfg_clear      (cfg_clear),
        .cfg_sat_clear0 (cfg_sat_clear0),
        .cfg_sat_clear1 (cfg_sat_clear1),
        .en_w_raw       (en_w),
        .en_n_raw       (en_n),
        .st_idle        (st_idle),
        .st_cap_idle    (st_cap_idle),
        .st_clear_busy  (st_clear_busy),
        .st_sat0        (st_sat0),
        .st_sat1        (st_sat1),
        .st_folds0      (st_folds0),
        .st_folds1      (st_folds1),
        .cw_start       (cw_start),
        .cw_band        (cw_band),
        .cw_abort       (cw_abort),
        .cw_done        (cw_done),
        .cw_busy        (cw_busy),
        .al_start       (al_start),
        .al_band        (al_band),
        .al_abort       (al_abort),
        .al_done        (al_done),
        .al_busy        (al_busy),
        .gr_start       (gr_start),
        .gr_band        (gr_band),
        .gr_abort       (gr_abort),
        .gr_done        (gr_done),
        .gr_busy        (gr_busy),
        .gr_sat         (gr_sat),
        .sv_start       (sv_start),
        .sv_band        (sv_band),
        .sv_abort       (sv_abort),
        .sv_done        (sv_done),
        .sv_busy        (sv_busy),
        .cap_owner0     (cap_owner0),
        .cap_owner1     (cap_owner1),
        .sums_owner0    (sums_owner0),
        .sums_owner1    (sums_owner1),
        .clr_ce         (clr_ce),
        .clr_we         (clr_we),
        .clr_addr       (clr_addr)
    );

    // ------------------------------------------------------------------------
    // Receiver clocks that keep running
    // ------------------------------------------------------------------------
    // Assumption: obs_w_clk and obs_n_clk keep running at all times, and so
    // through every rate switch. It is written as counts of edges, so that
    // no time grid is needed. Every phase of obs_n (at least 2.002 ns) holds an edge of
    // obs_w (phases at most 1.0335 ns), and every ring_clk period holds at
    // least 6 edges of obs_w and 3 of obs_n, which any period above 6.2 ns
    // does. Any number of edges may share a step, the ring clock may stop,
    // and the core clock is free.
    localparam [3:0] RING_WIDE_EDGES   = 4'd6;
    localparam [3:0] RING_NARROW_EDGES = 4'd3;

    wire wide_previous;
    wire narrow_previous;
    wire ring_previous;

    step_previous u_wide_previous   (.signal (obs_w_clk), .previous (wide_previous));
    step_previous u_narrow_previous (.signal (obs_n_clk), .previous (narrow_previous));
    step_previous u_ring_previous   (.signal (ring_clk),  .previous (ring_previous));

    wire wide_edge   = obs_w_clk ^ wide_previous;
    wire narrow_edge = obs_n_clk ^ narrow_previous;
    wire ring_rise   = ring_clk & ~ring_previous;

    wire [3:0] narrow_edges;
    wire [3:0] ring_rises;
    wire [3:0] wide_since_narrow;
    wire [3:0] wide_since_ring;
    wire [3:0] narrow_since_ring;

    // first edges, whose phase or period began before the start
    step_count u_narrow_edges (
        .limit (4'd1),
        .clear (1'b0),
        .count (narrow_edge),
        .value (narrow_edges)
    );

    step_count u_ring_rises (
        .limit (4'd1),
        .clear (1'b0),
        .count (ring_rise),
        .value (ring_rises)
    );

    step_count u_wide_since_narrow (
        .limit (4'd1),
        .clear (narrow_edge),
        .count (wide_edge),
        .value (wide_since_narrow)
    );

    step_count u_wide_since_ring (
        .limit (RING_WIDE_EDGES),
        .clear (ring_rise),
        .count (wide_edge),
        .value (wide_since_ring)
    );

    step_count u_narrow_since_ring (
        .limit (RING_NARROW_EDGES),
        .clear (ring_rise),
        .count (narrow_edge),
        .value (narrow_since_ring)
    );

    // An edge in the step that ends a phase or period counts in it.
    wire [3:0] wide_in_narrow_phase  = wide_since_narrow + {3'd0, wide_edge};
    wire [3:0] wide_in_ring_period   = wide_since_ring + {3'd0, wide_edge};
    wire [3:0] narrow_in_ring_period = narrow_since_ring + {3'd0, narrow_edge};

    always @* begin
        if (narrow_edge && (narrow_edges != 4'd0))
            assume (wide_in_narrow_phase >= 4'd1);
        if (ring_rise && (ring_rises != 4'd0)) begin
            assume (wide_in_ring_period >= RING_WIDE_EDGES);
            assume (narrow_in_ring_period >= RING_NARROW_EDGES);
        end
    end

    // ------------------------------------------------------------------------
    // Enables never set together
    // ------------------------------------------------------------------------
    // Between the fall of one enable and the rise of the other, obs_w has at
    // least three edges (2.0 ns), so that no core edge can find one falling
    // and the other rising within its sampling window.
    localparam [3:0] ENABLE_GAP_EDGES = 4'd3;

    wire       wide_enable_previous;
    wire       narrow_enable_previous;
    wire [3:0] wide_clear_edges;
    wire [3:0] narrow_clear_edges;

    step_previous u_wide_enable_previous   (.signal (en_w), .previous (wide_enable_previous));
    step_previous u_narrow_enable_previous (.signal (en_n), .previous (narrow_enable_previous));

    step_count u_wide_clear_edges (
        .limit (ENABLE_GAP_EDGES),
        .clear (en_w | wide_enable_previous),
        .count (wide_edge),
        .value (wide_clear_edges)
    );

    step_count u_narrow_clear_edges (
        .limit (ENABLE_GAP_EDGES),
        .clear (en_n | narrow_enable_previous),
        .count (wide_edge),
        .value (narrow_clear_edges)
    );

`ifndef REACH
    always @* begin
        assert (!en_n || (!en_w && (wide_clear_edges >= ENABLE_GAP_EDGES)));
        assert (!en_w || (!en_n && (narrow_clear_edges >= ENABLE_GAP_EDGES)));
        assert (!(u_sequencer.enable_sync[0] && u_sequencer.enable_sync[1]));
    end
`else
    // ------------------------------------------------------------------------
    // Reach target
    // ------------------------------------------------------------------------
    // Without a reset, the core sees the wide enable, then the narrow one,
    // then the wide one again, so the assumption admits switches by ring
    // writes both ways. The prover must find this trace.
    wire [3:0] resets;
    reg        core_saw_wide   = 1'b0;
    reg        core_saw_narrow = 1'b0;

    step_count u_resets (
        .limit (4'd1),
        .clear (1'b0),
        .count (~rst_n),
        .value (resets)
    );

    always @(posedge core_clk_root) begin
        if (u_sequencer.enable_sync[0])
            core_saw_wide <= 1'b1;
        if (u_sequencer.enable_sync[1] && core_saw_wide)
            core_saw_narrow <= 1'b1;
    end

    always @* begin
        assert (!(u_sequencer.enable_sync[0] && core_saw_narrow && rst_n && (resets == 4'd0)));
    end
`endif

endmodule
