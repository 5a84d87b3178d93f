// ============================================================================
// gram_plan_tb.sv : Gram entries after a fresh start and after aborts
// ============================================================================

`include "tb/orx_tb_pkg.sv"
`timescale 1ns/1ps

module gram_plan_tb;

`ifndef ORX_LANES
    initial $fatal(1, "gram_plan_tb: ORX_LANES is not defined");
`define ORX_LANES 2
`endif

    localparam int LANES        = `ORX_LANES;
    localparam int SLOTS        = LANES + 1;
    localparam int TERMS        = 16;
    localparam int ENTRIES      = 152;
    localparam int MATRIX       = 136;
    localparam int PASSES       = (ENTRIES + LANES - 1) / LANES;
    localparam int WORDS        = 256;
    localparam int JOB_CYCLES   = 200000;
    localparam int REPORTED     = 12;

    // The stand-in of the basis generator streams as the generator does,
    // with its latencies, but with passes of PASS_SAMPLES samples in place
    // of 512, which the Gram engine cannot tell apart.
    localparam int PASS_SAMPLES = 64;
    localparam int DATA_LATENCY = 12;
    localparam int SELECT_STAGE = 6;

    localparam logic [11:0] EPS_I = 12'sd713;
    localparam logic [11:0] EPS_Q = -12'sd1024;

    // ------------------------------------------------------------------------
    // Clock, reset and design
    // ------------------------------------------------------------------------
    real period_ns = 1.111;

    reg clk   = 1'b0;
    reg rst_n = 1'b0;

    reg  start = 1'b0;
    reg  abort = 1'b0;
    wire done;
    wire busy;
    wire sat;

    wire                    bs_start;
    wire [6:0]              bs_passes;
    wire                    bs_abort;
    reg                     bs_busy = 1'b0;
    wire [4*LANES+3:0]      bs_slot_terms;
    wire                    st_valid;
    wire                    st_first;
    wire                    st_last;
    reg  [24*LANES+23:0]    st_phi;
    reg  [23:0]             st_eps;

    wire         sm_ce;
    wire         sm_we;
    wire [7:0]   sm_addr;
    wire [127:0] sm_wdata;
    wire [127:0] sm_rdata;

    orx_gram #(
        .LANES (LANES)
    ) dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .start         (start),
        .band          (1'b0),
        .abort         (abort),
        .done          (done),
        .busy          (busy),
        .sat           (sat),
        .cfg_forget_k  (4'd0),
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

    // The testbench clears the sums macro between jobs, as the sequencer does.
    reg          clearing    = 1'b0;
    reg  [7:0]   clear_addr  = 8'd0;

    orx_sram_256x128 u_sums (
        .clk     (clk),
        .scan_en (1'b0),
        .ce      (clearing ? 1'b1 : sm_ce),
        .we      (clearing ? 1'b1 : sm_we),
        .addr    (clearing ? clear_addr : sm_addr),
        .wdata   (clearing ? 128'd0 : sm_wdata),
        .rdata   (sm_rdata)
    );

    always #(period_ns / 2.0) clk = ~clk;

    // ------------------------------------------------------------------------
    // Term values
    // ------------------------------------------------------------------------
    // Every term has its own constant value, so an entry folds PASS_SAMPLES
    // times conj(phi_row) * phi_column, or conj(phi_row) * eps.
    function automatic int term_i(int term);
        return ((term * 293 + 101) % 3000) - 1500;
    endfunction

    function automatic int term_q(int term);
        return ((term * 577 + 211) % 3000) - 1500;
    endfunction

    function automatic [23:0] term_word(int term);
        logic [11:0] i_part;
        logic [11:0] q_part;
        i_part = term_i(term);
        q_part = term_q(term);
        return {q_part, i_part};
    endfunction

    // ------------------------------------------------------------------------
    // Basis generator stand-in
    // ------------------------------------------------------------------------
    bit       stream_valid [1:DATA_LATENCY];
    bit       stream_first [1:DATA_LATENCY];
    bit       stream_last  [1:DATA_LATENCY];
    bit       stream_final [1:DATA_LATENCY];
    int       stream_pass  [1:DATA_LATENCY];
    bit       read_active = 1'b0;
    int       read_sample = 0;
    int       read_pass   = 0;
    int       last_pass   = 0;
    int       pass_term [0:127][0:SLOTS-1];

    assign st_valid = stream_valid[DATA_LATENCY];
    assign st_first = stream_first[DATA_LATENCY];
    assign st_last  = stream_last[DATA_LATENCY];

    initial begin
        for (int stage = 1; stage <= DATA_LATENCY; stage++) begin
            stream_valid[stage] = 1'b0;
            stream_first[stage] = 1'b0;
            stream_last[stage]  = 1'b0;
            stream_final[stage] = 1'b0;
            stream_pass[stage]  = 0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || bs_abort) begin
            bs_busy     <= 1'b0;
            read_active <= 1'b0;
            for (int stage = 1; stage <= DATA_LATENCY; stage++) begin
                stream_valid[stage] <= 1'b0;
                stream_first[stage] <= 1'b0;
                stream_last[stage]  <= 1'b0;
                stream_final[stage] <= 1'b0;
            end
        end else begin
            if (bs_start)
                bs_busy <= 1'b1;
            else if (st_valid && stream_final[DATA_LATENCY])
                bs_busy <= 1'b0;

            if (bs_start) begin
                read_active <= 1'b1;
                read_sample <= 0;
                read_pass   <= 0;
                last_pass   <= bs_passes - 1;
            end else if (read_active) begin
                read_sample <= read_sample + 1;
                if (read_sample == PASS_SAMPLES - 1) begin
                    read_sample <= 0;
                    read_pass   <= read_pass + 1;
                    if (read_pass == last_pass)
                        read_active <= 1'b0;
                end
            end

            stream_valid[1] <= read_active;
            stream_first[1] <= read_active && (read_sample == 0);
            stream_last[1]  <= read_active && (read_sample == PASS_SAMPLES - 1);
            stream_final[1] <= read_active && (read_sample == PASS_SAMPLES - 1) && (read_pass == last_pass);
            stream_pass[1]  <= read_pass;
            for (int stage = 2; stage <= DATA_LATENCY; stage++) begin
                stream_valid[stage] <= stream_valid[stage-1];
                stream_first[stage] <= stream_first[stage-1];
                stream_last[stage]  <= stream_last[stage-1];
                stream_final[stage] <= stream_final[stage-1];
                stream_pass[stage]  <= stream_pass[stage-1];
            end

            // slot terms load as the first sample of a pass leaves the select stage
            if (stream_valid[SELECT_STAGE] && stream_first[SELECT_STAGE])
                for (int slot = 0; slot < SLOTS; slot++)
                    pass_term[stream_pass[SELECT_STAGE]][slot] <=
                        (stream_pass[SELECT_STAGE] == 0) ? slot : int'(bs_slot_terms[4*slot +: 4]);
        end
    end

    always @(*) begin
        st_phi = '0;
        st_eps = '0;
        if (st_valid) begin
            for (int slot = 0; slot < SLOTS; slot++)
                st_phi[24*slot +: 24] = term_word(pass_term[stream_pass[DATA_LATENCY]][slot]);
            st_eps = {EPS_Q, EPS_I};
        end
    end

    // ------------------------------------------------------------------------
    // Expected entries and the fold writes
    // ------------------------------------------------------------------------
    int entry_row    [ENTRIES];
    int entry_column [ENTRIES];

    function automatic void entry_table();
        int entry;
        entry = 0;
        for (int row = 0; row < TERMS; row++)
            for (int column = row; column < TERMS; column++) begin
                entry_row[entry]    = row;
                entry_column[entry] = column;
                entry++;
            end
        for (int row = 0; row < TERMS; row++) begin
            entry_row[entry]    = row;
            entry_column[entry] = -1;
            entry++;
        end
    endfunction

    function automatic [127:0] expected_word(int entry);
        longint a_i;
        longint a_q;
        longint b_i;
        longint b_q;
        longint sum_i;
        longint sum_q;
        a_i = term_i(entry_row[entry]);
        a_q = term_q(entry_row[entry]);
        if (entry_column[entry] < 0) begin
            b_i = $signed(EPS_I);
            b_q = $signed(EPS_Q);
        end else begin
            b_i = term_i(entry_column[entry]);
            b_q = term_q(entry_column[entry]);
        end
        sum_i = PASS_SAMPLES * (a_i * b_i + a_q * b_q);
        sum_q = PASS_SAMPLES * (a_i * b_q - a_q * b_i);
        return {sum_q[63:0], sum_i[63:0]};
    endfunction

    bit judging = 1'b0;
    int writes [ENTRIES];
    int wrong_words;
    int stray_writes;
    int reported = 0;

    always @(posedge clk) begin
        if (judging && sm_ce === 1'b1 && sm_we === 1'b1) begin
            if (sm_addr >= ENTRIES) begin
                stray_writes++;
            end else begin
                writes[sm_addr]++;
                if (sm_wdata !== expected_word(sm_addr)) begin
                    wrong_words++;
                    reported++;
                    if (reported <= REPORTED)
                        $display("    FAIL entry %0d (row %0d, column %0d): %h, expected %h", sm_addr,
                                 entry_row[sm_addr], entry_column[sm_addr], sm_wdata, expected_word(sm_addr));
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    int passed = 0;
    int failed = 0;

    function automatic void check(bit ok, string text);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            $display("    FAIL %s", text);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Job steps
    // ------------------------------------------------------------------------
    task automatic clear_sums();
        @(negedge clk);
        clearing = 1'b1;
        for (int address = 0; address < WORDS; address++) begin
            clear_addr = address;
            @(negedge clk);
        end
        clearing = 1'b0;
        repeat (4) @(negedge clk);
    endtask

    task automatic pulse(ref reg signal);
        @(negedge clk);
        signal = 1'b1;
        @(negedge clk);
        signal = 1'b0;
    endtask

    // one whole run, every entry judged
    task automatic judged_run(string name);
        int cycles;
        bit done_seen;
        clear_sums();
        foreach (writes[entry])
            writes[entry] = 0;
        wrong_words  = 0;
        stray_writes = 0;
        judging = 1'b1;
        pulse(start);
        cycles = 0;
        done_seen = 1'b0;
        while (busy === 1'b1 && cycles < JOB_CYCLES) begin
            @(negedge clk);
            if (done === 1'b1)
                done_seen = 1'b1;
            cycles++;
        end
        repeat (8) @(negedge clk);
        judging = 1'b0;
        begin
            int missing;
            int repeated;
            missing = 0;
            repeated = 0;
            foreach (writes[entry]) begin
                if (writes[entry] == 0)
                    missing++;
                if (writes[entry] > 1)
                    repeated++;
            end
            check(cycles < JOB_CYCLES && done_seen && missing == 0 && repeated == 0 && stray_writes == 0 && wrong_words == 0,
                  $sformatf("%s: %0d cycles, %0d entries not written, %0d written twice, %0d beyond the last, %0d wrong",
                            name, cycles, missing, repeated, stray_writes, wrong_words));
            $display("job %s: %0d cycles, %0d wrong entries", name, cycles, wrong_words);
        end
    endtask

    // a run aborted as its stream reaches the middle of a pass
    task automatic aborted_run(int pass);
        int cycles;
        clear_sums();
        pulse(start);
        cycles = 0;
        while (!(st_valid && stream_pass[DATA_LATENCY] == pass && st_first) && cycles < JOB_CYCLES) begin
            @(negedge clk);
            cycles++;
        end
        repeat (PASS_SAMPLES / 2) @(negedge clk);
        pulse(abort);
        cycles = 0;
        while ((busy === 1'b1 || bs_busy === 1'b1) && cycles < JOB_CYCLES) begin
            @(negedge clk);
            cycles++;
        end
        check(cycles < JOB_CYCLES, $sformatf("abort in pass %0d ends the run", pass));
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        entry_table();
        $display("gram_plan: %0d lanes, %0d passes of %0d samples, core period %0.3f ns",
                 LANES, PASSES, PASS_SAMPLES, period_ns);

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);

        judged_run("from reset");
        judged_run("after a whole run");

        // Every pass of an aborted run leaves its own slot plan behind, which
        // the next start must not use.
        for (int pass = 0; pass < PASSES; pass++) begin
            aborted_run(pass);
            judged_run($sformatf("after an abort in pass %0d", pass));
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // watchdog
    initial begin
        #(period_ns * 40.0 * JOB_CYCLES);
        $display("    FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
