// ============================================================================
// lychee_orx_tb.sv : self-checking top-level testbench of lychee_orx
// ============================================================================

`include "tb/orx_tb_pkg.sv"
`timescale 1ns/1ps

module lychee_orx_tb;

    import orx_tb_pkg::*;

    // ========================================================================
    // Constants
    // ========================================================================
    localparam logic [7:0]  NODE           = 8'h12;
    localparam logic [15:0] ID_VALUE       = 16'h4F58;

    localparam logic [6:0]  REG_ID         = 7'h00;
    localparam logic [6:0]  REG_CTRL       = 7'h01;
    localparam logic [6:0]  REG_CAP_RATE   = 7'h02;
    localparam logic [6:0]  REG_FORGET_K   = 7'h03;
    localparam logic [6:0]  REG_SWEEPS     = 7'h04;
    localparam logic [6:0]  REG_GAIN_STEP  = 7'h0C;
    localparam logic [6:0]  REG_STATUS     = 7'h10;
    localparam logic [6:0]  REG_DELAY0     = 7'h11;
    localparam logic [6:0]  REG_WIN0_LO    = 7'h13;
    localparam logic [6:0]  REG_WIN0_HI    = 7'h14;
    localparam logic [6:0]  REG_FOLDS0     = 7'h17;

    localparam logic [15:0] CTRL_RUN       = 16'h0001;
    localparam logic [15:0] CTRL_CLEAR     = 16'h0002;

    localparam logic [15:0] ST_IDLE        = 16'h0001;
    localparam logic [15:0] ST_CAP_IDLE    = 16'h0002;
    localparam logic [15:0] ST_CLEAR_BUSY  = 16'h0004;
    localparam logic [15:0] ST_EN_W        = 16'h0008;
    localparam logic [15:0] ST_EN_N        = 16'h0010;
    localparam logic [15:0] ST_SAT0        = 16'h0020;
    localparam logic [15:0] ST_SAT1        = 16'h0040;

    // Bench timing: inputs launched after the edge, outputs read after it
    localparam real RX_LAUNCH_NS     = 0.3;
    localparam real COEF_SAMPLE_NS   = 0.15;
    localparam real RING_PERIOD_NS   = 10.0;

    // The bench notes a write when it queues the frame (4 bytes, one cycle
    // through the node); the write reaches the core within 12 ring cycles and
    // the capture domain a few capture cycles later, so requests may still rise
    // this long after RUN = 0 is queued.
    localparam real RUN_OFF_MARGIN_NS = 17 * RING_PERIOD_NS + 24 * 4.069 + 40.0;

    // STATUS is a snapshot at most 12 ring cycles old, of a core that sees a
    // write within 12 ring cycles of its last byte: a read this long after a
    // frame is queued (4 bytes and one cycle through the node) shows its effect.
    localparam int  STATUS_LAG_CYCLES = 5 + 12 + 12 + 1;

    // Core cycles a clear of 256 words may take from its first write to its last
    localparam int  CLEAR_CYCLES_MAX = 256 + 4;

    // A frozen solve ends within a few core cycles of its fold, and the band's
    // next capture is then requested through the capture domain's command
    // synchroniser. A solve of one sweep sends its first increment about 660
    // core cycles after its fold.
    localparam real FROZEN_FREE_NS = 120.0;

    // ========================================================================
    // Ports
    // ========================================================================
    logic         core_clk = 1'b0;
    logic         obs_w_clk = 1'b0;
    logic         obs_n_clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         scan_clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [11:0]  scan_in = 12'd0;
    wire  [11:0]  scan_out;

    logic [95:0]  rx_data = 96'd0;
    logic         rx_valid = 1'b0;
    logic         rx_band = 1'b0;
    wire          rx_cap_req;
    wire          rx_band_sel;
    wire  [5:0]   rx_gain_step;

    logic         coef_ready = 1'b0;
    wire          coef_valid;
    wire  [31:0]  coef_data;
    wire  [3:0]   coef_index;
    wire          coef_band;

    logic [7:0]   ring_in = 8'd0;
    logic         ring_in_frame = 1'b0;
    wire  [7:0]   ring_out;
    wire          ring_out_frame;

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

    // ========================================================================
    // Run settings
    // ========================================================================
    string  test_name = "workload";
    string  test_list_text = "workload";
    string  case_name = "";
    string  cases_dir = "tests/cases";
    int     seed = 1;
    real    core_period_arg = 1.111;
    real    watchdog_ns = 100000.0;
    bit     finished = 1'b0;
    bit     verbose = 1'b0;

    // outputs are judged from the first release of reset on
    bit     outputs_judged = 1'b0;

    // ========================================================================
    // Clocks
    // ========================================================================
    int unsigned clock_rng = 32'h1B87_3593;
    bit     core_run = 1'b1;
    bit     w_run = 1'b1;
    bit     n_run = 1'b1;
    bit     duty_vary = 1'b0;
    bit     n_jitter = 1'b0;
    int     w_min_pulse_ps = 1000000;
    int     w_next_period_ps = 2034;
    int     n_min_pulse_ps = 1000000;

    // high phase of one period, within 49.2% to 50.8% when varied
    function automatic int duty_high_ps(int period_ps);
        int low_bound;
        int high_bound;
        int pick;
        if (!duty_vary)
            return period_ps / 2;
        low_bound = (492 * period_ps + 999) / 1000;
        high_bound = (508 * period_ps) / 1000;
        pick = int'(xorshift(clock_rng) % 4);
        if (pick == 0)
            return low_bound;
        if (pick == 1)
            return high_bound;
        return low_bound + int'(xorshift(clock_rng) % (high_bound - low_bound + 1));
    endfunction

    initial begin : core_clock
        real high;
        real low;
        real period;
        if ($value$plusargs("period_ns=%f", period))
            core_period_arg = period;
        high = $floor(core_period_arg * 500.0 + 0.5) / 1000.0;
        low = core_period_arg - high;
        forever begin
            #(low);
            if (!core_run)
                wait (core_run);
            core_clk = 1'b1;
            #(high);
            core_clk = 1'b0;
        end
    end

    // obs_w: 2.0345 ns as alternating 2.034 and 2.035 ns periods
    initial begin : obs_w_clock
        int count;
        int period;
        int high;
        count = 0;
        #0.4;
        forever begin
            if (!w_run) begin
                obs_w_clk = 1'b0;
                wait (w_run);
            end
            period = (count % 2 == 0) ? 2034 : 2035;
            count++;
            w_next_period_ps = 4069 - period;
            high = duty_high_ps(period);
            if (high < w_min_pulse_ps)
                w_min_pulse_ps = high;
            if (period - high < w_min_pulse_ps)
                w_min_pulse_ps = period - high;
            obs_w_clk = 1'b1;
            #(high / 1000.0);
            obs_w_clk = 1'b0;
            #((period - high) / 1000.0);
        end
    end

    // obs_n: 4.069 ns; with jitter each period moves by up to 0.5%
    initial begin : obs_n_clock
        int period;
        int high;
        #1.7;
        forever begin
            if (!n_run) begin
                obs_n_clk = 1'b0;
                wait (n_run);
            end
            period = 4069;
            if (n_jitter)
                period = 4049 + int'(xorshift(clock_rng) % 41);
            high = duty_high_ps(period);
            if (high < n_min_pulse_ps)
                n_min_pulse_ps = high;
            if (period - high < n_min_pulse_ps)
                n_min_pulse_ps = period - high;
            obs_n_clk = 1'b1;
            #(high / 1000.0);
            obs_n_clk = 1'b0;
            #((period - high) / 1000.0);
        end
    end

    initial begin : ring_clock
        forever begin
            #(RING_PERIOD_NS / 2.0);
            ring_clk = 1'b1;
            #(RING_PERIOD_NS / 2.0);
            ring_clk = 1'b0;
        end
    end

    // ========================================================================
    // Watchdog
    // ========================================================================
    initial begin : watchdog
        forever begin
            #1000;
            if ($realtime > watchdog_ns && !finished) begin
                fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
                finish_bench();
            end
        end
    end

    // ========================================================================
    // Macro accesses are checked once a core cycle
    // ========================================================================
    always @(negedge core_clk) process_events();

    // core clock edges so far and the time of the last one
    longint core_edges = 0;
    real    core_edge_time = -1.0;

    always @(posedge core_clk) begin
        core_edges++;
        core_edge_time = $realtime;
    end

    // two core cycles: every access so far has been checked
    task automatic settle();
        @(negedge core_clk);
        @(negedge core_clk);
    endtask

    // ========================================================================
    // Register shadow and epochs
    // ========================================================================
    logic [15:0] shadow [0:127];
    bit     run_on = 1'b0;
    real    run_off_time = -1.0e9;
    bit     epoch_pending = 1'b0;
    bit     epoch_rx_reset = 1'b0;
    bit     expect_band0_first = 1'b1;
    int     port_completed [2] = '{0, 0};
    int     sets_done [2] = '{0, 0};
    bit     ring_live = 1'b0;
    int     clears = 0;
    int     resets = 0;
    real    status_fresh_time = 0.0;
    bit     clear_restarted = 1'b0;

    // The bench knows that SWEEPS = 0 is in effect: no solve that started
    // before the write is still to send increments. freeze_by_rule is set
    // by the interface's entry sequence (both FOLDS counters advanced).
    bit     freeze_known = 1'b0;
    bit     freeze_by_rule = 1'b0;
    int     frozen_requests = 0;
    real    frozen_free_max_ns = 0.0;

    // until then a STATUS read may show the state before the last write or reset
    task automatic wait_fresh();
        while ($realtime < status_fresh_time)
            @(negedge ring_clk);
    endtask

    function automatic logic [15:0] reg_mask(int address);
        case (address)
            7'h01: return 16'h0001;
            7'h02: return 16'h0001;
            7'h03: return 16'h000F;
            7'h04: return 16'h000F;
            7'h05: return 16'h000F;
            7'h06: return 16'h0007;
            7'h07: return 16'hFFFF;
            7'h08: return 16'hFFFF;
            7'h09: return 16'hFFFF;
            7'h0A: return 16'hFFFF;
            7'h0B: return 16'hFFFF;
            7'h0C: return 16'h3F3F;
            default: return 16'h0000;
        endcase
    endfunction

    function automatic logic [15:0] reg_reset(int address);
        case (address)
            7'h00: return ID_VALUE;
            7'h03: return 16'h0004;
            7'h04: return 16'h0004;
            7'h05: return 16'h0008;
            7'h07: return 16'h4000;
            7'h09: return 16'h4000;
            7'h0B: return 16'h0040;
            default: return 16'h0000;
        endcase
    endfunction

    function automatic bit reg_writable(int address);
        return address >= 1 && address <= 12;
    endfunction

    function automatic void shadow_reset();
        for (int a = 0; a < 128; a++)
            shadow[a] = reg_reset(a);
        run_on = 1'b0;
    endfunction

    function automatic logic [5:0] gain_step_of(logic band);
        return band ? shadow[REG_GAIN_STEP][13:8] : shadow[REG_GAIN_STEP][5:0];
    endfunction

    // A clear, a rate change or a reset ends all work: expectations restart.
    function automatic void epoch_start(string why);
        if (epoch_pending)
            clear_restarted = 1'b1;
        epoch_pending = 1'b1;
        epoch_rx_reset = 1'b1;
        expect_band0_first = 1'b1;
        fold_tracking = 1'b0;
        clear_watch_start();
        note_flush($realtime);
        note($sformatf("work ends: %s", why));
    endfunction

    // ========================================================================
    // Register ring master
    // ========================================================================
    typedef struct {
        logic       frame;
        logic [7:0] data;
        int         kind;      // 0 passes unchanged, 1 and 2 read data bytes, 3 last byte of a write
        int         tag;
    } ring_byte_t;

    ring_byte_t ring_queue [$];
    ring_byte_t ring_last;
    bit         ring_last_checked = 1'b0;
    int         ring_tag = 0;
    int         ring_done_tag = 0;
    logic [7:0] ring_read_low = 8'd0;
    logic [15:0] ring_read_value = 16'd0;
    int         ring_bytes_checked = 0;

    always @(negedge ring_clk) ring_step();

    task automatic ring_step();
        ring_byte_t next;

        // the byte driven one cycle ago is on ring_out now
        if (ring_last_checked && ring_live && rst_n) begin
            ring_bytes_checked++;
            if (ring_last.kind == 1 || ring_last.kind == 2) begin
                if (ring_out_frame !== 1'b0)
                    fail("ring_out_frame high on a read data byte");
                if (ring_last.kind == 1) begin
                    ring_read_low = ring_out;
                end else begin
                    ring_read_value = {ring_out, ring_read_low};
                    ring_done_tag = ring_last.tag;
                end
            end else begin
                if ({ring_out_frame, ring_out} !== {ring_last.frame, ring_last.data})
                    fail($sformatf("ring byte %0b/%02h left as %0b/%02h",
                                   ring_last.frame, ring_last.data, ring_out_frame, ring_out));
                if (ring_last.kind == 3)
                    ring_done_tag = ring_last.tag;
            end
        end

        // next byte
        if (ring_queue.size() != 0) begin
            next = ring_queue.pop_front();
        end else begin
            next.frame = 1'b0;
            next.data = 8'(rand32());
            next.kind = 0;
            next.tag = 0;
        end
        ring_in_frame = next.frame;
        ring_in = next.data;
        ring_last = next;
        ring_last_checked = ring_live && rst_n;
    endtask

    function automatic void ring_push(logic frame, logic [7:0] data, int kind, int tag);
        ring_byte_t entry;
        entry.frame = frame;
        entry.data = data;
        entry.kind = kind;
        entry.tag = tag;
        ring_queue.push_back(entry);
    endfunction

    task automatic ring_wait(int tag, string what);
        int cycles;
        cycles = 0;
        while (ring_done_tag < tag) begin
            @(negedge ring_clk);
            cycles++;
            if (cycles > 200 + 8 * ring_queue.size()) begin
                fail($sformatf("ring %s got no answer", what));
                finish_bench();
            end
        end
    endtask

    // the effects of a write on the bench's expectations
    function automatic void note_write(logic [6:0] address, logic [15:0] value);
        status_fresh_time = $realtime + STATUS_LAG_CYCLES * RING_PERIOD_NS;
        if (verbose)
            $display("%0.3f ns: write %04h to register %02h", $realtime, value, address);
        if (address == REG_CTRL) begin
            if (value[1])
                epoch_start("CTRL.CLEAR");
            if (run_on && !value[0]) begin
                run_off_time = $realtime;
                note_flush($realtime);
            end
            run_on = value[0];
            shadow[address] = value & reg_mask(address);
        end else if (address == REG_CAP_RATE) begin
            if ((value & 16'h0001) != shadow[address])
                epoch_start("CAP_RATE change");
            shadow[address] = value & reg_mask(address);
        end else if (reg_writable(address)) begin
            shadow[address] = value & reg_mask(address);
        end
    endfunction

    // One process makes every register access, so that its code exists once.
    bit          op_write = 1'b0;
    logic [6:0]  op_address = 7'd0;
    logic [15:0] op_value = 16'd0;
    logic [15:0] op_result = 16'd0;
    int          op_seq = 0;
    int          op_done = 0;

    initial begin : ring_server
        forever begin
            int tag;
            wait (op_seq != op_done);
            ring_tag++;
            tag = ring_tag;

            // The node may act on a write as soon as its last byte is in,
            // before that byte is seen on ring_out: expectations move first.
            if (op_write)
                note_write(op_address, op_value);
            ring_push(1'b1, NODE, 0, 0);
            ring_push(1'b0, {op_write, op_address}, 0, 0);
            if (op_write) begin
                ring_push(1'b0, op_value[7:0], 0, 0);
                ring_push(1'b0, op_value[15:8], 3, tag);
            end else begin
                ring_push(1'b0, 8'(rand32()), 1, 0);
                ring_push(1'b0, 8'(rand32()), 2, tag);
            end
            ring_wait(tag, $sformatf("%s of register %02h", op_write ? "write" : "read", op_address));
            if (!op_write)
                op_result = ring_read_value;
            // the rate mux's enables exclude each other at every instant
            if (!op_write && op_address == REG_STATUS && op_result[4:3] === 2'b11)
                fail($sformatf("STATUS %04h shows EN_W and EN_N both set", op_result));
            op_done = op_seq;
        end
    end

    task automatic ring_write(logic [6:0] address, logic [15:0] value);
        op_write = 1'b1;
        op_address = address;
        op_value = value;
        op_seq++;
        wait (op_done == op_seq);
    endtask

    task automatic ring_read(logic [6:0] address, output logic [15:0] value);
        op_write = 1'b0;
        op_address = address;
        op_seq++;
        wait (op_done == op_seq);
        value = op_result;
    endtask

    task automatic expect_register(logic [6:0] address, logic [15:0] expected, string what);
        logic [15:0] value;
        ring_read(address, value);
        if (value !== expected)
            fail($sformatf("register %02h (%s) reads %04h, expected %04h", address, what, value, expected));
    endtask

    // a frame to another node: passes unchanged
    task automatic ring_other_frame();
        logic [7:0] node;
        node = 8'(rand32());
        if (node == NODE)
            node = node ^ 8'h01;
        ring_push(1'b1, node, 0, 0);
        for (int i = 0; i < 3; i++)
            ring_push(1'b0, 8'(rand32()), 0, 0);
    endtask

    task automatic do_wait_status(logic [15:0] mask, logic [15:0] value, real timeout_ns, string what);
        logic [15:0] status;
        real start;
        wait_fresh();
        start = $realtime;
        forever begin
            ring_read(REG_STATUS, status);
            if ((status & mask) == value)
                break;
            if ($realtime - start > timeout_ns) begin
                fail($sformatf("STATUS %04h after %0.0f ns waiting for %s", status, timeout_ns, what));
                finish_bench();
            end
        end
    endtask

    // ========================================================================
    // Receivers
    // ========================================================================
    localparam int RX_SILENT   = 0;
    localparam int RX_CASE     = 1;
    localparam int RX_NUMBERED = 2;

    int     rx_source = RX_SILENT;
    bit     rx_rate = 1'b0;
    int     rx_gap_pct = 0;
    int     rx_other_pct = 0;
    bit     rx_idle_traffic = 1'b0;
    logic [95:0] case_rx [2][MAX_CAPTURES * SAMPLES];
    int     rx_index [2] = '{0, 0};
    int     rx_pos [2] = '{0, 0};
    int     rx_limit [2] = '{0, 0};
    // a sample that waits: the one numbered rx_hold_at in a request goes out at
    // the first receiver clock edge from rx_release_at on
    int     rx_hold_at = -1;
    real    rx_release_at = 1.0e18;
    bit     rx_req_seen = 1'b0;
    logic   rx_sel_seen = 1'b0;
    logic [5:0] rx_step_seen = 6'd0;
    int     interval_eligible = 0;
    int     requests_total = 0;
    int     requests_flushed = 0;
    real    flush_drop_max_ns = 0.0;

    always @(posedge obs_w_clk) begin
        if (!rx_rate) begin
            #(RX_LAUNCH_NS);
            rx_step();
        end
    end

    always @(posedge obs_n_clk) begin
        if (rx_rate) begin
            #(RX_LAUNCH_NS);
            rx_step();
        end
    end

    function automatic void request_begin(logic band, logic [5:0] step);
        if (verbose)
            $display("%0.3f ns: request of band %0b, %s rate", $realtime, band, rx_rate ? "narrow" : "wide");
        requests_total++;
        interval_eligible = 0;
        if (epoch_rx_reset) begin
            epoch_rx_reset = 1'b0;
            rx_index = '{0, 0};
            rx_pos = '{0, 0};
            port_completed = '{0, 0};
            if (clear_zero_count != SUMS_MACROS * WORDS)
                fail($sformatf("capture requested before the sums clear ended (%0d of 512 words zero)",
                               clear_zero_count));
        end
        if (step !== gain_step_of(band))
            fail($sformatf("band %0d requested with rx_gain_step %0d, GAIN_STEP gives %0d",
                           band, step, gain_step_of(band)));
        if (!run_on && $realtime > run_off_time + RUN_OFF_MARGIN_NS)
            fail("capture requested while RUN = 0");
        if (expect_band0_first) begin
            expect_band0_first = 1'b0;
            if (band !== 1'b0)
                fail("the first request after reset or clear is for band 1");
        end
        if (!epoch_pending && sets_done[band] + frozen_folds[band] < port_completed[band])
            fail($sformatf("band %0d requested with %0d captures done, %0d coefficient sets accepted and %0d frozen solves",
                           band, port_completed[band], sets_done[band], frozen_folds[band]));
        frozen_request(band);
        if (rx_source == RX_NUMBERED)
            interval_begin(band);
    endfunction

    // the request that follows a frozen solve: the set was freed at once
    // unless RUN was 0 meanwhile
    function automatic void frozen_request(logic band);
        real since;
        if (frozen_watch[band] && run_on && run_off_time < frozen_fold_time[band]) begin
            since = $realtime - frozen_fold_time[band];
            if (last_coef_time > frozen_fold_time[band])
                since = $realtime - last_coef_time;
            frozen_requests++;
            if (since > frozen_free_max_ns)
                frozen_free_max_ns = since;
            if (since > FROZEN_FREE_NS)
                fail($sformatf("band %0d requested %0.1f ns after its frozen fold or the last increment, bound %0.1f ns",
                               band, since, FROZEN_FREE_NS));
        end
        frozen_watch[band] = 1'b0;
    endfunction

    function automatic void request_end();
        if (verbose)
            $display("%0.3f ns: request of band %0b ends after %0d samples, %s rate", $realtime,
                     rx_sel_seen, interval_eligible, rx_rate ? "narrow" : "wide");
        if (rx_source == RX_NUMBERED)
            interval_end();
        if (interval_eligible == SAMPLES) begin
            port_completed[rx_sel_seen]++;
            if (rx_source == RX_CASE) begin
                rx_index[rx_sel_seen]++;
                rx_pos[rx_sel_seen] = 0;
            end
        end else begin
            requests_flushed++;
            rx_pos[rx_sel_seen] = 0;
            if (rst_n && $realtime - run_off_time < 2000.0) begin
                real drop;
                real bound;
                drop = $realtime - run_off_time;
                bound = 17 * RING_PERIOD_NS + 12 * (rx_rate ? 4.069 : 2.0345) + RX_LAUNCH_NS + 1.0;
                if (drop > flush_drop_max_ns)
                    flush_drop_max_ns = drop;
                if (drop > bound)
                    fail($sformatf("rx_cap_req fell %0.1f ns after RUN = 0 was written, bound %0.1f ns",
                                   drop, bound));
            end
        end
    endfunction

    task automatic rx_step();
        logic        request;
        logic        select;
        logic [5:0]  step;
        logic        valid;
        logic        band;
        logic [95:0] data;
        bit          eligible;

        request = outputs_judged ? rx_cap_req : 1'b0;
        select = rx_band_sel;
        step = rx_gain_step;

        // request monitor
        if (request === 1'b1 && !rx_req_seen) begin
            request_begin(select, step);
        end else if (request !== 1'b1 && rx_req_seen) begin
            request_end();
        end else if (rx_req_seen) begin
            if (select !== rx_sel_seen || step !== rx_step_seen)
                fail("rx_band_sel or rx_gain_step changed while rx_cap_req was high");
            if (interval_eligible >= SAMPLES)
                fail("rx_cap_req still high after the 512th sample");
        end
        rx_req_seen = (request === 1'b1);
        rx_sel_seen = select;
        rx_step_seen = step;

        // the sample for the next edge
        valid = 1'b0;
        band = 1'b0;
        data = 96'd0;
        if (rx_source != RX_SILENT) begin
            if (rx_req_seen && interval_eligible == rx_hold_at && $realtime - RX_LAUNCH_NS < rx_release_at - 0.01) begin
                valid = 1'b0;
            end else if (rx_req_seen && !chance(rx_gap_pct)) begin
                valid = 1'b1;
                band = rx_sel_seen;
                if (chance(rx_other_pct))
                    band = ~rx_sel_seen;
            end else if (!rx_req_seen && rx_idle_traffic && chance(50)) begin
                valid = 1'b1;
                band = rand32() % 2;
            end
        end
        eligible = valid && rx_req_seen && band == rx_sel_seen;

        if (valid && rx_source == RX_NUMBERED) begin
            int number;
            number = take_number();
            data = {TAG_OBS, 24'(number), TAG_REF1, 24'(number), TAG_REF0, 24'(number)};
            deliver(number, band, eligible);
            if (eligible)
                interval_eligible++;
        end else if (valid && rx_source == RX_CASE) begin
            if (eligible) begin
                if (rx_index[band] < rx_limit[band] && rx_pos[band] < SAMPLES) begin
                    data = case_rx[band][rx_index[band] * SAMPLES + rx_pos[band]];
                    rx_pos[band]++;
                    interval_eligible++;
                end else begin
                    // beyond the case: the receivers stay quiet
                    valid = 1'b0;
                end
            end else begin
                data = {rand32(), rand32(), rand32()};
            end
        end

        rx_valid = valid;
        rx_band = band;
        rx_data = data;
    endtask

    // The capture clock is internal. What the ports show of it: every change
    // of a receiver-port output falls on a rising edge of the selected
    // receiver clock, the asynchronous fall at reset aside.
    real    w_rise_time = -1.0;
    real    n_rise_time = -1.0;
    real    rst_fall_time = -1.0;
    bit     rate_switching = 1'b0;
    int     rx_output_changes = 0;

    always @(posedge obs_w_clk) w_rise_time = $realtime;
    always @(posedge obs_n_clk) n_rise_time = $realtime;
    always @(negedge rst_n) rst_fall_time = $realtime;

    always @(rx_cap_req or rx_band_sel or rx_gain_step) begin
        real changed;
        changed = $realtime;
        #0.01;
        if (rst_n && outputs_judged && changed != rst_fall_time) begin
            rx_output_changes++;
            if (changed != w_rise_time && changed != n_rise_time)
                fail($sformatf("receiver-port outputs changed at %0.3f ns, off every receiver clock edge", changed));
            else if (!rate_switching && changed != (shadow[REG_CAP_RATE][0] ? n_rise_time : w_rise_time))
                fail($sformatf("receiver-port outputs changed at %0.3f ns on the deselected clock", changed));
        end
    end

    // rx_cap_req falls as soon as rst_n is low
    always @(negedge rst_n) begin
        #0.05;
        if (rx_cap_req !== 1'b0)
            fail("rx_cap_req still high after rst_n fell");
    end

    // coef_valid falls as soon as rst_n is low
    always @(negedge rst_n) begin
        #0.05;
        if (outputs_judged && coef_valid !== 1'b0)
            fail("coef_valid still high after rst_n fell");
    end

    // ========================================================================
    // Coefficient port
    // ========================================================================
    int     coef_ready_pct = 100;
    bit     coef_hold = 1'b0;
    bit     coef_check_data = 1'b0;
    bit     cv_prev = 1'b0;
    bit     cr_prev = 1'b0;
    logic [31:0] cd_prev = 32'd0;
    logic [3:0]  ci_prev = 4'd0;
    logic        cb_prev = 1'b0;
    int     coef_pos = 0;
    logic   coef_set_band = 1'b0;
    int     coef_set_index [2] = '{0, 0};
    int     coef_limit [2] = '{0, 0};
    int     coef_words = 0;
    int     coef_compared = 0;
    int     status_checks = 0;
    int     coef_stall_cycles = 0;
    real    last_coef_time = 0.0;
    int     set_event_band [$];
    int     set_event_index [$];
    int     rst_low_cycles = 0;
    bit     long_stalls = 1'b0;

    // long stretches of coef_ready low
    initial begin : stall_maker
        forever begin
            #(rand_range(2000, 8000) * 1.0);
            if (long_stalls)
                coef_hold = 1'b1;
            #(rand_range(500, 4000) * 1.0);
            if (long_stalls)
                coef_hold = 1'b0;
        end
    end

    always @(posedge core_clk) begin
        #(COEF_SAMPLE_NS);
        coef_cycle();
    end

    function automatic void coef_transfer(logic band, logic [3:0] index, logic [31:0] data);
        int k;
        coef_words++;
        last_coef_time = $realtime;
        if (coef_pos == 0) begin
            if (index != 0)
                fail($sformatf("coefficient set of band %0d starts at index %0d", band, index));
            coef_set_band = band;
        end else if (band != coef_set_band || index != coef_pos) begin
            fail($sformatf("coefficient band %0d index %0d where band %0d index %0d was due",
                           band, index, coef_set_band, coef_pos));
        end
        k = coef_set_index[band];
        if (coef_check_data) begin
            coef_compared++;
            if (set_capture(band, k) >= coef_limit[band])
                fail($sformatf("band %0d: coefficient set %0d, beyond the %0d captures sent",
                               band, k, coef_limit[band]));
            else if (data !== case_coef[band][k * TERMS + index])
                fail($sformatf("band %0d set %0d coefficient %0d is %08h, model %08h",
                               band, k, index, data, case_coef[band][k * TERMS + index]));
        end
        coef_pos = index + 1;
        if (index == 15) begin
            coef_pos = 0;
            coef_set_index[band] = k + 1;
            sets_done[band]++;
            set_event_band.push_back(band);
            set_event_index.push_back(set_capture(band, k));
        end
    endfunction

    task automatic coef_cycle();
        logic        valid;
        logic [31:0] data;
        logic [3:0]  index;
        logic        band;
        bit          ready;

        valid = coef_valid;
        data = coef_data;
        index = coef_index;
        band = coef_band;

        if (!rst_n)
            rst_low_cycles++;
        else
            rst_low_cycles = 0;

        // transfer at the edge just passed
        if (cv_prev && cr_prev && rst_n) begin
            coef_transfer(cb_prev, ci_prev, cd_prev);
        end else if (cv_prev && !cr_prev && rst_n) begin
            coef_stall_cycles++;
            if (valid !== 1'b1 || data !== cd_prev || index !== ci_prev || band !== cb_prev)
                fail($sformatf("coefficient port changed before its transfer: %0b %h %0d %0b -> %0b %h %0d %0b",
                               cv_prev, cd_prev, ci_prev, cb_prev, valid, data, index, band));
        end
        if (rst_low_cycles > 0 && outputs_judged && valid !== 1'b0)
            fail("coef_valid high while the core is in reset");
        if ((freeze_known || freeze_by_rule) && rst_n && outputs_judged && valid === 1'b1)
            fail($sformatf("coef_valid high (band %0b index %0d) while SWEEPS = 0 is in effect", band, index));

        // ready for this cycle
        if (coef_hold)
            ready = 1'b0;
        else if (coef_ready_pct >= 100)
            ready = 1'b1;
        else
            ready = chance(coef_ready_pct);
        coef_ready = ready;

        cv_prev = (valid === 1'b1) && rst_n && outputs_judged;
        cr_prev = ready;
        cd_prev = data;
        ci_prev = index;
        cb_prev = band;
    endtask

    // ========================================================================
    // Case files
    // ========================================================================
    function automatic int open_case_file(string name);
        int handle;
        string path;
        path = {cases_dir, "/", case_name, "/", name};
        handle = $fopen(path, "r");
        if (handle == 0)
            fail($sformatf("cannot read %s", path));
        return handle;
    endfunction

    // Reads hex values of one width; returns the count.
    function automatic int read_hex_lines(string name, int width, output logic [127:0] values [$]);
        int handle;
        string line;
        logic [127:0] value;
        values.delete();
        handle = open_case_file(name);
        if (handle == 0)
            return 0;
        while (!$feof(handle)) begin
            int got;
            line = "";
            got = $fgets(line, handle);
            if (got == 0)
                break;
            if (line.len() < width)
                continue;
            value = 128'd0;
            if ($sscanf(line, "%h", value) != 1)
                fail($sformatf("%s: unparsed line '%s'", name, line));
            values.push_back(value);
        end
        $fclose(handle);
        return values.size();
    endfunction

    function automatic bit sum_is_extreme(logic [63:0] value);
        return value == 64'h7FFF_FFFF_FFFF_FFFF || value == 64'h8000_0000_0000_0000;
    endfunction

    task automatic load_case();
        int handle;
        string key;
        int count;
        logic [127:0] values [$];

        handle = open_case_file("meta.txt");
        case_captures = '{0, 0};
        if (handle != 0) begin
            while (!$feof(handle)) begin
                string line;
                if ($fgets(line, handle) == 0)
                    break;
                if ($sscanf(line, "%s %d", key, count) != 2)
                    continue;
                if (key == "captures_b0")
                    case_captures[0] = count;
                else if (key == "captures_b1")
                    case_captures[1] = count;
            end
            $fclose(handle);
        end
        for (int b = 0; b < 2; b++) begin
            if (case_captures[b] < 1 || case_captures[b] > MAX_CAPTURES) begin
                fail($sformatf("case %s: %0d captures of band %0d", case_name, case_captures[b], b));
                finish_bench();
            end
        end
        load_schedule();

        for (int b = 0; b < 2; b++) begin
            int n;
            n = case_captures[b];

            if (read_hex_lines($sformatf("rx_b%0d.hex", b), 24, values) != n * SAMPLES)
                fail($sformatf("rx_b%0d.hex: %0d lines for %0d captures", b, values.size(), n));
            foreach (values[i])
                if (i < MAX_CAPTURES * SAMPLES)
                    case_rx[b][i] = values[i][95:0];

            if (read_hex_lines($sformatf("coef_b%0d.hex", b), 8, values) != case_solved[b] * TERMS)
                fail($sformatf("coef_b%0d.hex: %0d lines for %0d solved captures", b, values.size(),
                               case_solved[b]));
            foreach (values[i])
                if (i < MAX_CAPTURES * TERMS)
                    case_coef[b][i] = values[i][31:0];

            if (read_hex_lines($sformatf("fold_b%0d.hex", b), 32, values) != n * ENTRIES)
                fail($sformatf("fold_b%0d.hex: %0d lines for %0d captures", b, values.size(), n));
            case_sat_expected[b] = 1'b0;
            foreach (values[i])
                if (i < MAX_CAPTURES * ENTRIES) begin
                    case_fold[b][i] = values[i];
                    if (sum_is_extreme(values[i][63:0]) || sum_is_extreme(values[i][127:64]))
                        case_sat_expected[b] = 1'b1;
                end

            if (read_hex_lines($sformatf("update_b%0d.hex", b), 32, values) != case_solved[b] * TERMS)
                fail($sformatf("update_b%0d.hex: %0d lines for %0d solved captures", b, values.size(),
                               case_solved[b]));
            foreach (values[i])
                if (i < MAX_CAPTURES * TERMS)
                    case_update[b][i] = values[i];

            handle = open_case_file($sformatf("status_b%0d.hex", b));
            if (handle != 0) begin
                for (int k = 0; k < n; k++) begin
                    int delay;
                    int low;
                    int high;
                    if ($fscanf(handle, "%h %h %h", delay, low, high) != 3) begin
                        fail($sformatf("status_b%0d.hex: line %0d unparsed", b, k + 1));
                        break;
                    end
                    case_delay[b][k] = delay[5:0];
                    case_win_lo[b][k] = low[8:0];
                    case_win_hi[b][k] = high[8:0];
                end
                $fclose(handle);
            end
        end

        // optional preload
        case_has_preload = 1'b0;
        handle = $fopen({cases_dir, "/", case_name, "/preload_b0.hex"}, "r");
        if (handle != 0) begin
            $fclose(handle);
            case_has_preload = 1'b1;
            for (int b = 0; b < 2; b++) begin
                if (read_hex_lines($sformatf("preload_b%0d.hex", b), 32, values) != WORDS)
                    fail($sformatf("preload_b%0d.hex: %0d lines", b, values.size()));
                foreach (values[i])
                    if (i < WORDS)
                        case_preload[b][i] = values[i];
            end
        end
        note($sformatf("case %s: %0d and %0d captures%s", case_name, case_captures[0], case_captures[1],
                       case_has_preload ? ", preloaded sums" : ""));
    endtask

    // SWEEPS at the solve of each capture: the case's schedule, else the
    // value that its register writes leave
    task automatic load_schedule();
        int handle;
        int address;
        int value;
        int band;
        int capture;
        int given;
        logic [15:0] sweeps;

        sweeps = reg_reset(REG_SWEEPS);
        handle = open_case_file("config.txt");
        if (handle != 0) begin
            while ($fscanf(handle, "%h %h", address, value) == 2)
                if (address == REG_SWEEPS)
                    sweeps = 16'(value);
            $fclose(handle);
        end
        for (int b = 0; b < 2; b++)
            for (int k = 0; k < MAX_CAPTURES; k++)
                case_frozen[b][k] = (sweeps[3:0] == 4'd0);

        case_has_schedule = 1'b0;
        handle = $fopen({cases_dir, "/", case_name, "/schedule.txt"}, "r");
        if (handle != 0) begin
            case_has_schedule = 1'b1;
            given = 0;
            while ($fscanf(handle, "%d %d %h", band, capture, value) == 3) begin
                if (band < 0 || band > 1 || capture < 0 || capture >= case_captures[band & 1]) begin
                    fail($sformatf("schedule.txt: no capture %0d of band %0d", capture, band));
                    continue;
                end
                case_frozen[band][capture] = (value[3:0] == 4'd0);
                given++;
            end
            $fclose(handle);
            if (given != case_captures[0] + case_captures[1])
                fail($sformatf("schedule.txt: %0d of %0d captures given", given,
                               case_captures[0] + case_captures[1]));
        end

        for (int b = 0; b < 2; b++)
            case_solved[b] = sets_before(b, case_captures[b]);
    endtask

    // the case's register writes, in order
    task automatic do_apply_case_config();
        int handle;
        int address;
        int value;
        handle = open_case_file("config.txt");
        if (handle == 0)
            return;
        while (!$feof(handle)) begin
            if ($fscanf(handle, "%h %h", address, value) != 2)
                break;
            ring_write(7'(address), 16'(value));
        end
        $fclose(handle);
    endtask

    // ========================================================================
    // Reset and clear
    // ========================================================================
    task automatic assert_reset();
        rst_n = 1'b0;
        orx_tb_pkg::accesses_judged = 1'b0;
        freeze_known = 1'b0;
        freeze_by_rule = 1'b0;
        resets++;
        ring_live = 1'b0;
        ring_queue.delete();
        epoch_start("reset");
        shadow_reset();
        run_off_time = $realtime;
        // the rate mux restarts on obs_w after reset
        rx_rate = 1'b0;
    endtask

    task automatic release_reset();
        rst_n = 1'b1;
        orx_tb_pkg::accesses_judged = 1'b1;
        outputs_judged = 1'b1;
        status_fresh_time = $realtime + STATUS_LAG_CYCLES * RING_PERIOD_NS;
        // the ring synchroniser releases after two ring edges
        @(posedge ring_clk);
        @(posedge ring_clk);
        ring_live = 1'b1;
    endtask

    // Reset with all clocks running, released at a random phase
    task automatic reset_pulse();
        #(rand_range(0, 9999) / 1000.0);
        assert_reset();
        #(40.0 + rand_range(0, 19999) / 1000.0);
        release_reset();
    endtask

    // the clear that follows a reset, CTRL.CLEAR or a rate change
    task automatic do_finish_clear(string what);
        do_wait_status(ST_CLEAR_BUSY, 16'h0000, 20000.0, {"the clear after ", what});
        if (clear_zero_count != SUMS_MACROS * WORDS) begin
            fail($sformatf("clear after %s: %0d of 512 sums words written zero", what, clear_zero_count));
        end else begin
            for (int m = 0; m < SUMS_MACROS; m++)
                for (int a = 0; a < WORDS; a++)
                    if (sums_mem[m][a] !== 128'd0)
                        fail($sformatf("clear after %s: %s word %0d not zero", what, sums_name[m], a));
        end
        if (clear_restarted)
            note($sformatf("clear after %s was restarted: its length is not checked", what));
        else if (clear_first_zero_time >= 0.0 && clear_done_time >= 0.0
            && to_cycles(clear_done_time - clear_first_zero_time) > CLEAR_CYCLES_MAX)
            fail($sformatf("clear after %s took %0d core cycles", what,
                           to_cycles(clear_done_time - clear_first_zero_time)));
        clears++;
        epoch_pending = 1'b0;
        clear_restarted = 1'b0;
        sets_done = '{0, 0};
        frozen_folds = '{0, 0};
        port_completed = '{0, 0};
        coef_pos = 0;
        coef_set_index = '{0, 0};
        set_event_band.delete();
        set_event_index.delete();
        frozen_event_band.delete();
        frozen_event_index.delete();
        fold_restart();
    endtask

    // rate change, as the specification's sequence gives it
    task automatic do_switch_rate(bit rate);
        do_wait_status(ST_CAP_IDLE, ST_CAP_IDLE, 20000.0, "CAP_IDLE before a rate change");
        rate_switching = 1'b1;
        rx_rate = rate;
        ring_write(REG_CAP_RATE, {15'd0, rate});
        do_wait_status(ST_EN_W | ST_EN_N | ST_CLEAR_BUSY, rate ? ST_EN_N : ST_EN_W, 20000.0,
                    "the new clock's enable and the clear");
        rate_switching = 1'b0;
        do_finish_clear("a rate change");
    endtask

    // ========================================================================
    // Checks on a finished case
    // ========================================================================
    task automatic check_set_event();
        int band;
        int k;
        band = set_event_band.pop_front();
        k = set_event_index.pop_front();
        check_capture_status(band, k);
    endtask

    // a frozen solve leaves DELAY, WIN and SAT as its capture's alignment and fold set them
    task automatic check_frozen_event();
        int band;
        int k;
        band = frozen_event_band.pop_front();
        k = frozen_event_index.pop_front();
        check_capture_status(band, k);
    endtask

    task automatic check_capture_status(int band, int k);
        logic [15:0] value;
        if (!coef_check_data || k >= case_captures[band])
            return;
        status_checks++;
        expect_register(7'(REG_DELAY0 + band), {10'd0, case_delay[band][k]},
                        $sformatf("DELAY%0d after capture %0d", band, k));
        expect_register(7'(REG_WIN0_LO + 2 * band), {7'd0, case_win_lo[band][k]},
                        $sformatf("WIN%0d_LO after capture %0d", band, k));
        expect_register(7'(REG_WIN0_HI + 2 * band), {7'd0, case_win_hi[band][k]},
                        $sformatf("WIN%0d_HI after capture %0d", band, k));
        // a fold saturates where the model's sum sits at a 64-bit limit
        ring_read(REG_STATUS, value);
        if (value[5 + band] !== fold_saturated_by(band, k))
            fail($sformatf("SAT%0d is %0b after capture %0d, the model's folds give %0b",
                           band, value[5 + band], k, fold_saturated_by(band, k)));
    endtask

    function automatic bit fold_saturated_by(int band, int k);
        for (int i = 0; i <= k && i < case_captures[band]; i++)
            for (int e = 0; e < ENTRIES; e++)
                if (sum_is_extreme(case_fold[band][i * ENTRIES + e][63:0])
                    || sum_is_extreme(case_fold[band][i * ENTRIES + e][127:64]))
                    return 1'b1;
        return 1'b0;
    endfunction

    // Runs captures from the case until each band has its coefficient sets.
    task automatic do_run_case(int limit0, int limit1, bit arm_map);
        real start;
        real limit_ns;
        bit stopped;

        rx_source = RX_CASE;
        rx_limit = '{limit0, limit1};
        coef_limit = '{limit0, limit1};
        coef_check_data = 1'b1;
        fold_restart();
        fold_tracking = 1'b1;
        if (arm_map)
            sums_map_armed = 1'b1;

        ring_write(REG_CTRL, CTRL_RUN);
        start = $realtime;
        limit_ns = 100000.0 * (limit0 + limit1) + 20000.0;
        stopped = 1'b0;
        while (sets_done[0] + frozen_folds[0] < limit0 || sets_done[1] + frozen_folds[1] < limit1) begin
            if (!stopped && port_completed[0] >= limit0 && port_completed[1] >= limit1) begin
                ring_write(REG_CTRL, 16'h0000);
                stopped = 1'b1;
            end
            while (set_event_band.size() != 0)
                check_set_event();
            while (frozen_event_band.size() != 0)
                check_frozen_event();
            if ($realtime - start > limit_ns) begin
                fail($sformatf("case %s: %0d and %0d of %0d and %0d coefficient sets after %0.0f ns",
                               case_name, sets_done[0], sets_done[1], limit0, limit1, limit_ns));
                $display("at the time-out: %0d requests, %0d flushed, request %0b band %0b with %0d samples, captures done %0d and %0d, capture words %0d, sums writes %0d, rate %0b",
                         requests_total, requests_flushed, rx_req_seen, rx_sel_seen, interval_eligible,
                         port_completed[0], port_completed[1], writer_words, sums_writes_total, rx_rate);
                finish_bench();
            end
            @(negedge ring_clk);
        end
        while (set_event_band.size() != 0)
            check_set_event();
        while (frozen_event_band.size() != 0)
            check_frozen_event();
        if (!stopped)
            ring_write(REG_CTRL, 16'h0000);
        do_wait_status(ST_IDLE | ST_CAP_IDLE, ST_IDLE | ST_CAP_IDLE, 20000.0, "IDLE after the case");

        for (int b = 0; b < 2; b++) begin
            int limit;
            limit = b ? limit1 : limit0;
            if (folds_checked[b] != limit)
                fail($sformatf("band %0d: %0d folds seen and checked, %0d expected", b, folds_checked[b], limit));
            if (updates_checked[b] != sets_before(b, limit))
                fail($sformatf("band %0d: %0d correlation updates seen and checked, %0d expected",
                               b, updates_checked[b], sets_before(b, limit)));
        end
    endtask

    // figures from the fold write pattern
    task automatic report_fold_figures(bit print_cycles);
        int lanes;
        int passes;
        longint fold_cycles;
        lanes = lanes_seen > pass_writes ? lanes_seen : pass_writes;
        if (lanes < 2 || lanes > 6) begin
            fail($sformatf("fold bursts of %0d entries: no lane count of 2 to 6 fits", lanes));
            return;
        end
        passes = (ENTRIES + lanes - 1) / lanes;
        foreach (fold_passes[i])
            if (fold_passes[i] != passes)
                fail($sformatf("capture %0d folded in %0d passes, %0d lanes need %0d",
                               i, fold_passes[i], lanes, passes));
        foreach (pass_first_entries[i])
            if (pass_first_entries[i] % lanes != 0)
                fail($sformatf("a pass began its folds at entry %0d", pass_first_entries[i]));
        $display("FIGURE lanes %0d", lanes);
        if (!print_cycles)
            return;
        if (fold_end_time.size() < 3) begin
            fail($sformatf("fold_cycles needs three captures, %0d folded", fold_end_time.size()));
            return;
        end
        fold_cycles = 0;
        for (int i = 1; i < fold_end_time.size(); i++) begin
            longint span;
            span = to_cycles(fold_end_time[i] - fold_end_time[i - 1]);
            if (fold_end_band[i] == fold_end_band[i - 1])
                fail("two successive folds of one band: captures did not alternate");
            $display("fold %0d (band %0d) ended %0d core cycles after the previous one",
                     i, fold_end_band[i], span);
            if (span > fold_cycles)
                fold_cycles = span;
        end
        $display("FIGURE fold_cycles %0d", fold_cycles);
        $display("fold read to write at the macro: at most %0d core cycles", rmw_cycles_max);
    endtask

    task automatic do_check_final_status(int folds0, int folds1, bit check_folds);
        logic [15:0] status;
        logic [15:0] expected;
        logic [15:0] value;
        ring_read(REG_STATUS, status);
        expected = ST_IDLE | ST_CAP_IDLE | (shadow[REG_CAP_RATE][0] ? ST_EN_N : ST_EN_W);
        if ((status & 16'h001F) !== expected)
            fail($sformatf("STATUS %04h at the end, expected %04h in bits 4:0", status, expected));
        if (status[15:7] !== 9'd0)
            fail($sformatf("STATUS %04h: unlisted bits set", status));
        for (int b = 0; b < 2; b++)
            if (coef_check_data && folds_checked[b] > 0
                && status[5 + b] !== fold_saturated_by(b, folds_checked[b] - 1))
                fail($sformatf("SAT%0d is %0b at the end, expected %0b", b, status[5 + b],
                               fold_saturated_by(b, folds_checked[b] - 1)));
        if (check_folds) begin
            expect_register(REG_FOLDS0, 16'(folds0), "FOLDS0");
            expect_register(7'(REG_FOLDS0 + 1), 16'(folds1), "FOLDS1");
        end
    endtask

    task automatic give_up(real start, real limit_ns, string what);
        if ($realtime - start > limit_ns) begin
            fail($sformatf("no %s within %0.0f ns", what, limit_ns));
            finish_bench();
        end
    endtask

    // ========================================================================
    // Command server: the longer helpers run in this one process
    // ========================================================================
    localparam int CMD_FINISH_CLEAR = 1;
    localparam int CMD_SWITCH_RATE  = 2;
    localparam int CMD_WAIT_STATUS  = 3;
    localparam int CMD_RUN_CASE     = 4;
    localparam int CMD_FINAL_STATUS = 5;
    localparam int CMD_APPLY_CONFIG = 6;

    int          cmd_code = 0;
    int          cmd_seq = 0;
    int          cmd_done = 0;
    int          cmd_a = 0;
    int          cmd_b = 0;
    int          cmd_c = 0;
    logic [15:0] cmd_mask = 16'd0;
    logic [15:0] cmd_value = 16'd0;
    real         cmd_timeout = 0.0;
    string       cmd_text = "";

    initial begin : command_server
        forever begin
            wait (cmd_seq != cmd_done);
            case (cmd_code)
                CMD_FINISH_CLEAR: do_finish_clear(cmd_text);
                CMD_SWITCH_RATE:  do_switch_rate(cmd_a[0]);
                CMD_WAIT_STATUS:  do_wait_status(cmd_mask, cmd_value, cmd_timeout, cmd_text);
                CMD_RUN_CASE:     do_run_case(cmd_a, cmd_b, cmd_c[0]);
                CMD_FINAL_STATUS: do_check_final_status(cmd_a, cmd_b, cmd_c[0]);
                CMD_APPLY_CONFIG: do_apply_case_config();
                default:          fail($sformatf("unknown bench command %0d", cmd_code));
            endcase
            cmd_done = cmd_seq;
        end
    end

    task automatic command(int code);
        cmd_code = code;
        cmd_seq++;
        wait (cmd_done == cmd_seq);
    endtask

    task automatic finish_clear(string what);
        cmd_text = what;
        command(CMD_FINISH_CLEAR);
    endtask

    task automatic switch_rate(bit rate);
        cmd_a = rate;
        command(CMD_SWITCH_RATE);
    endtask

    task automatic wait_status(logic [15:0] mask, logic [15:0] value, real timeout_ns, string what);
        cmd_mask = mask;
        cmd_value = value;
        cmd_timeout = timeout_ns;
        cmd_text = what;
        command(CMD_WAIT_STATUS);
    endtask

    task automatic run_case(int limit0, int limit1, bit arm_map);
        cmd_a = limit0;
        cmd_b = limit1;
        cmd_c = arm_map;
        command(CMD_RUN_CASE);
    endtask

    task automatic check_final_status(int folds0, int folds1, bit check_folds);
        cmd_a = folds0;
        cmd_b = folds1;
        cmd_c = check_folds;
        command(CMD_FINAL_STATUS);
    endtask

    task automatic apply_case_config();
        command(CMD_APPLY_CONFIG);
    endtask

    // ========================================================================
    // Start of every test
    // ========================================================================
    task automatic start_up(bit use_case);
        rx_source = RX_SILENT;
        coef_ready_pct = 100;
        shadow_reset();
        if (use_case)
            load_case();
        assert_reset();
        #(50.0 + rand_range(0, 9999) / 1000.0);
        release_reset();
        expect_register(REG_ID, ID_VALUE, "ID after reset");
        finish_clear("reset");
        if (use_case)
            apply_case_config();
    endtask

    // ========================================================================
    // Tests
    // ========================================================================

    // sustained captures, both bands, results against the model
    task automatic test_workload();
        int n0;
        int n1;
        real start;
        if (case_has_schedule) begin
            fail($sformatf("case %s changes SWEEPS between captures: test=freeze runs it", case_name));
            return;
        end
        n0 = case_captures[0];
        n1 = case_captures[1];
        if (case_has_preload)
            sums_preload_armed = 1'b1;
        start = $realtime;
        run_case(n0, n1, 1'b1);
        $display("FIGURE cycles %0d", to_cycles(last_coef_time - start));
        report_fold_figures(test_name == "workload");
        check_final_status(n0, n1, 1'b1);
    endtask

    // sticky saturation flags and their write-1-to-clear
    task automatic test_saturation();
        logic [15:0] status;
        test_workload();
        if (!case_sat_expected[0] && !case_sat_expected[1])
            fail("the saturation case folds to no saturated sum");
        ring_read(REG_STATUS, status);
        ring_write(REG_STATUS, ST_SAT0 | 16'h001F);
        wait_fresh();
        ring_read(REG_STATUS, status);
        if (status[5] !== 1'b0)
            fail("SAT0 still set after a write of 1");
        if (status[6] !== case_sat_expected[1])
            fail("SAT1 changed by a write to SAT0");
        if ((status & 16'h001F) !== (ST_IDLE | ST_CAP_IDLE | ST_EN_W))
            fail($sformatf("STATUS %04h after W1C: other bits moved", status));
        ring_write(REG_STATUS, 16'h0000);
        wait_fresh();
        ring_read(REG_STATUS, status);
        if (status[6] !== case_sat_expected[1])
            fail("SAT1 changed by a write of 0");
        ring_write(REG_STATUS, ST_SAT1);
        wait_fresh();
        ring_read(REG_STATUS, status);
        if (status[6:5] !== 2'b00)
            fail($sformatf("SAT bits %02b after both were cleared", status[6:5]));
        saturation_reset();
    endtask

    // A reset in a fold that saturates. The fold datapath keeps the sum of
    // the entry it was folding when reset stopped its clock; no fold runs
    // after the reset, so SAT0 and SAT1 must read 0 until one does. The
    // reset falls 1.5 core cycles after the sums macro read an entry that the
    // model's fold takes to a 64-bit limit, so the Gram engine's last clock
    // edge is the one that forms that entry's saturated sum.
    task automatic saturation_reset();
        logic [15:0] status;
        real start;
        int entry;
        ring_write(REG_CTRL, CTRL_CLEAR);
        finish_clear("CTRL.CLEAR before a reset in a saturating fold");
        sums_preload_armed = 1'b1;
        sums_map_armed = 1'b1;
        rx_source = RX_CASE;
        rx_limit = '{1, 0};
        coef_limit = '{1, 0};
        coef_check_data = 1'b1;
        fold_restart();
        fold_tracking = 1'b1;
        ring_write(REG_CTRL, CTRL_RUN);
        start = $realtime;
        entry = -1;
        while (entry < 0) begin
            @(negedge core_clk);
            #0.1;
            give_up(start, 60000.0, "read of a saturating band-0 entry in a fold");
            if (last_read_time > $realtime - core_period_ns && last_read_addr >= 20
                && last_read_addr < ENTRIES && sums_band[last_read_id] == 0
                && fold_entry_saturates(0, last_read_addr))
                entry = last_read_addr;
        end
        #(core_period_ns);
        note($sformatf("reset in the fold of band 0, entry %0d of which saturates", entry));
        assert_reset();
        #(40.0 + rand_range(0, 9999) / 1000.0);
        release_reset();
        expect_register(REG_ID, ID_VALUE, "ID after reset");
        for (int i = 0; i < 3; i++) begin
            wait_fresh();
            ring_read(REG_STATUS, status);
            if (status[6:5] !== 2'b00)
                fail($sformatf("SAT bits %02b after a reset in a saturating fold, with no fold since",
                               status[6:5]));
            #(300.0);
        end
        finish_clear("reset in a saturating fold");
        ring_read(REG_STATUS, status);
        if (status[6:5] !== 2'b00)
            fail($sformatf("SAT bits %02b after the clear that follows a reset", status[6:5]));
    endtask

    // the model's first fold of the band takes the entry to a 64-bit limit
    function automatic bit fold_entry_saturates(int band, int entry);
        return sum_is_extreme(case_fold[band][entry][63:0])
               || sum_is_extreme(case_fold[band][entry][127:64]);
    endfunction

    // coefficient back-pressure, then a clear while a word waits on the port
    task automatic test_backpressure();
        int n0;
        int n1;
        logic [31:0] held_data;
        logic [3:0]  held_index;
        int words_before;
        real start;
        n0 = case_captures[0];
        n1 = case_captures[1];
        coef_ready_pct = 30;
        long_stalls = 1'b1;
        run_case(n0, n1, 1'b1);
        long_stalls = 1'b0;
        coef_hold = 1'b0;
        coef_ready_pct = 100;
        if (coef_stall_cycles == 0)
            fail("no coefficient word waited for coef_ready");
        $display("coefficient words held by coef_ready low: %0d cycles", coef_stall_cycles);
        check_final_status(n0, n1, 1'b1);

        // a CLEAR while a word waits: that word stays until taken, the rest of its set is dropped
        ring_write(REG_CTRL, CTRL_CLEAR);
        finish_clear("CTRL.CLEAR");
        rx_limit = '{1, 0};
        coef_limit = '{1, 0};
        fold_tracking = 1'b1;
        ring_write(REG_CTRL, CTRL_RUN);
        start = $realtime;
        while (port_completed[0] != 1) begin
            @(negedge ring_clk);
            give_up(start, 20000.0, "a band-0 capture");
        end
        ring_write(REG_CTRL, 16'h0000);
        coef_hold = 1'b1;
        start = $realtime;
        while (coef_valid !== 1'b1) begin
            @(negedge core_clk);
            give_up(start, 60000.0, "a coefficient to hold");
        end
        @(posedge core_clk);
        #(COEF_SAMPLE_NS + 0.01);
        held_data = coef_data;
        held_index = coef_index;
        words_before = coef_words;
        ring_write(REG_CTRL, CTRL_CLEAR);
        #2000;
        if (coef_valid !== 1'b1 || coef_data !== held_data || coef_index !== held_index)
            fail("the coefficient word on the port changed after CTRL.CLEAR");
        coef_hold = 1'b0;
        #2000;
        if (coef_words != words_before + 1)
            fail($sformatf("%0d coefficient words after CTRL.CLEAR, expected the one waiting",
                           coef_words - words_before));
        finish_clear("CTRL.CLEAR with a word waiting");
        check_final_status(0, 0, 1'b0);
    endtask

    // CTRL.CLEAR in mid-work, twice at once, then a rate change; each restarts from fresh requests
    task automatic test_clear();
        int folds_before [2];
        real start;
        logic [15:0] value;
        sums_map_armed = 1'b1;
        rx_source = RX_CASE;
        rx_limit = '{1, 1};
        coef_limit = '{1, 1};
        coef_check_data = 1'b1;
        fold_restart();
        fold_tracking = 1'b1;
        ring_write(REG_CTRL, CTRL_RUN);
        start = $realtime;
        while (!(fold_entries[0] >= 40 && fold_tracking)) begin
            @(negedge core_clk);
            give_up(start, 60000.0, "a fold of band 0 to cancel");
        end
        ring_write(REG_CTRL, CTRL_RUN | CTRL_CLEAR);
        ring_write(REG_CTRL, CTRL_RUN | CTRL_CLEAR);
        finish_clear("CTRL.CLEAR in a fold");
        if (sets_done[0] != 0 || sets_done[1] != 0 || coef_words != 0)
            fail("coefficients came from work cancelled by CTRL.CLEAR");

        // RUN stayed 1 through the clear: captures restart from the case's first
        for (int b = 0; b < 2; b++) begin
            ring_read(7'(REG_FOLDS0 + b), value);
            folds_before[b] = value;
        end
        run_case(1, 1, 1'b0);
        for (int b = 0; b < 2; b++) begin
            ring_read(7'(REG_FOLDS0 + b), value);
            if (value != 16'(folds_before[b] + 1))
                fail($sformatf("FOLDS%0d went from %0d to %0d over one capture", b, folds_before[b], value));
        end

        // narrow: the rate change clears as well
        switch_rate(1'b1);
        run_case(1, 1, 1'b0);
        check_final_status(0, 0, 1'b0);
        switch_rate(1'b0);
        check_final_status(0, 0, 1'b0);
        finish_sweep();
    endtask

    // ------------------------------------------------------------------------
    // RUN = 0 against the end of a capture, one core cycle at a time
    // ------------------------------------------------------------------------
    // A capture whose last word is written before RUN = 0 takes effect is
    // kept (aligned, folded, solved); one that RUN = 0 reaches earlier is
    // flushed. The bench holds a band-0 capture at its last sample, launches
    // a RUN = 0 write, and releases the sample at a chosen receiver clock
    // edge, so that the capture's end moves against the write in steps of
    // less than a core cycle. It counts n, the core clock edges after the
    // ring edge that takes the write's last byte, up to the edge that writes
    // the capture's last word. The write reaches the core's configuration 3
    // edges after that ring edge (two-flop synchroniser, copy register), the
    // sequencer's abort 2 edges later, and the last word is written 2 edges
    // after the writer enters FINISH. So the abort meets the writer in
    // CAPTURE or in its single FINISH cycle for n >= 6 (flushed), and in IDLE
    // after done for n <= 5 (kept). For n >= 8 the last word is not written.
    //
    // obs_w stops low once the last sample is taken, so that the capture
    // domain cannot answer the flush: a flushed capture's flush has not ended,
    // and STATUS.CAP_IDLE must read 0 until obs_w runs again. A kept capture
    // holds the aligner and STATUS.IDLE low for thousands of core cycles; a
    // flushed one leaves the block idle. CTRL.CLEAR ends each step.
    localparam int FINISH_KEEP_MAX = 5;

    task automatic finish_sweep();
        int          reached [int];
        logic [15:0] status;
        int          steps;
        rx_source = RX_CASE;
        coef_check_data = 1'b0;
        fold_tracking = 1'b0;
        steps = 0;
        for (int step = 0; step <= 10; step++) begin
            real target;
            real start;
            real best;
            real ring_edge;
            real release_rise;
            real taken_rise;
            real hold_time;
            real edge_guard;
            longint edges_at_ring;
            int n;
            bit ended;
            bit kept;
            bit judged;

            // receiver edge that takes the last sample, against the ring edge
            target = -5.0 + 0.5 * step;
            rx_limit = '{1, 0};
            rx_hold_at = SAMPLES - 1;
            rx_release_at = 1.0e18;
            ring_write(REG_CTRL, CTRL_RUN);
            start = $realtime;
            while (!(rx_req_seen && rx_sel_seen == 1'b0 && interval_eligible == SAMPLES - 1)) begin
                @(negedge obs_w_clk);
                give_up(start, 20000.0, "a band-0 capture held at its last sample");
            end
            hold_time = $realtime;

            // The write's last byte goes in at the ring edge 45 ns after the
            // negative edge that launches its frame. The sample goes out after
            // one receiver edge and is taken at the next.
            best = 1.0e9;
            ring_edge = 0.0;
            release_rise = 0.0;
            taken_rise = 0.0;
            for (int k = 1; k <= 8; k++) begin
                real launch;
                real rise;
                int period;
                launch = ($floor(hold_time / RING_PERIOD_NS) + k) * RING_PERIOD_NS;
                rise = w_rise_time;
                period = 4069 - w_next_period_ps;
                for (int j = 0; j < 60; j++) begin
                    real taken;
                    real miss;
                    rise += period / 1000.0;
                    period = 4069 - period;
                    taken = rise + period / 1000.0;
                    miss = taken - (launch + 45.0) - target;
                    if (rise > hold_time + 1.0 && miss * miss < best) begin
                        best = miss * miss;
                        ring_edge = launch + 45.0;
                        release_rise = rise;
                        taken_rise = taken;
                    end
                end
            end
            rx_release_at = release_rise;

            // obs_w stops low after the edge that pushes the last sample into
            // the FIFO, the one after the edge at which rx_cap_req falls
            fork
                begin
                    wait (rx_cap_req === 1'b0);
                    @(posedge obs_w_clk);
                    @(negedge obs_w_clk);
                    w_run = 1'b0;
                end
            join_none
            #(ring_edge - 45.0 - $realtime + 0.01);
            fork
                ring_write(REG_CTRL, 16'h0000);
            join_none
            #(45.0 - 0.01 + 0.001);
            edges_at_ring = core_edges;
            edge_guard = $realtime - 0.001 - core_edge_time;
            if (core_edge_time + core_period_ns - ($realtime - 0.001) < edge_guard)
                edge_guard = core_edge_time + core_period_ns - ($realtime - 0.001);
            judged = (edge_guard > 0.02);
            wait (op_done == op_seq);

            start = $realtime;
            while (capture_end_time < hold_time && $realtime - start < 100.0)
                @(negedge core_clk);
            ended = (capture_end_time >= hold_time);
            n = int'(core_edges - edges_at_ring) - int'(to_cycles(core_edge_time - capture_end_time));
            rx_hold_at = -1;

            // the flush of a flushed capture waits for the stopped capture domain
            wait_fresh();
            #(100.0);
            ring_read(REG_STATUS, status);
            if (judged && (!ended || n > FINISH_KEEP_MAX) && status[1] !== 1'b0)
                fail($sformatf("STATUS %04h with obs_w stopped after a capture flushed %s: CAP_IDLE before the flush ended",
                               status, ended ? $sformatf("%0d core edges before its end", n) : "before its end"));
            w_run = 1'b1;
            #(1500.0);
            ring_read(REG_STATUS, status);
            kept = (status[0] == 1'b0);
            note($sformatf("RUN = 0 step %0d: %s, capture %s%s", step,
                           ended ? $sformatf("n = %0d", n) : "no last word", kept ? "kept" : "flushed",
                           judged ? "" : " (ring edge on a core edge: not judged)"));
            if (judged) begin
                steps++;
                if (ended)
                    reached[n] = 1;
                if (kept != (ended && n <= FINISH_KEEP_MAX))
                    fail($sformatf("RUN = 0 %s: the capture was %s",
                                   ended ? $sformatf("%0d core edges before a capture's last word", n)
                                         : "before a capture's last word was written",
                                   kept ? "kept" : "flushed"));
            end
            ring_write(REG_CTRL, CTRL_CLEAR);
            finish_clear("CTRL.CLEAR after a RUN = 0 step");
        end
        for (int n = FINISH_KEEP_MAX - 1; n <= FINISH_KEEP_MAX + 2; n++)
            if (!reached.exists(n))
                fail($sformatf("the RUN = 0 sweep gave no capture that ended %0d core edges after the write", n));
        $display("RUN = 0 against the end of a capture: %0d steps judged", steps);
    endtask

    // numbered samples through live rate changes and resets
    task automatic test_rate_switch();
        int to_narrow;
        int to_wide;
        int phase_resets [2];
        int round;
        rx_source = RX_NUMBERED;
        numbered_mode = 1'b1;
        rx_gap_pct = 8;
        rx_other_pct = 5;
        rx_idle_traffic = 1'b1;
        duty_vary = 1'b1;
        n_jitter = 1'b1;
        ring_write(REG_GAIN_STEP, {2'd0, 6'(rand32()), 2'd0, 6'(rand32())});
        to_narrow = 0;
        to_wide = 0;
        phase_resets = '{0, 0};
        round = 0;
        while (to_narrow < 10 || to_wide < 10) begin
            int target;
            logic band;
            real start;

            // alignment settings vary; numbered samples give no results to compare
            ring_write(7'h06, 16'(rand_range(0, 7)));
            ring_write(7'h0B, chance(30) ? 16'h0000 : 16'(rand32()));
            ring_write(REG_CTRL, CTRL_RUN);

            // stop part way into the first or the second capture
            target = rand_range(20, 500);
            band = chance(50);
            start = $realtime;
            while (!(rx_req_seen && rx_sel_seen == band && interval_eligible >= target)) begin
                @(negedge core_clk);
                give_up(start, 20000.0, "capture in progress to stop");
            end

            // resets at a random phase, in both modes
            if (round == 3 || round == 8 || round == 14 || round == 19) begin
                phase_resets[rx_rate]++;
                reset_pulse();
                expect_register(REG_ID, ID_VALUE, "ID after reset");
                finish_clear("reset");
                ring_write(REG_GAIN_STEP, {2'd0, 6'(rand32()), 2'd0, 6'(rand32())});
            end else begin
                ring_write(REG_CTRL, 16'h0000);
                if (rx_rate)
                    to_wide++;
                else
                    to_narrow++;
                switch_rate(~rx_rate);
            end
            round++;
        end

        // a last stretch of captures, then all must be stored or flushed
        ring_write(REG_CTRL, CTRL_RUN);
        #4000;
        ring_write(REG_CTRL, 16'h0000);
        wait_status(ST_CAP_IDLE, ST_CAP_IDLE, 20000.0, "CAP_IDLE at the end");
        #1000;
        settle();
        check_intervals(0.0, 400.0);
        if (phase_resets[0] == 0 || phase_resets[1] == 0)
            fail($sformatf("resets in wide %0d and narrow %0d: both modes need one",
                           phase_resets[0], phase_resets[1]));
        if (completed_captures < 10)
            fail($sformatf("only %0d captures completed", completed_captures));
        $display("switches to narrow %0d, to wide %0d, resets in wide %0d, in narrow %0d",
                 to_narrow, to_wide, phase_resets[0], phase_resets[1]);
        $display("captures completed %0d, requests %0d, flushed %0d, excused %0d",
                 completed_captures, requests_total, requests_flushed, excused_intervals);
        $display("longest RUN = 0 write to rx_cap_req fall: %0.1f ns", flush_drop_max_ns);
        $display("FIGURE rate_switches %0d", to_narrow + to_wide);
        $display("FIGURE lost_samples %0d", lost_samples);
        $display("FIGURE repeated_samples %0d", repeated_samples);
        $display("FIGURE obs_pulse_ns %0.3f",
                 (w_min_pulse_ps < n_min_pulse_ps ? w_min_pulse_ps : n_min_pulse_ps) / 1000.0);
        if (lost_samples != 0 || repeated_samples != 0)
            fail("samples lost or repeated");
    endtask

    // capture clock stopped across a reset in mid-capture
    task automatic test_cap_reset();
        real start;
        rx_source = RX_NUMBERED;
        numbered_mode = 1'b1;
        rx_gap_pct = 5;
        rx_idle_traffic = 1'b1;
        ring_write(REG_CTRL, CTRL_RUN);
        wait (rx_req_seen && interval_eligible >= 300);
        start = $realtime;
        @(negedge obs_w_clk);
        w_run = 1'b0;
        #200;
        assert_reset();
        #1000;
        if (rx_cap_req !== 1'b0)
            fail("rx_cap_req high during reset with the capture clock stopped");
        rst_n = 1'b1;
        orx_tb_pkg::accesses_judged = 1'b1;
        @(posedge ring_clk);
        @(posedge ring_clk);
        ring_live = 1'b1;
        #1000;
        if (rx_cap_req !== 1'b0)
            fail("rx_cap_req high after reset, capture clock still stopped");
        w_run = 1'b1;
        expect_register(REG_ID, ID_VALUE, "ID after reset");
        finish_clear("reset");
        ring_write(REG_CTRL, CTRL_RUN);
        start = $realtime;
        while (completed_captures < 2) begin
            @(negedge ring_clk);
            settle();
            give_up(start, 40000.0, "two captures after the clock returned");
        end
        ring_write(REG_CTRL, 16'h0000);
        wait_status(ST_CAP_IDLE, ST_CAP_IDLE, 20000.0, "CAP_IDLE at the end");
        #1000;
        settle();
        check_intervals(0.0, 400.0);
        if (completed_captures < 2)
            fail($sformatf("%0d captures completed after the clock returned", completed_captures));
        $display("captures completed %0d, lost %0d, repeated %0d", completed_captures,
                 lost_samples, repeated_samples);
        if (lost_samples != 0 || repeated_samples != 0)
            fail("samples lost or repeated across the reset");
    endtask

    // registers: ID, reset values, read-back, unlisted addresses, other nodes, abandoned frames
    task automatic test_ring();
        logic [15:0] value;
        real start;
        logic [15:0] written [0:127];

        for (int a = 0; a < 128; a++) begin
            logic [15:0] expected;
            expected = (a == REG_STATUS) ? (ST_IDLE | ST_CAP_IDLE | ST_EN_W) : reg_reset(a);
            expect_register(7'(a), expected, "reset value");
        end

        // RW registers other than CTRL and CAP_RATE: random values, masked read-back
        for (int pass = 0; pass < 3; pass++) begin
            for (int a = REG_FORGET_K; a <= REG_GAIN_STEP; a++) begin
                written[a] = (pass == 0) ? 16'hFFFF : 16'(rand32());
                ring_write(7'(a), written[a]);
                if (pass == 2)
                    ring_other_frame();
            end
            for (int a = REG_FORGET_K; a <= REG_GAIN_STEP; a++)
                expect_register(7'(a), written[a] & reg_mask(a), "read-back");
        end

        // unlisted addresses ignore writes
        for (int a = 13; a < 128; a++)
            if (a < 16 || a > 24)
                ring_write(7'(a), 16'(rand32()));
        for (int a = 13; a < 128; a++)
            if (a < 16 || a > 24)
                expect_register(7'(a), 16'h0000, "unlisted address after a write");
        for (int a = REG_FORGET_K; a <= REG_GAIN_STEP; a++)
            expect_register(7'(a), written[a] & reg_mask(a), "unchanged by unlisted writes");

        // read-only registers ignore writes
        ring_write(REG_ID, 16'h1234);
        expect_register(REG_ID, ID_VALUE, "ID after a write");
        for (int a = REG_DELAY0; a <= REG_FOLDS0 + 1; a++) begin
            ring_write(7'(a), 16'hFFFF);
            expect_register(7'(a), 16'h0000, "read-only register after a write");
        end
        ring_write(REG_STATUS, 16'hFFFF);
        wait_fresh();
        expect_register(REG_STATUS, ST_IDLE | ST_CAP_IDLE | ST_EN_W, "STATUS after a write of FFFF");

        // a frame abandoned by a new frame flag takes no effect
        ring_push(1'b1, NODE, 0, 0);
        ring_push(1'b0, {1'b1, REG_FORGET_K}, 0, 0);
        ring_push(1'b0, 8'h0B, 0, 0);
        expect_register(REG_FORGET_K, written[REG_FORGET_K] & reg_mask(REG_FORGET_K), "after an abandoned write");

        // frames to other nodes, back to back, with our node's address in the data bytes
        for (int i = 0; i < 20; i++) begin
            ring_other_frame();
            ring_push(1'b1, 8'(NODE + 1 + i), 0, 0);
            ring_push(1'b0, {1'b1, REG_FORGET_K}, 0, 0);
            ring_push(1'b0, NODE, 0, 0);
            ring_push(1'b0, NODE, 0, 0);
        end
        expect_register(REG_FORGET_K, written[REG_FORGET_K] & reg_mask(REG_FORGET_K), "after frames to other nodes");

        // CTRL: RUN reads back, CLEAR reads 0; GAIN_STEP reaches rx_gain_step before the request
        ring_write(REG_GAIN_STEP, 16'h2A15);
        ring_write(REG_CTRL, CTRL_RUN);
        expect_register(REG_CTRL, CTRL_RUN, "CTRL with RUN");
        start = $realtime;
        while (!rx_req_seen) begin
            @(negedge ring_clk);
            give_up(start, 5000.0, "a capture request after RUN = 1");
        end
        if (rx_gain_step !== 6'h15 || rx_band_sel !== 1'b0)
            fail($sformatf("request band %0b gain step %h", rx_band_sel, rx_gain_step));
        ring_write(REG_CTRL, 16'h0000);
        wait_status(ST_CAP_IDLE, ST_CAP_IDLE, 20000.0, "CAP_IDLE after RUN = 0");
        ring_write(REG_CTRL, CTRL_CLEAR);
        expect_register(REG_CTRL, 16'h0000, "CTRL after CLEAR");
        finish_clear("CTRL.CLEAR");

        // CAP_RATE both ways; a write of the same value does nothing
        switch_rate(1'b1);
        expect_register(REG_CAP_RATE, 16'h0001, "CAP_RATE");
        ring_write(REG_CAP_RATE, 16'h0001);
        wait_fresh();
        expect_register(REG_STATUS, ST_IDLE | ST_CAP_IDLE | ST_EN_N, "STATUS after rewriting CAP_RATE");
        switch_rate(1'b0);
        interlock_check();
        switch_rate(1'b0);

        // reset in the middle of a frame; a read in the first ring cycle after reset
        ring_write(REG_FORGET_K, 16'h0009);
        ring_push(1'b1, NODE, 0, 0);
        ring_push(1'b0, {1'b1, REG_SWEEPS}, 0, 0);
        ring_push(1'b0, 8'h07, 0, 0);
        ring_push(1'b0, 8'h00, 0, 0);
        @(negedge ring_clk);
        @(negedge ring_clk);
        #3;
        assert_reset();
        #(100.0 + rand_range(0, 9999) / 1000.0);
        release_reset();
        expect_register(REG_FORGET_K, 16'h0004, "FORGET_K read in the first cycle after reset");
        expect_register(7'h04, 16'h0004, "SWEEPS after a write cut by reset");
        finish_clear("reset");
        $display("ring bytes checked %0d", ring_bytes_checked);
    endtask

    // The narrow enable rises only after the wide one has fallen. The bench
    // holds obs_w low across a switch to narrow, so the wide enable chain
    // cannot fall; this is outside the receivers' contract (both clocks run
    // through a rate switch), which the interlock must survive. Until obs_w
    // runs again STATUS shows EN_W alone, then EN_N alone.
    task automatic interlock_check();
        logic [15:0] status;
        wait_status(ST_CAP_IDLE, ST_CAP_IDLE, 20000.0, "CAP_IDLE before a switch with obs_w held low");
        @(negedge obs_w_clk);
        w_run = 1'b0;
        rate_switching = 1'b1;
        rx_rate = 1'b1;
        ring_write(REG_CAP_RATE, 16'h0001);
        for (int i = 0; i < 6; i++) begin
            #(150.0);
            ring_read(REG_STATUS, status);
            if (status[4:3] !== 2'b01)
                fail($sformatf("STATUS %04h with obs_w held low after CAP_RATE = 1: EN_W alone expected",
                               status));
        end
        w_run = 1'b1;
        wait_status(ST_EN_W | ST_EN_N | ST_CLEAR_BUSY, ST_EN_N, 20000.0,
                    "EN_N alone once obs_w runs again");
        rate_switching = 1'b0;
        finish_clear("a rate change with obs_w held low");
        expect_register(REG_CAP_RATE, 16'h0001, "CAP_RATE after the switch with obs_w held low");
    endtask

    // resets in mid-traffic of each kind, and access in the first cycle after
    task automatic test_resets();
        real start;
        int words_at_reset;
        rx_idle_traffic = 1'b1;

        // 1. reset in a capture; the receivers deliver from the first cycle after
        rx_source = RX_CASE;
        rx_limit = '{1, 1};
        ring_write(REG_CTRL, CTRL_RUN);
        wait (rx_req_seen && interval_eligible >= 200);
        reset_pulse();
        words_at_reset = writer_words;
        expect_register(REG_ID, ID_VALUE, "ID in the first cycle after reset");
        finish_clear("reset in a capture");
        apply_case_config();
        #2000;
        settle();
        if (writer_words != words_at_reset)
            fail("capture words written after reset with no request");

        // 2. reset in a fold
        sums_map_armed = (sums_band[0] < 0);
        rx_limit = '{1, 1};
        coef_limit = '{1, 1};
        coef_check_data = 1'b1;
        fold_restart();
        fold_tracking = 1'b1;
        ring_write(REG_CTRL, CTRL_RUN);
        start = $realtime;
        while (!(fold_entries[0] >= 30 && fold_tracking)) begin
            @(negedge core_clk);
            give_up(start, 60000.0, "a fold of band 0 to cut by reset");
        end
        reset_pulse();
        expect_register(REG_ID, ID_VALUE, "ID in the first cycle after reset");
        finish_clear("reset in a fold");
        apply_case_config();

        // 3. reset while a coefficient waits on the port
        fold_restart();
        fold_tracking = 1'b1;
        ring_write(REG_CTRL, CTRL_RUN);
        coef_hold = 1'b1;
        start = $realtime;
        while (coef_valid !== 1'b1) begin
            @(negedge core_clk);
            give_up(start, 80000.0, "a coefficient to hold");
        end
        #20;
        reset_pulse();
        coef_hold = 1'b0;
        expect_register(REG_ID, ID_VALUE, "ID in the first cycle after reset");
        if (coef_valid !== 1'b0)
            fail("coef_valid high after reset");

        // 4. reset in the clear that follows a reset
        #(100.0 + rand_range(0, 99) * 1.0);
        reset_pulse();
        expect_register(REG_ID, ID_VALUE, "ID in the first cycle after reset");
        finish_clear("reset in a clear");
        apply_case_config();

        // 5. after all that, one capture of each band against the model
        run_case(1, 1, 1'b0);
        check_final_status(1, 1, 1'b1);
        $display("resets %0d", resets);
    endtask

    // The core clock stops in reset and starts only after the ring has
    // written the case and RUN, so the core leaves reset well after the ring.
    task automatic test_core_late();
        real start;
        assert_reset();
        #(40.0 + rand_range(0, 19999) / 1000.0);
        @(negedge core_clk);
        core_run = 1'b0;
        #5;
        release_reset();
        expect_register(REG_ID, ID_VALUE, "ID with the core clock stopped");
        apply_case_config();
        ring_write(REG_CTRL, CTRL_RUN);
        #2000;
        if (rx_cap_req !== 1'b0)
            fail("capture request with the core clock stopped");

        // the writes apply once the core clock runs
        rx_source = RX_CASE;
        rx_limit = '{1, 1};
        coef_limit = '{1, 1};
        coef_check_data = 1'b1;
        core_run = 1'b1;
        start = $realtime;
        while (!rx_req_seen) begin
            @(negedge ring_clk);
            give_up(start, 5000.0, "capture request after the core clock started");
        end
        finish_clear("the core's late release");
        sums_map_armed = (sums_band[0] < 0);
        fold_tracking = 1'b1;
        start = $realtime;
        while (sets_done[0] < 1 || sets_done[1] < 1) begin
            if (port_completed[0] >= 1 && port_completed[1] >= 1 && shadow[REG_CTRL][0])
                ring_write(REG_CTRL, 16'h0000);
            while (set_event_band.size() != 0)
                check_set_event();
            @(negedge ring_clk);
            give_up(start, 220000.0, "coefficient set of each band after the late release");
        end
        while (set_event_band.size() != 0)
            check_set_event();
        if (shadow[REG_CTRL][0])
            ring_write(REG_CTRL, 16'h0000);
        wait_status(ST_IDLE | ST_CAP_IDLE, ST_IDLE | ST_CAP_IDLE, 20000.0, "IDLE after the late release");
        for (int b = 0; b < 2; b++)
            if (folds_checked[b] != 1 || updates_checked[b] != sets_before(b, 1))
                fail($sformatf("band %0d: %0d folds and %0d correlation updates checked after the late release",
                               b, folds_checked[b], updates_checked[b]));
        check_final_status(1, 1, 1'b1);
    endtask

    // ------------------------------------------------------------------------
    // Coefficient freeze (SWEEPS = 0)
    // ------------------------------------------------------------------------
    // The case freeze is solved with SWEEPS = 0, 4, 0, 0 in band 0 and 0, 0, 4
    // in band 1, and this test writes SWEEPS between the solves to match.
    // Gram runs, and so solves, alternate bands from band 0 on.
    task automatic test_freeze();
        logic [15:0] value;
        int          base [2];
        int          rule_base [2];
        int          words_before;
        int          requests_held;
        int          words_held;
        real         start;

        if (!case_has_schedule || case_captures[0] != 4 || case_captures[1] != 3
            || {case_frozen[0][0], case_frozen[0][1], case_frozen[0][2], case_frozen[0][3]} != 4'b1011
            || {case_frozen[1][0], case_frozen[1][1], case_frozen[1][2]} != 3'b110) begin
            fail($sformatf("case %s: not the SWEEPS schedule that test=freeze writes", case_name));
            return;
        end

        // 1. a rate change in a frozen run ends its Gram run and leaves SWEEPS at 0
        expect_register(REG_SWEEPS, 16'h0000, "SWEEPS from the case");
        wait_fresh();
        freeze_known = 1'b1;
        sums_map_armed = (sums_band[0] < 0);
        rx_source = RX_CASE;
        rx_limit = '{1, 1};
        coef_limit = '{1, 1};
        coef_check_data = 1'b1;
        fold_restart();
        fold_tracking = 1'b1;
        ring_write(REG_CTRL, CTRL_RUN);
        start = $realtime;
        while (!(fold_entries[0] >= 8 && fold_tracking)) begin
            @(negedge core_clk);
            give_up(start, 60000.0, "frozen fold of band 0 to end by a rate change");
        end
        ring_write(REG_CTRL, 16'h0000);
        switch_rate(1'b1);
        expect_register(REG_SWEEPS, 16'h0000, "SWEEPS after a rate change");
        frozen_idle_check("after a rate change");

        // 2. the case from its first capture, narrow rate, first solve frozen
        sums_preload_armed = 1'b1;
        sums_map_armed = 1'b1;
        rx_limit = '{4, 3};
        coef_limit = '{4, 3};
        fold_restart();
        fold_tracking = 1'b1;
        for (int b = 0; b < 2; b++) begin
            ring_read(7'(REG_FOLDS0 + b), value);
            base[b] = value;
        end
        ring_write(REG_CTRL, CTRL_RUN);
        freeze_wait_fold(1, 0);

        // exit by SWEEPS alone once band 1's frozen solve has ended
        #(1000.0);
        freeze_known = 1'b0;
        ring_write(REG_SWEEPS, 16'h0004);

        // entry while band 0's second capture is solved: that solve sends its
        // 16 increments, and the entry sequence's FOLDS reads start 24 ring
        // cycles after the write
        start = $realtime;
        while (!(fold_index[0] >= 2 && solve_reads[0] > 0)) begin
            @(negedge core_clk);
            give_up(start, 100000.0, "solve of band 0's second capture");
        end
        words_before = coef_words;
        ring_write(REG_SWEEPS, 16'h0000);
        if (coef_words != words_before || sets_done[0] != 0)
            fail("SWEEPS = 0 was written after the solve had sent increments");
        repeat (24)
            @(posedge ring_clk);
        for (int b = 0; b < 2; b++) begin
            ring_read(7'(REG_FOLDS0 + b), value);
            rule_base[b] = value;
        end
        start = $realtime;
        while (sets_done[0] < 1) begin
            @(negedge ring_clk);
            give_up(start, 20000.0, "increments of the solve in progress at the write");
        end
        freeze_known = 1'b1;

        // the freeze is in effect once both FOLDS counters have advanced
        start = $realtime;
        forever begin
            logic [15:0] folds [2];
            while (frozen_event_band.size() != 0)
                check_frozen_event();
            for (int b = 0; b < 2; b++)
                ring_read(7'(REG_FOLDS0 + b), folds[b]);
            if (folds[0] != 16'(rule_base[0]) && folds[1] != 16'(rule_base[1]))
                break;
            give_up(start, 150000.0, "advance of both FOLDS counters after SWEEPS = 0");
            #(1000.0);
        end
        freeze_by_rule = 1'b1;
        if (sets_done[0] != 1 || coef_pos != 0)
            fail($sformatf("%0d sets and %0d words of band 0 when the entry sequence puts the freeze in effect",
                           sets_done[0], coef_pos));
        note($sformatf("freeze in effect by FOLDS: %0d and %0d read 24 ring cycles after the write",
                       rule_base[0], rule_base[1]));

        // 3. back to SWEEPS = 4 before band 1's third solve; its transfer waits
        // for coef_ready, and SWEEPS = 0 is written meanwhile
        freeze_known = 1'b0;
        freeze_by_rule = 1'b0;
        coef_hold = 1'b1;
        ring_write(REG_SWEEPS, 16'h0004);
        start = $realtime;
        while (coef_valid !== 1'b1) begin
            @(negedge core_clk);
            give_up(start, 100000.0, "word of band 1's third set on the port");
        end
        ring_write(REG_SWEEPS, 16'h0000);
        requests_held = requests_total;
        words_held = coef_words;

        // band 0's fourth Gram run ends, but no set is freed and no capture requested
        freeze_wait_fold(0, 3);
        #(3000.0);
        expect_register(REG_FOLDS0, 16'(base[0] + 4), "FOLDS0 while a transfer waits");
        if (requests_total != requests_held)
            fail($sformatf("%0d captures requested while a transfer waited for coef_ready",
                           requests_total - requests_held));
        if (coef_words != words_held || coef_valid !== 1'b1)
            fail("the waiting coefficient word left the port with coef_ready low");

        // the increments are taken, band 0's fourth solve is frozen, captures resume
        coef_hold = 1'b0;
        start = $realtime;
        while (sets_done[1] < 1) begin
            @(negedge core_clk);
            give_up(start, 2000.0, "complete third set of band 1 after coef_ready rose");
        end
        freeze_known = 1'b1;
        while (requests_total == requests_held) begin
            @(negedge core_clk);
            give_up(start, 2000.0, "capture request once the increments were taken");
        end
        #(3000.0);
        while (set_event_band.size() != 0)
            check_set_event();
        while (frozen_event_band.size() != 0)
            check_frozen_event();
        expect_register(REG_FOLDS0, 16'(base[0] + 4), "FOLDS0 after the case");
        expect_register(7'(REG_FOLDS0 + 1), 16'(base[1] + 3), "FOLDS1 after the case");
        if (folds_checked[0] != 4 || folds_checked[1] != 3 || updates_checked[0] != 1
            || updates_checked[1] != 1 || frozen_folds[0] != 3 || frozen_folds[1] != 2)
            fail($sformatf("folds %0d and %0d, updates %0d and %0d, frozen solves %0d and %0d checked",
                           folds_checked[0], folds_checked[1], updates_checked[0], updates_checked[1],
                           frozen_folds[0], frozen_folds[1]));

        // 4. exit by CLEAR: CLEAR while frozen, with band 1's next capture
        // requested, then SWEEPS; the next solve matches the model from cleared sums
        ring_write(REG_FORGET_K, 16'h0004);
        ring_write(REG_CTRL, CTRL_CLEAR);
        finish_clear("CTRL.CLEAR while frozen");
        frozen_idle_check("after CTRL.CLEAR");
        case_name = "workload";
        load_case();
        freeze_known = 1'b0;
        ring_write(REG_SWEEPS, 16'h0004);
        run_case(1, 0, 1'b0);

        // 5. a reset in a frozen Gram run ends the freeze
        ring_write(REG_SWEEPS, 16'h0000);
        wait_fresh();
        freeze_known = 1'b1;
        rx_limit = '{2, 1};
        fold_restart();
        fold_tracking = 1'b1;
        ring_write(REG_CTRL, CTRL_RUN);
        start = $realtime;
        while (!(fold_entries[0] + fold_entries[1] >= 8 && fold_tracking)) begin
            @(negedge core_clk);
            give_up(start, 60000.0, "frozen fold to cut by reset");
        end
        reset_pulse();
        expect_register(REG_SWEEPS, 16'h0004, "SWEEPS in the first cycle after a reset during a freeze");
        finish_clear("reset during a freeze");
        apply_case_config();
        run_case(1, 0, 1'b0);
        check_final_status(1, 0, 1'b1);
        $display("frozen solves %0d, requests after a frozen solve %0d, longest %0.1f ns after the fold",
                 frozen_total, frozen_requests, frozen_free_max_ns);
    endtask

    // With no work, a frozen solver stays idle: STATUS shows IDLE on every
    // read. The reads are one ring cycle apart in turn, so that the core takes
    // their snapshots on both phases of a two-cycle pattern (a ring cycle is
    // an odd number of core cycles).
    task automatic frozen_idle_check(string what);
        logic [15:0] status;
        logic [15:0] expected;
        expected = ST_IDLE | ST_CAP_IDLE | (shadow[REG_CAP_RATE][0] ? ST_EN_N : ST_EN_W);
        wait_fresh();
        for (int i = 0; i < 8; i++) begin
            ring_read(REG_STATUS, status);
            if ((status & 16'h001F) !== expected)
                fail($sformatf("STATUS %04h while frozen with no work %s, expected %04h in bits 4:0",
                               status, what, expected));
            repeat (i % 2)
                @(negedge ring_clk);
        end
    endtask

    // the fold of a band's capture k has ended, status checks of the folds done meanwhile
    task automatic freeze_wait_fold(int band, int k);
        real start;
        start = $realtime;
        while (fold_index[band] <= k) begin
            while (set_event_band.size() != 0)
                check_set_event();
            while (frozen_event_band.size() != 0)
                check_frozen_event();
            @(negedge ring_clk);
            give_up(start, 200000.0, $sformatf("fold of band %0d's capture %0d", band, k));
        end
    endtask

    // ========================================================================
    // Main
    // ========================================================================
    string test_list [$];
    string case_list [$];

    function automatic void split_list(string text, ref string items [$]);
        int start;
        start = 0;
        for (int i = 0; i <= text.len(); i++)
            if (i == text.len() || text[i] == ",") begin
                if (i > start)
                    items.push_back(text.substr(start, i - 1));
                start = i + 1;
            end
    endfunction

    function automatic real test_watchdog_ns(string name);
        case (name)
            "workload":     return 500000.0;
            "cases":        return 800000.0;
            "backpressure": return 900000.0;
            "clear":        return 600000.0;
            "rate_switch":  return 600000.0;
            "resets":       return 600000.0;
            "freeze":       return 900000.0;
            default:        return 250000.0;
        endcase
    endfunction

    task automatic finish_bench();
        if (finished)
            return;
        finished = 1'b1;
        settle();
        $display("checked: %0d coefficient words (%0d against the model), %0d folds and %0d correlation updates against the model, %0d status reads of delay and window",
                 coef_words, coef_compared, folds_total, updates_total, status_checks);
        $display("aligner write-backs %0d, sums writes to spare words %0d", aligner_words, spare_writes);
        $display("checked: %0d stored captures of numbered samples, %0d capture words written, %0d sums writes, %0d clears, %0d resets, %0d ring bytes, %0d receiver-port output changes",
                 completed_captures, writer_words, sums_writes_total, clears, resets, ring_bytes_checked, rx_output_changes);
        $display("test %s, seed %0d: %0d errors", test_list_text, seed, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    // A run takes one test or a list of them (+test=ring,resets). Each test
    // of a list starts from reset, but the bench's receiver and coefficient
    // port settings carry over, so a list joins tests that set their own.
    initial begin : main
        real period;
        string case_arg;
        if (!$value$plusargs("test=%s", test_list_text))
            test_list_text = "workload";
        verbose = $test$plusargs("verbose");
        if (!$value$plusargs("cases_dir=%s", cases_dir))
            cases_dir = "tests/cases";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if ($value$plusargs("period_ns=%f", period))
            core_period_arg = period;
        core_period_ns = core_period_arg;
        rng_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
        if (rng_state == 0)
            rng_state = 1;
        clock_rng = 32'h1B87_3593 ^ (seed * 32'h85EB_CA6B);
        if (clock_rng == 0)
            clock_rng = 1;
        if (!$value$plusargs("case=%s", case_arg))
            case_arg = "";
        shadow_reset();
        split_list(test_list_text, test_list);
        if (test_list.size() == 0)
            fail("no test given");
        watchdog_ns = 0.0;
        foreach (test_list[t])
            watchdog_ns += test_watchdog_ns(test_list[t]);

        foreach (test_list[t]) begin
            test_name = test_list[t];
            case_name = case_arg;
            if (case_name == "")
                case_name = (test_name == "lag_pos" || test_name == "lag_neg" || test_name == "saturation"
                             || test_name == "freeze") ? test_name : "workload";
            $display("test %s, seed %0d, case %s, core period %0.3f ns", test_name, seed, case_name, core_period_arg);
            if (test_name == "lag_pos" || test_name == "lag_neg") begin
                rx_gap_pct = 10;
                rx_other_pct = 5;
            end

            // the cases test runs several cases, each from reset
            case_list.delete();
            if (test_name == "cases") begin
                string list;
                if (!$value$plusargs("cases=%s", list))
                    list = "muted,sweeps_1,sweeps_8,forget_zero";
                split_list(list, case_list);
            end else begin
                case_list.push_back(case_name);
            end

            for (int c = 0; c < case_list.size(); c++) begin
                case_name = case_list[c];
                start_up(test_name != "rate_switch" && test_name != "cap_reset" && test_name != "ring");
                case (test_name)
                    "workload":     test_workload();
                    "lag_pos":      test_workload();
                    "lag_neg":      test_workload();
                    "cases":        test_workload();
                    "saturation":   test_saturation();
                    "backpressure": test_backpressure();
                    "clear":        test_clear();
                    "rate_switch":  test_rate_switch();
                    "cap_reset":    test_cap_reset();
                    "ring":         test_ring();
                    "resets":       test_resets();
                    "freeze":       test_freeze();
                    "core_late":    test_core_late();
                    default:        fail($sformatf("unknown test %s", test_name));
                endcase
            end
        end
        finish_bench();
    end

endmodule
