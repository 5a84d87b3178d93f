// ============================================================================
// orx_tb_pkg.sv : bench state shared with the macro models
// ============================================================================

`ifndef ORX_TB_PKG_SV
`define ORX_TB_PKG_SV

`timescale 1ns/1ps

package orx_tb_pkg;

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------
    localparam int CAP_MACROS    = 6;
    localparam int SUMS_MACROS   = 2;
    localparam int WORDS         = 256;
    localparam int SAMPLES       = 512;
    localparam int ENTRIES       = 152;
    localparam int MATRIX_ENTRIES = 136;
    localparam int TERMS         = 16;
    localparam int MAX_CAPTURES  = 16;
    localparam int MAX_NUMBERED  = 1 << 20;

    // Tags in the top byte of a numbered sample, one per stream
    localparam logic [7:0] TAG_REF0 = 8'h1C;
    localparam logic [7:0] TAG_REF1 = 8'h2B;
    localparam logic [7:0] TAG_OBS  = 8'h3A;

    // ------------------------------------------------------------------------
    // Errors and random numbers
    // ------------------------------------------------------------------------
    int errors = 0;
    int notes  = 0;

    function automatic void fail(string text);
        errors++;
        if (errors <= 50)
            $display("ERROR at %0.3f ns: %s", $realtime, text);
        if (errors == 50)
            $display("ERROR: further errors are counted, not printed");
    endfunction

    function automatic void note(string text);
        notes++;
        if (notes <= 200)
            $display("NOTE at %0.3f ns: %s", $realtime, text);
    endfunction

    // xorshift32, seeded from +seed, so that runs repeat in any simulator
    int unsigned rng_state = 32'h2545_F491;
    int unsigned model_rng_state = 32'h9E37_79B9;

    function automatic int unsigned xorshift(inout int unsigned state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    function automatic int unsigned rand32();
        return xorshift(rng_state);
    endfunction

    // uniform in lo .. hi, both included
    function automatic int rand_range(int lo, int hi);
        int unsigned span;
        span = hi - lo + 1;
        return lo + int'(rand32() % span);
    endfunction

    // true with probability percent / 100
    function automatic bit chance(int percent);
        return (rand32() % 100) < percent;
    endfunction

    function automatic int unsigned model_rand32();
        return xorshift(model_rng_state);
    endfunction

    real core_period_ns = 1.111;

    // nearest whole number of core cycles; a cast to an integer rounds by
    // itself, so the half is added to a floor and not to the cast
    function automatic longint to_cycles(real span_ns);
        return longint'($floor(span_ns / core_period_ns + 0.5));
    endfunction

    // ------------------------------------------------------------------------
    // Case data, loaded by the bench
    // ------------------------------------------------------------------------
    int          case_captures [2];
    logic [31:0] case_coef     [2][MAX_CAPTURES * TERMS];
    logic [5:0]  case_delay    [2][MAX_CAPTURES];
    logic [8:0]  case_win_lo   [2][MAX_CAPTURES];
    logic [8:0]  case_win_hi   [2][MAX_CAPTURES];
    logic [127:0] case_fold    [2][MAX_CAPTURES * ENTRIES];
    logic [127:0] case_update  [2][MAX_CAPTURES * TERMS];
    logic [127:0] case_preload [2][WORDS];
    bit          case_has_preload = 0;
    bit          case_sat_expected [2];

    // captures solved with SWEEPS = 0; the coefficient and update files hold
    // the other captures' sets only
    bit          case_frozen   [2][MAX_CAPTURES];
    int          case_solved   [2];
    bit          case_has_schedule = 0;

    // sets of a band from the captures before capture k
    function automatic int sets_before(int band, int k);
        int count;
        count = 0;
        for (int i = 0; i < k && i < MAX_CAPTURES; i++)
            if (!case_frozen[band][i])
                count++;
        return count;
    endfunction

    // the capture whose solve gives set j of a band
    function automatic int set_capture(int band, int j);
        int count;
        count = 0;
        for (int i = 0; i < MAX_CAPTURES; i++)
            if (!case_frozen[band][i]) begin
                if (count == j)
                    return i;
                count++;
            end
        return MAX_CAPTURES;
    endfunction

    // ========================================================================
    // Capture macros
    // ========================================================================
    int          cap_count = 0;
    string       cap_name [CAP_MACROS];
    logic [63:0] cap_mem  [CAP_MACROS][WORDS];
    int          cap_writes_total = 0;

    function automatic int cap_register(string name);
        int id;
        id = cap_count;
        if (id >= CAP_MACROS) begin
            fail($sformatf("more than %0d capture macros: %s", CAP_MACROS, name));
            return 0;
        end
        cap_count++;
        cap_name[id] = name;
        for (int a = 0; a < WORDS; a++)
            cap_mem[id][a] = {model_rand32(), model_rand32()};
        return id;
    endfunction

    // ------------------------------------------------------------------------
    // Writer detection: the capture writer writes the three macros of a set
    // at one address in one core cycle; the aligner writes one macro alone.
    // ------------------------------------------------------------------------
    int          inst_set    [CAP_MACROS] = '{default: -1};
    int          inst_stream [CAP_MACROS] = '{default: -1};
    int          set_count = 0;
    int          set_member  [CAP_MACROS][3];
    int          set_band    [CAP_MACROS] = '{default: -1};
    int          set_next    [CAP_MACROS] = '{default: 0};
    int          set_stored  [CAP_MACROS][SAMPLES];
    int          writer_words = 0;
    int          aligner_words = 0;

    // the core clock edge that wrote the last word of a capture
    real         capture_end_time = -1.0;

    real         group_time = -1.0;
    int          group_n = 0;
    int          group_inst [16];
    int          group_addr [16];
    logic [63:0] group_data [16];

    // numbered mode: the receivers put sample numbers and stream tags in the data
    bit          numbered_mode = 0;

    // ------------------------------------------------------------------------
    // Macro accesses wait in a queue until the bench's process_events, so
    // that the checks run in one place, between core clock edges.
    // ------------------------------------------------------------------------
    localparam int EVENT_CAP_WRITE  = 0;
    localparam int EVENT_SUMS_READ  = 1;
    localparam int EVENT_SUMS_WRITE = 2;

    typedef struct {
        int           kind;
        int           id;
        int           addr;
        logic [127:0] data;
        real          time_ns;
    } access_t;

    access_t     accesses [$];

    // Accesses are judged only while the bench holds reset released: a
    // netlist that starts from all ones writes at the first edges of reset.
    bit           accesses_judged = 0;

    function automatic void cap_write(int id, int addr, logic [63:0] data);
        access_t access;
        cap_mem[id][addr] = data;
        if (!accesses_judged)
            return;
        cap_writes_total++;
        access.kind = EVENT_CAP_WRITE;
        access.id = id;
        access.addr = addr;
        access.data = {64'd0, data};
        access.time_ns = $realtime;
        accesses.push_back(access);
    endfunction

    function automatic int stream_of(logic [63:0] word);
        logic [7:0] tag;
        tag = word[31:24];
        if (tag == TAG_REF0) return 0;
        if (tag == TAG_REF1) return 1;
        if (tag == TAG_OBS)  return 2;
        return -1;
    endfunction

    function automatic void cap_process_group();
        bit used [16];
        if (group_n == 0)
            return;
        for (int i = 0; i < group_n; i++)
            used[i] = 0;

        // writes by a known set
        for (int s = 0; s < set_count; s++) begin
            int hits;
            int addr;
            int index [3];
            hits = 0;
            addr = -1;
            for (int m = 0; m < 3; m++) begin
                index[m] = -1;
                for (int i = 0; i < group_n; i++)
                    if (!used[i] && group_inst[i] == set_member[s][m])
                        index[m] = i;
            end
            if (index[0] >= 0 && index[1] >= 0 && index[2] >= 0
                && group_addr[index[0]] == group_addr[index[1]]
                && group_addr[index[0]] == group_addr[index[2]]) begin
                for (int m = 0; m < 3; m++)
                    used[index[m]] = 1;
                writer_word(s, group_addr[index[0]], index);
            end
        end

        // a new set: three unknown macros written at one address
        for (int i = 0; i < group_n; i++) begin
            int index [3];
            int found;
            if (used[i] || inst_set[group_inst[i]] >= 0)
                continue;
            found = 1;
            index[0] = i;
            for (int j = i + 1; j < group_n && found < 3; j++)
                if (!used[j] && inst_set[group_inst[j]] < 0 && group_addr[j] == group_addr[i]) begin
                    index[found] = j;
                    found++;
                end
            if (found == 3) begin
                int s;
                s = set_count;
                set_count++;
                for (int m = 0; m < 3; m++) begin
                    set_member[s][m] = group_inst[index[m]];
                    inst_set[group_inst[index[m]]] = s;
                    used[index[m]] = 1;
                end
                note($sformatf("capture set %0d is %s, %s, %s", s,
                               cap_name[set_member[s][0]], cap_name[set_member[s][1]],
                               cap_name[set_member[s][2]]));
                writer_word(s, group_addr[i], index);
            end
        end

        // single writes: the aligner's error write-back
        for (int i = 0; i < group_n; i++)
            if (!used[i])
                aligner_words++;
        group_n = 0;
    endfunction

    function automatic void writer_word(int s, int addr, int index [3]);
        writer_words++;
        if (addr == 0)
            set_next[s] = 0;
        if (addr != set_next[s]) begin
            fail($sformatf("capture writer wrote word %0d of set %0d where word %0d was due",
                           addr, s, set_next[s]));
            set_next[s] = -1;
            return;
        end
        set_next[s] = addr + 1;

        if (numbered_mode) begin
            int number [2];
            for (int half = 0; half < 2; half++)
                number[half] = -1;
            for (int m = 0; m < 3; m++) begin
                int id;
                logic [63:0] word;
                id = group_inst[index[m]];
                word = group_data[index[m]];
                for (int half = 0; half < 2; half++) begin
                    logic [31:0] sample;
                    int stream;
                    sample = word[half * 32 +: 32];
                    stream = stream_of({32'd0, sample});
                    if (stream < 0) begin
                        fail($sformatf("capture word %0d of %s holds an untagged sample %h",
                                       addr, cap_name[id], sample));
                        continue;
                    end
                    if (inst_stream[id] < 0)
                        inst_stream[id] = stream;
                    else if (inst_stream[id] != stream)
                        fail($sformatf("%s held stream %0d and now stream %0d",
                                       cap_name[id], inst_stream[id], stream));
                    if (number[half] < 0)
                        number[half] = sample[23:0];
                    else if (number[half] != sample[23:0])
                        fail($sformatf("capture word %0d, sample %0d: streams hold samples %0d and %0d",
                                       addr, half, number[half], sample[23:0]));
                end
            end
            set_stored[s][2 * addr]     = number[0];
            set_stored[s][2 * addr + 1] = number[1];
        end

        if (addr == WORDS - 1) begin
            set_next[s] = 0;
            capture_end_time = group_time;
            if (numbered_mode)
                check_numbered_capture(s);
        end
    endfunction

    // ========================================================================
    // Delivered samples and request intervals (numbered mode)
    // ========================================================================
    int          next_number = 0;
    byte         number_band     [MAX_NUMBERED];
    int          number_interval [MAX_NUMBERED];
    int          number_ordinal  [MAX_NUMBERED];

    localparam int MAX_INTERVALS = 4096;
    int          interval_count = 0;
    int          interval_band     [MAX_INTERVALS];
    int          interval_samples  [MAX_INTERVALS];
    real         interval_stop     [MAX_INTERVALS];
    bit          interval_open     [MAX_INTERVALS];
    bit          interval_matched  [MAX_INTERVALS];
    int          current_interval = -1;

    int          lost_samples = 0;
    int          repeated_samples = 0;
    int          completed_captures = 0;
    int          flushed_intervals = 0;
    int          excused_intervals = 0;

    // flush events: RUN = 0, CLEAR, CAP_RATE, reset
    real         flush_time [$];

    function automatic void note_flush(real when);
        flush_time.push_back(when);
    endfunction

    function automatic int take_number();
        int number;
        number = next_number;
        next_number++;
        if (next_number >= MAX_NUMBERED) begin
            fail("sample numbers exhausted");
            next_number = 0;
        end
        return number;
    endfunction

    function automatic void interval_begin(int band);
        if (interval_count >= MAX_INTERVALS) begin
            fail("too many request intervals");
            return;
        end
        current_interval = interval_count;
        interval_count++;
        interval_band[current_interval]    = band;
        interval_samples[current_interval] = 0;
        interval_stop[current_interval]    = 0.0;
        interval_open[current_interval]    = 1;
        interval_matched[current_interval] = 0;
    endfunction

    function automatic void interval_end();
        if (current_interval < 0)
            return;
        interval_open[current_interval] = 0;
        interval_stop[current_interval] = $realtime;
        if (interval_samples[current_interval] != SAMPLES)
            flushed_intervals++;
        current_interval = -1;
    endfunction

    // a sample delivered with rx_valid; eligible when requested and of the band asked for
    function automatic void deliver(int number, int band, bit eligible);
        number_band[number] = band;
        number_interval[number] = -1;
        number_ordinal[number] = -1;
        if (eligible && current_interval >= 0) begin
            number_interval[number] = current_interval;
            number_ordinal[number] = interval_samples[current_interval];
            interval_samples[current_interval]++;
        end
    endfunction

    function automatic void check_numbered_capture(int s);
        int interval;
        int band;
        int wrong;
        int present [SAMPLES];
        bit seen [int];
        int first;

        first = set_stored[s][0];
        if (first < 0 || first >= next_number) begin
            fail($sformatf("set %0d completed a capture whose first sample %0d was never delivered",
                           s, first));
            return;
        end
        interval = number_interval[first];
        band = number_band[first];
        if (interval < 0) begin
            fail($sformatf("set %0d stored sample %0d, which was delivered without a request",
                           s, first));
            return;
        end
        if (set_band[s] < 0)
            set_band[s] = band;
        else if (set_band[s] != band)
            fail($sformatf("set %0d held band %0d and now a band-%0d capture", s, set_band[s], band));
        if (interval_band[interval] != band)
            fail($sformatf("interval %0d asked band %0d, set %0d stored band %0d",
                           interval, interval_band[interval], s, band));
        if (interval_open[interval] || interval_samples[interval] != SAMPLES)
            fail($sformatf("set %0d completed a capture from interval %0d, which %s with %0d samples",
                           s, interval, interval_open[interval] ? "is open" : "ended",
                           interval_samples[interval]));
        if (interval_matched[interval])
            fail($sformatf("interval %0d was stored twice", interval));
        interval_matched[interval] = 1;

        for (int i = 0; i < SAMPLES; i++)
            present[i] = 0;
        wrong = 0;
        for (int i = 0; i < SAMPLES; i++) begin
            int number;
            number = set_stored[s][i];
            if (seen.exists(number))
                repeated_samples++;
            seen[number] = 1;
            if (number < 0 || number >= next_number || number_interval[number] != interval) begin
                wrong++;
                continue;
            end
            if (number_ordinal[number] != i)
                wrong++;
            if (number_ordinal[number] < SAMPLES)
                present[number_ordinal[number]] = 1;
        end
        for (int i = 0; i < interval_samples[interval] && i < SAMPLES; i++)
            if (!present[i])
                lost_samples++;
        if (interval_samples[interval] > SAMPLES)
            lost_samples += interval_samples[interval] - SAMPLES;
        if (wrong != 0)
            fail($sformatf("set %0d, band %0d: %0d of 512 stored samples are not the interval's samples in order",
                           s, band, wrong));
        completed_captures++;
    endfunction

    // Every interval that reached 512 samples is stored, unless a flush came near its end.
    function automatic void check_intervals(real settle_ns, real excuse_ns);
        for (int i = 0; i < interval_count; i++) begin
            bit excused;
            if (interval_open[i] || interval_matched[i] || interval_samples[i] != SAMPLES)
                continue;
            if ($realtime - interval_stop[i] < settle_ns)
                continue;
            excused = 0;
            foreach (flush_time[f])
                if (flush_time[f] > interval_stop[i] - excuse_ns && flush_time[f] < interval_stop[i] + excuse_ns)
                    excused = 1;
            interval_matched[i] = 1;
            if (excused) begin
                excused_intervals++;
                continue;
            end
            lost_samples += SAMPLES;
            fail($sformatf("interval %0d (band %0d) delivered 512 samples and no capture was stored",
                           i, interval_band[i]));
        end
    endfunction

    // ========================================================================
    // Sums macros
    // ========================================================================
    int           sums_count = 0;
    string        sums_name [SUMS_MACROS];
    logic [127:0] sums_mem  [SUMS_MACROS][WORDS];
    int           sums_band [SUMS_MACROS] = '{-1, -1};
    bit           sums_map_armed = 0;
    bit           sums_preload_armed = 0;
    int           sums_writes_total = 0;

    // clear watch: every word written, and the last write zero
    bit           clear_zeroed [SUMS_MACROS][WORDS];
    int           clear_zero_count = 0;
    real          clear_done_time = -1.0;
    real          clear_first_zero_time = -1.0;

    // fold tracking
    bit           fold_tracking = 0;
    int           fold_phase   [2];          // 0 folding, 1 updating, 2 done
    bit           fold_seen    [2][ENTRIES];
    int           fold_entries [2];
    int           fold_index   [2];
    bit           update_seen  [2][TERMS];
    int           update_entries [2];
    int           updates_checked [2];
    int           folds_checked [2];
    int           folds_total = 0;
    int           updates_total = 0;
    real          fold_end_time [$];
    int           fold_end_band [$];
    int           pass_writes;
    real          pass_last_time = -1.0;
    int           lanes_seen = 0;
    int           pass_count [2];
    int           fold_passes [$];
    int           pass_first_entries [$];
    real          read_time [SUMS_MACROS][WORDS];
    int           last_read_id = -1;
    int           last_read_addr = 0;
    real          last_read_time = -1.0;
    longint       rmw_cycles_max = 0;
    int           spare_writes = 0;

    // Frozen solves. After the fold of a capture whose solve is frozen, the
    // band's sums macro must not be read before the band's next capture is
    // requested, and that request frees the watch.
    bit           frozen_watch [2] = '{0, 0};
    real          frozen_fold_time [2] = '{0.0, 0.0};
    int           frozen_folds [2] = '{0, 0};
    int           frozen_total = 0;
    int           frozen_event_band [$];
    int           frozen_event_index [$];
    int           solve_reads [2] = '{0, 0};
    int           frozen_reads [2] = '{0, 0};

    function automatic int sums_register(string name);
        int id;
        id = sums_count;
        if (id >= SUMS_MACROS) begin
            fail($sformatf("more than %0d sums macros: %s", SUMS_MACROS, name));
            return 0;
        end
        sums_count++;
        sums_name[id] = name;
        for (int a = 0; a < WORDS; a++) begin
            sums_mem[id][a] = {model_rand32(), model_rand32(), model_rand32(), model_rand32()};
            read_time[id][a] = -1.0;
        end
        return id;
    endfunction

    function automatic void clear_watch_start();
        for (int m = 0; m < SUMS_MACROS; m++)
            for (int a = 0; a < WORDS; a++)
                clear_zeroed[m][a] = 0;
        clear_zero_count = 0;
        clear_done_time = -1.0;
        clear_first_zero_time = -1.0;
    endfunction

    function automatic void fold_restart();
        for (int b = 0; b < 2; b++) begin
            fold_phase[b] = 0;
            fold_entries[b] = 0;
            fold_index[b] = 0;
            update_entries[b] = 0;
            pass_count[b] = 0;
            folds_checked[b] = 0;
            updates_checked[b] = 0;
            for (int e = 0; e < ENTRIES; e++)
                fold_seen[b][e] = 0;
            for (int t = 0; t < TERMS; t++)
                update_seen[b][t] = 0;
            frozen_watch[b] = 0;
            solve_reads[b] = 0;
        end
        fold_end_time.delete();
        fold_end_band.delete();
        fold_passes.delete();
        pass_first_entries.delete();
    endfunction

    // The first access after the bench arms the map is the Gram engine's
    // fold of band 0, which always runs first after a clear.
    function automatic void sums_access(int id);
        if (!sums_map_armed)
            return;
        sums_map_armed = 0;
        if (sums_band[id] < 0) begin
            sums_band[id] = 0;
            sums_band[1 - id] = 1;
            note($sformatf("sums macro of band 0 is %s", sums_name[id]));
        end else if (sums_band[id] != 0) begin
            fail($sformatf("first access after the clear went to the band-1 sums macro %s", sums_name[id]));
        end
        if (sums_preload_armed) begin
            sums_preload_armed = 0;
            for (int m = 0; m < SUMS_MACROS; m++)
                for (int a = 0; a < WORDS; a++)
                    sums_mem[m][a] = case_preload[sums_band[m]][a];
            note("sums macros preloaded from the case");
        end
    endfunction

    function automatic void sums_read(int id, int addr);
        access_t access;
        if (!accesses_judged)
            return;
        sums_access(id);
        access.kind = EVENT_SUMS_READ;
        access.id = id;
        access.addr = addr;
        access.data = 128'd0;
        access.time_ns = $realtime;
        accesses.push_back(access);
    endfunction

    function automatic string hex128(logic [127:0] value);
        return $sformatf("%016h_%016h", value[127:64], value[63:0]);
    endfunction

    function automatic void sums_write(int id, int addr, logic [127:0] data);
        access_t access;
        sums_mem[id][addr] = data;
        if (!accesses_judged)
            return;
        sums_access(id);
        sums_writes_total++;
        access.kind = EVENT_SUMS_WRITE;
        access.id = id;
        access.addr = addr;
        access.data = data;
        access.time_ns = $realtime;
        accesses.push_back(access);
    endfunction

    // ========================================================================
    // Checks on the queued accesses; the bench calls this once a core cycle
    // ========================================================================
    function automatic void process_events();
        while (accesses.size() != 0) begin
            access_t access;
            access = accesses.pop_front();
            if (access.kind == EVENT_CAP_WRITE) begin
                if (access.time_ns != group_time) begin
                    cap_process_group();
                    group_time = access.time_ns;
                end
                if (group_n < 16) begin
                    group_inst[group_n] = access.id;
                    group_addr[group_n] = access.addr;
                    group_data[group_n] = access.data[63:0];
                    group_n++;
                end
            end else if (access.kind == EVENT_SUMS_READ) begin
                read_time[access.id][access.addr] = access.time_ns;
                last_read_id = access.id;
                last_read_addr = access.addr;
                last_read_time = access.time_ns;
                sums_read_checks(access.id, access.addr);
            end else begin
                sums_checks(access.id, access.addr, access.data, access.time_ns);
            end
        end
        // every write of the last edge is in: its group is complete
        cap_process_group();
    endfunction

    // reads after a fold: the solver's, none after a frozen fold
    function automatic void sums_read_checks(int id, int addr);
        int band;
        band = sums_band[id];
        if (!fold_tracking || band < 0)
            return;
        solve_reads[band]++;
        if (!frozen_watch[band])
            return;
        frozen_reads[band]++;
        if (frozen_reads[band] == 1)
            fail($sformatf("band %0d: sums entry %0d read after a frozen fold, before the band's next capture",
                           band, addr));
    endfunction

    function automatic void sums_checks(int id, int addr, logic [127:0] data, real now);
        int band;

        // clear watch
        if (data == 128'd0) begin
            if (clear_first_zero_time < 0.0)
                clear_first_zero_time = now;
            if (!clear_zeroed[id][addr]) begin
                clear_zeroed[id][addr] = 1;
                clear_zero_count++;
                if (clear_zero_count == SUMS_MACROS * WORDS)
                    clear_done_time = now;
            end
        end else if (clear_zeroed[id][addr]) begin
            clear_zeroed[id][addr] = 0;
            clear_zero_count--;
        end

        if (!fold_tracking)
            return;
        band = sums_band[id];
        if (band < 0) begin
            fail($sformatf("write to %s before its band is known", sums_name[id]));
            return;
        end
        if (addr >= ENTRIES) begin
            spare_writes++;
            return;
        end

        // a matrix entry written after an update: the next capture's fold
        if (fold_phase[band] != 0 && addr < MATRIX_ENTRIES) begin
            if (fold_phase[band] == 1)
                fail($sformatf("band %0d: fold of the next capture began with %0d of 16 correlation updates written",
                               band, update_entries[band]));
            fold_phase[band] = 0;
            fold_entries[band] = 0;
            for (int e = 0; e < ENTRIES; e++)
                fold_seen[band][e] = 0;
        end

        if (fold_phase[band] == 0)
            fold_write(id, band, addr, now);
        else if (fold_phase[band] == 1)
            update_write(id, band, addr);
        else
            fail($sformatf("band %0d: unexpected write to entry %0d after the correlation update",
                           band, addr));
    endfunction

    function automatic void fold_write(int id, int band, int addr, real now);
        int k;

        if (read_time[id][addr] >= 0.0) begin
            longint span;
            span = to_cycles(now - read_time[id][addr]);
            if (span > rmw_cycles_max)
                rmw_cycles_max = span;
        end

        // passes: the folds of one pass come together, LANES entries in order
        if (fold_entries[band] == 0)
            pass_count[band] = 0;
        if (pass_last_time < 0.0 || to_cycles(now - pass_last_time) > 64) begin
            if (pass_writes > lanes_seen)
                lanes_seen = pass_writes;
            pass_writes = 0;
            pass_first_entries.push_back(addr);
            pass_count[band]++;
        end
        pass_writes++;
        pass_last_time = now;

        if (fold_seen[band][addr]) begin
            fail($sformatf("band %0d: entry %0d folded twice in one capture", band, addr));
            return;
        end
        fold_seen[band][addr] = 1;
        fold_entries[band]++;
        if (fold_entries[band] < ENTRIES)
            return;

        // all 152 entries folded: compare with the model
        k = fold_index[band];
        if (k >= case_captures[band]) begin
            fail($sformatf("band %0d: fold of capture %0d, beyond the case's %0d",
                           band, k, case_captures[band]));
        end else begin
            int wrong;
            wrong = 0;
            for (int e = 0; e < ENTRIES; e++)
                if (sums_mem[id][e] !== case_fold[band][k * ENTRIES + e]) begin
                    wrong++;
                    if (wrong <= 3)
                        fail($sformatf("band %0d capture %0d: sums entry %0d is %s, model %s",
                                       band, k, e, hex128(sums_mem[id][e]),
                                       hex128(case_fold[band][k * ENTRIES + e])));
                end
            if (wrong > 3)
                fail($sformatf("band %0d capture %0d: %0d of 152 sums entries differ from the model",
                               band, k, wrong));
            folds_checked[band]++;
            folds_total++;
        end
        fold_end_time.push_back(now);
        fold_end_band.push_back(band);
        fold_passes.push_back(pass_count[band]);
        fold_index[band] = k + 1;
        fold_phase[band] = 1;
        update_entries[band] = 0;
        for (int t = 0; t < TERMS; t++)
            update_seen[band][t] = 0;
        solve_reads[band] = 0;

        // a frozen solve writes no correlation update
        if (k < MAX_CAPTURES && case_frozen[band][k]) begin
            fold_phase[band] = 2;
            frozen_watch[band] = 1;
            frozen_reads[band] = 0;
            frozen_fold_time[band] = now;
            frozen_folds[band]++;
            frozen_total++;
            frozen_event_band.push_back(band);
            frozen_event_index.push_back(k);
        end
    endfunction

    function automatic void update_write(int id, int band, int addr);
        int k;
        int t;
        t = addr - MATRIX_ENTRIES;
        if (update_seen[band][t])
            fail($sformatf("band %0d: correlation entry %0d updated twice", band, addr));
        update_seen[band][t] = 1;
        update_entries[band]++;
        if (update_entries[band] < TERMS)
            return;
        k = fold_index[band] - 1;
        if (k >= 0 && k < case_captures[band]) begin
            int wrong;
            int j;
            wrong = 0;
            j = sets_before(band, k);
            for (int i = 0; i < TERMS; i++)
                if (sums_mem[id][MATRIX_ENTRIES + i] !== case_update[band][j * TERMS + i]) begin
                    wrong++;
                    if (wrong <= 3)
                        fail($sformatf("band %0d capture %0d: updated entry %0d is %s, model %s",
                                       band, k, MATRIX_ENTRIES + i,
                                       hex128(sums_mem[id][MATRIX_ENTRIES + i]),
                                       hex128(case_update[band][j * TERMS + i])));
                end
            updates_checked[band]++;
            updates_total++;
        end
        fold_phase[band] = 2;
    endfunction

endpackage

`endif
