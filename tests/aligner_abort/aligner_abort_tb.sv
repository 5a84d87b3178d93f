// ============================================================================
// aligner_abort_tb.sv : aligner jobs after an abort in every cycle of a job
// ============================================================================
// Specification 7.2: after abort a unit ends its memory traffic within 8
// cycles, gives no done and returns to idle. CLEAR, which aborts the
// aligner, leaves DELAY0, DELAY1 and the windows as they are (interface
// 4.2). Each trial starts a job, aborts it k edges after the start edge,
// and then runs a whole job on new data, whose delay, window and error
// words must equal the model's. k runs over every edge of a job, from the
// first edge after the start to the one after which the job has ended by
// itself, so that the abort meets every state that a job passes through.

`include "tb/orx_tb_pkg.sv"
`timescale 1ns/1ps

module aligner_abort_tb;

    localparam int SAMPLES     = 512;
    localparam int WORDS       = 256;
    localparam int LAG_WINDOW  = 2;
    localparam int AMPLITUDE   = 12000;
    localparam int FIR_CENTRE  = 3;
    localparam int JOB_CYCLES  = 20000;
    localparam int TRAFFIC_END = 8;
    localparam int AFTER_ABORT = 16;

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
    reg         abort        = 1'b0;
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

    function automatic int model_lo(int delay);
        return (delay >= 3) ? 0 : 3 - delay;
    endfunction

    function automatic int model_hi(int delay);
        return (delay <= -4) ? 511 : 507 - delay;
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
    // that number; samples from before x starts are random. The macros are
    // loaded as a new capture would fill them.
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

    // results of the last job that ended with done
    logic [5:0] held_delay0 = 6'd0;
    logic [5:0] held_delay1 = 6'd0;
    logic [8:0] held_lo0    = 9'd0;
    logic [8:0] held_hi0    = 9'd0;
    logic [8:0] held_lo1    = 9'd0;
    logic [8:0] held_hi1    = 9'd0;

    function automatic bit results_held();
        return (delay0 == held_delay0) && (delay1 == held_delay1) &&
               (lo0 == held_lo0) && (hi0 == held_hi0) &&
               (lo1 == held_lo1) && (hi1 == held_hi1);
    endfunction

    task automatic hold_results();
        held_delay0 = delay0;
        held_delay1 = delay1;
        held_lo0    = lo0;
        held_hi0    = hi0;
        held_lo1    = lo1;
        held_hi1    = hi1;
    endtask

    // The results of a job that ended with done: its band's equal the
    // model's, the other band's are held.
    task automatic check_results(string name, bit job_band, int expected_delay);
        logic [5:0] found_delay;
        logic [8:0] found_lo;
        logic [8:0] found_hi;
        found_delay = job_band ? delay1 : delay0;
        found_lo    = job_band ? lo1 : lo0;
        found_hi    = job_band ? hi1 : hi0;
        check($signed(found_delay) == expected_delay,
              $sformatf("%s: delay %0d, expected %0d", name, $signed(found_delay), expected_delay));
        check((found_lo == model_lo(expected_delay)) && (found_hi == model_hi(expected_delay)),
              $sformatf("%s: window %0d to %0d, expected %0d to %0d", name, found_lo, found_hi,
                        model_lo(expected_delay), model_hi(expected_delay)));
        if (job_band)
            check((delay0 == held_delay0) && (lo0 == held_lo0) && (hi0 == held_hi0),
                  $sformatf("%s: band 0 results changed by a band 1 job", name));
        else
            check((delay1 == held_delay1) && (lo1 == held_lo1) && (hi1 == held_hi1),
                  $sformatf("%s: band 1 results changed by a band 0 job", name));
        hold_results();
    endtask

    // ------------------------------------------------------------------------
    // Jobs
    // ------------------------------------------------------------------------
    // Called at a falling edge; returns at the falling edge after the edge
    // that takes the start.
    task automatic start_job(bit job_band, int frac);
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
    endtask

    // A whole job, checked against the model: delay, window and every error
    // word. Returns the number of edges from the start edge to the first
    // edge at which busy is seen low.
    task automatic run_job(string name, int frac, bit job_band, output int length);
        int          delay;
        int          expected_delay;
        int          cycles;
        int          word_errors;
        logic [15:0] gain_i;
        logic [15:0] gain_q;
        logic [63:0] expected_word;
        logic [63:0] written_word;

        delay = random_range(-LAG_WINDOW, LAG_WINDOW);
        load_stimulus(delay);
        expected_delay = model_delay(LAG_WINDOW);
        gain_i         = job_band ? GAIN1_I : GAIN0_I;
        gain_q         = job_band ? GAIN1_Q : GAIN0_Q;

        start_job(job_band, frac);
        cycles = 1;
        while (!done && (cycles < JOB_CYCLES)) begin
            @(negedge clk);
            cycles++;
        end
        check(done, $sformatf("%s: no done within %0d cycles", name, JOB_CYCLES));
        while (busy && (cycles < JOB_CYCLES)) begin
            @(negedge clk);
            cycles++;
        end
        check(!busy, $sformatf("%s: still busy %0d cycles after start", name, JOB_CYCLES));
        length = cycles;

        // the last error word reaches the macro two edges after done
        repeat (4) @(negedge clk);

        check_results(name, job_band, expected_delay);
        word_errors = 0;
        for (int m = 0; m < WORDS; m++) begin
            expected_word = {model_error(2*m + 1, expected_delay, frac, gain_i, gain_q),
                             model_error(2*m,     expected_delay, frac, gain_i, gain_q)};
            written_word  = orx_tb_pkg::cap_mem[obs_macro][m];
            if (written_word !== expected_word) begin
                word_errors++;
                if ((word_errors <= 2) && (failed < 40))
                    $display("FAIL %s: error word %0d is %016h, expected %016h",
                             name, m, written_word, expected_word);
            end
        end
        check(word_errors == 0,
              $sformatf("%s: %0d of %0d error words differ", name, word_errors, WORDS));
    endtask

    // A job aborted at edge k after its start edge (k >= 2), as the
    // sequencer does it: a one-cycle pulse, only while the unit shows busy.
    // Returns 0 when the job ended by itself before edge k.
    int aborts_in_phase [8];
    int done_met_abort = 0;

    task automatic run_aborted_job(int k, int frac, bit job_band, output bit aborted);
        string name;
        int    delay;
        int    expected_delay;
        bit    done_seen;
        bit    done_after;
        bit    traffic_after;
        bit    busy_after;

        name  = $sformatf("abort at edge %0d", k);
        delay = random_range(-LAG_WINDOW, LAG_WINDOW);
        load_stimulus(delay);
        expected_delay = model_delay(LAG_WINDOW);

        start_job(job_band, frac);
        done_seen = done;
        for (int edge_count = 2; edge_count < k; edge_count++) begin
            @(negedge clk);
            done_seen |= done;
        end

        if (!busy) begin
            // ended by itself: a whole job
            aborted = 1'b0;
            check(done_seen, $sformatf("%s: the job ended without done", name));
            check_results(name, job_band, expected_delay);
            return;
        end

        aborted = 1'b1;
        aborts_in_phase[dut.phase]++;
        abort = 1'b1;
        @(negedge clk);
        abort = 1'b0;

        done_after    = 1'b0;
        traffic_after = 1'b0;
        busy_after    = 1'b0;
        for (int cycle = 1; cycle <= AFTER_ABORT; cycle++) begin
            done_after |= done;
            if (cycle >= TRAFFIC_END) begin
                traffic_after |= ref_ce | obs_ce | obs_we;
                busy_after    |= busy;
            end
            @(negedge clk);
        end
        check(!done_after, $sformatf("%s: done after the abort", name));
        check(!traffic_after,
              $sformatf("%s: memory enable %0d or more cycles after the abort", name, TRAFFIC_END));
        check(!busy_after, $sformatf("%s: busy %0d or more cycles after the abort", name, TRAFFIC_END));

        // A done that meets the abort completes the job.
        if (done_seen) begin
            done_met_abort++;
            check_results(name, job_band, expected_delay);
        end else begin
            check(results_held(), $sformatf("%s: results changed by the aborted job", name));
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        int  length;
        int  reference_length;
        int  trials;
        int  last_edge;
        int  frac;
        bit  job_band;
        bit  aborted;
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("seed=%d", seed));
        random_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
        if (random_state == 0)
            random_state = 1;
        foreach (aborts_in_phase[p])
            aborts_in_phase[p] = 0;

        // the macro models register themselves at time 0
        #1;
        ref_macro = macro_id("aligner_abort_tb.u_ref_sram.u_macro");
        obs_macro = macro_id("aligner_abort_tb.u_obs_sram.u_macro");
        if ((ref_macro < 0) || (obs_macro < 0)) begin
            $display("FAIL no macro model found for the reference or the observation");
            $display("0 passed, 1 failed");
            $error("aligner_abort: macro models not found");
            $finish;
        end

        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);

        run_job("reference job", 0, 1'b0, reference_length);
        repeat (2) @(negedge clk);
        run_job("reference job", 0, 1'b1, length);
        repeat (2) @(negedge clk);

        trials    = 0;
        last_edge = 0;
        for (int k = 2; k < JOB_CYCLES; k++) begin
            frac     = random_range(0, 7);
            job_band = 1'(next_random());
            run_aborted_job(k, frac, job_band, aborted);
            repeat (random_range(1, 4)) @(negedge clk);
            if (!aborted) begin
                last_edge = k;
                break;
            end
            trials++;
            run_job($sformatf("job after the abort at edge %0d", k), random_range(0, 7),
                    1'(next_random()), length);
            repeat (random_range(1, 4)) @(negedge clk);
        end

        $display("sweep: aborts at edges 2 to %0d of jobs of %0d edges (the reference job), %0d trials",
                 last_edge - 1, reference_length, trials);
        $display("aborts by phase: init %0d, correlate %0d, setup %0d, filter %0d, done %0d; done met the abort %0d times",
                 aborts_in_phase[1], aborts_in_phase[2], aborts_in_phase[3], aborts_in_phase[4],
                 aborts_in_phase[5], done_met_abort);
        check(last_edge >= reference_length - 4,
              $sformatf("the sweep ended at edge %0d, short of the reference job's %0d",
                        last_edge, reference_length));
        for (int p = 1; p <= 5; p++)
            check(aborts_in_phase[p] > 0, $sformatf("no abort in phase %0d", p));

        $display("core period %0.3f ns, %0.1f ns simulated", period_ns, $realtime);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $error("aligner_abort: %0d checks failed", failed);
        $finish;
    end

    // watchdog: each trial takes at most three jobs' length
    initial begin
        #(period_ns * JOB_CYCLES * 4000.0);
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $error("aligner_abort: watchdog");
        $finish;
    end

endmodule
