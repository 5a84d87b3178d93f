// ============================================================================
// lychee_orx.v : DPD observation analyzer, top level
// ============================================================================

// Lane count of the layout, set by the design description's defines
`ifndef ORX_LANES
`define ORX_LANES 2
`endif

module lychee_orx #(
    parameter LANES = `ORX_LANES        // Gram MAC lanes, 2 to 6
) (
    // clocks, reset, test
    input  wire         core_clk,
    input  wire         obs_w_clk,
    input  wire         obs_n_clk,
    input  wire         ring_clk,
    input  wire         scan_clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [11:0]  scan_in,
    output wire [11:0]  scan_out,

    // receiver port, west edge
    input  wire [95:0]  rx_data,
    input  wire         rx_valid,
    input  wire         rx_band,
    output wire         rx_cap_req,
    output wire         rx_band_sel,
    output wire [5:0]   rx_gain_step,

    // coefficient port, east edge
    input  wire         coef_ready,
    output wire         coef_valid,
    output wire [31:0]  coef_data,
    output wire [3:0]   coef_index,
    output wire         coef_band,

    // register ring, north edge
    input  wire [7:0]   ring_in,
    input  wire         ring_in_frame,
    output wire [7:0]   ring_out,
    output wire         ring_out_frame
);

    // ------------------------------------------------------------------------
    // Owner codes
    // ------------------------------------------------------------------------
    localparam [1:0] CAP_NONE    = 2'd0;
    localparam [1:0] CAP_WRITER  = 2'd1;
    localparam [1:0] CAP_ALIGNER = 2'd2;
    localparam [1:0] CAP_BASIS   = 2'd3;

    localparam [1:0] SUMS_NONE   = 2'd0;
    localparam [1:0] SUMS_CLEAR  = 2'd1;
    localparam [1:0] SUMS_GRAM   = 2'd2;
    localparam [1:0] SUMS_SOLVER = 2'd3;

    // Scan chains are stitched after placement.
    assign scan_out = 12'd0;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    wire core_clk_root;
    wire cap_clk_root;
    wire ring_clk_root;
    wire core_rst_n;
    wire cap_rst_n;
    wire ring_rst_n;
    wire rate_en_w;
    wire rate_en_n;
    wire ring_cap_rate;

    orx_clkrst u_clkrst (
        .core_clk      (core_clk),
        .obs_w_clk     (obs_w_clk),
        .obs_n_clk     (obs_n_clk),
        .ring_clk      (ring_clk),
        .scan_clk      (scan_clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .cap_rate      (ring_cap_rate),
        .core_clk_root (core_clk_root),
        .cap_clk_root  (cap_clk_root),
        .ring_clk_root (ring_clk_root),
        .core_rst_n    (core_rst_n),
        .cap_rst_n     (cap_rst_n),
        .ring_rst_n    (ring_rst_n),
        .en_w          (rate_en_w),
        .en_n          (rate_en_n)
    );

    // ------------------------------------------------------------------------
    // Register ring and configuration
    // ------------------------------------------------------------------------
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
    wire [5:0]  al_delay0;
    wire [5:0]  al_delay1;
    wire [8:0]  al_lo0;
    wire [8:0]  al_hi0;
    wire [8:0]  al_lo1;
    wire [8:0]  al_hi1;

    orx_ring u_ring (
        .ring_clk       (ring_clk_root),
        .ring_rst_n     (ring_rst_n),
        .ring_in        (ring_in),
        .ring_in_frame  (ring_in_frame),
        .ring_out       (ring_out),
        .ring_out_frame (ring_out_frame),
        .cap_rate       (ring_cap_rate),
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
        .st_delay0      (al_delay0),
        .st_delay1      (al_delay1),
        .st_lo0         (al_lo0),
        .st_hi0         (al_hi0),
        .st_lo1         (al_lo1),
        .st_hi1         (al_hi1),
        .st_folds0      (st_folds0),
        .st_folds1      (st_folds1),
        .en_w           (rate_en_w),
        .en_n           (rate_en_n),
        .cap_clk        (cap_clk_root),
        .cap_rst_n      (cap_rst_n),
        .cap_gain_step0 (cap_gain_step0),
        .cap_gain_step1 (cap_gain_step1)
    );

    // ------------------------------------------------------------------------
    // Capture domain and FIFO
    // ------------------------------------------------------------------------
    wire        cmd_toggle;
    wire        cmd_start;
    wire        cmd_band;
    wire        cmd_ack_toggle;
    wire        fifo_push;
    wire [97:0] fifo_wdata;
    wire        fifo_full;
    wire        fifo_pop;
    wire [97:0] fifo_rdata;
    wire        fifo_empty;

    orx_rx_front u_rx_front (
        .clk            (cap_clk_root),
        .rst_n          (cap_rst_n),
        .rx_data        (rx_data),
        .rx_valid       (rx_valid),
        .rx_band        (rx_band),
        .rx_cap_req     (rx_cap_req),
        .rx_band_sel    (rx_band_sel),
        .rx_gain_step   (rx_gain_step),
        .gain_step0     (cap_gain_step0),
        .gain_step1     (cap_gain_step1),
        .cmd_toggle     (cmd_toggle),
        .cmd_start      (cmd_start),
        .cmd_band       (cmd_band),
        .cmd_ack_toggle (cmd_ack_toggle),
        .fifo_push      (fifo_push),
        .fifo_wdata     (fifo_wdata),
        .fifo_full      (fifo_full)
    );

    orx_cdc_fifo #(
        .WIDTH      (98),
        .DEPTH_LOG2 (3)
    ) u_cdc_fifo (
        .wclk   (cap_clk_root),
        .wrst_n (cap_rst_n),
        .push   (fifo_push),
        .wdata  (fifo_wdata),
        .full   (fifo_full),
        .rclk   (core_clk_root),
        .rrst_n (core_rst_n),
        .pop    (fifo_pop),
        .rdata  (fifo_rdata),
        .empty  (fifo_empty)
    );

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    wire       cw_start, cw_band, cw_abort, cw_done, cw_busy;
    wire       al_start, al_band, al_abort, al_done, al_busy;
    wire       gr_start, gr_band, gr_abort, gr_done, gr_busy, gr_sat;
    wire       sv_start, sv_band, sv_abort, sv_done, sv_busy;
    wire [1:0] cap_owner0;
    wire [1:0] cap_owner1;
    wire [1:0] sums_owner0;
    wire [1:0] sums_owner1;
    wire       clr_ce;
    wire       clr_we;
    wire [7:0] clr_addr;

    orx_sequencer u_sequencer (
        .clk            (core_clk_root),
        .rst_n          (core_rst_n),
        .cfg_run        (cfg_run),
        .cfg_rate       (cfg_rate),
        .cfg_clear      (cfg_clear),
        .cfg_sat_clear0 (cfg_sat_clear0),
        .cfg_sat_clear1 (cfg_sat_clear1),
        .en_w_raw       (rate_en_w),
        .en_n_raw       (rate_en_n),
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
    // Capture writer
    // ------------------------------------------------------------------------
    wire        wr_ce;
    wire [7:0]  wr_addr;
    wire [63:0] wr_data_ref0;
    wire [63:0] wr_data_ref1;
    wire [63:0] wr_data_obs;

    orx_cap_writer u_cap_writer (
        .clk            (core_clk_root),
        .rst_n          (core_rst_n),
        .start          (cw_start),
        .band           (cw_band),
        .abort          (cw_abort),
        .done           (cw_done),
        .busy           (cw_busy),
        .cmd_toggle     (cmd_toggle),
        .cmd_start      (cmd_start),
        .cmd_band       (cmd_band),
        .cmd_ack_toggle (cmd_ack_toggle),
        .fifo_empty     (fifo_empty),
        .fifo_rdata     (fifo_rdata),
        .fifo_pop       (fifo_pop),
        .wr_ce          (wr_ce),
        .wr_addr        (wr_addr),
        .wr_data_ref0   (wr_data_ref0),
        .wr_data_ref1   (wr_data_ref1),
        .wr_data_obs    (wr_data_obs)
    );

    // ------------------------------------------------------------------------
    // Aligner
    // ------------------------------------------------------------------------
    wire        al_ref_ce;
    wire [7:0]  al_ref_addr;
    wire [63:0] al_ref_rdata;
    wire        al_obs_ce;
    wire        al_obs_we;
    wire [7:0]  al_obs_addr;
    wire [63:0] al_obs_wdata;
    wire [63:0] al_obs_rdata;

    orx_aligner u_aligner (
        .clk          (core_clk_root),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .start        (al_start),
        .band         (al_band),
        .abort        (al_abort),
        .done         (al_done),
        .busy         (al_busy),
        .cfg_lag_win  (cfg_lag_win),
        .cfg_frac_sel (cfg_frac_sel),
        .cfg_gain0_i  (cfg_gain0_i),
        .cfg_gain0_q  (cfg_gain0_q),
        .cfg_gain1_i  (cfg_gain1_i),
        .cfg_gain1_q  (cfg_gain1_q),
        .ref_ce       (al_ref_ce),
        .ref_addr     (al_ref_addr),
        .ref_rdata    (al_ref_rdata),
        .obs_ce       (al_obs_ce),
        .obs_we       (al_obs_we),
        .obs_addr     (al_obs_addr),
        .obs_wdata    (al_obs_wdata),
        .obs_rdata    (al_obs_rdata),
        .delay0       (al_delay0),
        .delay1       (al_delay1),
        .lo0          (al_lo0),
        .hi0          (al_hi0),
        .lo1          (al_lo1),
        .hi1          (al_hi1)
    );

    // ------------------------------------------------------------------------
    // Basis generator and Gram engine
    // ------------------------------------------------------------------------
    wire         bs_start;
    wire [6:0]   bs_passes;
    wire         bs_abort;
    wire         bs_busy;
    wire         bs_rd_ce;
    wire [7:0]   bs_rd_addr;
    wire [63:0]  bs_own_rdata;
    wire [63:0]  bs_oth_rdata;
    wire [63:0]  bs_err_rdata;
    wire         bs_valid;
    wire         bs_first;
    wire         bs_last;
    wire [4*LANES+3:0]  bs_slot_terms;      // LANES + 1 slots of the pass
    wire [24*LANES+23:0] bs_phi;
    wire [23:0]  bs_eps;
    wire [8:0]   bs_lo;
    wire [8:0]   bs_hi;

    assign bs_lo = gr_band ? al_lo1 : al_lo0;
    assign bs_hi = gr_band ? al_hi1 : al_hi0;

    orx_basis #(
        .LANES (LANES)
    ) u_basis (
        .clk       (core_clk_root),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .start     (bs_start),
        .band      (gr_band),
        .passes    (bs_passes),
        .abort     (bs_abort),
        .busy      (bs_busy),
        .lo        (bs_lo),
        .hi        (bs_hi),
        .rd_ce     (bs_rd_ce),
        .rd_addr   (bs_rd_addr),
        .own_rdata (bs_own_rdata),
        .oth_rdata (bs_oth_rdata),
        .err_rdata (bs_err_rdata),
        .slot_terms (bs_slot_terms),
        .st_valid  (bs_valid),
        .st_first  (bs_first),
        .st_last   (bs_last),
        .st_phi    (bs_phi),
        .st_eps    (bs_eps)
    );

    wire         gr_sm_ce;
    wire         gr_sm_we;
    wire [7:0]   gr_sm_addr;
    wire [127:0] gr_sm_wdata;
    wire [127:0] gr_sm_rdata;

    orx_gram #(
        .LANES (LANES)
    ) u_gram (
        .clk          (core_clk_root),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .start        (gr_start),
        .band         (gr_band),
        .abort        (gr_abort),
        .done         (gr_done),
        .busy         (gr_busy),
        .sat          (gr_sat),
        .cfg_forget_k (cfg_forget_k),
        .bs_start     (bs_start),
        .bs_passes    (bs_passes),
        .bs_abort     (bs_abort),
        .bs_busy      (bs_busy),
        .bs_slot_terms (bs_slot_terms),
        .st_valid     (bs_valid),
        .st_first     (bs_first),
        .st_last      (bs_last),
        .st_phi       (bs_phi),
        .st_eps       (bs_eps),
        .sm_ce        (gr_sm_ce),
        .sm_we        (gr_sm_we),
        .sm_addr      (gr_sm_addr),
        .sm_wdata     (gr_sm_wdata),
        .sm_rdata     (gr_sm_rdata)
    );

    // ------------------------------------------------------------------------
    // Solver and coefficient port
    // ------------------------------------------------------------------------
    wire         sv_sm_ce;
    wire         sv_sm_we;
    wire [7:0]   sv_sm_addr;
    wire [127:0] sv_sm_wdata;
    wire [127:0] sv_sm_rdata;

    orx_solver u_solver (
        .clk            (core_clk_root),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .start          (sv_start),
        .band           (sv_band),
        .abort          (sv_abort),
        .done           (sv_done),
        .busy           (sv_busy),
        .cfg_sweeps     (cfg_sweeps),
        .cfg_diag_floor (cfg_diag_floor),
        .sm_ce          (sv_sm_ce),
        .sm_we          (sv_sm_we),
        .sm_addr        (sv_sm_addr),
        .sm_wdata       (sv_sm_wdata),
        .sm_rdata       (sv_sm_rdata),
        .coef_ready     (coef_ready),
        .coef_valid     (coef_valid),
        .coef_data      (coef_data),
        .coef_index     (coef_index),
        .coef_band      (coef_band)
    );

    // ------------------------------------------------------------------------
    // Capture sets: request select and macros
    // ------------------------------------------------------------------------
    // Stream 0 is ref0, 1 is ref1, 2 is obs. Set s belongs to band s.
    reg  [5:0]   cap_ce;
    reg  [5:0]   cap_we;
    reg  [47:0]  cap_addr;
    reg  [383:0] cap_wdata;
    wire [383:0] cap_rdata;

    // Each select block keeps its own loop and owner variables, so that no
    // variable is written by two processes.
    integer   cap_set;
    integer   k;
    reg [1:0] cap_owner;

    always @(*) begin
        cap_ce    = 6'd0;
        cap_we    = 6'd0;
        cap_addr  = 48'd0;
        cap_wdata = 384'd0;
        for (cap_set = 0; cap_set < 2; cap_set = cap_set + 1) begin
            cap_owner = (cap_set == 0) ? cap_owner0 : cap_owner1;
            for (k = 0; k < 3; k = k + 1) begin
                case (cap_owner)
                    CAP_WRITER: begin
                        cap_ce[3*cap_set+k]              = wr_ce;
                        cap_we[3*cap_set+k]              = wr_ce;
                        cap_addr[8*(3*cap_set+k) +: 8]   = wr_addr;
                        cap_wdata[64*(3*cap_set+k) +: 64] = (k == 0) ? wr_data_ref0 :
                                                      (k == 1) ? wr_data_ref1 :
                                                                 wr_data_obs;
                    end
                    CAP_ALIGNER: begin
                        if (k == 2) begin
                            cap_ce[3*cap_set+k]               = al_obs_ce;
                            cap_we[3*cap_set+k]               = al_obs_we;
                            cap_addr[8*(3*cap_set+k) +: 8]    = al_obs_addr;
                            cap_wdata[64*(3*cap_set+k) +: 64] = al_obs_wdata;
                        end else if (k == cap_set) begin
                            cap_ce[3*cap_set+k]            = al_ref_ce;
                            cap_addr[8*(3*cap_set+k) +: 8] = al_ref_addr;
                        end
                    end
                    CAP_BASIS: begin
                        cap_ce[3*cap_set+k]            = bs_rd_ce;
                        cap_addr[8*(3*cap_set+k) +: 8] = bs_rd_addr;
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    orx_sram_256x64 u_cap0_ref0 (
        .clk   (core_clk_root),
        .scan_en (scan_en),
        .ce    (cap_ce[0]),
        .we    (cap_we[0]),
        .addr  (cap_addr[7:0]),
        .wdata (cap_wdata[63:0]),
        .rdata (cap_rdata[63:0])
    );

    orx_sram_256x64 u_cap0_ref1 (
        .clk   (core_clk_root),
        .scan_en (scan_en),
        .ce    (cap_ce[1]),
        .we    (cap_we[1]),
        .addr  (cap_addr[15:8]),
        .wdata (cap_wdata[127:64]),
        .rdata (cap_rdata[127:64])
    );

    orx_sram_256x64 u_cap0_obs (
        .clk   (core_clk_root),
        .scan_en (scan_en),
        .ce    (cap_ce[2]),
        .we    (cap_we[2]),
        .addr  (cap_addr[23:16]),
        .wdata (cap_wdata[191:128]),
        .rdata (cap_rdata[191:128])
    );

    orx_sram_256x64 u_cap1_ref0 (
        .clk   (core_clk_root),
        .scan_en (scan_en),
        .ce    (cap_ce[3]),
        .we    (cap_we[3]),
        .addr  (cap_addr[31:24]),
        .wdata (cap_wdata[255:192]),
        .rdata (cap_rdata[255:192])
    );

    orx_sram_256x64 u_cap1_ref1 (
        .clk   (core_clk_root),
        .scan_en (scan_en),
        .ce    (cap_ce[4]),
        .we    (cap_we[4]),
        .addr  (cap_addr[39:32]),
        .wdata (cap_wdata[319:256]),
        .rdata (cap_rdata[319:256])
    );

    orx_sram_256x64 u_cap1_obs (
        .clk   (core_clk_root),
        .scan_en (scan_en),
        .ce    (cap_ce[5]),
        .we    (cap_we[5]),
        .addr  (cap_addr[47:40]),
        .wdata (cap_wdata[383:320]),
        .rdata (cap_rdata[383:320])
    );

    // read data to the units of each set
    assign al_ref_rdata = al_band ? cap_rdata[64*4 +: 64] : cap_rdata[64*0 +: 64];
    assign al_obs_rdata = al_band ? cap_rdata[64*5 +: 64] : cap_rdata[64*2 +: 64];
    assign bs_own_rdata = gr_band ? cap_rdata[64*4 +: 64] : cap_rdata[64*0 +: 64];
    assign bs_oth_rdata = gr_band ? cap_rdata[64*3 +: 64] : cap_rdata[64*1 +: 64];
    assign bs_err_rdata = gr_band ? cap_rdata[64*5 +: 64] : cap_rdata[64*2 +: 64];

    // ------------------------------------------------------------------------
    // Sums macros: request select and macros
    // ------------------------------------------------------------------------
    reg  [1:0]   sums_ce;
    reg  [1:0]   sums_we;
    reg  [15:0]  sums_addr;
    reg  [255:0] sums_wdata;
    wire [255:0] sums_rdata;

    integer   sums_band;
    reg [1:0] sums_owner;

    always @(*) begin
        sums_ce    = 2'd0;
        sums_we    = 2'd0;
        sums_addr  = 16'd0;
        sums_wdata = 256'd0;
        for (sums_band = 0; sums_band < 2; sums_band = sums_band + 1) begin
            sums_owner = (sums_band == 0) ? sums_owner0 : sums_owner1;
            case (sums_owner)
                SUMS_CLEAR: begin
                    sums_ce[sums_band]          = clr_ce;
                    sums_we[sums_band]          = clr_we;
                    sums_addr[8*sums_band +: 8] = clr_addr;
                end
                SUMS_GRAM: begin
                    sums_ce[sums_band]              = gr_sm_ce;
                    sums_we[sums_band]              = gr_sm_we;
                    sums_addr[8*sums_band +: 8]     = gr_sm_addr;
                    sums_wdata[128*sums_band +: 128] = gr_sm_wdata;
                end
                SUMS_SOLVER: begin
                    sums_ce[sums_band]              = sv_sm_ce;
                    sums_we[sums_band]              = sv_sm_we;
                    sums_addr[8*sums_band +: 8]     = sv_sm_addr;
                    sums_wdata[128*sums_band +: 128] = sv_sm_wdata;
                end
                default: begin
                end
            endcase
        end
    end

    orx_sram_256x128 u_sums0 (
        .clk   (core_clk_root),
        .scan_en (scan_en),
        .ce    (sums_ce[0]),
        .we    (sums_we[0]),
        .addr  (sums_addr[7:0]),
        .wdata (sums_wdata[127:0]),
        .rdata (sums_rdata[127:0])
    );

    orx_sram_256x128 u_sums1 (
        .clk   (core_clk_root),
        .scan_en (scan_en),
        .ce    (sums_ce[1]),
        .we    (sums_we[1]),
        .addr  (sums_addr[15:8]),
        .wdata (sums_wdata[255:128]),
        .rdata (sums_rdata[255:128])
    );

    assign gr_sm_rdata = gr_band ? sums_rdata[255:128] : sums_rdata[127:0];
    assign sv_sm_rdata = sv_band ? sums_rdata[255:128] : sums_rdata[127:0];

endmodule
