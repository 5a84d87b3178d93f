// ============================================================================
// orx_cap_writer.v : capture commands, FIFO read, capture set writes
// ============================================================================

module orx_cap_writer (
    input  wire        clk,
    input  wire        rst_n,

    // sequencer
    input  wire        start,
    input  wire        band,
    input  wire        abort,
    output reg         done,
    output reg         busy,

    // capture command crossing
    output reg         cmd_toggle,
    output reg         cmd_start,
    output reg         cmd_band,
    input  wire        cmd_ack_toggle,

    // FIFO read side
    input  wire        fifo_empty,
    input  wire [97:0] fifo_rdata,
    output wire        fifo_pop,

    // capture set write requests
    output reg         wr_ce,
    output reg  [7:0]  wr_addr,
    output reg  [63:0] wr_data_ref0,
    output reg  [63:0] wr_data_ref1,
    output reg  [63:0] wr_data_obs
);

    // ------------------------------------------------------------------------
    // States
    // ------------------------------------------------------------------------
    localparam [2:0] IDLE        = 3'd0;
    localparam [2:0] START_SETUP = 3'd1;
    localparam [2:0] START_SEND  = 3'd2;
    localparam [2:0] FINISH      = 3'd3;
    localparam [2:0] CAPTURE     = 3'd4;
    localparam [2:0] ABORT_SETUP = 3'd5;
    localparam [2:0] ABORT_SEND  = 3'd6;
    localparam [2:0] ABORT_WAIT  = 3'd7;

    // four core cycles from the abort acknowledge to the first empty check
    localparam [2:0] SETTLE_CYCLES = 3'd4;

    reg  [2:0] state;
    reg  [8:0] sample_count;
    reg  [2:0] settle_count;

    // ------------------------------------------------------------------------
    // Acknowledge crossing
    // ------------------------------------------------------------------------
    wire ack_sync;

    orx_sync #(
        .WIDTH       (1),
        .ASYNC_RESET (0)
    ) u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cmd_ack_toggle),
        .q     (ack_sync)
    );

    // No command is outstanding, so cmd_start and cmd_band may change.
    wire ack_match = (ack_sync == cmd_toggle);

    // ------------------------------------------------------------------------
    // FIFO read
    // ------------------------------------------------------------------------
    // CAPTURE and the abort states (4 to 7) pop. The abort states discard the words.
    wire pop_state = state[2];
    wire capturing = (state == CAPTURE);
    wire settled   = (settle_count == SETTLE_CYCLES);

    assign fifo_pop = pop_state & ~fifo_empty;

    wire sample_pop  = capturing & ~fifo_empty;
    wire odd_sample  = sample_count[0];
    wire last_sample = &sample_count;

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            state        <= IDLE;
            busy         <= 1'b0;
            done         <= 1'b0;
            cmd_toggle   <= 1'b0;
            cmd_start    <= 1'b0;
            cmd_band     <= 1'b0;
            sample_count <= 9'd0;
            settle_count <= 3'd0;
        end else begin
            done <= 1'b0;

            case (state)
                IDLE: begin
                    if (start) begin
                        state <= START_SETUP;
                        busy  <= 1'b1;
                    end
                end

                // After a core reset the capture domain may still show an old acknowledge.
                START_SETUP: begin
                    if (abort) begin
                        state <= IDLE;
                        busy  <= 1'b0;
                    end else if (ack_match) begin
                        state     <= START_SEND;
                        cmd_start <= 1'b1;
                        cmd_band  <= band;
                    end
                end

                START_SEND: begin
                    if (abort) begin
                        state <= IDLE;
                        busy  <= 1'b0;
                    end else begin
                        state        <= CAPTURE;
                        cmd_toggle   <= ~cmd_toggle;
                        sample_count <= 9'd0;
                    end
                end

                CAPTURE: begin
                    if (abort)
                        state <= ABORT_SETUP;
                    else if (sample_pop && last_sample)
                        state <= FINISH;

                    if (sample_pop)
                        sample_count <= sample_count + 9'd1;
                end

                FINISH: begin
                    if (abort) begin
                        state <= ABORT_SETUP;
                    end else begin
                        state <= IDLE;
                        busy  <= 1'b0;
                        done  <= 1'b1;
                    end
                end

                // the abort waits for the start's acknowledge
                ABORT_SETUP: begin
                    if (ack_match) begin
                        state     <= ABORT_SEND;
                        cmd_start <= 1'b0;
                    end
                end

                ABORT_SEND: begin
                    state        <= ABORT_WAIT;
                    cmd_toggle   <= ~cmd_toggle;
                    settle_count <= 3'd0;
                end

                // Words pushed before the acknowledge reach the FIFO's empty flag within four cycles.
                default: begin
                    if (ack_match && !settled)
                        settle_count <= settle_count + 3'd1;

                    if (settled && fifo_empty) begin
                        state <= IDLE;
                        busy  <= 1'b0;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Packing
    // ------------------------------------------------------------------------
    // Sample 2m goes to the low half of word m, sample 2m+1 to the high half.
    always @(posedge clk) begin
        if (!rst_n) begin
            wr_ce   <= 1'b0;
            wr_addr <= 8'd0;
        end else begin
            wr_ce <= sample_pop & odd_sample;

            if (sample_pop && odd_sample)
                wr_addr <= sample_count[8:1];
        end
    end

    always @(posedge clk) begin
        if (sample_pop && !odd_sample) begin
            wr_data_ref0[31:0] <= fifo_rdata[31:0];
            wr_data_ref1[31:0] <= fifo_rdata[63:32];
            wr_data_obs[31:0]  <= fifo_rdata[95:64];
        end

        if (sample_pop && odd_sample) begin
            wr_data_ref0[63:32] <= fifo_rdata[31:0];
            wr_data_ref1[63:32] <= fifo_rdata[63:32];
            wr_data_obs[63:32]  <= fifo_rdata[95:64];
        end
    end

endmodule
