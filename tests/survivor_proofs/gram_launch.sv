// ============================================================================
// gram_launch.sv : sequencer's Gram launch against the engine's busy
// ============================================================================

module gram_launch #(
    parameter LANES = `ORX_LANES
) (
    input  wire                 clk,
    input  wire                 rst_n,

    // sequencer
    input  wire                 cfg_run,
    input  wire                 cfg_rate,
    input  wire                 cfg_clear,
    input  wire                 cfg_sat_clear0,
    input  wire                 cfg_sat_clear1,
    input  wire                 en_w_raw,
    input  wire                 en_n_raw,
    input  wire                 cw_done,
    input  wire                 cw_busy,
    input  wire                 al_done,
    input  wire                 al_busy,
    input  wire                 sv_done,
    input  wire                 sv_busy,

    // Gram engine
    input  wire [3:0]           cfg_forget_k,
    input  wire                 bs_busy,
    input  wire                 st_valid,
    input  wire                 st_first,
    input  wire                 st_last,
    input  wire [24*LANES+23:0] st_phi,
    input  wire [23:0]          st_eps,
    input  wire [127:0]         sm_rdata
);

    wire         gr_start;
    wire         gr_band;
    wire         gr_abort;
    wire         gr_done;
    wire         gr_busy;
    wire         gr_sat;

    wire         st_idle;
    wire         st_cap_idle;
    wire         st_clear_busy;
    wire         st_sat0;
    wire         st_sat1;
    wire [15:0]  st_folds0;
    wire [15:0]  st_folds1;
    wire         cw_start;
    wire         cw_band;
    wire         cw_abort;
    wire         al_start;
    wire         al_band;
    wire         al_abort;
    wire         sv_start;
    wire         sv_band;
    wire         sv_abort;
    wire [1:0]   cap_owner0;
    wire [1:0]   cap_owner1;
    wire [1:0]   sums_owner0;
    wire [1:0]   sums_owner1;
    wire         clr_ce;
    wire         clr_we;
    wire [7:0]   clr_addr;

    wire         bs_start;
    wire [6:0]   bs_passes;
    wire         bs_abort;
    wire [4*LANES+3:0] bs_slot_terms;
    wire         sm_ce;
    wire         sm_we;
    wire [7:0]   sm_addr;
    wire [127:0] sm_wdata;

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

    orx_gram #(
        .LANES (LANES)
    ) u_gram (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .start         (gr_start),
        .band          (gr_band),
        .abort         (gr_abort),
        .done          (gr_done),
        .busy          (gr_busy),
        .sat           (gr_sat),
        .cfg_forget_k  (cfg_forget_k),
        .bs_start      (bs_start),
        .bs_passes     (bs_passes),
        .bs_abort      (bs_abort),
        .bs_busy       (bs_busy),
        .bs_slot_terms (bs_slot_terms),
        .st_valid      (st_valid),
        .st_first      (st_first),
        .st_last       (st_last),
        .st_phi        (st_phi),
        .st_eps        (st_eps),
        .sm_ce         (sm_ce),
        .sm_we         (sm_we),
        .sm_addr       (sm_addr),
        .sm_wdata      (sm_wdata),
        .sm_rdata      (sm_rdata)
    );

`ifndef REACH
    // ------------------------------------------------------------------------
    // Launch rule
    // ------------------------------------------------------------------------
    // The slot plan proof (gram_select) assumes exactly this of the nets
    // that the top joins.
    always @* begin
        assert (!gr_start || !gr_busy);
    end
`else
    // ------------------------------------------------------------------------
    // Reach target
    // ------------------------------------------------------------------------
    // The sequencer launches a Gram run and the engine takes it, so the rule
    // is not met by a sequencer that never launches. The prover must find
    // this trace.
    reg launched = 1'b0;

    always @(posedge clk) begin
        if (gr_start)
            launched <= 1'b1;
    end

    always @* begin
        assert (!(launched && gr_busy && !gr_start));
    end
`endif

endmodule
