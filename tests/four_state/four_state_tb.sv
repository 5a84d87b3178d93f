// ============================================================================
// four_state_tb.sv : control outputs known after reset, from X
// ============================================================================

`include "tb/orx_tb_pkg.sv"
`timescale 1ns/1ps

module four_state_tb;

    // ------------------------------------------------------------------------
    // Clocks and phases
    // ------------------------------------------------------------------------
    localparam real WIDE_PERIOD_NS   = 2.0345;
    localparam real NARROW_PERIOD_NS = 4.069;
    localparam real RING_PERIOD_NS   = 10.0;
    localparam real SCAN_PERIOD_NS   = 10.0;

    localparam real RESET_LOW_NS     = 100.0;
    localparam real CHECK_DELAY_NS   = 200.0;
    localparam real QUIET_NS         = 2000.0;
    localparam real MID_CAPTURE_NS   = 400.0;
    localparam real AFTER_RESET_NS   = 50000.0;
    localparam real WATCHDOG_NS      = 100000.0;

    // Receivers launch just after the port's input hold of 0.25 ns.
    localparam real LAUNCH_DELAY_NS  = 0.3;

    localparam [7:0]  NODE_ADDRESS   = 8'h12;
    localparam [6:0]  ADDR_ID        = 7'h00;
    localparam [6:0]  ADDR_CTRL      = 7'h01;
    localparam [6:0]  ADDR_GAIN_STEP = 7'h0C;
    localparam [6:0]  ADDR_STATUS    = 7'h10;
    localparam [15:0] ID_VALUE       = 16'h4F58;

    localparam int OUTPUTS = 8;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------
    reg         core_clk  = 1'b0;
    reg         obs_w_clk = 1'b0;
    reg         obs_n_clk = 1'b0;
    reg         ring_clk  = 1'b0;
    reg         scan_clk  = 1'b0;
    reg         rst_n     = 1'b0;
    reg         test_mode = 1'b0;
    reg         scan_en   = 1'b0;
    reg  [11:0] scan_in   = 12'd0;
    wire [11:0] scan_out;

    reg  [95:0] rx_data  = 96'd0;
    reg         rx_valid = 1'b0;
    reg         rx_band  = 1'b0;
    wire        rx_cap_req;
    wire        rx_band_sel;
    wire [5:0]  rx_gain_step;

    reg         coef_ready = 1'b0;
    wire        coef_valid;
    wire [31:0] coef_data;
    wire [3:0]  coef_index;
    wire        coef_band;

    reg  [7:0]  ring_in       = 8'd0;
    reg         ring_in_frame = 1'b0;
    wire [7:0]  ring_out;
    wire        ring_out_frame;

    lychee_orx dut (
        .core_clk       (core_clk),
        .obs_w_clk      (obs_w_clk),
        .obs_n_clk      (obs_n_clk),
        .ring_clk       (ring_clk),
        .scan_clk       (scan_clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .rx_data        (rx_data),
        .rx_valid       (rx_valid),
        .rx_band        (rx_band),
        .rx_cap_req     (rx_cap_req),
        .rx_band_sel    (rx_band_sel),
        .rx_gain_step   (rx_gain_step),
        .coef_ready     (coef_ready),
        .coef_valid     (coef_valid),
        .coef_data      (coef_data),
        .coef_index     (coef_index),
        .coef_band      (coef_band),
        .ring_in        (ring_in),
        .ring_in_frame  (ring_in_frame),
        .ring_out       (ring_out),
        .ring_out_frame (ring_out_frame)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    // The core period is the speed grade's, which run.sh passes.
    real core_period_ns = 0.0;

    initial begin
        wait (core_period_ns > 0.0);
        forever #(core_period_ns / 2.0) core_clk = ~core_clk;
    end

    always #(WIDE_PERIOD_NS / 2.0)   obs_w_clk = ~obs_w_clk;
    always #(NARROW_PERIOD_NS / 2.0) obs_n_clk = ~obs_n_clk;
    always #(RING_PERIOD_NS / 2.0)   ring_clk  = ~ring_clk;
    always #(SCAN_PERIOD_NS / 2.0)   scan_clk  = ~scan_clk;

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------
    int unsigned random_state = 32'h6A09_E667;

    function automatic int unsigned random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    // ------------------------------------------------------------------------
    // Macro contents start unknown
    // ------------------------------------------------------------------------
    // The bench's macro models fill their words with random values; here they
    // are made unknown before the first reset ends, as in a powered-up SRAM.
    initial begin
        #1;
        for (int m = 0; m < orx_tb_pkg::CAP_MACROS; m++)
            for (int a = 0; a < orx_tb_pkg::WORDS; a++)
                orx_tb_pkg::cap_mem[m][a] = 'x;
        for (int m = 0; m < orx_tb_pkg::SUMS_MACROS; m++)
            for (int a = 0; a < orx_tb_pkg::WORDS; a++)
                orx_tb_pkg::sums_mem[m][a] = 'x;
    end

    // ------------------------------------------------------------------------
    // Output sampling
    // ------------------------------------------------------------------------
    // Each output is sampled at the rising edge of its own clock: the receiver
    // port at obs_w_clk (wide after reset), the coefficient port at core_clk
    // and the ring at ring_clk.
    string output_name [OUTPUTS] = '{"rx_cap_req", "rx_band_sel", "rx_gain_step", "coef_valid",
                                     "coef_index", "coef_band", "ring_out_frame", "ring_out"};
    int    samples  [OUTPUTS] = '{default: 0};
    int    unknowns [OUTPUTS] = '{default: 0};
    int    phase_unknowns [4] = '{default: 0};
    int    phase_samples  [4] = '{default: 0};
    string phase_name [4] = '{"quiet after the first reset", "traffic", "second reset",
                              "traffic after the second reset"};
    int    phase = 0;
    bit    checking = 1'b0;
    int    coef_data_unknown_valid = 0;

    // Before the window opens, unknowns are counted to show the unknown start.
    int    start_unknowns = 0;
    bit    window_passed = 1'b0;

    function automatic void sample(int index, bit unknown);
        if (!checking) begin
            if (!window_passed && unknown)
                start_unknowns++;
            return;
        end
        samples[index]++;
        phase_samples[phase]++;
        if (unknown) begin
            unknowns[index]++;
            phase_unknowns[phase]++;
            if (unknowns[index] <= 5)
                $display("UNKNOWN at %0.3f ns: %s (%s)", $realtime, output_name[index], phase_name[phase]);
        end
    endfunction

    always @(posedge obs_w_clk) begin
        sample(0, $isunknown(rx_cap_req));
        sample(1, $isunknown(rx_band_sel));
        sample(2, $isunknown(rx_gain_step));
    end

    always @(posedge core_clk) begin
        sample(3, $isunknown(coef_valid));
        sample(4, $isunknown(coef_index));
        sample(5, $isunknown(coef_band));
        if (checking && coef_valid === 1'b1 && $isunknown(coef_data))
            coef_data_unknown_valid++;
    end

    always @(posedge ring_clk) begin
        sample(6, $isunknown(ring_out_frame));
        sample(7, $isunknown(ring_out));
    end

    // ------------------------------------------------------------------------
    // Traffic
    // ------------------------------------------------------------------------
    bit traffic = 1'b0;
    int requests [4] = '{default: 0};

    int transfers [4] = '{default: 0};

    always @(posedge rx_cap_req) requests[phase]++;

    always @(posedge core_clk) begin
        if (coef_valid === 1'b1 && coef_ready === 1'b1)
            transfers[phase]++;
    end

    // receivers: random samples, mostly valid and of the requested band
    always @(posedge obs_w_clk) begin
        #(LAUNCH_DELAY_NS);
        if (traffic) begin
            rx_valid = (random32() % 10) != 0;
            rx_band  = (rx_band_sel === 1'b1);
            rx_data  = {random32(), random32(), random32()};
        end else begin
            rx_valid = 1'b0;
            rx_band  = 1'b0;
            rx_data  = 96'd0;
        end
    end

    // actuators: ready most cycles
    always @(posedge core_clk) begin
        #(0.1);
        coef_ready = traffic && ((random32() % 4) != 0);
    end

    // ring frames: one byte a ring_clk cycle, changed after the falling edge
    typedef struct {
        bit          write;
        logic [6:0]  register;
        logic [15:0] value;
    } frame_t;

    frame_t frames [$];
    bit     ring_reading = 1'b0;
    bit     read_id_next = 1'b0;

    task automatic ring_frame(frame_t frame);
        logic [7:0] bytes [4];
        bytes[0] = NODE_ADDRESS;
        bytes[1] = {frame.write, frame.register};
        bytes[2] = frame.value[7:0];
        bytes[3] = frame.value[15:8];
        for (int i = 0; i < 4; i++) begin
            @(negedge ring_clk);
            ring_in_frame = (i == 0);
            ring_in = bytes[i];
        end
    endtask

    // queued writes first, else reads of STATUS and ID in turn
    initial begin
        frame_t frame;
        forever begin
            if (frames.size() != 0) begin
                ring_frame(frames.pop_front());
            end else if (ring_reading) begin
                frame.write    = 1'b0;
                frame.register = read_id_next ? ADDR_ID : ADDR_STATUS;
                frame.value    = 16'd0;
                read_id_next   = ~read_id_next;
                ring_frame(frame);
            end else begin
                @(negedge ring_clk);
                ring_in_frame = 1'b0;
                ring_in = 8'd0;
            end
        end
    end

    function automatic void queue_write(logic [6:0] register, logic [15:0] value);
        frame_t frame;
        frame.write    = 1'b1;
        frame.register = register;
        frame.value    = value;
        frames.push_back(frame);
    endfunction

    // ring replies: a read of ID addressed to this node returns 0x4F58; a
    // frame around the second reset is lost, as the specification allows
    int         out_index = 0;
    logic [7:0] out_bytes [4];
    int         id_replies = 0;
    int         id_errors = 0;

    always @(posedge ring_clk) begin
        if (checking && !$isunknown(ring_out_frame)) begin
            if (ring_out_frame)
                out_index = 0;
            if (out_index < 4)
                out_bytes[out_index] = ring_out;
            if (out_index == 3 && out_bytes[0] == NODE_ADDRESS && out_bytes[1] == {1'b0, ADDR_ID} && phase != 2) begin
                if ({out_bytes[3], out_bytes[2]} === ID_VALUE) begin
                    id_replies++;
                end else begin
                    id_errors++;
                    $display("ERROR at %0.3f ns: ID read returned %h", $realtime, {out_bytes[3], out_bytes[2]});
                end
            end
            out_index++;
        end
    end

    // gain steps and RUN = 1, then reads; the receivers send from now on
    function automatic void start_traffic();
        traffic = 1'b1;
        queue_write(ADDR_GAIN_STEP, 16'h2A15);
        queue_write(ADDR_CTRL, 16'h0001);
        ring_reading = 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    int passed = 0;
    int failed = 0;

    function automatic void check(bit ok, string text);
        if (ok) begin
            passed++;
            $display("PASS %s", text);
        end else begin
            failed++;
            $display("FAIL %s", text);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        int seed;
        if (!$value$plusargs("core_period_ns=%f", core_period_ns) || core_period_ns <= 0.0) begin
            $display("FAIL no core clock period given (+core_period_ns)");
            $display("0 passed, 1 failed");
            $error("four-state run without a core clock period");
            $finish;
        end
        if ($value$plusargs("seed=%d", seed))
            random_state = random_state ^ seed;

        $display("four-state run: all registers and macro words unknown at the start, test_mode = 0, scan_en = 0, core_clk %0.3f ns",
                 core_period_ns);
        $display("lychee_orx built with %0d Gram lanes", dut.LANES);

        // first reset from the unknown start, inputs at 0
        #(RESET_LOW_NS);
        rst_n = 1'b1;
        #(CHECK_DELAY_NS);
        checking = 1'b1;
        phase = 0;
        #(QUIET_NS);

        // ring writes, captures and ring reads
        phase = 1;
        start_traffic();

        // second reset during the band-1 capture, with band 0 in alignment
        wait (rx_cap_req === 1'b1 && rx_band_sel === 1'b1);
        #(MID_CAPTURE_NS);
        phase = 2;
        rst_n = 1'b0;
        #(RESET_LOW_NS);
        rst_n = 1'b1;
        #(CHECK_DELAY_NS);

        // the registers are back at reset: write them again
        phase = 3;
        start_traffic();
        #(AFTER_RESET_NS);
        checking = 1'b0;
        window_passed = 1'b1;

        // report
        $display("checked from %0.0f ns after the first reset release to the end, at each rising edge of the output's clock",
                 CHECK_DELAY_NS);
        for (int i = 0; i < OUTPUTS; i++)
            $display("  %6d samples, %0d unknown: %s", samples[i], unknowns[i], output_name[i]);
        for (int p = 0; p < 4; p++)
            $display("  %6d samples, %0d unknown, %0d capture requests, %0d coefficient transfers: %s",
                     phase_samples[p], phase_unknowns[p], requests[p], transfers[p], phase_name[p]);
        $display("  coef_data unknown while coef_valid = 1: %0d cycles", coef_data_unknown_valid);

        check(start_unknowns > 0,
              $sformatf("the outputs start unknown (%0d unknown samples before the window)", start_unknowns));
        for (int i = 0; i < OUTPUTS; i++)
            check(samples[i] > 0 && unknowns[i] == 0,
                  $sformatf("%s never unknown (%0d samples)", output_name[i], samples[i]));
        check(phase_unknowns[3] == 0 && phase_samples[3] > 0,
              $sformatf("no unknown after the second reset (%0d samples)", phase_samples[3]));
        check(requests[1] > 0 && requests[3] > 0,
              $sformatf("captures requested before and after the second reset (%0d, %0d)", requests[1], requests[3]));
        check(transfers[3] > 0 && coef_data_unknown_valid == 0,
              $sformatf("coefficients transferred after the second reset, coef_data known with coef_valid (%0d transfers)",
                        transfers[3]));
        check(id_replies >= 2 && id_errors == 0,
              $sformatf("ring reads of ID return 0x4F58 (%0d replies, %0d wrong)", id_replies, id_errors));

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $error("four-state check failed");
        $finish;
    end

    // watchdog
    initial begin
        #(WATCHDOG_NS);
        $display("FAIL watchdog: the sequence did not end");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $error("four-state watchdog");
        $finish;
    end

endmodule
