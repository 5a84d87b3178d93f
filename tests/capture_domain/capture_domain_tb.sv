// ============================================================================
// capture_domain_tb.sv : capture clock pulses and samples across rate switches
// ============================================================================

`timescale 1ns/1fs

module capture_domain_tb;

    // ------------------------------------------------------------------------
    // Clocks and limits
    // ------------------------------------------------------------------------
    localparam real WIDE_PERIOD_NS   = 2.0345;
    localparam real NARROW_PERIOD_NS = 4.069;
    localparam real RING_PERIOD_NS   = 10.0;
    localparam real PULSE_LIMIT_NS   = 1.0;

    // A root edge is compared with its source this long after the source edge.
    localparam real FOLLOW_DELAY_NS  = 0.001;

    localparam int SAMPLES         = 512;
    localparam int SETTLE_CYCLES   = 4;
    localparam int CLEAR_CYCLES    = 256;

    // A write reaches the core within 12 ring cycles and status is at most
    // 12 ring cycles old, so software reads status 24 ring cycles after a write.
    localparam int STATUS_WAIT_RING_CYCLES = 24;

    // Event counts that a run aims at, and the least that passes. A run can
    // aim at another switch count (+switches_each_way), never at a lower least.
    localparam int SPEC_SWITCHES_EACH_WAY = 12;
    localparam int SPEC_SWITCHES_REQUIRED = 10;
    localparam int RAW_CHANGES_EACH_WAY   = 4;
    localparam int RESETS_EACH_MODE       = 4;

    // A held switch stops the old clock this long, several periods of the
    // new clock, so that the new chain has seen the new rate well before.
    localparam real HOLD_NS = 60.0;
    localparam int MAX_EVENTS             = 120;

    localparam real SWITCH_TIMEOUT_NS  = 2000.0;
    localparam real CAPTURE_TIMEOUT_NS = 40000.0;
    localparam real WATCHDOG_NS        = 2.0e6;

    localparam [5:0] GAIN_STEP0 = 6'h15;
    localparam [5:0] GAIN_STEP1 = 6'h2A;

    // stream tags in the top byte of each 32-bit field
    localparam [7:0] TAG_REF0 = 8'h1C;
    localparam [7:0] TAG_REF1 = 8'h2B;
    localparam [7:0] TAG_OBS  = 8'h3A;

    // ------------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------------
    real core_period_ns;
    real duty_w;
    real duty_n;
    real narrow_ppm;
    real core_ppm;
    real launch_ns;
    int  seed;
    int  switches_each_way;
    int  config_latency;

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------
    // xorshift32 from +seed, so that a run repeats exactly
    int unsigned random_state;

    function automatic int unsigned random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random32() % (high - low + 1));
    endfunction

    function automatic bit chance(int percent);
        return (random32() % 100) < percent;
    endfunction

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------
    reg         obs_w_clk = 1'b0;
    reg         obs_n_clk = 1'b0;
    reg         core_clk  = 1'b0;
    reg         ring_clk  = 1'b0;
    reg         scan_clk  = 1'b0;
    reg         rst_n     = 1'b0;
    reg         test_mode = 1'b0;
    reg         ring_cap_rate;

    wire        core_clk_root;
    wire        cap_clk_root;
    wire        ring_clk_root;
    wire        core_rst_n;
    wire        cap_rst_n;
    wire        ring_rst_n;
    wire        en_w;
    wire        en_n;

    reg  [95:0] rx_data  = 96'd0;
    reg         rx_valid = 1'b0;
    reg         rx_band  = 1'b0;
    wire        rx_cap_req;
    wire        rx_band_sel;
    wire [5:0]  rx_gain_step;

    reg         cmd_toggle;
    reg         cmd_start;
    reg         cmd_band;
    wire        cmd_ack_toggle;

    wire        fifo_push;
    wire [97:0] fifo_wdata;
    wire        fifo_full;
    wire        fifo_pop;
    wire [97:0] fifo_rdata;
    wire        fifo_empty;

    orx_clkrst u_clkrst (
        .core_clk      (core_clk),
        .obs_w_clk     (obs_w_clk),
        .obs_n_clk     (obs_n_clk),
        .ring_clk      (ring_clk),
        .scan_clk      (scan_clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .cap_rate      (ring_cap_rate),
        .core_clk_root (core_clk_root),
        .cap_clk_root  (cap_clk_root),
        .ring_clk_root (ring_clk_root),
        .core_rst_n    (core_rst_n),
        .cap_rst_n     (cap_rst_n),
        .ring_rst_n    (ring_rst_n),
        .en_w          (en_w),
        .en_n          (en_n)
    );

    orx_rx_front u_rx_front (
        .clk            (cap_clk_root),
        .rst_n          (cap_rst_n),
        .rx_data        (rx_data),
        .rx_valid       (rx_valid),
        .rx_band        (rx_band),
        .rx_cap_req     (rx_cap_req),
        .rx_band_sel    (rx_band_sel),
        .rx_gain_step   (rx_gain_step),
        .gain_step0     (GAIN_STEP0),
        .gain_step1     (GAIN_STEP1),
        .cmd_toggle     (cmd_toggle),
        .cmd_start      (cmd_start),
        .cmd_band       (cmd_band),
        .cmd_ack_toggle (cmd_ack_toggle),
        .fifo_push      (fifo_push),
        .fifo_wdata     (fifo_wdata),
        .fifo_full      (fifo_full)
    );

    orx_cdc_fifo #(
        .WIDTH      (98),
        .DEPTH_LOG2 (3)
    ) u_cdc_fifo (
        .wclk   (cap_clk_root),
        .wrst_n (cap_rst_n),
        .push   (fifo_push),
        .wdata  (fifo_wdata),
        .full   (fifo_full),
        .rclk   (core_clk_root),
        .rrst_n (core_rst_n),
        .pop    (fifo_pop),
        .rdata  (fifo_rdata),
        .empty  (fifo_empty)
    );

    // ------------------------------------------------------------------------
    // Clock sources
    // ------------------------------------------------------------------------
    // Edges follow an absolute schedule, so the average periods are exact and
    // the clocks drift against each other as the ppm offsets set. A stopped
    // clock keeps its schedule and stays low.
    reg wide_stopped   = 1'b0;
    reg narrow_stopped = 1'b0;
    bit clocks_started = 1'b0;

    // time of the latest receiver clock edge, set before the edge is applied
    real source_edge_ns = -1.0;

    initial begin : wide_source
        real edge_ns;
        wait (clocks_started);
        edge_ns = $realtime + random_range(0, 2034) / 1000.0;
        forever begin
            #(edge_ns - $realtime);
            if (!wide_stopped) begin
                source_edge_ns = $realtime;
                obs_w_clk = 1'b1;
            end
            #(edge_ns + duty_w * WIDE_PERIOD_NS - $realtime);
            source_edge_ns = $realtime;
            obs_w_clk = 1'b0;
            edge_ns = edge_ns + WIDE_PERIOD_NS;
        end
    end

    initial begin : narrow_source
        real edge_ns;
        real period_ns;
        wait (clocks_started);
        period_ns = NARROW_PERIOD_NS * (1.0 + narrow_ppm * 1.0e-6);
        edge_ns = $realtime + random_range(0, 4068) / 1000.0;
        forever begin
            #(edge_ns - $realtime);
            if (!narrow_stopped) begin
                source_edge_ns = $realtime;
                obs_n_clk = 1'b1;
            end
            #(edge_ns + duty_n * period_ns - $realtime);
            source_edge_ns = $realtime;
            obs_n_clk = 1'b0;
            edge_ns = edge_ns + period_ns;
        end
    end

    initial begin : core_source
        real edge_ns;
        real period_ns;
        wait (clocks_started);
        period_ns = core_period_ns * (1.0 + core_ppm * 1.0e-6);
        edge_ns = $realtime + random_range(0, int'(core_period_ns * 1000.0) - 1) / 1000.0;
        forever begin
            #(edge_ns - $realtime);
            core_clk = 1'b1;
            #(edge_ns + 0.5 * period_ns - $realtime);
            core_clk = 1'b0;
            edge_ns = edge_ns + period_ns;
        end
    end

    initial begin : ring_source
        real edge_ns;
        wait (clocks_started);
        edge_ns = $realtime + random_range(0, 9999) / 1000.0;
        forever begin
            #(edge_ns - $realtime);
            ring_clk = 1'b1;
            #(edge_ns + 0.5 * RING_PERIOD_NS - $realtime);
            ring_clk = 1'b0;
            edge_ns = edge_ns + RING_PERIOD_NS;
        end
    end

    // ------------------------------------------------------------------------
    // Error log
    // ------------------------------------------------------------------------
    int error_lines = 0;

    function automatic void report(string text);
        error_lines++;
        if (error_lines <= 40)
            $display("ERROR at %0.3f ns: %s", $realtime, text);
    endfunction

    // ------------------------------------------------------------------------
    // Capture clock pulses
    // ------------------------------------------------------------------------
    // Every high and low phase of the capture root is measured.
    real    shortest_high_ns = 1.0e9;
    real    shortest_low_ns  = 1.0e9;
    real    root_edge_ns     = -1.0;
    longint root_pulses      = 0;
    int     root_unknown     = 0;
    bit     checking         = 1'b0;

    event   phase_done;
    real    phase_length_ns;
    logic   phase_level;

    always @(cap_clk_root) begin
        if (cap_clk_root !== 1'b0 && cap_clk_root !== 1'b1) begin
            if (checking) begin
                root_unknown++;
                report("capture root unknown");
            end
            root_edge_ns = -1.0;
        end else begin
            if (root_edge_ns >= 0.0) begin
                if (cap_clk_root == 1'b0 && $realtime - root_edge_ns < shortest_high_ns)
                    shortest_high_ns = $realtime - root_edge_ns;
                if (cap_clk_root == 1'b1 && $realtime - root_edge_ns < shortest_low_ns)
                    shortest_low_ns = $realtime - root_edge_ns;
                phase_length_ns = $realtime - root_edge_ns;
                phase_level     = ~cap_clk_root;
                -> phase_done;
            end
            if (cap_clk_root == 1'b1)
                root_pulses++;
            root_edge_ns = $realtime;
        end
    end

    // ------------------------------------------------------------------------
    // Rate mux behaviour
    // ------------------------------------------------------------------------
    int enable_while_high = 0;
    int enable_overlap    = 0;
    int follow_errors     = 0;

    always @(en_w) begin
        if (checking && obs_w_clk !== 1'b0) begin
            enable_while_high++;
            report("en_w changed while obs_w_clk was high");
        end
    end

    always @(en_n) begin
        if (checking && obs_n_clk !== 1'b0) begin
            enable_while_high++;
            report("en_n changed while obs_n_clk was high");
        end
    end

    always @(en_w or en_n) begin
        if (en_w === 1'b1 && en_n === 1'b1) begin
            enable_overlap++;
            report("en_w and en_n both on");
        end
    end

    // The root is the enabled clock, or low while neither is enabled. The
    // other clock can have an edge in the very time step of the check, which
    // the root has not followed yet, so the check then waits once more.
    task automatic check_follow();
        logic expected;
        #(FOLLOW_DELAY_NS);
        while (source_edge_ns == $realtime)
            #(FOLLOW_DELAY_NS);
        if (!checking || en_w === 1'bx || en_n === 1'bx)
            return;
        expected = (en_w & obs_w_clk) | (en_n & obs_n_clk);
        if (cap_clk_root !== expected) begin
            follow_errors++;
            report($sformatf("capture root %b, enabled source gives %b", cap_clk_root, expected));
        end
    endtask

    always @(obs_w_clk) check_follow();
    always @(obs_n_clk) check_follow();

    // ------------------------------------------------------------------------
    // Phases beside enable changes
    // ------------------------------------------------------------------------
    // Each finished phase of the capture root is named after the clock that
    // was enabled at its start and the enable changes at its ends, once the
    // edge's time step has settled. A phase is beside a change when an
    // enable changed during it or during the phase before, so the old clock's
    // last pulse, the low phase across the switch and the new clock's first
    // pulse all count.
    bit [3:0] enable_changes = 4'b0000;     // en_w rose, en_w fell, en_n rose, en_n fell
    bit [3:0] changes_before = 4'b0000;
    string    phase_source   = "no clock";

    string event_label         = "before the first event";
    real   event_offset_ns     = 0.0;
    real   event_beside_ns     = 1.0e9;
    real   event_beside_at_ns  = 0.0;
    string event_beside_name   = "none";

    real   named_shortest_ns   = 1.0e9;
    real   named_shortest_at   = 0.0;
    string named_shortest_name = "none";
    string named_shortest_when = "none";
    real   beside_shortest_ns  = 1.0e9;
    real   beside_shortest_at  = 0.0;
    string beside_shortest_name = "none";
    string beside_shortest_when = "none";
    int    beside_phases       = 0;

    always @(en_w) begin
        if (checking && en_w === 1'b1)
            enable_changes[0] = 1'b1;
        if (checking && en_w === 1'b0)
            enable_changes[1] = 1'b1;
    end

    always @(en_n) begin
        if (checking && en_n === 1'b1)
            enable_changes[2] = 1'b1;
        if (checking && en_n === 1'b0)
            enable_changes[3] = 1'b1;
    end

    always @(phase_done) begin
        real      length_ns;
        real      end_ns;
        logic     level;
        bit [3:0] changes;
        bit       beside;
        bit       source_fell;
        bit       source_rose;
        string    source;
        string    name;

        length_ns = phase_length_ns;
        level     = phase_level;
        end_ns    = $realtime;
        #(FOLLOW_DELAY_NS);
        while (source_edge_ns == $realtime)
            #(FOLLOW_DELAY_NS);

        changes        = enable_changes;
        enable_changes = 4'b0000;
        source         = phase_source;
        phase_source   = (en_w === 1'b1) ? "obs_w" : (en_n === 1'b1) ? "obs_n" : "no clock";
        beside         = (changes != 4'b0000) || (changes_before != 4'b0000);
        source_fell    = (source == "obs_w") ? changes[1] : (source == "obs_n") ? changes[3] : 1'b0;
        source_rose    = (source == "obs_w") ? changes_before[0] : (source == "obs_n") ? changes_before[2] : 1'b0;

        if (level == 1'b1 && source_fell)
            name = {"last ", source, " high phase, its enable falls at its end"};
        else if (level == 1'b1 && source_rose)
            name = {"first ", source, " high phase after its enable rose"};
        else if (level == 1'b1)
            name = {source, " high phase"};
        else if (source == "no clock" || changes != 4'b0000)
            name = "low phase across the enable change";
        else
            name = {source, " low phase"};

        if (checking && length_ns < named_shortest_ns) begin
            named_shortest_ns   = length_ns;
            named_shortest_at   = end_ns;
            named_shortest_name = name;
            named_shortest_when = event_label;
        end
        if (checking && beside) begin
            beside_phases++;
            if (length_ns < beside_shortest_ns) begin
                beside_shortest_ns   = length_ns;
                beside_shortest_at   = end_ns;
                beside_shortest_name = name;
                beside_shortest_when = event_label;
            end
            if (length_ns < event_beside_ns) begin
                event_beside_ns    = length_ns;
                event_beside_at_ns = end_ns;
                event_beside_name  = name;
            end
        end
        changes_before = changes;
    end

    // phase of obs_n against obs_w when each event starts
    real last_w_rise_ns  = 0.0;
    real last_n_rise_ns  = 0.0;
    real offset_least_ns = 1.0e9;
    real offset_most_ns  = -1.0;
    int  offset_quarters [4] = '{0, 0, 0, 0};

    always @(posedge obs_w_clk) last_w_rise_ns = $realtime;
    always @(posedge obs_n_clk) last_n_rise_ns = $realtime;

    // ------------------------------------------------------------------------
    // Ring model: CTRL.RUN and CAP_RATE, status
    // ------------------------------------------------------------------------
    // Software writes set these; the ring flops take them at the next edge.
    reg software_run  = 1'b0;
    reg software_rate = 1'b0;
    reg ring_run;

    always @(posedge ring_clk_root) begin
        if (!ring_rst_n) begin
            ring_run      <= 1'b0;
            ring_cap_rate <= 1'b0;
        end else begin
            ring_run      <= software_run;
            ring_cap_rate <= software_rate;
        end
    end

    // path to the core's copy of the configuration
    reg [15:0] run_pipe;
    reg [15:0] rate_pipe;

    always @(posedge ring_clk_root) begin
        if (!ring_rst_n) begin
            run_pipe  <= 16'd0;
            rate_pipe <= 16'd0;
        end else begin
            run_pipe  <= {run_pipe[14:0], ring_run};
            rate_pipe <= {rate_pipe[14:0], ring_cap_rate};
        end
    end

    wire run_to_core  = run_pipe[config_latency - 1];
    wire rate_to_core = rate_pipe[config_latency - 1];

    // status synchronisers into the ring domain
    reg  [1:0] status_cap_idle_sync;
    reg  [1:0] status_clear_busy_sync;
    reg  [1:0] status_en_w_sync;
    reg  [1:0] status_en_n_sync;
    wire       core_cap_idle;
    wire       core_clear_busy;

    always @(posedge ring_clk_root) begin
        if (!ring_rst_n) begin
            status_cap_idle_sync   <= 2'b00;
            status_clear_busy_sync <= 2'b00;
            status_en_w_sync       <= 2'b00;
            status_en_n_sync       <= 2'b00;
        end else begin
            status_cap_idle_sync   <= {status_cap_idle_sync[0], core_cap_idle};
            status_clear_busy_sync <= {status_clear_busy_sync[0], core_clear_busy};
            status_en_w_sync       <= {status_en_w_sync[0], en_w};
            status_en_n_sync       <= {status_en_n_sync[0], en_n};
        end
    end

    wire status_cap_idle   = status_cap_idle_sync[1];
    wire status_clear_busy = status_clear_busy_sync[1];
    wire status_en_w       = status_en_w_sync[1];
    wire status_en_n       = status_en_n_sync[1];

    // ------------------------------------------------------------------------
    // Receiver model
    // ------------------------------------------------------------------------
    // Every receiver cycle carries a new sample number in all three streams.
    // A sample is delivered when rx_valid, the requested band and rx_cap_req
    // are on the pins at a rising edge of the receivers' own clock.
    reg receiver_rate = 1'b0;
    int pin_number    = 0;
    int next_number   = 1;
    int valid_percent = 90;
    int match_percent = 80;
    int delivered [$];

    // The core reads a word a few cycles after the port takes it, so a drawn
    // point late in a capture could come only after the last sample had
    // ended the request. While the sequence waits for its point, and until
    // the event begins, the receivers therefore hold back the last sample.
    bit progress_hold = 1'b0;
    int held_samples  = 0;

    task automatic receiver_edge();
        if (rx_cap_req === 1'b1 && rx_valid === 1'b1 && rx_band === rx_band_sel)
            delivered.push_back(pin_number);

        #(launch_ns);
        pin_number = next_number;
        next_number++;
        rx_valid = chance(valid_percent);
        rx_band  = chance(match_percent) ? rx_band_sel : ~rx_band_sel;
        if (progress_hold && rx_cap_req === 1'b1 && delivered.size() >= SAMPLES - 1 && rx_valid) begin
            rx_valid = 1'b0;
            held_samples++;
        end
        rx_data  = {TAG_OBS, pin_number[23:0], TAG_REF1, pin_number[23:0], TAG_REF0, pin_number[23:0]};
    endtask

    always @(posedge obs_w_clk) begin
        if (receiver_rate == 1'b0)
            receiver_edge();
    end

    always @(posedge obs_n_clk) begin
        if (receiver_rate == 1'b1)
            receiver_edge();
    end

    // request outputs at the pins
    int  request_errors = 0;
    reg  held_band;
    reg  [5:0] held_gain;

    always @(posedge rx_cap_req) begin
        held_band = rx_band_sel;
        held_gain = rx_gain_step;
        if (rx_gain_step !== (rx_band_sel ? GAIN_STEP1 : GAIN_STEP0)) begin
            request_errors++;
            report("rx_gain_step is not the gain step of rx_band_sel");
        end
    end

    always @(rx_band_sel or rx_gain_step) begin
        if (rx_cap_req === 1'b1 && (rx_band_sel !== held_band || rx_gain_step !== held_gain)) begin
            request_errors++;
            report("rx_band_sel or rx_gain_step changed while rx_cap_req was high");
        end
    end

    // ------------------------------------------------------------------------
    // Pushes around an abort
    // ------------------------------------------------------------------------
    // The abort ends the pushes at the edge that acknowledges it, and none
    // follows until the next start is acknowledged.
    int late_pushes = 0;
    bit after_abort = 1'b0;

    always @(posedge cap_clk_root) begin
        bit push_at_edge;
        bit ack_at_edge;
        push_at_edge = (fifo_push === 1'b1) && (cap_rst_n === 1'b1);
        ack_at_edge  = cmd_ack_toggle;
        if (push_at_edge && after_abort) begin
            late_pushes++;
            report("FIFO push after an abort was acknowledged");
        end
        #(FOLLOW_DELAY_NS);
        if (cap_rst_n === 1'b1 && cmd_ack_toggle !== ack_at_edge) begin
            if (cmd_start === 1'b0 && push_at_edge) begin
                late_pushes++;
                report("FIFO push at the edge that acknowledges an abort");
            end
            after_abort = (cmd_start === 1'b0);
        end
    end

    always @(negedge cap_rst_n) after_abort = 1'b0;

    // ------------------------------------------------------------------------
    // Events that flush a capture
    // ------------------------------------------------------------------------
    // A CAP_RATE change or a reset flushes the capture in progress, even one
    // that completes before the core sees the change (the clear frees its set).
    int flush_events = 0;

    always @(ring_cap_rate) flush_events++;
    always @(negedge rst_n) flush_events++;

    // ------------------------------------------------------------------------
    // Core model: configuration copy, clear, capture writer
    // ------------------------------------------------------------------------
    localparam [2:0] IDLE        = 3'd0;
    localparam [2:0] START_SETUP = 3'd1;
    localparam [2:0] START_SEND  = 3'd2;
    localparam [2:0] FINISH      = 3'd3;
    localparam [2:0] CAPTURE     = 3'd4;
    localparam [2:0] ABORT_SETUP = 3'd5;
    localparam [2:0] ABORT_SEND  = 3'd6;
    localparam [2:0] ABORT_WAIT  = 3'd7;

    reg [2:0]  core_state;
    reg [1:0]  run_sync;
    reg [1:0]  rate_sync;
    reg [1:0]  en_w_sync;
    reg [1:0]  en_n_sync;
    reg [1:0]  ack_sync;
    reg        rate_seen;
    reg        clear_drain;
    reg [8:0]  clear_left;
    reg [2:0]  settle_count;
    reg        next_band;

    wire cfg_run       = run_sync[1];
    wire cfg_rate      = rate_sync[1];
    wire ack_match     = (ack_sync[1] == cmd_toggle);
    wire rate_change   = cfg_rate ^ rate_seen;
    wire rate_ready    = rate_seen ? (en_n_sync[1] & ~en_w_sync[1]) : (en_w_sync[1] & ~en_n_sync[1]);
    wire flush_capture = rate_change | clear_drain | ~cfg_run;
    wire busy_state    = (core_state == START_SETUP) || (core_state == START_SEND) ||
                         (core_state == CAPTURE) || (core_state == FINISH);
    wire core_abort    = busy_state & flush_capture;
    wire launch        = (core_state == IDLE) & ~rate_change & ~clear_drain & (clear_left == 9'd0) &
                         cfg_run & rate_ready;

    assign fifo_pop        = core_state[2] & ~fifo_empty;
    assign core_cap_idle   = (core_state == IDLE);
    assign core_clear_busy = rate_change | clear_drain | (clear_left != 9'd0);

    // capture bookkeeping
    int stored [$];
    int capture_flush_mark  = 0;
    int capture_band        = 0;
    int judged_captures     = 0;
    int judged_wide         = 0;
    int judged_narrow       = 0;
    int aborted_captures    = 0;
    int excused_captures    = 0;
    int lost_samples        = 0;
    int repeated_samples    = 0;
    int foreign_samples     = 0;
    int order_errors        = 0;
    int word_errors         = 0;
    int stale_words         = 0;
    int capture_starts      = 0;

    function automatic void begin_capture(bit band);
        if (!fifo_empty) begin
            stale_words++;
            report("FIFO holds a word at the start of a capture");
        end
        delivered.delete();
        stored.delete();
        capture_flush_mark = flush_events;
        capture_band       = band;
        capture_starts++;
        valid_percent = chance(30) ? 100 : random_range(40, 95);
        match_percent = chance(30) ? 100 : random_range(50, 95);
    endfunction

    function automatic void take_word(logic [97:0] word);
        int number;
        number = word[23:0];
        if (word[31:24] !== TAG_REF0 || word[63:56] !== TAG_REF1 || word[95:88] !== TAG_OBS ||
            word[55:32] !== word[23:0] || word[87:64] !== word[23:0]) begin
            word_errors++;
            report($sformatf("FIFO word %h is not one receiver sample", word[95:0]));
        end
        if (word[96] !== capture_band[0]) begin
            word_errors++;
            report("FIFO word carries the wrong band");
        end
        if (word[97] !== (stored.size() == SAMPLES - 1)) begin
            word_errors++;
            report($sformatf("last flag %b on word %0d", word[97], stored.size() + 1));
        end
        stored.push_back(number);
    endfunction

    // Lost: delivered and not stored. Repeated: stored more than once.
    // Foreign: stored and never delivered to this capture.
    function automatic void judge_capture();
        int delivered_count [int];
        int stored_count [int];
        int lost;
        int repeated;
        int foreign;

        if (flush_events != capture_flush_mark) begin
            excused_captures++;
            return;
        end

        lost = 0;
        repeated = 0;
        foreign = 0;
        foreach (delivered[i])
            delivered_count[delivered[i]] = 1;
        foreach (stored[i]) begin
            if (stored_count.exists(stored[i]))
                stored_count[stored[i]]++;
            else
                stored_count[stored[i]] = 1;
        end
        foreach (delivered[i])
            if (!stored_count.exists(delivered[i]))
                lost++;
        foreach (stored_count[number]) begin
            if (stored_count[number] > 1)
                repeated += stored_count[number] - 1;
            if (!delivered_count.exists(number))
                foreign++;
        end
        if (lost == 0 && repeated == 0 && foreign == 0) begin
            foreach (stored[i])
                if (stored[i] != delivered[i]) begin
                    order_errors++;
                    report($sformatf("capture stored sample %0d in place %0d of sample %0d",
                                     stored[i], i, delivered[i]));
                    break;
                end
        end
        if (lost != 0 || repeated != 0 || foreign != 0)
            report($sformatf("capture of band %0d: %0d delivered, %0d stored, %0d lost, %0d repeated, %0d foreign",
                             capture_band, delivered.size(), stored.size(), lost, repeated, foreign));

        lost_samples     += lost;
        repeated_samples += repeated;
        foreign_samples  += foreign;
        judged_captures++;
        if (software_rate)
            judged_narrow++;
        else
            judged_wide++;
    endfunction

    always @(posedge core_clk_root) begin
        if (!core_rst_n) begin
            core_state   <= IDLE;
            run_sync     <= 2'b00;
            rate_sync    <= 2'b00;
            en_w_sync    <= 2'b00;
            en_n_sync    <= 2'b00;
            ack_sync     <= 2'b00;
            rate_seen    <= 1'b0;
            clear_drain  <= 1'b1;
            clear_left   <= 9'd0;
            settle_count <= 3'd0;
            cmd_toggle   <= 1'b0;
            cmd_start    <= 1'b0;
            cmd_band     <= 1'b0;
            next_band    <= 1'b0;
        end else begin
            run_sync  <= {run_sync[0], run_to_core};
            rate_sync <= {rate_sync[0], rate_to_core};
            en_w_sync <= {en_w_sync[0], en_w};
            en_n_sync <= {en_n_sync[0], en_n};
            ack_sync  <= {ack_sync[0], cmd_ack_toggle};
            rate_seen <= cfg_rate;

            // clear: waits for the capture writer, then 256 cycles
            if (rate_change) begin
                clear_drain <= 1'b1;
                clear_left  <= 9'd0;
            end else if (clear_drain && core_state == IDLE) begin
                clear_drain <= 1'b0;
                clear_left  <= CLEAR_CYCLES;
            end else if (clear_left != 9'd0) begin
                clear_left <= clear_left - 9'd1;
            end

            if (fifo_pop && core_state == CAPTURE)
                take_word(fifo_rdata);

            case (core_state)
                IDLE: begin
                    if (launch) begin
                        core_state <= START_SETUP;
                        cmd_band   <= next_band;
                        next_band  <= chance(50);
                    end
                end

                START_SETUP: begin
                    if (core_abort) begin
                        core_state <= IDLE;
                    end else if (ack_match) begin
                        core_state <= START_SEND;
                        cmd_start  <= 1'b1;
                    end
                end

                START_SEND: begin
                    if (core_abort) begin
                        core_state <= IDLE;
                    end else begin
                        core_state <= CAPTURE;
                        cmd_toggle <= ~cmd_toggle;
                        begin_capture(cmd_band);
                    end
                end

                CAPTURE: begin
                    if (core_abort) begin
                        core_state <= ABORT_SETUP;
                        aborted_captures++;
                    end else if (stored.size() == SAMPLES) begin
                        core_state <= FINISH;
                    end
                end

                FINISH: begin
                    if (core_abort) begin
                        core_state <= ABORT_SETUP;
                        aborted_captures++;
                    end else begin
                        core_state <= IDLE;
                        judge_capture();
                    end
                end

                ABORT_SETUP: begin
                    if (ack_match) begin
                        core_state <= ABORT_SEND;
                        cmd_start  <= 1'b0;
                    end
                end

                ABORT_SEND: begin
                    core_state   <= ABORT_WAIT;
                    cmd_toggle   <= ~cmd_toggle;
                    settle_count <= 3'd0;
                end

                default: begin
                    if (ack_match && settle_count != SETTLE_CYCLES)
                        settle_count <= settle_count + 3'd1;
                    if (settle_count == SETTLE_CYCLES && fifo_empty)
                        core_state <= IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Software
    // ------------------------------------------------------------------------
    int  spec_switches [2]     = '{0, 0};
    int  spec_switches_any [2] = '{0, 0};
    int  raw_changes [2]       = '{0, 0};
    int  resets [2]            = '{0, 0};
    int  held_switches [2]     = '{0, 0};
    int  switch_timeouts       = 0;
    int  capture_timeouts      = 0;
    real longest_switch_ns     = 0.0;
    int  reset_request_errors  = 0;
    int  stopped_reset_errors  = 0;
    int  events                = 0;

    // String literals of different lengths in one ?: come out padded.
    function automatic string direction_name(bit from);
        if (from)
            return "narrow to wide";
        return "wide to narrow";
    endfunction

    function automatic string capture_note(bit during);
        if (during)
            return ", during a capture";
        return "";
    endfunction

    function automatic string mode_name(bit narrow);
        if (narrow)
            return "narrow";
        return "wide";
    endfunction

    function automatic void begin_event(string label);
        real offset_ns;
        int  quarter;
        offset_ns = last_n_rise_ns - last_w_rise_ns;
        offset_ns = offset_ns - WIDE_PERIOD_NS * $floor(offset_ns / WIDE_PERIOD_NS);
        quarter = int'($floor(4.0 * offset_ns / WIDE_PERIOD_NS));
        if (quarter > 3)
            quarter = 3;
        offset_quarters[quarter]++;
        if (offset_ns < offset_least_ns)
            offset_least_ns = offset_ns;
        if (offset_ns > offset_most_ns)
            offset_most_ns = offset_ns;
        event_offset_ns   = offset_ns;
        event_label       = $sformatf("event %0d, %s", events + 1, label);
        event_beside_ns   = 1.0e9;
        event_beside_name = "none";
        progress_hold     = 1'b0;
    endfunction

    function automatic void end_event();
        if (event_beside_ns < 1.0e9)
            $display("%s: obs_n rises %0.3f ns after obs_w; shortest phase beside an enable change %0.4f ns, %s, ending at %0.3f ns",
                     event_label, event_offset_ns, event_beside_ns, event_beside_name, event_beside_at_ns);
        else
            $display("%s: obs_n rises %0.3f ns after obs_w; no enable changed", event_label, event_offset_ns);
        event_label = $sformatf("after event %0d", events + 1);
    endfunction

    task automatic ring_write_run(bit value);
        @(negedge ring_clk);
        software_run = value;
    endtask

    task automatic ring_write_rate(bit value);
        @(negedge ring_clk);
        software_rate = value;
    endtask

    task automatic status_wait();
        repeat (STATUS_WAIT_RING_CYCLES) @(posedge ring_clk);
    endtask

    // step 4 of the rate change: new enable set, old one clear, no clear
    task automatic wait_rate_ready(bit rate);
        real start_ns;
        start_ns = $realtime;
        status_wait();
        while (!(status_clear_busy == 1'b0 &&
                 (rate ? (status_en_n && !status_en_w) : (status_en_w && !status_en_n)))) begin
            @(posedge ring_clk);
            if ($realtime - start_ns > SWITCH_TIMEOUT_NS) begin
                switch_timeouts++;
                report($sformatf("enables not ready for rate %0d", rate));
                return;
            end
        end
        if ($realtime - start_ns > longest_switch_ns)
            longest_switch_ns = $realtime - start_ns;
    endtask

    task automatic wait_cap_idle();
        real start_ns;
        start_ns = $realtime;
        status_wait();
        while (status_cap_idle !== 1'b1) begin
            @(posedge ring_clk);
            if ($realtime - start_ns > SWITCH_TIMEOUT_NS) begin
                switch_timeouts++;
                report("STATUS.CAP_IDLE not set after RUN = 0");
                return;
            end
        end
    endtask

    // the specification's order: RUN = 0, CAP_IDLE, receivers, CAP_RATE, enables, RUN = 1
    task automatic spec_switch();
        bit from;
        bit during;
        from = software_rate;
        @(negedge ring_clk);
        during = (rx_cap_req === 1'b1);
        begin_event($sformatf("switch %0d in the specified order, %s%s", spec_switches_any[0] + spec_switches_any[1] + 1,
                              direction_name(from), capture_note(during)));
        software_run = 1'b0;
        wait_cap_idle();
        receiver_rate = ~from;
        ring_write_rate(~from);
        wait_rate_ready(~from);
        ring_write_run(1'b1);
        spec_switches_any[from]++;
        if (during)
            spec_switches[from]++;
    endtask

    // CAP_RATE written in mid-capture, RUN left at 1
    task automatic raw_change();
        bit from;
        from = software_rate;
        @(negedge ring_clk);
        begin_event($sformatf("CAP_RATE written with RUN = 1, %s%s", direction_name(from), capture_note(rx_cap_req === 1'b1)));
        if (rx_cap_req === 1'b1)
            raw_changes[from]++;
        receiver_rate = ~from;
        software_rate = ~from;
        wait_rate_ready(~from);
    endtask

    // The specification's order, with the old clock stopped low from just
    // before CAP_RATE is written until HOLD_NS later. Only the interlock
    // keeps the new enable off until the old one has fallen.
    task automatic held_switch();
        bit from;
        bit during;
        from = software_rate;
        @(negedge ring_clk);
        during = (rx_cap_req === 1'b1);
        begin_event($sformatf("switch with the old clock held low, %s%s", direction_name(from), capture_note(during)));
        software_run = 1'b0;
        wait_cap_idle();
        receiver_rate = ~from;
        if (from)
            narrow_stopped = 1'b1;
        else
            wide_stopped = 1'b1;
        ring_write_rate(~from);
        #(HOLD_NS);
        if ((from ? en_w : en_n) !== 1'b0) begin
            enable_overlap++;
            report("the new enable rose while the old clock was held low");
        end
        wide_stopped   = 1'b0;
        narrow_stopped = 1'b0;
        wait_rate_ready(~from);
        ring_write_run(1'b1);
        held_switches[from]++;
    endtask

    // rst_n at a random phase; the registers return to RUN = 0, wide
    task automatic random_reset();
        bit mode;
        mode = software_rate;
        begin_event($sformatf("reset at a random phase in %s mode", mode_name(mode)));
        #(random_range(0, 9999) / 1000.0);
        rst_n = 1'b0;
        software_run  = 1'b0;
        software_rate = 1'b0;
        receiver_rate = 1'b0;
        #(FOLLOW_DELAY_NS);
        if (rx_cap_req !== 1'b0) begin
            reset_request_errors++;
            report("rx_cap_req still high with rst_n low");
        end
        #(random_range(20, 200));
        rst_n = 1'b1;
        resets[mode]++;
        wait_rate_ready(1'b0);
        ring_write_run(1'b1);
    endtask

    // The selected clock stops low in mid-capture and runs again before
    // rst_n rises: the request and the FIFO pointers must clear without it.
    task automatic stopped_clock_reset();
        bit mode;
        mode = software_rate;
        begin_event($sformatf("reset in %s mode with its clock stopped", mode_name(mode)));
        if (mode)
            narrow_stopped = 1'b1;
        else
            wide_stopped = 1'b1;
        #(2.0 * NARROW_PERIOD_NS);
        rst_n = 1'b0;
        software_run  = 1'b0;
        software_rate = 1'b0;
        #(FOLLOW_DELAY_NS);
        if (rx_cap_req !== 1'b0) begin
            stopped_reset_errors++;
            report("rx_cap_req high with rst_n low and the capture clock stopped");
        end
        if (u_cdc_fifo.write_binary !== 4'd0 || u_cdc_fifo.write_gray !== 4'd0 ||
            u_cdc_fifo.read_binary !== 4'd0 || u_cdc_fifo.read_gray !== 4'd0) begin
            stopped_reset_errors++;
            report("FIFO pointers not cleared with the capture clock stopped");
        end
        if (cap_rst_n !== 1'b0) begin
            stopped_reset_errors++;
            report("capture domain not in reset with rst_n low");
        end
        #(50.0);
        wide_stopped   = 1'b0;
        narrow_stopped = 1'b0;
        receiver_rate  = 1'b0;
        #(50.0);
        rst_n = 1'b1;
        resets[mode]++;
        wait_rate_ready(1'b0);
        ring_write_run(1'b1);
    endtask

    task automatic wait_judged_capture();
        int target;
        real start_ns;
        target = judged_captures + 1;
        start_ns = $realtime;
        while (judged_captures < target) begin
            @(posedge core_clk);
            if ($realtime - start_ns > CAPTURE_TIMEOUT_NS) begin
                capture_timeouts++;
                report("no capture completed");
                return;
            end
        end
    endtask

    // a capture in progress with at least count samples popped by the core
    task automatic wait_capture_progress(int count);
        real start_ns;
        start_ns = $realtime;
        progress_hold = 1'b1;
        while (!(core_state == CAPTURE && stored.size() >= count && rx_cap_req === 1'b1)) begin
            @(posedge core_clk);
            if ($realtime - start_ns > CAPTURE_TIMEOUT_NS) begin
                capture_timeouts++;
                report("no capture in progress");
                return;
            end
        end
    endtask

    function automatic int progress_draw();
        int kind;
        kind = random_range(0, 3);
        if (kind == 0)
            return random_range(0, 8);
        if (kind == 1)
            return random_range(500, 511);
        return random_range(0, 511);
    endfunction

    function automatic bit quotas_met();
        return spec_switches[0] >= switches_each_way && spec_switches[1] >= switches_each_way &&
               raw_changes[0] >= RAW_CHANGES_EACH_WAY && raw_changes[1] >= RAW_CHANGES_EACH_WAY &&
               resets[0] >= RESETS_EACH_MODE && resets[1] >= RESETS_EACH_MODE;
    endfunction

    // 0 switch in the specification's order, 1 raw CAP_RATE change, 2 reset
    function automatic int pick_event();
        int  rate;
        int  weight [3];
        int  total;
        int  draw;
        rate = software_rate;
        weight[0] = (spec_switches[rate] < switches_each_way) ? 4 : 0;
        weight[1] = (raw_changes[rate] < RAW_CHANGES_EACH_WAY) ? 1 : 0;
        weight[2] = (resets[rate] < RESETS_EACH_MODE) ? 1 : 0;
        total = weight[0] + weight[1] + weight[2];
        if (total == 0)
            return 0;
        draw = random_range(0, total - 1);
        if (draw < weight[0])
            return 0;
        if (draw < weight[0] + weight[1])
            return 1;
        return 2;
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

    function automatic void finish_report();
        real shortest_ns;
        shortest_ns = (shortest_high_ns < shortest_low_ns) ? shortest_high_ns : shortest_low_ns;

        $display("capture root: %0d pulses, shortest high %0.4f ns, shortest low %0.4f ns",
                 root_pulses, shortest_high_ns, shortest_low_ns);
        $display("rate switches in the specified order: wide to narrow %0d (%0d during captures), narrow to wide %0d (%0d during captures); longest wait for the enables %0.1f ns",
                 spec_switches_any[0], spec_switches[0], spec_switches_any[1], spec_switches[1], longest_switch_ns);
        $display("raw CAP_RATE changes in mid-capture: wide to narrow %0d, narrow to wide %0d",
                 raw_changes[0], raw_changes[1]);
        $display("resets: wide %0d, narrow %0d (one with the capture clock stopped)", resets[0], resets[1]);
        $display("switches with the old clock held low: wide to narrow %0d, narrow to wide %0d",
                 held_switches[0], held_switches[1]);
        $display("captures: %0d started, %0d judged (%0d wide, %0d narrow), %0d aborted, %0d completed inside a rate change or reset",
                 capture_starts, judged_captures, judged_wide, judged_narrow, aborted_captures, excused_captures);
        $display("receiver cycles with the last sample held back for a drawn point: %0d", held_samples);

        $display("shortest capture root phase %0.4f ns: %s, ending at %0.3f ns, %s",
                 named_shortest_ns, named_shortest_name, named_shortest_at, named_shortest_when);
        $display("shortest of %0d phases beside an enable change %0.4f ns: %s, ending at %0.3f ns, %s",
                 beside_phases, beside_shortest_ns, beside_shortest_name, beside_shortest_at, beside_shortest_when);
        $display("obs_n rises %0.3f to %0.3f ns after obs_w at the events; events by quarter of the obs_w period %0d, %0d, %0d, %0d",
                 offset_least_ns, offset_most_ns, offset_quarters[0], offset_quarters[1], offset_quarters[2], offset_quarters[3]);

        $display("FIGURE cap_pulse_ns %0.4f", shortest_ns);
        $display("FIGURE cap_pulse_switch_ns %0.4f", beside_shortest_ns);
        $display("FIGURE rate_switches %0d", spec_switches[0] + spec_switches[1]);
        $display("FIGURE lost_samples %0d", lost_samples);
        $display("FIGURE repeated_samples %0d", repeated_samples);

        check(root_pulses > 0 && shortest_ns >= PULSE_LIMIT_NS,
              $sformatf("shortest capture clock phase %0.4f ns is at least %0.1f ns", shortest_ns, PULSE_LIMIT_NS));
        check(beside_phases > 0 && beside_shortest_ns >= PULSE_LIMIT_NS,
              $sformatf("shortest phase beside an enable change %0.4f ns is at least %0.1f ns (%0d phases)",
                        beside_shortest_ns, PULSE_LIMIT_NS, beside_phases));
        check(named_shortest_ns == shortest_ns,
              $sformatf("every phase after the first reset is named (shortest %0.4f ns, named %0.4f ns)",
                        shortest_ns, named_shortest_ns));
        check(root_unknown == 0, $sformatf("capture root never unknown after the first reset (%0d)", root_unknown));
        check(follow_errors == 0, $sformatf("capture root is the enabled receiver clock (%0d mismatches)", follow_errors));
        check(enable_while_high == 0, $sformatf("enables change only while their clock is low (%0d)", enable_while_high));
        check(enable_overlap == 0, $sformatf("enables never both on (%0d)", enable_overlap));
        check(switch_timeouts == 0, $sformatf("every switch and reset ends with the selected enable alone on (%0d timeouts)", switch_timeouts));
        check(spec_switches[0] >= SPEC_SWITCHES_REQUIRED && spec_switches[1] >= SPEC_SWITCHES_REQUIRED,
              $sformatf("at least %0d switches each way during captures in the specified order (%0d, %0d)",
                        SPEC_SWITCHES_REQUIRED, spec_switches[0], spec_switches[1]));
        check(raw_changes[0] >= RAW_CHANGES_EACH_WAY && raw_changes[1] >= RAW_CHANGES_EACH_WAY,
              $sformatf("at least %0d raw CAP_RATE changes each way in mid-capture (%0d, %0d)",
                        RAW_CHANGES_EACH_WAY, raw_changes[0], raw_changes[1]));
        check(resets[0] >= RESETS_EACH_MODE && resets[1] >= RESETS_EACH_MODE,
              $sformatf("at least %0d resets at random phases in each mode (%0d, %0d)",
                        RESETS_EACH_MODE, resets[0], resets[1]));
        check(held_switches[0] >= 1 && held_switches[1] >= 1,
              $sformatf("a switch each way with the old clock held low (%0d, %0d)", held_switches[0], held_switches[1]));
        check(reset_request_errors == 0, "rx_cap_req falls as soon as rst_n is low");
        check(stopped_reset_errors == 0, "with the capture clock stopped, reset clears the request and the FIFO pointers");
        check(lost_samples == 0, $sformatf("no sample lost outside a flush (%0d)", lost_samples));
        check(repeated_samples == 0, $sformatf("no sample repeated outside a flush (%0d)", repeated_samples));
        check(foreign_samples == 0 && order_errors == 0,
              $sformatf("stored samples are the delivered ones, in order (%0d foreign, %0d out of order)",
                        foreign_samples, order_errors));
        check(word_errors == 0, $sformatf("FIFO words carry one sample, the band and the last flag (%0d errors)", word_errors));
        check(late_pushes == 0, $sformatf("no FIFO push at or after an abort acknowledge (%0d)", late_pushes));
        check(stale_words == 0, $sformatf("the flush leaves no word for the next capture (%0d)", stale_words));
        check(request_errors == 0, $sformatf("band select and gain step hold while requested (%0d)", request_errors));
        check(capture_timeouts == 0 && judged_captures > events && judged_wide > 0 && judged_narrow > 0,
              $sformatf("a complete capture follows every event, at both rates (%0d judged after %0d events)",
                        judged_captures, events));

        $display("%0d passed, %0d failed", passed, failed);
    endfunction

    // watchdog
    initial begin
        #(WATCHDOG_NS);
        $display("ERROR: watchdog at %0.0f ns", $realtime);
        failed++;
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        int kind;

        // The core period is the speed grade's, which run.sh passes.
        if (!$value$plusargs("core_period_ns=%f", core_period_ns) || core_period_ns <= 0.0) begin
            $display("0 passed, 1 failed");
            $fatal(1, "no core clock period given (+core_period_ns)");
        end
        if (!$value$plusargs("duty_w=%f", duty_w))
            duty_w = 0.492;
        if (!$value$plusargs("duty_n=%f", duty_n))
            duty_n = 0.508;
        if (!$value$plusargs("narrow_ppm=%f", narrow_ppm))
            narrow_ppm = 60.0;
        if (!$value$plusargs("core_ppm=%f", core_ppm))
            core_ppm = -35.0;
        // By default the receivers launch just after the port's input hold
        // of 0.25 ns.
        if (!$value$plusargs("launch_ns=%f", launch_ns))
            launch_ns = 0.3;
        if (launch_ns < 0.0 || launch_ns > 0.65 * WIDE_PERIOD_NS) begin
            $display("ERROR: receivers launch %0.3f ns after the edge, outside the wide input window of 0 to %0.3f ns",
                     launch_ns, 0.65 * WIDE_PERIOD_NS);
            $display("0 passed, 1 failed");
            $finish;
        end
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("switches_each_way=%d", switches_each_way))
            switches_each_way = SPEC_SWITCHES_EACH_WAY;
        if (switches_each_way < 0) begin
            $display("ERROR: a plan of %0d switches each way", switches_each_way);
            $display("0 passed, 1 failed");
            $finish;
        end
        random_state = 32'h2545_F491 ^ seed;
        void'(random32());
        config_latency = random_range(1, 10);

`ifdef ORX_LANES
        $display("capture domain build: ORX_LANES %0d", `ORX_LANES);
`else
        $display("capture domain build: ORX_LANES not defined");
`endif
        $display("capture domain run: seed %0d, core_clk %0.3f ns, duty obs_w %0.1f%%, obs_n %0.1f%%, obs_n offset %0.0f ppm, core_clk offset %0.0f ppm, receivers launch %0.3f ns after the edge, configuration latency %0d ring cycles",
                 seed, core_period_ns, 100.0 * duty_w, 100.0 * duty_n, narrow_ppm, core_ppm, launch_ns, config_latency);
        $display("capture domain plan: %0d switches each way in the specified order during captures, at least %0d to pass",
                 switches_each_way, SPEC_SWITCHES_REQUIRED);

        // power-up: every clock running, reset low, then RUN = 1 in wide mode
        clocks_started = 1'b1;
        #(random_range(40, 80));
        rst_n = 1'b1;
        checking = 1'b1;
        wait_rate_ready(1'b0);
        ring_write_run(1'b1);

        while (!quotas_met() && events < MAX_EVENTS && capture_timeouts == 0 && switch_timeouts == 0) begin
            wait_judged_capture();
            wait_capture_progress(progress_draw());
            kind = pick_event();
            if (kind == 0)
                spec_switch();
            else if (kind == 1)
                raw_change();
            else
                random_reset();
            end_event();
            events++;
        end

        wait_judged_capture();
        wait_capture_progress(progress_draw());
        stopped_clock_reset();
        end_event();
        events++;

        // after the reset the rate is wide: one held switch each way
        repeat (2) begin
            wait_judged_capture();
            wait_capture_progress(progress_draw());
            held_switch();
            end_event();
            events++;
        end
        wait_judged_capture();

        finish_report();
        $finish;
    end

endmodule
