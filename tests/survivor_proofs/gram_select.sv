// ============================================================================
// gram_select.sv : next_select without reset, against the basis and Gram engine
// ============================================================================

module gram_select #(
    parameter LANES = `ORX_LANES
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire         band,
    input  wire         abort,
    input  wire [3:0]   cfg_forget_k,
    input  wire [8:0]   lo,
    input  wire [8:0]   hi,
    input  wire [63:0]  own_rdata,
    input  wire [63:0]  oth_rdata,
    input  wire [63:0]  err_rdata,
    input  wire [127:0] sm_rdata
);

    localparam SLOTS = LANES + 1;

    wire                  bs_start;
    wire [6:0]            bs_passes;
    wire                  bs_abort;
    wire                  bs_busy;
    wire [4*SLOTS-1:0]    bs_slot_terms;
    wire                  st_valid;
    wire                  st_first;
    wire                  st_last;
    wire [24*SLOTS-1:0]   st_phi;
    wire [23:0]           st_eps;
    wire                  rd_ce;
    wire [7:0]            rd_addr;
    wire                  done;
    wire                  busy;
    wire                  sat;
    wire                  sm_ce;
    wire                  sm_we;
    wire [7:0]            sm_addr;
    wire [127:0]          sm_wdata;

    orx_basis #(
        .LANES (LANES)
    ) u_basis (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .start      (bs_start),
        .band       (band),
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
        .scan_en       (1'b0),
        .start         (start),
        .band          (band),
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

    // ------------------------------------------------------------------------
    // Mutants' slot plans beside the engine's own
    // ------------------------------------------------------------------------
    // kept: no entry reset (the patch); single: the reset of entry 1 alone
    // lost, as in sign-off's draw.
    wire [7:0] fill_entry = {~u_gram.walk_end, u_gram.walk_error, u_gram.column_slot, u_gram.row_slot};
    wire       filling    = rst_n & ~start & ~u_gram.switch_pass & (u_gram.fill_left != 3'd0);
    wire       plan_read  = rst_n & ~start & u_gram.switch_pass;

    reg [7:0] kept   [0:LANES-1];
    reg [7:0] single [0:LANES-1];
    integer   lane;

    always @(posedge clk) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (!rst_n && (lane != 1)) begin
                single[lane] <= 8'd0;
            end else if (filling) begin
                kept[lane]   <= (lane == LANES - 1) ? fill_entry : kept[lane+1];
                single[lane] <= (lane == LANES - 1) ? fill_entry : single[lane+1];
            end
        end
    end

    // The sequencer launches a Gram run only while the engine shows idle,
    // which launch_rule proves on the sequencer and the engine joined as in
    // the top. The engine reads its plan only at a pass switch, into
    // lane_select.
    always @* begin
        assume (!start || !busy);
        if (plan_read) begin
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                assert (kept[lane] == u_gram.next_select[lane]);
                assert (single[lane] == u_gram.next_select[lane]);
            end
        end
    end

endmodule
