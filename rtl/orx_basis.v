// ============================================================================
// orx_basis.v : basis generator, pass terms and error per sample
// ============================================================================

module orx_basis #(
    parameter LANES = 4                     // 2 to 6, as in the Gram engine
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         start,
    input  wire         band,               // unused: the top selects the set
    input  wire [6:0]   passes,             // 1 to 127, sampled at start
    input  wire         abort,
    output wire         busy,
    input  wire [8:0]   lo,                 // valid window, stable during a run
    input  wire [8:0]   hi,
    output wire         rd_ce,
    output wire [7:0]   rd_addr,
    input  wire [63:0]  own_rdata,
    input  wire [63:0]  oth_rdata,
    input  wire [63:0]  err_rdata,
    input  wire [4*LANES+3:0] slot_terms,   // term of slot s at [4s+3:4s], next pass
    output wire         st_valid,
    output wire         st_first,
    output wire         st_last,
    output wire [24*LANES+23:0] st_phi,     // slot s at [24s+23:24s], Q high
    output wire [23:0]  st_eps
);

    // Read data is seen 3 cycles after its request. The datapath then takes
    // 12 cycles from the read data to the stream registers. A pass of
    // LANES consecutive entries uses at most LANES + 1 distinct terms (the
    // Gram engine's entry walker gives the bound), so LANES + 1 slots carry
    // them.
    localparam READ_LATENCY = 3;
    localparam DATA_LATENCY = 12;
    localparam FETCH_BITS   = 7;
    localparam STREAM_BITS  = 5;
    localparam SLOTS        = LANES + 1;
    localparam SELECT_STAGE = 6;            // slot terms load as a pass enters stage 7

    // ------------------------------------------------------------------------
    // Run control
    // ------------------------------------------------------------------------
    reg        busy_reg;
    reg        read_active;
    reg [8:0]  read_sample;
    reg [6:0]  read_pass;
    reg [6:0]  last_pass;

    wire       stream_final;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy_reg <= 1'b0;
        end else if (abort) begin
            busy_reg <= 1'b0;
        end else if (start) begin
            busy_reg <= 1'b1;
        end else if (st_valid && stream_final) begin
            busy_reg <= 1'b0;
        end
    end

    assign busy = busy_reg;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_active <= 1'b0;
            read_sample <= 9'd0;
            read_pass   <= 7'd0;
            last_pass   <= 7'd0;
        end else if (abort) begin
            read_active <= 1'b0;
        end else if (start) begin
            read_active <= 1'b1;
            read_sample <= 9'd0;
            read_pass   <= 7'd0;
            last_pass   <= passes - 7'd1;
        end else if (read_active) begin
            read_sample <= read_sample + 9'd1;
            if (read_sample == 9'd511) begin
                read_pass <= read_pass + 7'd1;
                if (read_pass == last_pass)
                    read_active <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read requests
    // ------------------------------------------------------------------------
    // One word holds two samples, so a read every second cycle keeps pace.
    assign rd_ce   = read_active & ~read_sample[0];
    assign rd_addr = read_sample[8:1];

    // ------------------------------------------------------------------------
    // Sample flags, aligned with the read data
    // ------------------------------------------------------------------------
    wire [FETCH_BITS-1:0] fetch_flags_now;

    assign fetch_flags_now[0] = read_active;
    assign fetch_flags_now[1] = (read_sample == 9'd0);
    assign fetch_flags_now[2] = (read_sample == 9'd511);
    assign fetch_flags_now[3] = (read_sample == 9'd511) && (read_pass == last_pass);
    assign fetch_flags_now[4] = (read_sample >= lo) && (read_sample <= hi);
    assign fetch_flags_now[5] = read_sample[0];
    assign fetch_flags_now[6] = (read_pass == 7'd0);

    reg [FETCH_BITS-1:0] fetch_flags [1:READ_LATENCY];
    integer fetch_stage;

    always @(posedge clk) begin
        if (!rst_n || abort) begin
            for (fetch_stage = 1; fetch_stage <= READ_LATENCY; fetch_stage = fetch_stage + 1)
                fetch_flags[fetch_stage] <= {FETCH_BITS{1'b0}};
        end else begin
            fetch_flags[1] <= fetch_flags_now;
            for (fetch_stage = 2; fetch_stage <= READ_LATENCY; fetch_stage = fetch_stage + 1)
                fetch_flags[fetch_stage] <= fetch_flags[fetch_stage-1];
        end
    end

    wire fetch_valid;
    wire fetch_in_window;
    wire fetch_odd;

    assign fetch_valid     = fetch_flags[READ_LATENCY][0];
    assign fetch_in_window = fetch_flags[READ_LATENCY][4];
    assign fetch_odd       = fetch_flags[READ_LATENCY][5];

    // ------------------------------------------------------------------------
    // Stream flags, aligned with the stream registers
    // ------------------------------------------------------------------------
    reg [STREAM_BITS-1:0] stream_flags [1:DATA_LATENCY];
    integer stream_stage;

    always @(posedge clk) begin
        if (!rst_n || abort) begin
            for (stream_stage = 1; stream_stage <= DATA_LATENCY; stream_stage = stream_stage + 1)
                stream_flags[stream_stage] <= {STREAM_BITS{1'b0}};
        end else begin
            stream_flags[1] <= fetch_valid ? {fetch_flags[READ_LATENCY][6], fetch_flags[READ_LATENCY][3:0]}
                                           : {STREAM_BITS{1'b0}};
            for (stream_stage = 2; stream_stage <= DATA_LATENCY; stream_stage = stream_stage + 1)
                stream_flags[stream_stage] <= stream_flags[stream_stage-1];
        end
    end

    assign st_valid     = stream_flags[DATA_LATENCY][0];
    assign st_first     = stream_flags[DATA_LATENCY][1];
    assign st_last      = stream_flags[DATA_LATENCY][2];
    assign stream_final = stream_flags[DATA_LATENCY][3];

    // ------------------------------------------------------------------------
    // Datapath clock
    // ------------------------------------------------------------------------
    wire data_clk;

    orx_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (busy_reg),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    // ------------------------------------------------------------------------
    // Stage 1: sample select, window, magnitudes, error term
    // ------------------------------------------------------------------------
    wire [31:0] own_sample;
    wire [31:0] other_sample;
    wire [31:0] error_sample;

    assign own_sample   = fetch_odd ? own_rdata[63:32] : own_rdata[31:0];
    assign other_sample = fetch_odd ? oth_rdata[63:32] : oth_rdata[31:0];
    assign error_sample = fetch_odd ? err_rdata[63:32] : err_rdata[31:0];

    // A zero sample outside the window makes every term and the error zero.
    reg [31:0] own_line [1:9];
    reg [23:0] error_line [1:12];
    reg [14:0] own_mag_i;
    reg [14:0] own_mag_q;
    reg [14:0] other_mag_i;
    reg [14:0] other_mag_q;
    integer    line_stage;

    always @(posedge data_clk) begin
        own_line[1]   <= fetch_in_window ? own_sample : 32'd0;
        error_line[1] <= fetch_in_window ? {round_12(error_sample[31:16]),
                                            round_12(error_sample[15:0])} : 24'd0;
        own_mag_i     <= magnitude(own_sample[15:0]);
        own_mag_q     <= magnitude(own_sample[31:16]);
        other_mag_i   <= magnitude(other_sample[15:0]);
        other_mag_q   <= magnitude(other_sample[31:16]);

        // delay lines to the term and stream stages
        for (line_stage = 2; line_stage <= 9; line_stage = line_stage + 1)
            own_line[line_stage] <= own_line[line_stage-1];
        for (line_stage = 2; line_stage <= 12; line_stage = line_stage + 1)
            error_line[line_stage] <= error_line[line_stage-1];
    end

    // ------------------------------------------------------------------------
    // Stage 2: larger and smaller magnitude
    // ------------------------------------------------------------------------
    reg [14:0] own_max;
    reg [14:0] own_min;
    reg [14:0] other_max;
    reg [14:0] other_min;

    always @(posedge data_clk) begin
        if (own_mag_i >= own_mag_q) begin
            own_max <= own_mag_i;
            own_min <= own_mag_q;
        end else begin
            own_max <= own_mag_q;
            own_min <= own_mag_i;
        end
        if (other_mag_i >= other_mag_q) begin
            other_max <= other_mag_i;
            other_min <= other_mag_q;
        end else begin
            other_max <= other_mag_q;
            other_min <= other_mag_i;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: envelopes
    // ------------------------------------------------------------------------
    // E = mx - (mx >> 4) + (mn >> 1) - (mn >> 5) is at most 46,080.
    reg [15:0] own_env_line [3:7];
    reg [15:0] other_env_line [3:7];
    integer    env_stage;

    always @(posedge data_clk) begin
        own_env_line[3]   <= {1'b0, own_max} - {5'd0, own_max[14:4]}
                             + {2'd0, own_min[14:1]} - {6'd0, own_min[14:5]};
        other_env_line[3] <= {1'b0, other_max} - {5'd0, other_max[14:4]}
                             + {2'd0, other_min[14:1]} - {6'd0, other_min[14:5]};

        // delay lines to the power and gain stages
        for (env_stage = 4; env_stage <= 7; env_stage = env_stage + 1) begin
            own_env_line[env_stage]   <= own_env_line[env_stage-1];
            other_env_line[env_stage] <= other_env_line[env_stage-1];
        end
    end

    // ------------------------------------------------------------------------
    // Stages 4 to 7: second and third powers
    // ------------------------------------------------------------------------
    wire [15:0] own_square;
    wire [15:0] other_square;
    wire [15:0] own_cube;
    wire [15:0] other_cube;

    orx_basis_power u_own_square (
        .clk (data_clk),
        .a   (own_env_line[3]),
        .b   (own_env_line[3]),
        .p   (own_square)
    );

    orx_basis_power u_other_square (
        .clk (data_clk),
        .a   (other_env_line[3]),
        .b   (other_env_line[3]),
        .p   (other_square)
    );

    orx_basis_power u_own_cube (
        .clk (data_clk),
        .a   (own_square),
        .b   (own_env_line[5]),
        .p   (own_cube)
    );

    orx_basis_power u_other_cube (
        .clk (data_clk),
        .a   (other_square),
        .b   (other_env_line[5]),
        .p   (other_cube)
    );

    // ------------------------------------------------------------------------
    // Power delay lines to the gain stage
    // ------------------------------------------------------------------------
    reg [15:0] own_square_line [6:7];
    reg [15:0] other_square_line [6:7];

    always @(posedge data_clk) begin
        own_square_line[6]   <= own_square;
        other_square_line[6] <= other_square;
        own_square_line[7]   <= own_square_line[6];
        other_square_line[7] <= other_square_line[6];
    end

    // Powers 0 to 3 of each envelope at stage 7, power n at [16n+15:16n].
    // P[0] = 32768 makes G[p][0] = Pb[p], G[0][q] = Po[q] and
    // G[0][0] = 32768 in the same product, so every slot is alike.
    wire [63:0] own_powers;
    wire [63:0] other_powers;

    assign own_powers   = {own_cube, own_square_line[7], own_env_line[7], 16'h8000};
    assign other_powers = {other_cube, other_square_line[7], other_env_line[7], 16'h8000};

    // ------------------------------------------------------------------------
    // Slot terms
    // ------------------------------------------------------------------------
    // Each slot holds one term index k = 4p + q for the pass at stage 7. The
    // Gram engine presents the next pass's indices from early in the pass
    // before; they load as the first sample of that pass enters stage 7.
    // Pass 0 takes entries 0 to LANES-1, that is terms 0 to LANES-1, so
    // slot s holds term s then.
    wire select_load;
    wire select_pass_zero;

    assign select_load      = stream_flags[SELECT_STAGE][1];
    assign select_pass_zero = stream_flags[SELECT_STAGE][4];

    reg [3:0] slot_term [0:SLOTS-1];
    integer   slot;

    always @(posedge data_clk) begin
        if (select_load) begin
            for (slot = 0; slot < SLOTS; slot = slot + 1) begin
                if (select_pass_zero)
                    slot_term[slot] <= slot[3:0];
                else
                    slot_term[slot] <= slot_terms[4*slot +: 4];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 8: slot powers; stages 9 to 12: slot gains G[p][q], then terms
    // ------------------------------------------------------------------------
    // The powers of a slot are chosen into registers of their own, so that
    // the choice by slot_term is a stage apart from the gain product. Each
    // slot also takes its own copy of the sample, which would otherwise
    // drive the term multipliers of all slots.
    genvar s;
    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : slots
            reg  [15:0] own_power;
            reg  [15:0] other_power;
            reg  [31:0] sample;
            wire [15:0] gain;

            always @(posedge data_clk) begin
                own_power   <= own_powers[16*slot_term[s][3:2] +: 16];
                other_power <= other_powers[16*slot_term[s][1:0] +: 16];
                sample      <= own_line[9];
            end

            orx_basis_power u_gain (
                .clk (data_clk),
                .a   (own_power),
                .b   (other_power),
                .p   (gain)
            );

            orx_basis_term u_term (
                .clk  (data_clk),
                .x    (sample),
                .gain (gain),
                .phi  (st_phi[24*s+23 : 24*s])
            );
        end
    endgenerate

    assign st_eps = error_line[12];

    // ------------------------------------------------------------------------
    // Magnitude, limited to 32767
    // ------------------------------------------------------------------------
    function [14:0] magnitude;
        input [15:0] value;
        reg   [15:0] negated;
        begin
            negated = 16'd0 - value;
            if (!value[15])
                magnitude = value[14:0];
            else if (negated[15])
                magnitude = 15'h7FFF;
            else
                magnitude = negated[14:0];
        end
    endfunction

    // ------------------------------------------------------------------------
    // sat_12((v + 8) >>> 4)
    // ------------------------------------------------------------------------
    function [11:0] round_12;
        input [15:0] value;
        reg   [12:0] rounded;
        begin
            rounded = {value[15], value[15:4]} + {12'd0, value[3]};
            if (rounded[12] == rounded[11])
                round_12 = rounded[11:0];
            else if (rounded[12])
                round_12 = 12'h800;
            else
                round_12 = 12'h7FF;
        end
    endfunction

endmodule
