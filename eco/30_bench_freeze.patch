--- a/tb/lychee_orx_tb.sv
+++ b/tb/lychee_orx_tb.sv
@@ -57,6 +57,12 @@
     // Core cycles a clear of 256 words may take from its first write to its last
     localparam int  CLEAR_CYCLES_MAX = 256 + 4;
 
+    // A frozen solve ends within a few core cycles of its fold, and the band's
+    // next capture is then requested through the capture domain's command
+    // synchroniser. A solve of one sweep sends its first increment about 660
+    // core cycles after its fold.
+    localparam real FROZEN_FREE_NS = 120.0;
+
     // ========================================================================
     // Ports
     // ========================================================================
@@ -121,6 +127,7 @@
     // Run settings
     // ========================================================================
     string  test_name = "workload";
+    string  test_list_text = "workload";
     string  case_name = "";
     string  cases_dir = "tests/cases";
     int     seed = 1;
@@ -288,6 +295,14 @@
     real    status_fresh_time = 0.0;
     bit     clear_restarted = 1'b0;
 
+    // The bench knows that SWEEPS = 0 is in effect: no solve that started
+    // before the write is still to send increments. freeze_by_rule is set
+    // by the interface's entry sequence (both FOLDS counters advanced).
+    bit     freeze_known = 1'b0;
+    bit     freeze_by_rule = 1'b0;
+    int     frozen_requests = 0;
+    real    frozen_free_max_ns = 0.0;
+
     // until then a STATUS read may show the state before the last write or reset
     task automatic wait_fresh();
         while ($realtime < status_fresh_time)
