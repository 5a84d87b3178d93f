// ============================================================================
// ring_transfer_tb.sv : ring register transfers across domain resets
// ============================================================================

`timescale 1ns/1ps

module ring_transfer_tb;

    localparam real RING_PERIOD = 10.0;

    // Half periods in whole picoseconds, so that every edge lands where the
    // bounds below expect it.
    localparam real CORE_HIGH   = 0.555;
    localparam real CORE_LOW    = 0.556;
    localparam real NARROW_HIGH = 2.034;
    localparam real NARROW_LOW  = 2.035;
    localparam real WIDE_HIGH   = 1.017;
    localparam real WIDE_LOW    = 1.018;
    localparam real CORE_PERIOD = CORE_HIGH + CORE_LOW;

    // Case 5 runs the core at 5.555 ns, five times slower than specified, so
    // that its copy lands 11.1 to 16.7 ns after the flip. That is past the
    // next ring edge and inside the two ring cycles for which the ring's
    // registers are held after any flip.
    localparam real SLOW_CORE_HIGH = 2.777;
    localparam real SLOW_CORE_LOW  = 2.778;

    // checks a picosecond after the last edge that may copy
    localparam real SETTLE_MARGIN = 0.001;

    localparam logic [7:0] NODE_ADDRESS = 8'h12;

    localparam logic [6:0] ADDR_CTRL       = 7'h01;
    localparam logic [6:0] ADDR_CAP_RATE   = 7'h02;
    localparam logic [6:0] ADDR_FORGET_K   = 7'h03;
    localparam logic [6:0] ADDR_SWEEPS     = 7'h04;
    localparam logic [6:0] ADDR_LAG_WIN    = 7'h05;
    localparam logic [6:0] ADDR_FRAC_SEL   = 7'h06;
    localparam logic [6:0] ADDR_GAIN0_I    = 7'h07;
    localparam logic [6:0] ADDR_GAIN0_Q    = 7'h08;
    localparam logic [6:0] ADDR_GAIN1_I    = 7'h09;
    localparam logic [6:0] ADDR_GAIN1_Q    = 7'h0A;
    localparam logic [6:0] ADDR_DIAG_FLOOR = 7'h0B;
    localparam logic [6:0] ADDR_GAIN_STEP  = 7'h0C;
    localparam logic [6:0] ADDR_STATUS     = 7'h10;

    localparam logic [15:0] CTRL_CLEAR       = 16'h0002;
    localparam logic [15:0] STATUS_SAT_CLEAR = 16'h0060;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    int  seed   = 1;
    int  trials = 30;

    reg  ring_clk = 1'b0;
    reg  core_clk = 1'b0;
    reg  cap_clk  = 1'b0;
    bit  core_run = 1'b0;
    bit  cap_run  = 1'b0;
    real core_high = CORE_HIGH;
    real core_low  = CORE_LOW;
    real cap_high = NARROW_HIGH;
    real cap_low  = NARROW_LOW;
    reg  rst_n    = 1'b1;

    wire ring_rst_n;
    wire core_rst_n;
    wire cap_rst_n;

    // A stopped clock ends low, after the cycle in progress.
    always begin
        wait (core_run);
        core_clk = 1'b1;
        #(core_high);
        core_clk = 1'b0;
        #(core_low);
    end

    always begin
        wait (cap_run);
        cap_clk = 1'b1;
        #(cap_high);
        cap_clk = 1'b0;
        #(cap_low);
    end

    task automatic ring_clock(real offset);
        #(offset);
        forever begin
            ring_clk = 1'b1;
            #(RING_PERIOD / 2.0);
            ring_clk = 1'b0;
            #(RING_PERIOD / 2.0);
        end
    endtask

    orx_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n_in  (rst_n),
        .test_mode (1'b0),
        .rst_n_out (ring_rst_n)
    );

    orx_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (rst_n),
        .test_mode (1'b0),
        .rst_n_out (core_rst_n)
    );

    orx_reset_sync u_cap_reset_sync (
        .clk       (cap_clk),
        .rst_n_in  (rst_n),
        .test_mode (1'b0),
        .rst_n_out (cap_rst_n)
    );

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------
    logic [7:0]  ring_in       = 8'd0;
    logic        ring_in_frame = 1'b0;
    wire  [7:0]  ring_out;
    wire         ring_out_frame;
    wire         cap_rate;
    wire         cfg_run;
    wire         cfg_rate;
    wire  [3:0]  cfg_forget_k;
    wire  [3:0]  cfg_sweeps;
    wire  [3:0]  cfg_lag_win;
    wire  [2:0]  cfg_frac_sel;
    wire  [15:0] cfg_gain0_i;
    wire  [15:0] cfg_gain0_q;
    wire  [15:0] cfg_gain1_i;
    wire  [15:0] cfg_gain1_q;
    wire  [15:0] cfg_diag_floor;
    wire         cfg_clear;
    wire         cfg_sat_clear0;
    wire         cfg_sat_clear1;
    wire  [5:0]  cap_gain_step0;
    wire  [5:0]  cap_gain_step1;

    orx_ring dut (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in        (ring_in),
        .ring_in_frame  (ring_in_frame),
        .ring_out       (ring_out),
        .ring_out_frame (ring_out_frame),
        .cap_rate       (cap_rate),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .cfg_run        (cfg_run),
        .cfg_rate       (cfg_rate),
        .cfg_forget_k   (cfg_forget_k),
        .cfg_sweeps     (cfg_sweeps),
        .cfg_lag_win    (cfg_lag_win),
        .cfg_frac_sel   (cfg_frac_sel),
        .cfg_gain0_i    (cfg_gain0_i),
        .cfg_gain0_q    (cfg_gain0_q),
        .cfg_gain1_i    (cfg_gain1_i),
        .cfg_gain1_q    (cfg_gain1_q),
        .cfg_diag_floor (cfg_diag_floor),
        .cfg_clear      (cfg_clear),
        .cfg_sat_clear0 (cfg_sat_clear0),
        .cfg_sat_clear1 (cfg_sat_clear1),
        .st_idle        (1'b1),
        .st_cap_idle    (1'b1),
        .st_clear_busy  (1'b0),
        .st_sat0        (1'b0),
        .st_sat1        (1'b0),
        .st_delay0      (6'd3),
        .st_delay1      (6'd5),
        .st_lo0         (9'd10),
        .st_hi0         (9'd500),
        .st_lo1         (9'd12),
        .st_hi1         (9'd498),
        .st_folds0      (16'd7),
        .st_folds1      (16'd9),
        .en_w           (1'b1),
        .en_n           (1'b0),
        .cap_clk        (cap_clk),
        .cap_rst_n      (cap_rst_n),
        .cap_gain_step0 (cap_gain_step0),
        .cap_gain_step1 (cap_gain_step1)
    );

    // ------------------------------------------------------------------------
    // Random numbers and checks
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

    function automatic real random_real(real low, real high);
        return low + (high - low) * real'(next_random() % 1000000) / 1000000.0;
    endfunction

    int    passed = 0;
    int    failed = 0;
    string context_name = "start";
    int    case_number = 0;
    int    case_failed [6];

    task automatic check(bit condition, string text);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            case_failed[case_number]++;
            if (failed <= 40)
                $display("FAIL %s: %s", context_name, text);
        end
    endtask

    // ------------------------------------------------------------------------
    // Register model
    // ------------------------------------------------------------------------
    logic        model_run;
    logic        model_cap_rate;
    logic [3:0]  model_forget_k;
    logic [3:0]  model_sweeps;
    logic [3:0]  model_lag_win;
    logic [2:0]  model_frac_sel;
    logic [15:0] model_gain0_i;
    logic [15:0] model_gain0_q;
    logic [15:0] model_gain1_i;
    logic [15:0] model_gain1_q;
    logic [15:0] model_diag_floor;
    logic [5:0]  model_gain_step0;
    logic [5:0]  model_gain_step1;

    task automatic model_reset();
        model_run        = 1'b0;
        model_cap_rate   = 1'b0;
        model_forget_k   = 4'd4;
        model_sweeps     = 4'd4;
        model_lag_win    = 4'd8;
        model_frac_sel   = 3'd0;
        model_gain0_i    = 16'h4000;
        model_gain0_q    = 16'h0000;
        model_gain1_i    = 16'h4000;
        model_gain1_q    = 16'h0000;
        model_diag_floor = 16'h0040;
        model_gain_step0 = 6'd0;
        model_gain_step1 = 6'd0;
    endtask

    task automatic model_write(logic [6:0] address, logic [15:0] value);
        case (address)
            ADDR_CTRL:       model_run        = value[0];
            ADDR_CAP_RATE:   model_cap_rate   = value[0];
            ADDR_FORGET_K:   model_forget_k   = value[3:0];
            ADDR_SWEEPS:     model_sweeps     = value[3:0];
            ADDR_LAG_WIN:    model_lag_win    = value[3:0];
            ADDR_FRAC_SEL:   model_frac_sel   = value[2:0];
            ADDR_GAIN0_I:    model_gain0_i    = value;
            ADDR_GAIN0_Q:    model_gain0_q    = value;
            ADDR_GAIN1_I:    model_gain1_i    = value;
            ADDR_GAIN1_Q:    model_gain1_q    = value;
            ADDR_DIAG_FLOOR: model_diag_floor = value;
            ADDR_GAIN_STEP: begin
                model_gain_step0 = value[5:0];
                model_gain_step1 = value[13:8];
            end
            default: begin
            end
        endcase
    endtask

    // Configuration in one vector, field by field in port order
    localparam int CONFIG_BITS = 97;

    wire [CONFIG_BITS-1:0] core_copy = {cfg_run, cfg_rate, cfg_forget_k, cfg_sweeps,
                                        cfg_lag_win, cfg_frac_sel, cfg_gain0_i, cfg_gain0_q,
                                        cfg_gain1_i, cfg_gain1_q, cfg_diag_floor};

    wire [CONFIG_BITS-1:0] core_source = {dut.ring_run, dut.cap_rate, dut.ring_forget_k,
                                          dut.ring_sweeps, dut.ring_lag_win, dut.ring_frac_sel,
                                          dut.ring_gain0_i, dut.ring_gain0_q, dut.ring_gain1_i,
                                          dut.ring_gain1_q, dut.ring_diag_floor};

    wire [CONFIG_BITS-1:0] core_model = {model_run, model_cap_rate, model_forget_k, model_sweeps,
                                         model_lag_win, model_frac_sel, model_gain0_i, model_gain0_q,
                                         model_gain1_i, model_gain1_q, model_diag_floor};

    wire [11:0] cap_copy   = {cap_gain_step1, cap_gain_step0};
    wire [11:0] cap_source = {dut.ring_gain_step1, dut.ring_gain_step0};
    wire [11:0] cap_model  = {model_gain_step1, model_gain_step0};

    function automatic string config_difference(logic [CONFIG_BITS-1:0] seen,
                                                logic [CONFIG_BITS-1:0] expected);
        string names [11] = '{"RUN", "CAP_RATE", "FORGET_K", "SWEEPS", "LAG_WIN", "FRAC_SEL",
                              "GAIN0_I", "GAIN0_Q", "GAIN1_I", "GAIN1_Q", "DIAG_FLOOR"};
        int    widths [11] = '{1, 1, 4, 4, 4, 3, 16, 16, 16, 16, 16};
        string text = "";
        int    top = CONFIG_BITS;
        for (int f = 0; f < 11; f++) begin
            logic [15:0] seen_field;
            logic [15:0] expected_field;
            seen_field     = 16'((seen >> (top - widths[f])) & ((97'd1 << widths[f]) - 1));
            expected_field = 16'((expected >> (top - widths[f])) & ((97'd1 << widths[f]) - 1));
            if (seen_field !== expected_field)
                text = {text, $sformatf(" %s %h/%h", names[f], seen_field, expected_field)};
            top -= widths[f];
        end
        return text;
    endfunction

    // ------------------------------------------------------------------------
    // Ring driver
    // ------------------------------------------------------------------------
    // Bytes change on the falling edge of ring_clk, as on the ring. A frame
    // whose bytes meet the ring reset is lost, as the interface states.
    typedef struct {
        bit          frame;
        logic [7:0]  data;
        int          frame_number;
        int          position;
        bit          write_here;
        logic [6:0]  address;
        logic [15:0] value;
    } ring_byte_t;

    ring_byte_t ring_queue [$];
    ring_byte_t ring_driven;
    bit         frame_lost [int];
    int         frame_count = 0;

    realtime last_commit_time  = 0.0;
    realtime byte2_time [int];
    int      commits           = 0;

    // events of the commits, with the core's reset as seen at the commit
    int      clear_writes_live      = 0;
    int      sat_clear0_writes_live = 0;
    int      sat_clear1_writes_live = 0;
    int      event_writes_in_reset  = 0;

    always @(negedge ring_clk) begin
        if (ring_queue.size() != 0) begin
            ring_driven = ring_queue.pop_front();
        end else begin
            ring_driven.frame        = 1'b0;
            ring_driven.data         = 8'(next_random());
            ring_driven.frame_number = 0;
            ring_driven.position     = 0;
            ring_driven.write_here   = 1'b0;
        end
        ring_in_frame = ring_driven.frame;
        ring_in       = ring_driven.data;
    end

    always @(posedge ring_clk) begin
        if (ring_rst_n !== 1'b1) begin
            model_reset();
            if (ring_driven.frame_number != 0)
                frame_lost[ring_driven.frame_number] = 1'b1;
        end else if (ring_driven.frame_number != 0) begin
            if (ring_driven.position == 2)
                byte2_time[ring_driven.frame_number] = $realtime;
            if (ring_driven.write_here && (ring_driven.position == 3) &&
                !frame_lost.exists(ring_driven.frame_number)) begin
                model_write(ring_driven.address, ring_driven.value);
                last_commit_time = $realtime;
                commits++;
                if (core_rst_n !== 1'b1) begin
                    if (((ring_driven.address == ADDR_CTRL) && ring_driven.value[1]) ||
                        ((ring_driven.address == ADDR_STATUS) && (ring_driven.value[6:5] != 2'b00)))
                        event_writes_in_reset++;
                end else begin
                    if ((ring_driven.address == ADDR_CTRL) && ring_driven.value[1])
                        clear_writes_live++;
                    if ((ring_driven.address == ADDR_STATUS) && ring_driven.value[5])
                        sat_clear0_writes_live++;
                    if ((ring_driven.address == ADDR_STATUS) && ring_driven.value[6])
                        sat_clear1_writes_live++;
                end
            end
        end
    end

    function automatic ring_byte_t ring_byte(bit frame, logic [7:0] data, int position);
        ring_byte_t entry;
        entry.frame        = frame;
        entry.data         = data;
        entry.frame_number = frame_count;
        entry.position     = position;
        entry.write_here   = 1'b0;
        entry.address      = 7'd0;
        entry.value        = 16'd0;
        return entry;
    endfunction

    task automatic push_idle(int count);
        ring_byte_t entry;
        for (int i = 0; i < count; i++) begin
            entry = ring_byte(1'b0, 8'(next_random()), 0);
            entry.frame_number = 0;
            ring_queue.push_back(entry);
        end
    endtask

    // returns the frame number
    function automatic int push_write(logic [6:0] address, logic [15:0] value);
        ring_byte_t entry;
        frame_count++;
        ring_queue.push_back(ring_byte(1'b1, NODE_ADDRESS, 0));
        ring_queue.push_back(ring_byte(1'b0, {1'b1, address}, 1));
        ring_queue.push_back(ring_byte(1'b0, value[7:0], 2));
        entry = ring_byte(1'b0, value[15:8], 3);
        entry.write_here = 1'b1;
        entry.address    = address;
        entry.value      = value;
        ring_queue.push_back(entry);
        return frame_count;
    endfunction

    // A read of this node or a frame to another node, which writes nothing
    task automatic push_other_frame();
        logic [7:0] node;
        frame_count++;
        node = (random_range(0, 1) == 0) ? NODE_ADDRESS : 8'h20 + 8'(random_range(0, 15));
        ring_queue.push_back(ring_byte(1'b1, node, 0));
        ring_queue.push_back(ring_byte(1'b0, {1'b0, 7'(random_range(0, 24))}, 1));
        ring_queue.push_back(ring_byte(1'b0, 8'(next_random()), 2));
        ring_queue.push_back(ring_byte(1'b0, 8'(next_random()), 3));
    endtask

    task automatic push_traffic(int frames);
        for (int i = 0; i < frames; i++) begin
            push_idle(random_range(0, 3));
            push_other_frame();
        end
    endtask

    // until the last queued byte has been sampled
    task automatic drain();
        while (ring_queue.size() != 0)
            @(posedge ring_clk);
        @(posedge ring_clk);
        #(0.1);
    endtask

    // Registers of the core's copy; CTRL without CLEAR
    function automatic logic [6:0] config_address();
        return 7'(random_range(1, 11));
    endfunction

    function automatic logic [15:0] config_value(logic [6:0] address);
        logic [15:0] value;
        value = 16'(next_random());
        if (address == ADDR_CTRL)
            value &= ~CTRL_CLEAR;
        return value;
    endfunction

    // ------------------------------------------------------------------------
    // Copies in the receiving domains
    // ------------------------------------------------------------------------
    // At every edge that copies, the ring's registers must not have changed
    // since the flip of the toggle that the copy answers, nor change at the
    // copy's own edge. The flip time of each sampled toggle value is carried
    // along the synchroniser beside it.
    realtime config_flipped        = 0.0;
    realtime core_source_changed   = 0.0;
    realtime core_flip_stage1      = 0.0;
    realtime core_flip_stage2      = 0.0;
    realtime core_copy_time        = -1.0;
    realtime core_copy_flip        = 0.0;
    realtime core_last_copy        = 0.0;
    bit      core_copy_pending     = 1'b0;
    logic [CONFIG_BITS-1:0] core_copy_expected;
    int      core_copies           = 0;
    int      core_late_copies      = 0;
    real     core_delay_max        = 0.0;

    always @(dut.config_toggle)
        config_flipped = $realtime;

    always @(core_source) begin
        core_source_changed = $realtime;
        if ((core_copy_time == $realtime) && (core_copy_flip < $realtime))
            check(1'b0, $sformatf("core copy at %0.3f ns while the ring's registers change", $realtime));
    end

    always @(posedge core_clk) begin
        if (core_copy_pending) begin
            check(core_copy === core_copy_expected,
                  $sformatf("core copy at %0.3f ns differs from the ring:%s", core_copy_time,
                            config_difference(core_copy, core_copy_expected)));
            core_copy_pending = 1'b0;
        end
        if ((core_rst_n === 1'b1) && ((dut.config_toggle_core ^ dut.config_seen) === 1'b1)) begin
            core_copies++;
            if ($realtime - core_flip_stage2 > RING_PERIOD)
                core_late_copies++;
            if ($realtime - core_flip_stage2 > core_delay_max)
                core_delay_max = $realtime - core_flip_stage2;
            check(core_source_changed <= core_flip_stage2,
                  $sformatf("core copy at %0.3f ns answers the flip at %0.3f ns, the registers changed at %0.3f ns",
                            $realtime, core_flip_stage2, core_source_changed));
            core_copy_time     = $realtime;
            core_copy_flip     = core_flip_stage2;
            core_last_copy     = $realtime;
            core_copy_expected = core_source;
            core_copy_pending  = 1'b1;
        end
        core_flip_stage2 = core_flip_stage1;
        core_flip_stage1 = config_flipped;
    end

    realtime gain_step_flipped    = 0.0;
    realtime cap_source_changed   = 0.0;
    realtime cap_flip_stage1      = 0.0;
    realtime cap_flip_stage2      = 0.0;
    realtime cap_copy_time        = -1.0;
    realtime cap_copy_flip        = 0.0;
    realtime cap_last_copy        = 0.0;
    bit      cap_copy_pending     = 1'b0;
    logic [11:0] cap_copy_expected;
    int      cap_copies           = 0;
    int      cap_late_copies      = 0;

    always @(dut.gain_step_toggle)
        gain_step_flipped = $realtime;

    always @(cap_source) begin
        cap_source_changed = $realtime;
        if ((cap_copy_time == $realtime) && (cap_copy_flip < $realtime))
            check(1'b0, $sformatf("capture copy at %0.3f ns while GAIN_STEP changes", $realtime));
    end

    always @(posedge cap_clk) begin
        if (cap_copy_pending) begin
            check(cap_copy === cap_copy_expected,
                  $sformatf("capture copy at %0.3f ns is %h, GAIN_STEP %h", cap_copy_time,
                            cap_copy, cap_copy_expected));
            cap_copy_pending = 1'b0;
        end
        if ((cap_rst_n === 1'b1) && ((dut.gain_step_toggle_cap ^ dut.gain_step_seen) === 1'b1)) begin
            cap_copies++;
            if ($realtime - cap_flip_stage2 > RING_PERIOD)
                cap_late_copies++;
            check(cap_source_changed <= cap_flip_stage2,
                  $sformatf("capture copy at %0.3f ns answers the flip at %0.3f ns, GAIN_STEP changed at %0.3f ns",
                            $realtime, cap_flip_stage2, cap_source_changed));
            cap_copy_time     = $realtime;
            cap_copy_flip     = cap_flip_stage2;
            cap_last_copy     = $realtime;
            cap_copy_expected = cap_source;
            cap_copy_pending  = 1'b1;
        end
        cap_flip_stage2 = cap_flip_stage1;
        cap_flip_stage1 = gain_step_flipped;
    end

    // ------------------------------------------------------------------------
    // Event pulses and live signals
    // ------------------------------------------------------------------------
    int clear_pulses       = 0;
    int clear_cycles       = 0;
    int sat_clear0_pulses  = 0;
    int sat_clear1_pulses  = 0;
    bit clear_before       = 1'b0;
    bit sat_clear0_before  = 1'b0;
    bit sat_clear1_before  = 1'b0;

    always @(posedge core_clk) begin
        if ((cfg_clear === 1'b1) && !clear_before)
            clear_pulses++;
        if (cfg_clear === 1'b1)
            clear_cycles++;
        if ((cfg_sat_clear0 === 1'b1) && !sat_clear0_before)
            sat_clear0_pulses++;
        if ((cfg_sat_clear1 === 1'b1) && !sat_clear1_before)
            sat_clear1_pulses++;
        clear_before      = (cfg_clear === 1'b1);
        sat_clear0_before = (cfg_sat_clear0 === 1'b1);
        sat_clear1_before = (cfg_sat_clear1 === 1'b1);
    end

    realtime core_live_rose = 0.0;
    realtime cap_live_rose  = 0.0;

    always @(posedge dut.core_live) core_live_rose = $realtime;
    always @(posedge dut.cap_live) cap_live_rose = $realtime;

    // ------------------------------------------------------------------------
    // Trial steps
    // ------------------------------------------------------------------------
    real core_settle_max   = 0.0;
    real cap_settle_max    = 0.0;
    int  race_hits         = 0;
    int  race_cap_hits     = 0;
    int  race_slow_hits    = 0;
    int  writes_in_reset [7];

    task automatic set_capture_mode(bit narrow);
        cap_high = narrow ? NARROW_HIGH : WIDE_HIGH;
        cap_low  = narrow ? NARROW_LOW : WIDE_LOW;
    endtask

    function automatic real cap_period();
        return cap_high + cap_low;
    endfunction

    // The half period in progress keeps its old length, so the core clock is
    // changed only while it is stopped or well ahead of the next copy.
    task automatic set_core_clock(bit slow);
        core_high = slow ? SLOW_CORE_HIGH : CORE_HIGH;
        core_low  = slow ? SLOW_CORE_LOW : CORE_LOW;
    endtask

    function automatic real core_period();
        return core_high + core_low;
    endfunction

    task automatic wait_until(realtime moment);
        if (moment > $realtime)
            #(moment - $realtime);
    endtask

    task automatic check_core(string what);
        check(core_source === core_model,
              $sformatf("%s: ring registers differ from the writes:%s", what,
                        config_difference(core_source, core_model)));
        check(core_copy === core_model,
              $sformatf("%s: core copy differs from the ring's registers:%s", what,
                        config_difference(core_copy, core_model)));
    endtask

    task automatic check_cap(string what);
        check(cap_source === cap_model,
              $sformatf("%s: GAIN_STEP %h differs from the writes %h", what, cap_source, cap_model));
        check(cap_copy === cap_model,
              $sformatf("%s: cap_gain_step1/0 %h, GAIN_STEP %h", what, cap_copy, cap_model));
    endtask

    // One write with both domains running, checked 3 receiving periods after
    // its commit.
    task automatic live_write(bit to_capture);
        logic [6:0]  address;
        logic [15:0] value;
        address = to_capture ? ADDR_GAIN_STEP : config_address();
        value   = config_value(address);
        push_idle(random_range(0, 2));
        void'(push_write(address, value));
        drain();
        wait_until(last_commit_time + 3.0 * (to_capture ? cap_period() : core_period()) + SETTLE_MARGIN);
        if (to_capture)
            check_cap($sformatf("write of %h after the release", value));
        else
            check_core($sformatf("write of %h to 0x%02h after the release", value, address));
    endtask

    // rst_n low for at least 30 ns, possibly in mid-frame. Each stopped
    // domain's clock stops in reset; with late_stop it runs on until rst_n
    // rises and stops within one period, so that it may have taken one of
    // the two release edges.
    task automatic enter_reset(bit stop_core, bit stop_cap, bit late_stop);
        realtime     fall;
        realtime     rise;
        logic [6:0]  address;
        if (random_range(0, 1) == 1) begin
            address = config_address();
            void'(push_write(address, config_value(address)));
            #(random_real(0.0, 40.0));
        end
        rst_n = 1'b0;
        fall  = $realtime;
        rise  = fall + random_real(30.0, 60.0);
        if (!late_stop) begin
            #(random_real(0.0, 20.0));
            if (stop_core)
                core_run = 1'b0;
            if (stop_cap)
                cap_run = 1'b0;
        end
        wait_until(rise);
        rst_n = 1'b1;
        if (late_stop) begin
            #(random_real(0.0, stop_core ? core_period() : cap_period()));
            if (stop_core)
                core_run = 1'b0;
            if (stop_cap)
                cap_run = 1'b0;
        end
        wait (ring_rst_n === 1'b1);
    endtask

    // Starts a stopped clock so that its domain leaves reset at the moment
    // asked for, and returns the moment that it did.
    task automatic start_clock(bit capture, realtime wanted, output realtime released);
        real period;
        int  edges_left;
        period     = capture ? cap_period() : core_period();
        edges_left = capture ? (u_cap_reset_sync.stage1 === 1'b1 ? 1 : 2)
                             : (u_core_reset_sync.stage1 === 1'b1 ? 1 : 2);
        wait_until(wanted - period * (edges_left - 1));
        if (capture) begin
            cap_run = 1'b1;
            @(posedge cap_rst_n);
        end else begin
            core_run = 1'b1;
            @(posedge core_rst_n);
        end
        released = $realtime;
    endtask

    // writes made while a domain is in reset, to the core's registers (1),
    // mostly GAIN_STEP (2) or both alike (3)
    task automatic writes_in_reset_for(int count, int kind);
        logic [6:0]  address;
        logic [15:0] value;
        writes_in_reset[count]++;
        for (int i = 0; i < count; i++) begin
            push_idle(random_range(0, 3));
            if (random_range(0, 3) == 0)
                push_other_frame();
            case (kind)
                1: address = config_address();
                2: address = (random_range(0, 3) == 0) ? config_address() : ADDR_GAIN_STEP;
                default: address = (random_range(0, 1) == 0) ? config_address() : ADDR_GAIN_STEP;
            endcase
            value = config_value(address);
            void'(push_write(address, value));
        end
        drain();
    endtask

    // ------------------------------------------------------------------------
    // Case 1 and 2: a domain's clock stopped in reset, then started
    // ------------------------------------------------------------------------
    // Without a write in flight, a domain takes the registers at most
    // 3 ring_clk cycles plus 3 of its own after its reset ends: the live
    // synchroniser's two stages, the edge that flips the toggle, then the
    // domain's two synchroniser stages and the edge that copies.
    task automatic stopped_domain(bit capture, int trial);
        int      count;
        realtime release_time;
        real     bound;
        real     settle;
        case_number  = capture ? 2 : 1;
        context_name = $sformatf("case %0d trial %0d (%s)", case_number, trial,
                                 capture ? "capture" : "core");
        live_write(capture);
        enter_reset(!capture, capture, random_range(0, 2) == 0);
        if (capture && !cap_run)
            set_capture_mode(random_range(0, 2) != 0);
        count = random_range(1, 6);
        writes_in_reset_for(count, capture ? 2 : 1);

        push_traffic(random_range(0, 3));
        start_clock(capture, $realtime + random_real(5.0, 60.0), release_time);
        bound   = 3.0 * RING_PERIOD + 3.0 * (capture ? cap_period() : core_period());
        wait_until(release_time + bound + SETTLE_MARGIN);
        settle = (capture ? cap_last_copy : core_last_copy) - release_time;
        if (capture) begin
            check_cap($sformatf("%0d writes in reset, %0.3f ns after the release", count, bound));
            if (settle > cap_settle_max)
                cap_settle_max = settle;
        end else begin
            check_core($sformatf("%0d writes in reset, %0.3f ns after the release", count, bound));
            if (settle > core_settle_max)
                core_settle_max = settle;
        end
        drain();
        check_core("other domain");
        check_cap("other domain");
        live_write(capture);
    endtask

    // ------------------------------------------------------------------------
    // Case 3: the resend meets a write
    // ------------------------------------------------------------------------
    // The domain leaves reset between ring edges R+4 and R+5, so live rises
    // at R+6 and the resend would flip at R+7. A write frame is placed with
    // its byte 2 sampled at R+7 (offset 0, the race) or up to 4 cycles
    // earlier or 3 later. Case 5 is the core's race on the slow core clock,
    // where only the resend's wait keeps the write at R+8 off the registers
    // that the core is copying.
    task automatic race(bit capture, bit slow_core, int trial);
        int          count;
        int          offset;
        int          frame;
        realtime     reference;
        realtime     release_time;
        realtime     final_time;
        logic [6:0]  address;
        logic [15:0] value;
        real         period;

        offset = (random_range(0, 1) == 0) ? 0 : random_range(-4, 3);
        case_number  = slow_core ? 5 : 3;
        context_name = $sformatf("case %0d trial %0d (%s, offset %0d)", case_number, trial,
                                 capture ? "capture" : (slow_core ? "slow core" : "core"), offset);

        live_write(capture);
        enter_reset(!capture, capture, 1'b0);
        if (capture)
            set_capture_mode(1'b1);
        if (slow_core)
            set_core_clock(1'b1);
        period = capture ? cap_period() : core_period();
        count = random_range(1, 6);
        writes_in_reset_for(count, capture ? 2 : 1);

        @(posedge ring_clk);
        reference = $realtime;
        #(1.0);
        if (random_range(0, 4) == 0)
            address = capture ? config_address() : ADDR_GAIN_STEP;
        else
            address = capture ? ADDR_GAIN_STEP : config_address();
        value = config_value(address);
        push_idle(4 + offset);
        frame = push_write(address, value);
        push_traffic(random_range(0, 2));

        start_clock(capture, reference + 4.0 * RING_PERIOD + random_real(0.2, 9.8), release_time);
        drain();

        if (offset == 0) begin
            check(byte2_time.exists(frame) &&
                  ((capture ? cap_live_rose : core_live_rose) == byte2_time[frame] - RING_PERIOD),
                  $sformatf("live rose at %0.3f ns, byte 2 sampled at %0.3f ns: not the race",
                            capture ? cap_live_rose : core_live_rose,
                            byte2_time.exists(frame) ? byte2_time[frame] : -1.0));
            if (capture)
                race_cap_hits++;
            else if (slow_core)
                race_slow_hits++;
            else
                race_hits++;
        end

        final_time = release_time + 4.0 * RING_PERIOD + 3.0 * period;
        if (last_commit_time + 3.0 * period > final_time)
            final_time = last_commit_time + 3.0 * period;
        wait_until(final_time + SETTLE_MARGIN);
        if (capture)
            check_cap($sformatf("last write %h to 0x%02h", value, address));
        else
            check_core($sformatf("last write %h to 0x%02h", value, address));
        drain();
        check_core("after the race");
        check_cap("after the race");
        live_write(capture);
        if (slow_core)
            set_core_clock(1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Case 4: CLEAR and SAT clears written while the core is in reset
    // ------------------------------------------------------------------------
    task automatic expect_pulses(logic [6:0] address, logic [15:0] value, string what);
        int clear_start;
        int cycles_start;
        int sat0_start;
        int sat1_start;
        int expected_clear;
        int expected_sat0;
        int expected_sat1;
        clear_start  = clear_pulses;
        cycles_start = clear_cycles;
        sat0_start   = sat_clear0_pulses;
        sat1_start   = sat_clear1_pulses;
        expected_clear = ((address == ADDR_CTRL) && value[1]) ? 1 : 0;
        expected_sat0  = ((address == ADDR_STATUS) && value[5]) ? 1 : 0;
        expected_sat1  = ((address == ADDR_STATUS) && value[6]) ? 1 : 0;
        push_idle(random_range(0, 2));
        void'(push_write(address, value));
        drain();
        repeat (12) @(posedge ring_clk);
        check((clear_pulses - clear_start == expected_clear) &&
              (clear_cycles - cycles_start == expected_clear),
              $sformatf("%s: %0d cfg_clear pulses over %0d cycles, expected %0d of one cycle",
                        what, clear_pulses - clear_start, clear_cycles - cycles_start, expected_clear));
        check((sat_clear0_pulses - sat0_start == expected_sat0) &&
              (sat_clear1_pulses - sat1_start == expected_sat1),
              $sformatf("%s: %0d and %0d cfg_sat_clear0/1 pulses, expected %0d and %0d", what,
                        sat_clear0_pulses - sat0_start, sat_clear1_pulses - sat1_start,
                        expected_sat0, expected_sat1));
    endtask

    task automatic events_in_reset(int trial);
        int          count;
        int          events;
        int          clear_start;
        int          sat0_start;
        int          sat1_start;
        logic [6:0]  address;
        logic [15:0] value;
        string       written;
        realtime     release_time;
        case_number  = 4;
        context_name = $sformatf("case 4 trial %0d", trial);

        live_write(1'b0);
        enter_reset(1'b1, 1'b0, 1'b0);
        clear_start = clear_pulses;
        sat0_start  = sat_clear0_pulses;
        sat1_start  = sat_clear1_pulses;

        // at least one event, and in half the trials the last write is one
        count   = random_range(1, 6);
        events  = 0;
        written = "";
        writes_in_reset[count]++;
        for (int i = 0; i < count; i++) begin
            push_idle(random_range(0, 3));
            case (random_range(0, 2))
                0: begin
                    address = ADDR_CTRL;
                    value   = (16'(next_random()) & 16'h0001) | CTRL_CLEAR;
                end
                1: begin
                    address = ADDR_STATUS;
                    value   = 16'(random_range(1, 3)) << 5;
                end
                default: begin
                    address = config_address();
                    value   = config_value(address);
                end
            endcase
            if (((i == count - 1) && (events == 0)) || ((i == count - 1) && (random_range(0, 1) == 0))) begin
                address = (random_range(0, 1) == 0) ? ADDR_CTRL : ADDR_STATUS;
                value   = (address == ADDR_CTRL) ? CTRL_CLEAR : STATUS_SAT_CLEAR;
            end
            if (((address == ADDR_CTRL) && value[1]) || (address == ADDR_STATUS))
                events++;
            written = {written, $sformatf(" %02h:%h", address, value)};
            void'(push_write(address, value));
        end
        drain();

        push_traffic(random_range(0, 2));
        start_clock(1'b0, $realtime + random_real(5.0, 60.0), release_time);
        wait_until(release_time + 4.0 * RING_PERIOD + 3.0 * core_period() + SETTLE_MARGIN);
        repeat (12) @(posedge ring_clk);
        check((clear_pulses == clear_start) && (sat_clear0_pulses == sat0_start) &&
              (sat_clear1_pulses == sat1_start),
              $sformatf("writes in reset%s gave %0d cfg_clear, %0d cfg_sat_clear0, %0d cfg_sat_clear1 pulses after the release",
                        written, clear_pulses - clear_start, sat_clear0_pulses - sat0_start,
                        sat_clear1_pulses - sat1_start));
        check_core("events in reset");

        expect_pulses(ADDR_CTRL, CTRL_CLEAR | (16'(next_random()) & 16'h0001), "CLEAR after the release");
        expect_pulses(ADDR_STATUS, 16'(random_range(1, 3)) << 5, "SAT clear after the release");
        expect_pulses(ADDR_CTRL, 16'(next_random()) & 16'h0001, "CTRL without CLEAR");
        check_core("after the events");
    endtask

    // ------------------------------------------------------------------------
    // Power-up: both domains' clocks stopped from the start
    // ------------------------------------------------------------------------
    task automatic power_up();
        int      count;
        realtime core_release;
        realtime cap_release;
        case_number  = 0;
        context_name = "power-up";
        set_capture_mode(1'b1);
        #(random_real(25.0, 45.0));
        rst_n = 1'b1;
        wait (ring_rst_n === 1'b1);
        count = random_range(1, 6);
        writes_in_reset_for(count, 3);
        start_clock(1'b0, $realtime + random_real(5.0, 30.0), core_release);
        start_clock(1'b1, $realtime + random_real(5.0, 30.0), cap_release);
        wait_until(cap_release + 3.0 * RING_PERIOD + 3.0 * cap_period() + SETTLE_MARGIN);
        check_core($sformatf("%0d writes before both clocks start", count));
        check_cap($sformatf("%0d writes before both clocks start", count));
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("trials=%d", trials));
        random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
        if (random_state == 0)
            random_state = 1;
        model_reset();

        // A falling edge of rst_n clears the reset synchronisers, as a low
        // level from power-up does in the chip.
        #(0.01);
        rst_n = 1'b0;
        fork
            ring_clock(random_real(0.5, 9.5));
        join_none

        power_up();
        for (int trial = 0; trial < trials; trial++) begin
            stopped_domain(1'b0, trial);
            stopped_domain(1'b1, trial);
            race(1'b0, 1'b0, trial);
            race(1'b1, 1'b0, trial);
            events_in_reset(trial);
            race(1'b0, 1'b1, trial);
        end

        case_number  = 0;
        context_name = "end";
        check(core_copies > 0 && cap_copies > 0, "no copy seen in a domain");
        check(cap_late_copies > 0, "no capture copy came more than a ring cycle after its flip");
        check(core_late_copies > 0, "no core copy came more than a ring cycle after its flip");
        check(race_slow_hits > 0, "no slow core race");
        check((clear_pulses == clear_writes_live) && (sat_clear0_pulses == sat_clear0_writes_live) &&
              (sat_clear1_pulses == sat_clear1_writes_live),
              $sformatf("%0d, %0d and %0d pulses of cfg_clear, cfg_sat_clear0/1 for %0d, %0d and %0d such writes out of reset",
                        clear_pulses, sat_clear0_pulses, sat_clear1_pulses,
                        clear_writes_live, sat_clear0_writes_live, sat_clear1_writes_live));
        $display("case 0 power-up and totals: %0d failed", case_failed[0]);
        $display("case 1 core: %0d trials, %0d failed, settled at most %0.3f ns after the release, bound %0.3f ns",
                 trials, case_failed[1], core_settle_max, 3.0 * RING_PERIOD + 3.0 * CORE_PERIOD);
        $display("case 2 capture: %0d trials, %0d failed, settled at most %0.3f ns after the release, bound %0.3f ns in narrow mode",
                 trials, case_failed[2], cap_settle_max, 3.0 * RING_PERIOD + 3.0 * (NARROW_HIGH + NARROW_LOW));
        $display("case 3 race: %0d trials a domain, %0d failed, live rose in byte 2's cycle %0d times (core) and %0d (capture)",
                 trials, case_failed[3], race_hits, race_cap_hits);
        $display("case 4 events: %0d trials, %0d failed, %0d event writes in reset, %0d CLEAR and %0d SAT clear writes after the release",
                 trials, case_failed[4], event_writes_in_reset, clear_writes_live,
                 sat_clear0_writes_live + sat_clear1_writes_live);
        $display("case 5 slow core race: %0d trials, %0d failed, core period %0.3f ns, live rose in byte 2's cycle %0d times, %0d core copies more than a ring cycle after their flip, at most %0.3f ns",
                 trials, case_failed[5], SLOW_CORE_HIGH + SLOW_CORE_LOW, race_slow_hits,
                 core_late_copies, core_delay_max);
        $display("case all: writes in reset 1 to 6: %0d %0d %0d %0d %0d %0d trials, %0d commits, %0d core and %0d capture copies checked",
                 writes_in_reset[1], writes_in_reset[2], writes_in_reset[3], writes_in_reset[4],
                 writes_in_reset[5], writes_in_reset[6], commits, core_copies, cap_copies);
        $display("seed %0d, %0.1f ns simulated", seed, $realtime);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $error("ring_transfer: %0d checks failed", failed);
        $finish;
    end

    // watchdog
    initial begin
        #(trials * 20000.0 + 20000.0);
        $display("FAIL watchdog at %0.1f ns in %s", $realtime, context_name);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $error("ring_transfer: watchdog");
        $finish;
    end

endmodule
