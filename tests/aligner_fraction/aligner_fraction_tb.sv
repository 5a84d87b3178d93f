// ============================================================================
// aligner_fraction_tb.sv : aligner error writes at every FRAC_SEL
// ============================================================================

`include "tb/orx_tb_pkg.sv"
`timescale 1ns/1ps

module aligner_fraction_tb;

    localparam int SAMPLES     = 512;
    localparam int WORDS       = 256;
    localparam int LAG_WINDOW  = 4;
    localparam int AMPLITUDE   = 12000;
    localparam int FIR_CENTRE  = 3;
    localparam int JOB_CYCLES  = 20000;

    // Taps h_f[t] of the block specification, section 3.2
    localparam int TAPS [8][8] = '{
        '{  0,   0,    0, 1024,    0,    0,   0,   0},
        '{ -9,  32,  -95,  997,  130,  -42,  13,  -2},
        '{-13,  51, -151,  914,  287,  -88,  28,  -4},
        '{-13,  58, -172,  789,  459, -132,  43,  -8},
        '{-11,  54, -163,  632,  632, -163,  54, -11},
        '{ -8,  43, -132,  459,  789, -172,  58, -13},
        '{ -4,  28,  -88,  287,  914, -151,  51, -13},
        '{ -2,  13,  -42,  130,  997,  -95,  32,  -9}
    };

    // Q2.14 gains of the two bands
    localparam logic [15:0] GAIN0_I = 16'sd14746;
    localparam logic [15:0] GAIN0_Q = 16'sd4096;
    localparam logic [15:0] GAIN1_I = 16'sd11469;
    localparam logic [15:0] GAIN1_Q = -16'sd6554;

    // ------------------------------------------------------------------------
    // Clock, reset and design
    // ------------------------------------------------------------------------
    real period_ns = 1.111;
    int  seed      = 1;

    reg clk   = 1'b0;
    reg rst_n = 1'b0;

    reg         start        = 1'b0;
    reg         band         = 1'b0;
    reg  [3:0]  cfg_lag_win  = 4'd0;
    reg  [2:0]  cfg_frac_sel = 3'd0;
    reg  [15:0] cfg_gain0_i  = 16'd0;
    reg  [15:0] cfg_gain0_q  = 16'd0;
    reg  [15:0] cfg_gain1_i  = 16'd0;
    reg  [15:0] cfg_gain1_q  = 16'd0;

    wire        done;
    wire        busy;
    wire        ref_ce;
    wire [7:0]  ref_addr;
    wire [63:0] ref_rdata;
    wire        obs_ce;
    wire        obs_we;
    wire [7:0]  obs_addr;
    wire [63:0] obs_wdata;
    wire [63:0] obs_rdata;
    wire [5:0]  delay0;
    wire [5:0]  delay1;
    wire [8:0]  lo0;
    wire [8:0]  hi0;
    wire [8:0]  lo1;
    wire [8:0]  hi1;

    orx_aligner dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .start        (start),
        .band         (band),
        .abort        (1'b0),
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

    orx_sram_256x64 u_ref_sram (
        .clk     (clk),
        .scan_en (1'b0),
        .ce      (ref_ce),
        .we      (1'b0),
        .addr    (ref_addr),
        .wdata   (64'd0),
        .rdata   (ref_rdata)
    );

    orx_sram_256x64 u_obs_sram (
        .clk     (clk),
        .scan_en (1'b0),
        .ce      (obs_ce),
        .we      (obs_we),
        .addr    (obs_addr),
        .wdata   (obs_wdata),
        .rdata   (obs_rdata)
    );

    always #(period_ns / 2.0) clk = ~clk;

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------
    int unsigned random_state;

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(next_random() % unsigned'(high - low + 1));
    endfunction

    // ------------------------------------------------------------------------
    // Reference model of the block specification, section 3
    // ------------------------------------------------------------------------
    int x_i [SAMPLES];
    int x_q [SAMPLES];
    int y_i [SAMPLES];
    int y_q [SAMPLES];

    function automatic int saturate_16(longint value);
        if (value > 32767)
            return 32767;
        if (value < -32768)
            return -32768;
        return int'(value);
    endfunction

    function automatic int model_delay(int window);
        longint sum_re;
        longint sum_im;
        longint top_re;
        longint top_im;
        longint metric;
        longint best_metric;
        int     best_lag;
        best_lag    = -window;
        best_metric = -1;
        for (int lag = -window; lag <= window; lag++) begin
            sum_re = 0;
            sum_im = 0;
            for (int n = 16; n < 144; n++) begin
                sum_re += longint'(x_i[n]) * y_i[n + lag] + longint'(x_q[n]) * y_q[n + lag];
                sum_im += longint'(x_i[n]) * y_q[n + lag] - longint'(x_q[n]) * y_i[n + lag];
            end
            top_re = sum_re >>> 16;
            top_im = sum_im >>> 16;
            metric = top_re * top_re + top_im * top_im;
            if (metric > best_metric) begin
                best_metric = metric;
                best_lag    = lag;
            end
        end
        return best_lag;
    endfunction

    function automatic logic [31:0] model_error(int n, int delay, int frac,
                                                logic [15:0] gain_i, logic [15:0] gain_q);
        longint sum_i;
        longint sum_q;
        longint z_i;
        longint z_q;
        longint w_i;
        longint w_q;
        int     error_i;
        int     error_q;
        if ((n < FIR_CENTRE - delay) || (n > SAMPLES - 5 - delay))
            return 32'd0;
        sum_i = 0;
        sum_q = 0;
        for (int t = 0; t < 8; t++) begin
            sum_i += longint'(TAPS[frac][t]) * y_i[n + delay + t - FIR_CENTRE];
            sum_q += longint'(TAPS[frac][t]) * y_q[n + delay + t - FIR_CENTRE];
        end
        z_i = saturate_16((sum_i + 512) >>> 10);
        z_q = saturate_16((sum_q + 512) >>> 10);
        w_i = saturate_16((longint'($signed(gain_i)) * z_i - longint'($signed(gain_q)) * z_q + 8192) >>> 14);
        w_q = saturate_16((longint'($signed(gain_i)) * z_q + longint'($signed(gain_q)) * z_i + 8192) >>> 14);
        error_i = saturate_16(w_i - x_i[n]);
        error_q = saturate_16(w_q - x_q[n]);
        return {error_q[15:0], error_i[15:0]};
    endfunction

    // ------------------------------------------------------------------------
    // Macro contents
    // ------------------------------------------------------------------------
    int ref_macro = -1;
    int obs_macro = -1;

    function automatic int macro_id(string instance_name);
        for (int id = 0; id < orx_tb_pkg::cap_count; id++)
            if (orx_tb_pkg::cap_name[id] == instance_name)
                return id;
        return -1;
    endfunction

    function automatic logic [31:0] sample_word(int value_i, int value_q);
        return {value_q[15:0], value_i[15:0]};
    endfunction

    // y is x delayed by a whole number of samples, so that the delay found is
    // that number; samples from before x starts are random.
    task automatic load_stimulus(int delay);
        for (int n = 0; n < SAMPLES; n++) begin
            x_i[n] = random_range(-AMPLITUDE, AMPLITUDE);
            x_q[n] = random_range(-AMPLITUDE, AMPLITUDE);
        end
        for (int n = 0; n < SAMPLES; n++) begin
            if ((n - delay >= 0) && (n - delay < SAMPLES)) begin
                y_i[n] = x_i[n - delay];
                y_q[n] = x_q[n - delay];
            end else begin
                y_i[n] = random_range(-AMPLITUDE, AMPLITUDE);
                y_q[n] = random_range(-AMPLITUDE, AMPLITUDE);
            end
        end
        for (int m = 0; m < WORDS; m++) begin
            orx_tb_pkg::cap_mem[ref_macro][m] = {sample_word(x_i[2*m + 1], x_q[2*m + 1]),
                                                 sample_word(x_i[2*m],     x_q[2*m])};
            orx_tb_pkg::cap_mem[obs_macro][m] = {sample_word(y_i[2*m + 1], y_q[2*m + 1]),
                                                 sample_word(y_i[2*m],     y_q[2*m])};
        end
    endtask

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    int passed = 0;
    int failed = 0;

    task automatic check(bit condition, string text);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 40)
                $display("FAIL %s", text);
        end
    endtask

    // ------------------------------------------------------------------------
    // One alignment
    // ------------------------------------------------------------------------
    // The settings change at random in every cycle of the job, since the
    // aligner must use those present at its start.
    task automatic scramble_settings();
        cfg_lag_win  = 4'(next_random());
        cfg_frac_sel = 3'(next_random());
        cfg_gain0_i  = 16'(next_random());
        cfg_gain0_q  = 16'(next_random());
        cfg_gain1_i  = 16'(next_random());
        cfg_gain1_q  = 16'(next_random());
    endtask

    task automatic run_job(int job, int frac, int delay, bit job_band);
        int          expected_delay;
        int          expected_lo;
        int          expected_hi;
        int          cycles;
        int          word_errors;
        logic [15:0] gain_i;
        logic [15:0] gain_q;
        logic [63:0] expected_word;
        logic [63:0] written_word;
        logic [5:0]  found_delay;
        logic [8:0]  found_lo;
        logic [8:0]  found_hi;

        load_stimulus(delay);
        expected_delay = model_delay(LAG_WINDOW);
        expected_lo    = (expected_delay >= 3) ? 0 : 3 - expected_delay;
        expected_hi    = (expected_delay <= -4) ? 511 : 507 - expected_delay;
        gain_i         = job_band ? GAIN1_I : GAIN0_I;
        gain_q         = job_band ? GAIN1_Q : GAIN0_Q;

        // start with the job's settings
        repeat (random_range(1, 4)) @(negedge clk);
        cfg_lag_win  = 4'(LAG_WINDOW);
        cfg_frac_sel = 3'(frac);
        cfg_gain0_i  = GAIN0_I;
        cfg_gain0_q  = GAIN0_Q;
        cfg_gain1_i  = GAIN1_I;
        cfg_gain1_q  = GAIN1_Q;
        band         = job_band;
        start        = 1'b1;
        @(negedge clk);
        start = 1'b0;

        cycles = 0;
        while (!done && (cycles < JOB_CYCLES)) begin
            scramble_settings();
            @(negedge clk);
            cycles++;
        end
        check(done, $sformatf("job %0d: no done within %0d cycles", job, JOB_CYCLES));
        while (busy && (cycles < JOB_CYCLES)) begin
            @(negedge clk);
            cycles++;
        end
        check(!busy, $sformatf("job %0d: still busy %0d cycles after start", job, JOB_CYCLES));

        // the last error word reaches the macro two edges after done
        repeat (4) @(negedge clk);

        found_delay = job_band ? delay1 : delay0;
        found_lo    = job_band ? lo1 : lo0;
        found_hi    = job_band ? hi1 : hi0;
        check($signed(found_delay) == expected_delay,
              $sformatf("job %0d: delay %0d, expected %0d", job, $signed(found_delay), expected_delay));
        check((found_lo == expected_lo) && (found_hi == expected_hi),
              $sformatf("job %0d: window %0d to %0d, expected %0d to %0d",
                        job, found_lo, found_hi, expected_lo, expected_hi));

        word_errors = 0;
        for (int m = 0; m < WORDS; m++) begin
            expected_word = {model_error(2*m + 1, expected_delay, frac, gain_i, gain_q),
                             model_error(2*m,     expected_delay, frac, gain_i, gain_q)};
            written_word  = orx_tb_pkg::cap_mem[obs_macro][m];
            if (written_word !== expected_word) begin
                word_errors++;
                if (word_errors <= 3)
                    $display("FAIL job %0d: error word %0d is %016h, expected %016h",
                             job, m, written_word, expected_word);
            end
        end
        check(word_errors == 0,
              $sformatf("job %0d: %0d of %0d error words differ", job, word_errors, WORDS));

        $display("job %0d: band %0d, FRAC_SEL %0d, delay %0d found %0d, %0d cycles, %0d error words differ",
                 job, job_band, frac, expected_delay, $signed(found_delay), cycles, word_errors);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    // Every FRAC_SEL is run with a positive delay (observation read upwards)
    // and a negative one (read downwards), each in the band that the other
    // direction of the previous setting used.
    initial begin
        int job;
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("seed=%d", seed));
        random_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
        if (random_state == 0)
            random_state = 1;

        // the macro models register themselves at time 0
        #1;
        ref_macro = macro_id("aligner_fraction_tb.u_ref_sram.u_macro");
        obs_macro = macro_id("aligner_fraction_tb.u_obs_sram.u_macro");
        if ((ref_macro < 0) || (obs_macro < 0)) begin
            $display("FAIL no macro model found for the reference or the observation");
            $display("0 passed, 1 failed");
            $error("aligner_fraction: macro models not found");
            $finish;
        end

        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);

        job = 0;
        for (int frac = 0; frac < 8; frac++) begin
            run_job(job, frac, random_range(0, LAG_WINDOW), frac[0]);
            job++;
            run_job(job, frac, -random_range(1, LAG_WINDOW), !frac[0]);
            job++;
        end

        $display("core period %0.3f ns, %0.1f ns simulated", period_ns, $realtime);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $error("aligner_fraction: %0d checks failed", failed);
        $finish;
    end

    // watchdog
    initial begin
        #(period_ns * JOB_CYCLES * 40.0);
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $error("aligner_fraction: watchdog");
        $finish;
    end

endmodule