@@ -611,13 +626,32 @@
             if (band !== 1'b0)
                 fail("the first request after reset or clear is for band 1");
         end
-        if (!epoch_pending && sets_done[band] < port_completed[band])
-            fail($sformatf("band %0d requested with %0d captures done and %0d coefficient sets accepted",
-                           band, port_completed[band], sets_done[band]));
+        if (!epoch_pending && sets_done[band] + frozen_folds[band] < port_completed[band])
+            fail($sformatf("band %0d requested with %0d captures done, %0d coefficient sets accepted and %0d frozen solves",
+                           band, port_completed[band], sets_done[band], frozen_folds[band]));
+        frozen_request(band);
         if (rx_source == RX_NUMBERED)
             interval_begin(band);
     endfunction
 
+    // the request that follows a frozen solve: the set was freed at once
+    // unless RUN was 0 meanwhile
+    function automatic void frozen_request(logic band);
+        real since;
+        if (frozen_watch[band] && run_on && run_off_time < frozen_fold_time[band]) begin
+            since = $realtime - frozen_fold_time[band];
+            if (last_coef_time > frozen_fold_time[band])
+                since = $realtime - last_coef_time;
+            frozen_requests++;
+            if (since > frozen_free_max_ns)
+                frozen_free_max_ns = since;
+            if (since > FROZEN_FREE_NS)
+                fail($sformatf("band %0d requested %0.1f ns after its frozen fold or the last increment, bound %0.1f ns",
+                               band, since, FROZEN_FREE_NS));
+        end
+        frozen_watch[band] = 1'b0;
+    endfunction
+
     function automatic void request_end();
         if (verbose)
             $display("%0.3f ns: request of band %0b ends after %0d samples, %s rate", $realtime,
@@ -811,7 +845,7 @@
         k = coef_set_index[band];
         if (coef_check_data) begin
             coef_compared++;
-            if (k >= coef_limit[band])
+            if (set_capture(band, k) >= coef_limit[band])
                 fail($sformatf("band %0d: coefficient set %0d, beyond the %0d captures sent",
                                band, k, coef_limit[band]));
             else if (data !== case_coef[band][k * TERMS + index])
@@ -824,7 +858,7 @@
             coef_set_index[band] = k + 1;
             sets_done[band]++;
             set_event_band.push_back(band);
-            set_event_index.push_back(k);
+            set_event_index.push_back(set_capture(band, k));
         end
     endfunction
 
@@ -856,6 +890,8 @@
         end
         if (rst_low_cycles > 4 && outputs_judged && valid !== 1'b0)
             fail("coef_valid high while the core is in reset");
+        if ((freeze_known || freeze_by_rule) && rst_n && outputs_judged && valid === 1'b1)
+            fail($sformatf("coef_valid high (band %0b index %0d) while SWEEPS = 0 is in effect", band, index));
 
         // ready for this cycle
         if (coef_hold)
@@ -944,6 +980,7 @@
                 finish_bench();
             end
         end
+        load_schedule();
 
         for (int b = 0; b < 2; b++) begin
             int n;
@@ -955,8 +992,9 @@
                 if (i < MAX_CAPTURES * SAMPLES)
                     case_rx[b][i] = values[i][95:0];
 
-            if (read_hex_lines($sformatf("coef_b%0d.hex", b), 8, values) != n * TERMS)
-                fail($sformatf("coef_b%0d.hex: %0d lines for %0d captures", b, values.size(), n));
+            if (read_hex_lines($sformatf("coef_b%0d.hex", b), 8, values) != case_solved[b] * TERMS)
+                fail($sformatf("coef_b%0d.hex: %0d lines for %0d solved captures", b, values.size(),
+                               case_solved[b]));
             foreach (values[i])
                 if (i < MAX_CAPTURES * TERMS)
                     case_coef[b][i] = values[i][31:0];
@@ -971,8 +1009,9 @@
                         case_sat_expected[b] = 1'b1;
                 end
 
-            if (read_hex_lines($sformatf("update_b%0d.hex", b), 32, values) != n * TERMS)
-                fail($sformatf("update_b%0d.hex: %0d lines for %0d captures", b, values.size(), n));
+            if (read_hex_lines($sformatf("update_b%0d.hex", b), 32, values) != case_solved[b] * TERMS)
+                fail($sformatf("update_b%0d.hex: %0d lines for %0d solved captures", b, values.size(),
+                               case_solved[b]));
             foreach (values[i])
                 if (i < MAX_CAPTURES * TERMS)
                     case_update[b][i] = values[i];
@@ -1013,6 +1052,52 @@
                        case_has_preload ? ", preloaded sums" : ""));
     endtask
 
+    // SWEEPS at the solve of each capture: the case's schedule, else the
+    // value that its register writes leave
+    task automatic load_schedule();
+        int handle;
+        int address;
+        int value;
+        int band;
+        int capture;
+        int given;
+        logic [15:0] sweeps;
+
+        sweeps = reg_reset(REG_SWEEPS);
+        handle = open_case_file("config.txt");
+        if (handle != 0) begin
+            while ($fscanf(handle, "%h %h", address, value) == 2)
+                if (address == REG_SWEEPS)
+                    sweeps = 16'(value);
+            $fclose(handle);
+        end
+        for (int b = 0; b < 2; b++)
+            for (int k = 0; k < MAX_CAPTURES; k++)
+                case_frozen[b][k] = (sweeps[3:0] == 4'd0);
+
+        case_has_schedule = 1'b0;
+        handle = $fopen({cases_dir, "/", case_name, "/schedule.txt"}, "r");
+        if (handle != 0) begin
+            case_has_schedule = 1'b1;
+            given = 0;
+            while ($fscanf(handle, "%d %d %h", band, capture, value) == 3) begin
+                if (band < 0 || band > 1 || capture < 0 || capture >= case_captures[band & 1]) begin
+                    fail($sformatf("schedule.txt: no capture %0d of band %0d", capture, band));
+                    continue;
+                end
+                case_frozen[band][capture] = (value[3:0] == 4'd0);
+                given++;
+            end
+            $fclose(handle);
+            if (given != case_captures[0] + case_captures[1])
+                fail($sformatf("schedule.txt: %0d of %0d captures given", given,
+                               case_captures[0] + case_captures[1]));
+        end
+
+        for (int b = 0; b < 2; b++)
+            case_solved[b] = sets_before(b, case_captures[b]);
+    endtask
+
     // the case's register writes, in order
     task automatic do_apply_case_config();
         int handle;
@@ -1035,6 +1120,8 @@
     task automatic assert_reset();
         rst_n = 1'b0;
         orx_tb_pkg::accesses_judged = 1'b0;
+        freeze_known = 1'b0;
+        freeze_by_rule = 1'b0;
         resets++;
         ring_live = 1'b0;
         ring_queue.delete();
@@ -1085,11 +1172,14 @@
         epoch_pending = 1'b0;
         clear_restarted = 1'b0;
         sets_done = '{0, 0};
+        frozen_folds = '{0, 0};
         port_completed = '{0, 0};
         coef_pos = 0;
         coef_set_index = '{0, 0};
         set_event_band.delete();
         set_event_index.delete();
+        frozen_event_band.delete();
+        frozen_event_index.delete();
         fold_restart();
     endtask
 
@@ -1111,9 +1201,22 @@
     task automatic check_set_event();
         int band;
         int k;
-        logic [15:0] value;
         band = set_event_band.pop_front();
         k = set_event_index.pop_front();
+        check_capture_status(band, k);
+    endtask
+
+    // a frozen solve leaves DELAY, WIN and SAT as its capture's alignment and fold set them
+    task automatic check_frozen_event();
+        int band;
+        int k;
+        band = frozen_event_band.pop_front();
+        k = frozen_event_index.pop_front();
+        check_capture_status(band, k);
+    endtask
+
+    task automatic check_capture_status(int band, int k);
+        logic [15:0] value;
         if (!coef_check_data || k >= case_captures[band])
             return;
         status_checks++;
@@ -1158,13 +1261,15 @@
         start = $realtime;
         limit_ns = 100000.0 * (limit0 + limit1) + 20000.0;
         stopped = 1'b0;
-        while (sets_done[0] < limit0 || sets_done[1] < limit1) begin
+        while (sets_done[0] + frozen_folds[0] < limit0 || sets_done[1] + frozen_folds[1] < limit1) begin
             if (!stopped && port_completed[0] >= limit0 && port_completed[1] >= limit1) begin
                 ring_write(REG_CTRL, 16'h0000);
                 stopped = 1'b1;
             end
             while (set_event_band.size() != 0)
                 check_set_event();
+            while (frozen_event_band.size() != 0)
+                check_frozen_event();
             if ($realtime - start > limit_ns) begin
                 fail($sformatf("case %s: %0d and %0d of %0d and %0d coefficient sets after %0.0f ns",
                                case_name, sets_done[0], sets_done[1], limit0, limit1, limit_ns));
@@ -1177,6 +1282,8 @@
         end
         while (set_event_band.size() != 0)
             check_set_event();
+        while (frozen_event_band.size() != 0)
+            check_frozen_event();
         if (!stopped)
             ring_write(REG_CTRL, 16'h0000);
         do_wait_status(ST_IDLE | ST_CAP_IDLE, ST_IDLE | ST_CAP_IDLE, 20000.0, "IDLE after the case");
@@ -1186,9 +1293,9 @@
             limit = b ? limit1 : limit0;
             if (folds_checked[b] != limit)
                 fail($sformatf("band %0d: %0d folds seen and checked, %0d expected", b, folds_checked[b], limit));
-            if (updates_checked[b] != limit)
+            if (updates_checked[b] != sets_before(b, limit))
                 fail($sformatf("band %0d: %0d correlation updates seen and checked, %0d expected",
-                               b, updates_checked[b], limit));
+                               b, updates_checked[b], sets_before(b, limit)));
         end
     endtask
 
@@ -1366,6 +1473,10 @@
         int n0;
         int n1;
         real start;
+        if (case_has_schedule) begin
+            fail($sformatf("case %s changes SWEEPS between captures: test=freeze runs it", case_name));
+            return;
+        end
         n0 = case_captures[0];
         n1 = case_captures[1];
         if (case_has_preload)
@@ -2053,9 +2164,236 @@
         $display("resets %0d", resets);
     endtask
 
+    // ------------------------------------------------------------------------
+    // Coefficient freeze (SWEEPS = 0)
+    // ------------------------------------------------------------------------
+    // The case freeze is solved with SWEEPS = 0, 4, 0, 0 in band 0 and 0, 0, 4
+    // in band 1, and this test writes SWEEPS between the solves to match.
+    // Gram runs, and so solves, alternate bands from band 0 on.
+    task automatic test_freeze();
+        logic [15:0] value;
+        int          base [2];
+        int          rule_base [2];
+        int          words_before;
+        int          requests_held;
+        int          words_held;
+        real         start;
+
+        if (!case_has_schedule || case_captures[0] != 4 || case_captures[1] != 3
+            || {case_frozen[0][0], case_frozen[0][1], case_frozen[0][2], case_frozen[0][3]} != 4'b1011
+            || {case_frozen[1][0], case_frozen[1][1], case_frozen[1][2]} != 3'b110) begin
+            fail($sformatf("case %s: not the SWEEPS schedule that test=freeze writes", case_name));
+            return;
+        end
+
+        // 1. a rate change in a frozen run ends its Gram run and leaves SWEEPS at 0
+        expect_register(REG_SWEEPS, 16'h0000, "SWEEPS from the case");
+        wait_fresh();
+        freeze_known = 1'b1;
+        sums_map_armed = (sums_band[0] < 0);
+        rx_source = RX_CASE;
+        rx_limit = '{1, 1};
+        coef_limit = '{1, 1};
+        coef_check_data = 1'b1;
+        fold_restart();
+        fold_tracking = 1'b1;
+        ring_write(REG_CTRL, CTRL_RUN);
+        start = $realtime;
+        while (!(fold_entries[0] >= 8 && fold_tracking)) begin
+            @(negedge core_clk);
+            give_up(start, 60000.0, "frozen fold of band 0 to end by a rate change");
+        end
+        ring_write(REG_CTRL, 16'h0000);
+        switch_rate(1'b1);
+        expect_register(REG_SWEEPS, 16'h0000, "SWEEPS after a rate change");
+        frozen_idle_check("after a rate change");
+
+        // 2. the case from its first capture, narrow rate, first solve frozen
+        sums_preload_armed = 1'b1;
+        sums_map_armed = 1'b1;
+        rx_limit = '{4, 3};
+        coef_limit = '{4, 3};
+        fold_restart();
+        fold_tracking = 1'b1;
+        for (int b = 0; b < 2; b++) begin
+            ring_read(7'(REG_FOLDS0 + b), value);
+            base[b] = value;
+        end
+        ring_write(REG_CTRL, CTRL_RUN);
+        freeze_wait_fold(1, 0);
+
+        // exit by SWEEPS alone once band 1's frozen solve has ended
+        #(1000.0);
+        freeze_known = 1'b0;
+        ring_write(REG_SWEEPS, 16'h0004);
+
+        // entry while band 0's second capture is solved: that solve sends its
+        // 16 increments, and the entry sequence's FOLDS reads start 24 ring
+        // cycles after the write
+        start = $realtime;
+        while (!(fold_index[0] >= 2 && solve_reads[0] > 0)) begin
+            @(negedge core_clk);
+            give_up(start, 100000.0, "solve of band 0's second capture");
+        end
+        words_before = coef_words;
+        ring_write(REG_SWEEPS, 16'h0000);
+        if (coef_words != words_before || sets_done[0] != 0)
+            fail("SWEEPS = 0 was written after the solve had sent increments");
+        repeat (24)
+            @(posedge ring_clk);
+        for (int b = 0; b < 2; b++) begin
+            ring_read(7'(REG_FOLDS0 + b), value);
+            rule_base[b] = value;
+        end
+        start = $realtime;
+        while (sets_done[0] < 1) begin
+            @(negedge ring_clk);
+            give_up(start, 20000.0, "increments of the solve in progress at the write");
+        end
+        freeze_known = 1'b1;
+
+        // the freeze is in effect once both FOLDS counters have advanced
+        start = $realtime;
+        forever begin
+            logic [15:0] folds [2];
+            while (frozen_event_band.size() != 0)
+                check_frozen_event();
+            for (int b = 0; b < 2; b++)
+                ring_read(7'(REG_FOLDS0 + b), folds[b]);
+            if (folds[0] != 16'(rule_base[0]) && folds[1] != 16'(rule_base[1]))
+                break;
+            give_up(start, 150000.0, "advance of both FOLDS counters after SWEEPS = 0");
+            #(1000.0);
+        end
+        freeze_by_rule = 1'b1;
+        if (sets_done[0] != 1 || coef_pos != 0)
+            fail($sformatf("%0d sets and %0d words of band 0 when the entry sequence puts the freeze in effect",
+                           sets_done[0], coef_pos));
+        note($sformatf("freeze in effect by FOLDS: %0d and %0d read 24 ring cycles after the write",
+                       rule_base[0], rule_base[1]));
+
+        // 3. back to SWEEPS = 4 before band 1's third solve; its transfer waits
+        // for coef_ready, and SWEEPS = 0 is written meanwhile
+        freeze_known = 1'b0;
+        freeze_by_rule = 1'b0;
+        coef_hold = 1'b1;
+        ring_write(REG_SWEEPS, 16'h0004);
+        start = $realtime;
+        while (coef_valid !== 1'b1) begin
+            @(negedge core_clk);
+            give_up(start, 100000.0, "word of band 1's third set on the port");
+        end
+        ring_write(REG_SWEEPS, 16'h0000);
+        requests_held = requests_total;
+        words_held = coef_words;
+
+        // band 0's fourth Gram run ends, but no set is freed and no capture requested
+        freeze_wait_fold(0, 3);
+        #(3000.0);
+        expect_register(REG_FOLDS0, 16'(base[0] + 4), "FOLDS0 while a transfer waits");
+        if (requests_total != requests_held)
+            fail($sformatf("%0d captures requested while a transfer waited for coef_ready",
+                           requests_total - requests_held));
+        if (coef_words != words_held || coef_valid !== 1'b1)
+            fail("the waiting coefficient word left the port with coef_ready low");
+
+        // the increments are taken, band 0's fourth solve is frozen, captures resume
+        coef_hold = 1'b0;
+        start = $realtime;
+        while (sets_done[1] < 1) begin
+            @(negedge core_clk);
+            give_up(start, 2000.0, "complete third set of band 1 after coef_ready rose");
+        end
+        freeze_known = 1'b1;
+        while (requests_total == requests_held) begin
+            @(negedge core_clk);
+            give_up(start, 2000.0, "capture request once the increments were taken");
+        end
+        #(3000.0);
+        while (set_event_band.size() != 0)
+            check_set_event();
+        while (frozen_event_band.size() != 0)
+            check_frozen_event();
+        expect_register(REG_FOLDS0, 16'(base[0] + 4), "FOLDS0 after the case");
+        expect_register(7'(REG_FOLDS0 + 1), 16'(base[1] + 3), "FOLDS1 after the case");
+        if (folds_checked[0] != 4 || folds_checked[1] != 3 || updates_checked[0] != 1
+            || updates_checked[1] != 1 || frozen_folds[0] != 3 || frozen_folds[1] != 2)
+            fail($sformatf("folds %0d and %0d, updates %0d and %0d, frozen solves %0d and %0d checked",
+                           folds_checked[0], folds_checked[1], updates_checked[0], updates_checked[1],
+                           frozen_folds[0], frozen_folds[1]));
+
+        // 4. exit by CLEAR: CLEAR while frozen, with band 1's next capture
+        // requested, then SWEEPS; the next solve matches the model from cleared sums
+        ring_write(REG_FORGET_K, 16'h0004);
+        ring_write(REG_CTRL, CTRL_CLEAR);
+        finish_clear("CTRL.CLEAR while frozen");
+        frozen_idle_check("after CTRL.CLEAR");
+        case_name = "workload";
+        load_case();
+        freeze_known = 1'b0;
+        ring_write(REG_SWEEPS, 16'h0004);
+        run_case(1, 0, 1'b0);
+
+        // 5. a reset in a frozen Gram run ends the freeze
+        ring_write(REG_SWEEPS, 16'h0000);
+        wait_fresh();
+        freeze_known = 1'b1;
+        rx_limit = '{2, 1};
+        fold_restart();
+        fold_tracking = 1'b1;
+        ring_write(REG_CTRL, CTRL_RUN);
+        start = $realtime;
+        while (!(fold_entries[0] + fold_entries[1] >= 8 && fold_tracking)) begin
+            @(negedge core_clk);
+            give_up(start, 60000.0, "frozen fold to cut by reset");
+        end
+        reset_pulse();
+        expect_register(REG_SWEEPS, 16'h0004, "SWEEPS in the first cycle after a reset during a freeze");
+        finish_clear("reset during a freeze");
+        apply_case_config();
+        run_case(1, 0, 1'b0);
+        check_final_status(1, 0, 1'b1);
+        $display("frozen solves %0d, requests after a frozen solve %0d, longest %0.1f ns after the fold",
+                 frozen_total, frozen_requests, frozen_free_max_ns);
+    endtask
+
+    // With no work, a frozen solver stays idle: STATUS shows IDLE on every
+    // read. The reads are one ring cycle apart in turn, so that the core takes
+    // their snapshots on both phases of a two-cycle pattern (a ring cycle is
+    // an odd number of core cycles).
+    task automatic frozen_idle_check(string what);
+        logic [15:0] status;
+        logic [15:0] expected;
+        expected = ST_IDLE | ST_CAP_IDLE | (shadow[REG_CAP_RATE][0] ? ST_EN_N : ST_EN_W);
+        wait_fresh();
+        for (int i = 0; i < 8; i++) begin
+            ring_read(REG_STATUS, status);
+            if ((status & 16'h001F) !== expected)
+                fail($sformatf("STATUS %04h while frozen with no work %s, expected %04h in bits 4:0",
+                               status, what, expected));
+            repeat (i % 2)
+                @(negedge ring_clk);
+        end
+    endtask
+
+    // the fold of a band's capture k has ended, status checks of the folds done meanwhile
+    task automatic freeze_wait_fold(int band, int k);
+        real start;
+        start = $realtime;
+        while (fold_index[band] <= k) begin
+            while (set_event_band.size() != 0)
+                check_set_event();
+            while (frozen_event_band.size() != 0)
+                check_frozen_event();
+            @(negedge ring_clk);
+            give_up(start, 200000.0, $sformatf("fold of band %0d's capture %0d", band, k));
+        end
+    endtask
+
     // ========================================================================
     // Main
     // ========================================================================
+    string test_list [$];
     string case_list [$];
 
     function automatic void split_list(string text, ref string items [$]);
@@ -2069,6 +2407,19 @@
             end
     endfunction
 
+    function automatic real test_watchdog_ns(string name);
+        case (name)
+            "workload":     return 500000.0;
+            "cases":        return 800000.0;
+            "backpressure": return 900000.0;
+            "clear":        return 600000.0;
+            "rate_switch":  return 600000.0;
+            "resets":       return 600000.0;
+            "freeze":       return 900000.0;
+            default:        return 250000.0;
+        endcase
+    endfunction
+
     task automatic finish_bench();
         if (finished)
             return;
@@ -2079,7 +2430,7 @@
         $display("aligner write-backs %0d, sums writes to spare words %0d", aligner_words, spare_writes);
         $display("checked: %0d stored captures of numbered samples, %0d capture words written, %0d sums writes, %0d clears, %0d resets, %0d ring bytes, %0d receiver-port output changes",
                  completed_captures, writer_words, sums_writes_total, clears, resets, ring_bytes_checked, rx_output_changes);
-        $display("test %s, seed %0d: %0d errors", test_name, seed, errors);
+        $display("test %s, seed %0d: %0d errors", test_list_text, seed, errors);
         if (errors == 0)
             $display("BENCH PASS");
         else
@@ -2087,10 +2438,14 @@
         $finish;
     endtask
 
+    // A run takes one test or a list of them (+test=ring,resets). Each test
+    // of a list starts from reset, but the bench's receiver and coefficient
+    // port settings carry over, so a list joins tests that set their own.
     initial begin : main
         real period;
-        if (!$value$plusargs("test=%s", test_name))
-            test_name = "workload";
+        string case_arg;
+        if (!$value$plusargs("test=%s", test_list_text))
+            test_list_text = "workload";
         verbose = $test$plusargs("verbose");
         if (!$value$plusargs("cases_dir=%s", cases_dir))
             cases_dir = "tests/cases";
@@ -2105,53 +2460,58 @@
         clock_rng = 32'h1B87_3593 ^ (seed * 32'h85EB_CA6B);
         if (clock_rng == 0)
             clock_rng = 1;
-        if (!$value$plusargs("case=%s", case_name))
-            case_name = (test_name == "lag_pos" || test_name == "lag_neg" || test_name == "saturation")
-                        ? test_name : "workload";
+        if (!$value$plusargs("case=%s", case_arg))
+            case_arg = "";
         shadow_reset();
-        $display("test %s, seed %0d, case %s, core period %0.3f ns", test_name, seed, case_name, core_period_arg);
-        case (test_name)
-            "workload":     watchdog_ns = 500000.0;
-            "cases":        watchdog_ns = 800000.0;
-            "backpressure": watchdog_ns = 900000.0;
-            "clear":        watchdog_ns = 600000.0;
-            "rate_switch":  watchdog_ns = 600000.0;
-            "resets":       watchdog_ns = 600000.0;
-            default:        watchdog_ns = 250000.0;
-        endcase
-        if (test_name == "lag_pos" || test_name == "lag_neg") begin
-            rx_gap_pct = 10;
-            rx_other_pct = 5;
-        end
-
-        // the cases test runs several cases, each from reset
-        case_list.delete();
-        if (test_name == "cases") begin
-            string list;
-            if (!$value$plusargs("cases=%s", list))
-                list = "muted,sweeps_1,sweeps_8,forget_zero";
-            split_list(list, case_list);
-        end else begin
-            case_list.push_back(case_name);
-        end
+        split_list(test_list_text, test_list);
+        if (test_list.size() == 0)
+            fail("no test given");
+        watchdog_ns = 0.0;
+        foreach (test_list[t])
+            watchdog_ns += test_watchdog_ns(test_list[t]);
+
+        foreach (test_list[t]) begin
+            test_name = test_list[t];
+            case_name = case_arg;
+            if (case_name == "")
+                case_name = (test_name == "lag_pos" || test_name == "lag_neg" || test_name == "saturation"
+                             || test_name == "freeze") ? test_name : "workload";
+            $display("test %s, seed %0d, case %s, core period %0.3f ns", test_name, seed, case_name, core_period_arg);
+            if (test_name == "lag_pos" || test_name == "lag_neg") begin
+                rx_gap_pct = 10;
+                rx_other_pct = 5;
+            end
+
+            // the cases test runs several cases, each from reset
+            case_list.delete();
+            if (test_name == "cases") begin
+                string list;
+                if (!$value$plusargs("cases=%s", list))
+                    list = "muted,sweeps_1,sweeps_8,forget_zero";
+                split_list(list, case_list);
+            end else begin
+                case_list.push_back(case_name);
+            end
 
-        for (int c = 0; c < case_list.size(); c++) begin
-            case_name = case_list[c];
-            start_up(test_name != "rate_switch" && test_name != "cap_reset" && test_name != "ring");
-            case (test_name)
-                "workload":     test_workload();
-                "lag_pos":      test_workload();
-                "lag_neg":      test_workload();
-                "cases":        test_workload();
-                "saturation":   test_saturation();
-                "backpressure": test_backpressure();
-                "clear":        test_clear();
-                "rate_switch":  test_rate_switch();
-                "cap_reset":    test_cap_reset();
-                "ring":         test_ring();
-                "resets":       test_resets();
-                default:        fail($sformatf("unknown test %s", test_name));
-            endcase
+            for (int c = 0; c < case_list.size(); c++) begin
+                case_name = case_list[c];
+                start_up(test_name != "rate_switch" && test_name != "cap_reset" && test_name != "ring");
+                case (test_name)
+                    "workload":     test_workload();
+                    "lag_pos":      test_workload();
+                    "lag_neg":      test_workload();
+                    "cases":        test_workload();
+                    "saturation":   test_saturation();
+                    "backpressure": test_backpressure();
+                    "clear":        test_clear();
+                    "rate_switch":  test_rate_switch();
+                    "cap_reset":    test_cap_reset();
+                    "ring":         test_ring();
+                    "resets":       test_resets();
+                    "freeze":       test_freeze();
+                    default:        fail($sformatf("unknown test %s", test_name));
+                endcase
+            end
         end
         finish_bench();
     end
--- a/tb/orx_tb_pkg.sv
+++ b/tb/orx_tb_pkg.sv
@@ -100,6 +100,35 @@
     bit          case_has_preload = 0;
     bit          case_sat_expected [2];
 
+    // captures solved with SWEEPS = 0; the coefficient and update files hold
+    // the other captures' sets only
+    bit          case_frozen   [2][MAX_CAPTURES];
+    int          case_solved   [2];
+    bit          case_has_schedule = 0;
+
+    // sets of a band from the captures before capture k
+    function automatic int sets_before(int band, int k);
+        int count;
+        count = 0;
+        for (int i = 0; i < k && i < MAX_CAPTURES; i++)
+            if (!case_frozen[band][i])
+                count++;
+        return count;
+    endfunction
+
+    // the capture whose solve gives set j of a band
+    function automatic int set_capture(int band, int j);
+        int count;
+        count = 0;
+        for (int i = 0; i < MAX_CAPTURES; i++)
+            if (!case_frozen[band][i]) begin
+                if (count == j)
+                    return i;
+                count++;
+            end
+        return MAX_CAPTURES;
+    endfunction
+
     // ========================================================================
     // Capture macros
     // ========================================================================
@@ -522,6 +551,18 @@
     longint       rmw_cycles_max = 0;
     int           spare_writes = 0;
 
+    // Frozen solves. After the fold of a capture whose solve is frozen, the
+    // band's sums macro must not be read before the band's next capture is
+    // requested, and that request frees the watch.
+    bit           frozen_watch [2] = '{0, 0};
+    real          frozen_fold_time [2] = '{0.0, 0.0};
+    int           frozen_folds [2] = '{0, 0};
+    int           frozen_total = 0;
+    int           frozen_event_band [$];
+    int           frozen_event_index [$];
+    int           solve_reads [2] = '{0, 0};
+    int           frozen_reads [2] = '{0, 0};
+
     function automatic int sums_register(string name);
         int id;
         id = sums_count;
@@ -560,6 +601,8 @@
                 fold_seen[b][e] = 0;
             for (int t = 0; t < TERMS; t++)
                 update_seen[b][t] = 0;
+            frozen_watch[b] = 0;
+            solve_reads[b] = 0;
         end
         fold_end_time.delete();
         fold_end_band.delete();
@@ -644,6 +687,7 @@
                 last_read_id = access.id;
                 last_read_addr = access.addr;
                 last_read_time = access.time_ns;
+                sums_read_checks(access.id, access.addr);
             end else begin
                 sums_checks(access.id, access.addr, access.data, access.time_ns);
             end
@@ -652,6 +696,21 @@
         cap_process_group();
     endfunction
 
+    // reads after a fold: the solver's, none after a frozen fold
+    function automatic void sums_read_checks(int id, int addr);
+        int band;
+        band = sums_band[id];
+        if (!fold_tracking || band < 0)
+            return;
+        solve_reads[band]++;
+        if (!frozen_watch[band])
+            return;
+        frozen_reads[band]++;
+        if (frozen_reads[band] == 1)
+            fail($sformatf("band %0d: sums entry %0d read after a frozen fold, before the band's next capture",
+                           band, addr));
+    endfunction
+
     function automatic void sums_checks(int id, int addr, logic [127:0] data, real now);
         int band;
 
@@ -764,6 +823,19 @@
         update_entries[band] = 0;
         for (int t = 0; t < TERMS; t++)
             update_seen[band][t] = 0;
+        solve_reads[band] = 0;
+
+        // a frozen solve writes no correlation update
+        if (k < MAX_CAPTURES && case_frozen[band][k]) begin
+            fold_phase[band] = 2;
+            frozen_watch[band] = 1;
+            frozen_reads[band] = 0;
+            frozen_fold_time[band] = now;
+            frozen_folds[band]++;
+            frozen_total++;
+            frozen_event_band.push_back(band);
+            frozen_event_index.push_back(k);
+        end
     endfunction
 
     function automatic void update_write(int id, int band, int addr);
@@ -779,15 +851,17 @@
         k = fold_index[band] - 1;
         if (k >= 0 && k < case_captures[band]) begin
             int wrong;
+            int j;
             wrong = 0;
+            j = sets_before(band, k);
             for (int i = 0; i < TERMS; i++)
-                if (sums_mem[id][MATRIX_ENTRIES + i] !== case_update[band][k * TERMS + i]) begin
+                if (sums_mem[id][MATRIX_ENTRIES + i] !== case_update[band][j * TERMS + i]) begin
                     wrong++;
                     if (wrong <= 3)
                         fail($sformatf("band %0d capture %0d: updated entry %0d is %s, model %s",
                                        band, k, MATRIX_ENTRIES + i,
                                        hex128(sums_mem[id][MATRIX_ENTRIES + i]),
-                                       hex128(case_update[band][k * TERMS + i])));
+                                       hex128(case_update[band][j * TERMS + i])));
                 end
             updates_checked[band]++;
             updates_total++;
--- a/design.json
+++ b/design.json
@@ -40,8 +40,8 @@
                         "+test=rate_switch",
                         "+test=rate_switch +seed=2",
                         "+test=cap_reset",
-                        "+test=ring",
-                        "+test=resets"]},
+                        "+test=ring,resets",
+                        "+test=freeze"]},
  "spec": "doc/specification.rst", "model": "model/orx_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"], "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/wide.sdc"]},
