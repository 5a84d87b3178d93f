// ============================================================================
// rate_mux_stop_tb.sv : rate mux with obs_w stopped during a switch
// ============================================================================

`timescale 1ns/1fs

module rate_mux_stop_tb;

    // ------------------------------------------------------------------------
    // Clocks and sequence
    // ------------------------------------------------------------------------
    localparam real WIDE_HALF_NS   = 1.01725;
    localparam real NARROW_HALF_NS = 2.0345;
    localparam real CORE_HALF_NS   = 0.5555;
    localparam real RING_HALF_NS   = 5.0;

    localparam real RESET_NS          = 40.0;
    localparam real STOPPED_NS        = 100.0;
    localparam real NARROW_AGAIN_NS   = 200.0;
    localparam real AFTER_RESTART_NS  = 300.0;
    localparam real SETTLE_TIMEOUT_NS = 500.0;
    localparam real WATCHDOG_NS       = 5000.0;

    // Chain state is read this long after a falling edge, once the edge's
    // register updates have settled.
    localparam real SAMPLE_DELAY_NS = 0.01;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------
    reg  core_clk    = 1'b0;
    reg  obs_w_free  = 1'b0;
    reg  obs_n_clk   = 1'b0;
    reg  ring_clk    = 1'b0;
    reg  scan_clk    = 1'b0;
    reg  rst_n       = 1'b0;
    reg  test_mode   = 1'b0;
    reg  cap_rate    = 1'b0;
    reg  wide_runs   = 1'b1;

    wire obs_w_clk = obs_w_free & wide_runs;

    wire core_clk_root;
    wire cap_clk_root;
    wire ring_clk_root;
    wire core_rst_n;
    wire cap_rst_n;
    wire ring_rst_n;
    wire en_w;
    wire en_n;

    orx_clkrst dut (
        .core_clk      (core_clk),
        .obs_w_clk     (obs_w_clk),
        .obs_n_clk     (obs_n_clk),
        .ring_clk      (ring_clk),
        .scan_clk      (scan_clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .cap_rate      (cap_rate),
        .core_clk_root (core_clk_root),
        .cap_clk_root  (cap_clk_root),
        .ring_clk_root (ring_clk_root),
        .core_rst_n    (core_rst_n),
        .cap_rst_n     (cap_rst_n),
        .ring_rst_n    (ring_rst_n),
        .en_w          (en_w),
        .en_n          (en_n)
    );

    // ------------------------------------------------------------------------
    // Clock generators
    // ------------------------------------------------------------------------
    // obs_w keeps its own time while it is held low, so that its phase
    // against obs_n is the same after the restart.
    real narrow_offset_ns;

    always #(CORE_HALF_NS) core_clk = ~core_clk;
    always #(RING_HALF_NS) ring_clk = ~ring_clk;
    always #(WIDE_HALF_NS) obs_w_free = ~obs_w_free;

    // obs_n rises narrow_offset_ns after a falling edge of obs_w. During the
    // overlap the capture clock is obs_w OR obs_n, so its low phases are
    // this offset and half an obs_w period less the offset.
    initial begin
        if (!$value$plusargs("narrow_offset_ns=%f", narrow_offset_ns))
            narrow_offset_ns = 0.427;
        #(narrow_offset_ns);
        forever begin
            obs_n_clk = 1'b1;
            #(NARROW_HALF_NS);
            obs_n_clk = 1'b0;
            #(NARROW_HALF_NS);
        end
    end

    // ------------------------------------------------------------------------
    // Enable overlap
    // ------------------------------------------------------------------------
    real overlap_start_ns = -1.0;
    real overlap_ns       = 0.0;
    int  overlaps         = 0;

    always @(en_w or en_n) begin
        if (en_w === 1'b1 && en_n === 1'b1) begin
            if (overlap_start_ns < 0.0) begin
                overlap_start_ns = $realtime;
                overlaps++;
            end
        end else if (overlap_start_ns >= 0.0) begin
            overlap_ns += $realtime - overlap_start_ns;
            $display("both enables set from %0.3f to %0.3f ns", overlap_start_ns, $realtime);
            overlap_start_ns = -1.0;
        end
    end

    // ------------------------------------------------------------------------
    // Capture clock phases
    // ------------------------------------------------------------------------
    real last_edge_ns     = -1.0;
    real shortest_low_ns  = 1.0e9;
    real shortest_high_ns = 1.0e9;
    real shortest_low_at  = 0.0;
    int  root_unknown     = 0;

    always @(cap_clk_root) begin
        if (rst_n === 1'b1) begin
            if (cap_clk_root !== 1'b0 && cap_clk_root !== 1'b1)
                root_unknown++;
            else if (last_edge_ns >= 0.0) begin
                if (cap_clk_root === 1'b1 && $realtime - last_edge_ns < shortest_low_ns) begin
                    shortest_low_ns = $realtime - last_edge_ns;
                    shortest_low_at = $realtime;
                end
                if (cap_clk_root === 1'b0 && $realtime - last_edge_ns < shortest_high_ns)
                    shortest_high_ns = $realtime - last_edge_ns;
            end
            last_edge_ns = $realtime;
        end
    end

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------
    task automatic fail(string text);
        $display("ERROR at %0.3f ns: %s", $realtime, text);
        $finish;
    endtask

    task automatic wait_enables(bit wide, bit narrow, string text);
        real start_ns;
        start_ns = $realtime;
        while (!(en_w === wide && en_n === narrow)) begin
            #(SAMPLE_DELAY_NS);
            if ($realtime - start_ns > SETTLE_TIMEOUT_NS)
                fail($sformatf("%s: enables %b %b after %0.0f ns", text, en_w, en_n, SETTLE_TIMEOUT_NS));
        end
    endtask

    initial begin
        #(WATCHDOG_NS);
        fail("watchdog");
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        int edges;

        $display("rate mux stop: obs_n rises %0.3f ns after a falling edge of obs_w", narrow_offset_ns);

        #(RESET_NS);
        rst_n = 1'b1;
        wait_enables(1'b1, 1'b0, "wide after reset");

        // narrow, then back to wide within the receivers' contract
        @(posedge ring_clk);
        cap_rate = 1'b1;
        wait_enables(1'b0, 1'b1, "narrow");
        @(posedge ring_clk);
        cap_rate = 1'b0;
        if (overlaps != 0)
            fail("enables overlapped while both receiver clocks ran");

        // Stop obs_w low after the falling edge on which the wide chain's
        // second stage sees EN_N clear, one edge before EN_W would rise.
        edges = 0;
        do begin
            @(negedge obs_w_free);
            #(SAMPLE_DELAY_NS);
            edges++;
            if (edges > 40)
                fail("the wide chain never saw EN_N clear");
        end while (!(dut.wide_select_stage2 === 1'b1 && dut.wide_other_stage2 === 1'b0));
        wide_runs = 1'b0;
        $display("%0.3f ns: obs_w stopped low, en_w %b en_n %b", $realtime, en_w, en_n);

        // back to narrow while obs_w is stopped
        #(STOPPED_NS);
        @(posedge ring_clk);
        cap_rate = 1'b1;
        #(NARROW_AGAIN_NS);
        $display("%0.3f ns: before the restart, en_w %b en_n %b", $realtime, en_w, en_n);

        // restart in a low phase, so that the first edge rises
        @(negedge obs_w_free);
        wide_runs = 1'b1;
        $display("%0.3f ns: obs_w runs again", $realtime);
        #(AFTER_RESTART_NS);

        if (overlap_start_ns >= 0.0)
            fail("both enables still set at the end");
        if (root_unknown != 0)
            fail($sformatf("capture clock unknown %0d times", root_unknown));

        $display("%0.3f ns: en_w %b en_n %b, intervals with both enables set %0d, shortest capture clock high %0.3f ns, low %0.3f ns ending at %0.3f ns",
                 $realtime, en_w, en_n, overlaps, shortest_high_ns, shortest_low_ns, shortest_low_at);
        $display("FIGURE enable_overlaps %0d", overlaps);
        $display("FIGURE enable_overlap_ns %0.3f", overlap_ns);
        $display("FIGURE cap_low_ns %0.3f", shortest_low_ns);
        $finish;
    end

endmodule
