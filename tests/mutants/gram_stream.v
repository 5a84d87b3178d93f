// ============================================================================
// gram_stream.v : basis generator and Gram engine, as the top joins them
// ============================================================================

module gram_stream #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         start,
    input  wire         abort,
    input  wire [3:0]   cfg_forget_k,
    input  wire [8:0]   lo,
    input  wire [8:0]   hi,
    output wire         rd_ce,
    output wire [7:0]   rd_addr,
    input  wire [63:0]  own_rdata,
    input  wire [63:0]  oth_rdata,
    input  wire [63:0]  err_rdata,
    output wire         done,
    output wire         busy,
    output wire         sat,
    output wire         sm_ce,
    output wire         sm_we,
    output wire [7:0]   sm_addr,
    output wire [127:0] sm_wdata,
    input  wire [127:0] sm_rdata
);

    wire                  bs_start;
    wire [6:0]            bs_passes;
    wire                  bs_abort;
    wire                  bs_busy;
    wire [4*LANES+3:0]    bs_slot_terms;
    wire                  st_valid;
    wire                  st_first;
    wire                  st_last;
    wire [24*LANES+23:0]  st_phi;
    wire [23:0]           st_eps;

    orx_basis #(
        .LANES (LANES)
    ) u_basis (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .start      (bs_start),
        .band       (1'b0),
        .passes     (bs_passes),
        .abort      (bs_abort),
        .busy       (bs_busy),
        .lo         (lo),
        .hi         (hi),
        .rd_ce      (rd_ce),
        .rd_addr    (rd_addr),
        .own_rdata  (own_rdata),
        .oth_rdata  (oth_rdata),
        .err_rdata  (err_rdata),
        .slot_terms (bs_slot_terms),
        .st_valid   (st_valid),
        .st_first   (st_first),
        .st_last    (st_last),
        .st_phi     (st_phi),
        .st_eps     (st_eps)
    );

    orx_gram #(
        .LANES (LANES)
    ) u_gram (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .start         (start),
        .band          (1'b0),
        .abort         (abort),
        .done          (done),
        .busy          (busy),
        .sat           (sat),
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

endmodule
