// ============================================================================
// sequencer_rate.sv : mutant's rate interlock beside the sequencer's own
// ============================================================================

module sequencer_rate (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cfg_run,
    input  wire        cfg_rate,
    input  wire        cfg_clear,
    input  wire        cfg_sat_clear0,
    input  wire        cfg_sat_clear1,
    input  wire        en_w_raw,
    input  wire        en_n_raw,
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

    wire        st_idle;
    wire        st_cap_idle;
    wire        st_clear_busy;
    wire        st_sat0;
    wire        st_sat1;
    wire [15:0] st_folds0;
    wire [15:0] st_folds1;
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
        .clk            (clk),
        .rst_n          (rst_n),
        .cfg_run        (cfg_run),
        .cfg_rate       (cfg_rate),
        .cfg_clear      (cfg_clear),
        .cfg_sat_clear0 (cfg_sat_clear0),
        .cfg_sat_clear1 (cfg_sat_clear1),
        .en_w_raw       (en_w_raw),
        .en_n_raw       (en_n_raw),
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
    // Mutant's capture launch beside the sequencer's own
    // ------------------------------------------------------------------------
    // rate_ready is read only by cw_launch, so an equal launch leaves every
    // register and output of the mutant equal to the sequencer's.
    wire mutant_rate_ready = u_sequencer.rate_seen ? u_sequencer.en_n
                                                   : (u_sequencer.en_w & ~u_sequencer.en_n);

    wire mutant_launch = u_sequencer.launch_ok & cfg_run & mutant_rate_ready
                         & u_sequencer.cw_ready & (|u_sequencer.is_free);

    // Assumption, proved by rate_enables with both receiver clocks running:
    // the core's synchronised copies of EN_W and EN_N are never set together.
    always @* begin
        assume (!(u_sequencer.enable_sync[0] && u_sequencer.enable_sync[1]));
        assert (mutant_rate_ready == u_sequencer.rate_ready);
        assert (mutant_launch == u_sequencer.cw_launch);
    end

endmodule
