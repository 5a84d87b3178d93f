// ============================================================================
// orx_sequencer.v : band states, macro ownership, unit start and clear
// ============================================================================

module orx_sequencer (
    input  wire        clk,
    input  wire        rst_n,

    // configuration
    input  wire        cfg_run,
    input  wire        cfg_rate,
    input  wire        cfg_clear,
    input  wire        cfg_sat_clear0,
    input  wire        cfg_sat_clear1,
    input  wire        en_w_raw,
    input  wire        en_n_raw,

    // status
    output reg         st_idle,
    output reg         st_cap_idle,
    output reg         st_clear_busy,
    output reg         st_sat0,
    output reg         st_sat1,
    output reg  [15:0] st_folds0,
    output reg  [15:0] st_folds1,

    // capture writer
    output reg         cw_start,
    output reg         cw_band,
    output reg         cw_abort,
    input  wire        cw_done,
    input  wire        cw_busy,

    // aligner
    output reg         al_start,
    output reg         al_band,
    output reg         al_abort,
    input  wire        al_done,
    input  wire        al_busy,

    // Gram engine
    output reg         gr_start,
    output reg         gr_band,
    output reg         gr_abort,
    input  wire        gr_done,
    input  wire        gr_busy,
    input  wire        gr_sat,

    // solver
    output reg         sv_start,
    output reg         sv_band,
    output reg         sv_abort,
    input  wire        sv_done,
    input  wire        sv_busy,

    // macro owners
    output reg  [1:0]  cap_owner0,
    output reg  [1:0]  cap_owner1,
    output reg  [1:0]  sums_owner0,
    output reg  [1:0]  sums_owner1,

    // sums clear requests
    output wire        clr_ce,
    output wire        clr_we,
    output reg  [7:0]  clr_addr
);

    // ------------------------------------------------------------------------
    // Codes
    // ------------------------------------------------------------------------
    localparam [2:0] BAND_FREE       = 3'd0;
    localparam [2:0] BAND_CAPTURE    = 3'd1;
    localparam [2:0] BAND_FILLED     = 3'd2;
    localparam [2:0] BAND_ALIGN      = 3'd3;
    localparam [2:0] BAND_ALIGNED    = 3'd4;
    localparam [2:0] BAND_GRAM       = 3'd5;
    localparam [2:0] BAND_SOLVE_WAIT = 3'd6;
    localparam [2:0] BAND_SOLVE      = 3'd7;

    localparam [1:0] CAP_NONE        = 2'd0;
    localparam [1:0] CAP_WRITER      = 2'd1;
    localparam [1:0] CAP_ALIGNER     = 2'd2;
    localparam [1:0] CAP_BASIS       = 2'd3;

    localparam [1:0] SUMS_NONE       = 2'd0;
    localparam [1:0] SUMS_CLEAR      = 2'd1;
    localparam [1:0] SUMS_GRAM       = 2'd2;
    localparam [1:0] SUMS_SOLVER     = 2'd3;

    // ------------------------------------------------------------------------
    // Rate-mux enables
    // ------------------------------------------------------------------------
    wire [1:0] enable_sync;

    orx_sync #(
        .WIDTH       (2),
        .ASYNC_RESET (0)
    ) u_enable_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({en_n_raw, en_w_raw}),
        .q     (enable_sync)
    );

    wire en_w = enable_sync[0];
    wire en_n = enable_sync[1];

    // ------------------------------------------------------------------------
    // Band and unit view
    // ------------------------------------------------------------------------
    reg  [5:0] band_state;
    wire [5:0] band_state_next;

    wire [1:0] is_free;
    wire [1:0] is_capture;
    wire [1:0] is_filled;
    wire [1:0] is_align;
    wire [1:0] is_aligned;
    wire [1:0] is_gram;
    wire [1:0] is_solve_wait;
    wire [1:0] is_solve;
    wire [1:0] is_free_next;
    wire [1:0] is_capture_next;

    reg        cw_abort_wait;
    reg        al_abort_wait;
    reg        gr_abort_wait;
    reg        sv_abort_wait;

    reg        cw_next;
    reg        gr_next;

    reg        rate_seen;
    reg        clear_drain;
    reg        clear_write;

    // jobs that a band holds
    wire cw_job = |is_capture;
    wire al_job = |is_align;
    wire gr_job = |is_gram;
    wire sv_job = |is_solve;

    // a unit may start when it holds no job and has gone idle
    wire cw_ready = ~cw_job & ~cw_abort_wait & ~cw_busy;
    wire al_ready = ~al_job & ~al_abort_wait & ~al_busy;
    wire gr_ready = ~gr_job & ~gr_abort_wait & ~gr_busy;
    wire sv_ready = ~sv_job & ~sv_abort_wait & ~sv_busy;

    // ------------------------------------------------------------------------
    // Clear and rate change
    // ------------------------------------------------------------------------
    wire rate_change   = cfg_rate ^ rate_seen;
    wire clear_request = cfg_clear | rate_change;
    wire clear_last    = clear_write & (&clr_addr);
    wire clear_end     = clear_last & ~clear_request;
    wire flush_all     = clear_request | clear_drain;
    wire flush_capture = flush_all | ~cfg_run;
    wire launch_ok     = ~clear_request & ~clear_drain & ~clear_write;
    wire rate_ready    = rate_seen ? (en_n & ~en_w) : (en_w & ~en_n);

    wire any_busy   = cw_busy | al_busy | gr_busy | sv_busy;
    wire any_job    = cw_job | al_job | gr_job | sv_job;
    wire any_abort  = cw_abort_wait | al_abort_wait | gr_abort_wait | sv_abort_wait;
    wire drain_idle = ~any_busy & ~any_job & ~any_abort;

    wire clear_write_next = ~clear_request & ((clear_drain & drain_idle) | (clear_write & ~clear_last));
    wire clear_busy_next  = clear_request | clear_drain | (clear_write & ~clear_last);

    assign clr_ce = clear_write;
    assign clr_we = clear_write;

    // ------------------------------------------------------------------------
    // Launch decisions
    // ------------------------------------------------------------------------
    wire cw_launch = launch_ok & cfg_run & rate_ready & cw_ready & (|is_free);
    wire al_launch = launch_ok & al_ready & (|is_filled);
    wire gr_launch = launch_ok & gr_ready & (|is_aligned);
    wire sv_launch = launch_ok & sv_ready & (|is_solve_wait);

    // Captures and Gram runs alternate. Align and solve take band 0 first, which
    // cannot starve band 1, because a band passes each state once per capture.
    wire cw_pick = is_free[cw_next] ? cw_next : ~cw_next;
    wire al_pick = ~is_filled[0];
    wire gr_pick = is_aligned[gr_next] ? gr_next : ~gr_next;
    wire sv_pick = ~is_solve_wait[0];

    // ------------------------------------------------------------------------
    // Aborts
    // ------------------------------------------------------------------------
    // An abort goes only to a unit that shows busy, so it never meets the start cycle.
    wire cw_abort_now = cw_job & cw_busy & ~cw_done & ~cw_abort_wait & flush_capture;
    wire al_abort_now = al_job & al_busy & ~al_done & ~al_abort_wait & flush_all;
    wire gr_abort_now = gr_job & gr_busy & ~gr_done & ~gr_abort_wait & flush_all;
    wire sv_abort_now = sv_job & sv_busy & ~sv_done & ~sv_abort_wait & flush_all;

    wire cw_abort_end = cw_abort_wait & ~cw_abort & ~cw_busy;
    wire al_abort_end = al_abort_wait & ~al_abort & ~al_busy;
    wire gr_abort_end = gr_abort_wait & ~gr_abort & ~gr_busy;
    wire sv_abort_end = sv_abort_wait & ~sv_abort & ~sv_busy;

    // ------------------------------------------------------------------------
    // Band state machines
    // ------------------------------------------------------------------------
    genvar b;

    generate
        for (b = 0; b < 2; b = b + 1) begin : g_band
            wire [2:0] state = band_state[3*b +: 3];
            reg  [2:0] state_next;

            assign is_free[b]       = (state == BAND_FREE);
            assign is_capture[b]    = (state == BAND_CAPTURE);
            assign is_filled[b]     = (state == BAND_FILLED);
            assign is_align[b]      = (state == BAND_ALIGN);
            assign is_aligned[b]    = (state == BAND_ALIGNED);
            assign is_gram[b]       = (state == BAND_GRAM);
            assign is_solve_wait[b] = (state == BAND_SOLVE_WAIT);
            assign is_solve[b]      = (state == BAND_SOLVE);

            // A done that meets an abort still completes the job.
            always @(*) begin
                state_next = state;
                case (state)
                    BAND_FREE: begin
                        if (cw_launch && (cw_pick == b))
                            state_next = BAND_CAPTURE;
                    end
                    BAND_CAPTURE: begin
                        if (cw_done)
                            state_next = BAND_FILLED;
                        else if (cw_abort_end)
                            state_next = BAND_FREE;
                    end
                    BAND_FILLED: begin
                        if (al_launch && (al_pick == b))
                            state_next = BAND_ALIGN;
                    end
                    BAND_ALIGN: begin
                        if (al_done)
                            state_next = BAND_ALIGNED;
                        else if (al_abort_end)
                            state_next = BAND_FREE;
                    end
                    BAND_ALIGNED: begin
                        if (gr_launch && (gr_pick == b))
                            state_next = BAND_GRAM;
                    end
                    BAND_GRAM: begin
                        if (gr_done)
                            state_next = BAND_SOLVE_WAIT;
                        else if (gr_abort_end)
                            state_next = BAND_FREE;
                    end
                    BAND_SOLVE_WAIT: begin
                        if (sv_launch && (sv_pick == b))
                            state_next = BAND_SOLVE;
                    end
                    default: begin
                        if (sv_done || sv_abort_end)
                            state_next = BAND_FREE;
                    end
                endcase

                if (clear_end)
                    state_next = BAND_FREE;
            end

            assign band_state_next[3*b +: 3] = state_next;
            assign is_free_next[b]           = (state_next == BAND_FREE);
            assign is_capture_next[b]        = (state_next == BAND_CAPTURE);
        end
    endgenerate

    // owners follow the next state, so they change in the start cycle and after done
    function [1:0] cap_owner_of;
        input [2:0] state;
        begin
            case (state)
                BAND_CAPTURE: cap_owner_of = CAP_WRITER;
                BAND_ALIGN:   cap_owner_of = CAP_ALIGNER;
                BAND_GRAM:    cap_owner_of = CAP_BASIS;
                default:      cap_owner_of = CAP_NONE;
            endcase
        end
    endfunction

    function [1:0] sums_owner_of;
        input [2:0] state;
        input       clearing;
        begin
            if (clearing)
                sums_owner_of = SUMS_CLEAR;
            else if (state == BAND_GRAM)
                sums_owner_of = SUMS_GRAM;
            else if (state == BAND_SOLVE)
                sums_owner_of = SUMS_SOLVER;
            else
                sums_owner_of = SUMS_NONE;
        end
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            band_state  <= {BAND_FREE, BAND_FREE};
            cap_owner0  <= CAP_NONE;
            cap_owner1  <= CAP_NONE;
            sums_owner0 <= SUMS_NONE;
            sums_owner1 <= SUMS_NONE;
        end else begin
            band_state  <= band_state_next;
            cap_owner0  <= cap_owner_of(band_state_next[2:0]);
            cap_owner1  <= cap_owner_of(band_state_next[5:3]);
            sums_owner0 <= sums_owner_of(band_state_next[2:0], clear_write_next);
            sums_owner1 <= sums_owner_of(band_state_next[5:3], clear_write_next);
        end
    end

    // ------------------------------------------------------------------------
    // Clear sequence
    // ------------------------------------------------------------------------
    // Reset starts in the drain step, so the sums are cleared before the first run.
    always @(posedge clk) begin
        if (!rst_n) begin
            rate_seen   <= 1'b0;
            clear_drain <= 1'b1;
            clear_write <= 1'b0;
            clr_addr    <= 8'd0;
        end else begin
            rate_seen <= cfg_rate;

            if (clear_request) begin
                clear_drain <= 1'b1;
                clear_write <= 1'b0;
                clr_addr    <= 8'd0;
            end else if (clear_drain) begin
                clear_drain <= ~drain_idle;
                clear_write <= drain_idle;
            end else if (clear_write) begin
                clr_addr    <= clr_addr + 8'd1;
                clear_write <= ~clear_last;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Unit starts, bands and band order
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            cw_start <= 1'b0;
            al_start <= 1'b0;
            gr_start <= 1'b0;
            sv_start <= 1'b0;
            cw_band  <= 1'b0;
            al_band  <= 1'b0;
            gr_band  <= 1'b0;
            sv_band  <= 1'b0;
            cw_next  <= 1'b0;
            gr_next  <= 1'b0;
        end else begin
            cw_start <= cw_launch;
            al_start <= al_launch;
            gr_start <= gr_launch;
            sv_start <= sv_launch;

            if (cw_launch)
                cw_band <= cw_pick;
            if (al_launch)
                al_band <= al_pick;
            if (gr_launch)
                gr_band <= gr_pick;
            if (sv_launch)
                sv_band <= sv_pick;

            if (clear_end)
                cw_next <= 1'b0;
            else if (cw_launch)
                cw_next <= ~cw_pick;

            if (clear_end)
                gr_next <= 1'b0;
            else if (gr_launch)
                gr_next <= ~gr_pick;
        end
    end

    // ------------------------------------------------------------------------
    // Unit aborts
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            cw_abort      <= 1'b0;
            al_abort      <= 1'b0;
            gr_abort      <= 1'b0;
            sv_abort      <= 1'b0;
            cw_abort_wait <= 1'b0;
            al_abort_wait <= 1'b0;
            gr_abort_wait <= 1'b0;
            sv_abort_wait <= 1'b0;
        end else begin
            cw_abort <= cw_abort_now;
            al_abort <= al_abort_now;
            gr_abort <= gr_abort_now;
            sv_abort <= sv_abort_now;

            if (cw_abort_now)
                cw_abort_wait <= 1'b1;
            else if (cw_abort_end)
                cw_abort_wait <= 1'b0;

            if (al_abort_now)
                al_abort_wait <= 1'b1;
            else if (al_abort_end)
                al_abort_wait <= 1'b0;

            if (gr_abort_now)
                gr_abort_wait <= 1'b1;
            else if (gr_abort_end)
                gr_abort_wait <= 1'b0;

            if (sv_abort_now)
                sv_abort_wait <= 1'b1;
            else if (sv_abort_end)
                sv_abort_wait <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------
    // Every status bit is a flop, because the ring samples it on its own clock.
    always @(posedge clk) begin
        if (!rst_n) begin
            st_idle       <= 1'b0;
            st_cap_idle   <= 1'b1;
            st_clear_busy <= 1'b1;
        end else begin
            st_idle       <= (&is_free_next) & ~clear_busy_next & ~any_busy;
            st_cap_idle   <= ~(|is_capture_next) & ~cw_busy;
            st_clear_busy <= clear_busy_next;
        end
    end

    // saturation flags, set wins over clear
    always @(posedge clk) begin
        if (!rst_n) begin
            st_sat0 <= 1'b0;
            st_sat1 <= 1'b0;
        end else begin
            if (gr_sat && !gr_band)
                st_sat0 <= 1'b1;
            else if (cfg_sat_clear0)
                st_sat0 <= 1'b0;

            if (gr_sat && gr_band)
                st_sat1 <= 1'b1;
            else if (cfg_sat_clear1)
                st_sat1 <= 1'b0;
        end
    end

    // completed Gram runs
    always @(posedge clk) begin
        if (!rst_n) begin
            st_folds0 <= 16'd0;
            st_folds1 <= 16'd0;
        end else begin
            if (gr_done && !gr_band)
                st_folds0 <= st_folds0 + 16'd1;
            if (gr_done && gr_band)
                st_folds1 <= st_folds1 + 16'd1;
        end
    end

endmodule
