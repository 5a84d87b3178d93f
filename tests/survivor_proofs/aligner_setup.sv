// ============================================================================
// aligner_setup.sv : request registers kept through the set-up cycle
// ============================================================================

module aligner_setup (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire        band,
    input  wire        abort,
    input  wire [3:0]  cfg_lag_win,
    input  wire [2:0]  cfg_frac_sel,
    input  wire [15:0] cfg_gain0_i,
    input  wire [15:0] cfg_gain0_q,
    input  wire [15:0] cfg_gain1_i,
    input  wire [15:0] cfg_gain1_q,
    input  wire [63:0] ref_rdata,
    input  wire [63:0] obs_rdata
);

    wire        done;
    wire        busy;
    wire        ref_ce;
    wire [7:0]  ref_addr;
    wire        obs_ce;
    wire        obs_we;
    wire [7:0]  obs_addr;
    wire [63:0] obs_wdata;
    wire [5:0]  delay0;
    wire [5:0]  delay1;
    wire [8:0]  lo0;
    wire [8:0]  hi0;
    wire [8:0]  lo1;
    wire [8:0]  hi1;

    orx_aligner u_aligner (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .start        (start),
        .band         (band),
        .abort        (abort),
        .done         (done),
        .busy         (busy),
        .cfg_lag_win  (cfg_lag_win),
        .cfg_frac_sel (cfg_frac_sel),
        .cfg_gain0_i  (cfg_gain0_i),
        .cfg_gain0_q  (cfg_gain0_q),
        .cfg_gain1_i  (cfg_gain1_i),
        .cfg_gain1_q  (cfg_gain1_q),
        .ref_ce       (ref_ce),
        .ref_addr     (ref_addr),
        .ref_rdata    (ref_rdata),
        .obs_ce       (obs_ce),
        .obs_we       (obs_we),
        .obs_addr     (obs_addr),
        .obs_wdata    (obs_wdata),
        .obs_rdata    (obs_rdata),
        .delay0       (delay0),
        .delay1       (delay1),
        .lo0          (lo0),
        .hi0          (hi0),
        .lo1          (lo1),
        .hi1          (hi1)
    );

    // ------------------------------------------------------------------------
    // Set-up cycle of the mutant
    // ------------------------------------------------------------------------
    // Without the clear, the set-up cycle takes the correlation branch of
    // the request registers, since filter_mode is still clear. The mutant
    // equals the design when that branch loads what the clear leaves.
    wire       open     = u_aligner.busy;
    wire [7:0] ref_next = 8'd8 + {1'b0, u_aligner.slot_count[7:1]};
    wire [7:0] obs_next = {3'd0, u_aligner.obs_base} + {1'b0, u_aligner.slot_count[7:1]};

    always @* begin
        if (open && u_aligner.setup_phase) begin
            assert (!u_aligner.filter_mode);
            assert (!u_aligner.correlate_ref_read);
            assert (!u_aligner.correlate_obs_read);
            assert (!u_aligner.last_write);
            assert (u_aligner.ref_request_addr == ref_next);
            assert (u_aligner.obs_request_addr == obs_next);
        end
    end

`ifndef CLAIMS_ONLY
    // ------------------------------------------------------------------------
    // Invariant of the induction
    // ------------------------------------------------------------------------
    // The last sample of a lag slot carries a mark down the pipeline to its
    // metric: 11 stages, 48 squaring steps, then metric_valid. While a slot
    // runs, the mark of the slot before sits at the stage that slot_count
    // gives, so no metric of the last lag can meet an active generator.
    wire [2:0]        phase     = u_aligner.phase;
    wire              correlate = (phase == 3'd2);
    wire              active    = u_aligner.generate_active;
    wire [7:0]        count     = u_aligner.slot_count;
    wire signed [5:0] lag       = u_aligner.lag;
    wire signed [5:0] window    = {2'b00, u_aligner.window_latched};
    wire signed [5:0] compared  = u_aligner.compare_lag;
    wire              first_lag = (lag == -window);

    wire [10:0] mark;

    assign mark[0]  = u_aligner.tag_delay0[4] & u_aligner.tag_delay0[2];
    assign mark[1]  = u_aligner.tag_delay1[4] & u_aligner.tag_delay1[2];
    assign mark[2]  = u_aligner.tag_delay2[4] & u_aligner.tag_delay2[2];
    assign mark[3]  = u_aligner.tag_delay3[4] & u_aligner.tag_delay3[2];
    assign mark[4]  = u_aligner.tag_delay4[4] & u_aligner.tag_delay4[2];
    assign mark[5]  = u_aligner.tag_select[4] & u_aligner.tag_select[2];
    assign mark[6]  = u_aligner.operand_tag[2] & u_aligner.operand_tag[0];
    assign mark[7]  = u_aligner.product_tag_0[2] & u_aligner.product_tag_0[0];
    assign mark[8]  = u_aligner.product_tag_1[2] & u_aligner.product_tag_1[0];
    assign mark[9]  = u_aligner.sum_tag[2] & u_aligner.sum_tag[0];
    assign mark[10] = u_aligner.corr_valid;

    wire squaring = u_aligner.square_active;
    wire metric   = u_aligner.metric_valid;
    wire [5:0] step = u_aligner.square_step;

    // after the last slot at most one mark is on its way
    wire [12:0] late = {metric, squaring, mark[10:2]};
    wire        late_one_or_none = ((late & (late - 13'd1)) == 13'd0);

    integer stage;

    always @* begin
        assert (phase <= 3'd5);
        assert ((phase == 3'd0) || u_aligner.busy);
        if (correlate || u_aligner.setup_phase) begin
            assert (!u_aligner.filter_mode);
            assert (!u_aligner.last_write);
        end
        if (u_aligner.setup_phase) begin
            assert (!active);
        end
        if (correlate && active) begin
            assert (mark[0] == (count == 8'd128));
            assert (mark[1] == (count == 8'd129));
            for (stage = 2; stage <= 10; stage = stage + 1)
                assert (mark[stage] == (!first_lag && (count == stage - 2)));
            assert (squaring == (!first_lag && (count >= 8'd9) && (count <= 8'd56)));
            if (squaring)
                assert (step == count[5:0] - 6'd9);
            assert (metric == (!first_lag && (count == 8'd57)));
            assert (compared == ((first_lag || (count >= 8'd58)) ? lag : (lag - 6'sd1)));
            assert (count <= 8'd129);
            assert ((lag >= -window) && (lag <= window));
        end
        if (correlate && !active) begin
            assert (mark[1:0] == 2'b00);
            assert (late_one_or_none);
            assert (compared == window);
            if (squaring)
                assert (step <= 6'd47);
            if (!mark[2]) begin
                assert (u_aligner.ref_request_addr == ref_next);
                assert (u_aligner.obs_request_addr == obs_next);
            end
        end
    end
`endif

endmodule
