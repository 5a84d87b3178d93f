// ============================================================================
// solver_row_sum.sv : mutant's row sum beside the solver's own
// ============================================================================

module solver_row_sum (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire         band,
    input  wire         abort,
    input  wire [3:0]   cfg_sweeps,
    input  wire [15:0]  cfg_diag_floor,
    input  wire [127:0] sm_rdata,
    input  wire         coef_ready
);

    wire         done;
    wire         busy;
    wire         sm_ce;
    wire         sm_we;
    wire [7:0]   sm_addr;
    wire [127:0] sm_wdata;
    wire         coef_valid;
    wire [31:0]  coef_data;
    wire [3:0]   coef_index;
    wire         coef_band;

    orx_solver u_solver (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .start          (start),
        .band           (band),
        .abort          (abort),
        .done           (done),
        .busy           (busy),
        .cfg_sweeps     (cfg_sweeps),
        .cfg_diag_floor (cfg_diag_floor),
        .sm_ce          (sm_ce),
        .sm_we          (sm_we),
        .sm_addr        (sm_addr),
        .sm_wdata       (sm_wdata),
        .sm_rdata       (sm_rdata),
        .coef_ready     (coef_ready),
        .coef_valid     (coef_valid),
        .coef_data      (coef_data),
        .coef_index     (coef_index),
        .coef_band      (coef_band)
    );

    // ------------------------------------------------------------------------
    // Mutant's row sum beside the solver's own
    // ------------------------------------------------------------------------
    wire open = u_solver.clock_enable;

    reg signed [52:0] mutant_row_sum_im;

    always @(posedge clk) begin
        if (open) begin
            mutant_row_sum_im <= (u_solver.sum_tag[2] ? 53'sd0 : mutant_row_sum_im) + u_solver.sum_im;
        end
    end

    // Both sums agree after a row's first product and stay so while every
    // gated edge carries a matrix product. A hold register agrees when it
    // took the sum while the sums agreed.
    reg row_matched    = 1'b1;
    reg acc_matched    = 1'b1;
    reg update_matched = 1'b1;

    always @(posedge clk) begin
        if (open) begin
            row_matched <= u_solver.sum_tag[0] & (u_solver.sum_tag[2] | row_matched);
            if (u_solver.row_done && !u_solver.row_update) begin
                acc_matched <= row_matched;
            end
            if (u_solver.row_done && u_solver.row_update) begin
                update_matched <= row_matched;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Claims
    // ------------------------------------------------------------------------
    // The row sum reaches the rest of the solver only through acc_q_hold
    // and update_q_hold, which take it when row_done is set.
    wire acc_read    = open & ~(u_solver.row_done & ~u_solver.row_update) & ~u_solver.pass[0] & u_solver.pass[1];
    wire update_read = open & u_solver.update_stage[0];

    always @* begin
`ifdef SUMS
        if (row_matched) begin
            assert (mutant_row_sum_im == u_solver.row_sum_im);
        end
`else
        if (acc_read) begin
            assert (acc_matched);
        end
        if (update_read) begin
            assert (update_matched);
        end
`endif
    end

endmodule
