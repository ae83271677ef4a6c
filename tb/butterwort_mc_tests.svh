// ----------------------------------------------------------------------
// butterwort_mc_tests.svh   test sequences of the slice testbench
// ----------------------------------------------------------------------

    // ------------------------------------------------------------------
    // Common sequences
    // ------------------------------------------------------------------

    function automatic real steady_rate(longint stamps [$], int first, int last);
        if (stamps.size() <= last) begin
            fail($sformatf("bench: %0d events recorded, %0d needed for the rate", stamps.size(), last + 1));
            return 0.0;
        end
        return real'(stamps[last] - stamps[first]) / real'(last - first);
    endfunction

    function automatic real larger(real first, real second);
        return (first > second) ? first : second;
    endfunction

    // Keep at most depth requests waiting in the NoC driver
    task automatic wait_pending_below(int depth);
        int waited;
        waited = 0;
        while (noc.pending.size() >= depth) begin
            step_cycle();
            waited++;
            if (waited > 20000) begin
                fail("requests were not accepted for 20000 cycles");
            end
        end
    endtask

    // Wait until no request has been accepted for the given number of cycles
    task automatic wait_stalled(int quiet_cycles, int limit);
        longint taken;
        int     unchanged;
        int     waited;
        taken     = noc.requests_taken;
        unchanged = 0;
        waited    = 0;
        while (unchanged < quiet_cycles) begin
            step_cycle();
            waited++;
            if (noc.requests_taken != taken) begin
                taken     = noc.requests_taken;
                unchanged = 0;
            end else begin
                unchanged++;
            end
            if (waited > limit) begin
                fail($sformatf("noc_req_ready did not stay low for %0d cycles within %0d cycles", quiet_cycles, limit));
            end
        end
    endtask

    // Read back every line of a region; the model checks the data
    task automatic read_region(int banks [$], int rows, int columns);
        foreach (banks[index]) begin
            for (int row = 0; row < rows; row++) begin
                for (int column = 0; column < columns; column++) begin
                    noc.read(address_of(banks[index], row, column));
                end
            end
        end
        wait_drained();
    endtask

    localparam int EVENT_ACTIVATE = 0;
    localparam int EVENT_WRITE    = 1;
    localparam int EVENT_REFRESH  = 2;

    function automatic longint event_stamp(int kind);
        case (kind)
            EVENT_ACTIVATE: return dram.last_activate_cycle;
            EVENT_WRITE:    return dram.last_write_cycle;
            default:        return dram.last_refresh_cycle;
        endcase
    endfunction

    task automatic wait_for_event(int kind, longint after, int limit, string what);
        int waited;
        waited = 0;
        while (event_stamp(kind) <= after) begin
            step_cycle();
            waited++;
            if (waited > limit) begin
                fail($sformatf("bench: no %s within %0d cycles", what, limit));
            end
        end
    endtask

    // ------------------------------------------------------------------
    // 1. Workload: read stream, write stream, idle with refresh
    // ------------------------------------------------------------------

    task automatic test_workload();
        timing_set_t set;
        logic [33:0] base;
        int          request_start;
        int          response_start;
        int          beat_start;
        int          acknowledge_start;
        real         read_rate;
        real         write_rate;
        real         full_start_ns;
        real         full_end_ns;
        real         idle_start_ns;
        real         idle_end_ns;

        set = default_timing();
        startup(set);
        set_enable(1);
        wait_cycles(2500);

        // Open the rows of the sixteen banks the streams use
        base = address_of(0, 3, 0);
        for (int group = 0; group < 4; group++) begin
            for (int bank = 0; bank < 4; bank++) begin
                noc.read(base + 34'(64 * (64 * group + bank)));
            end
        end
        wait_drained();
        wait_cycles(20);

        // Row-hit reads to consecutive lines
        full_start_ns  = $realtime;
        request_start  = noc.request_cycles.size();
        response_start = response_cycles.size();
        for (int line = 0; line < 256; line++) begin
            noc.read(base + 34'(64 * line));
        end
        wait_drained();
        read_rate = larger(steady_rate(noc.request_cycles, request_start + 64, request_start + 192),
                           steady_rate(response_cycles, response_start + 64, response_start + 192));

        // Row-hit writes to the same lines
        request_start     = noc.request_cycles.size();
        beat_start        = beat_cycles.size();
        acknowledge_start = acknowledge_cycles.size();
        for (int line = 0; line < 256; line++) begin
            noc.write(base + 34'(64 * line), noc.random_line(), '1);
        end
        wait_drained();
        write_rate = larger(steady_rate(noc.request_cycles, request_start + 64, request_start + 192),
                            larger(2.0 * steady_rate(beat_cycles, beat_start + 129, beat_start + 385),
                                   steady_rate(acknowledge_cycles, acknowledge_start + 64, acknowledge_start + 192)));
        full_end_ns = $realtime;

        // Idle with refresh running for two refresh intervals
        wait_cycles(10);
        idle_start_ns = $realtime;
        wait_cycles(set.refi + 200);
        idle_end_ns = $realtime;

        $display("FIGURE read_cycles_per_line %0.3f", read_rate);
        $display("FIGURE write_cycles_per_line %0.3f", write_rate);
        $display("FIGURE full_start_ns %0.1f", full_start_ns);
        $display("FIGURE full_end_ns %0.1f", full_end_ns);
        $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
        $display("FIGURE idle_end_ns %0.1f", idle_end_ns);
        if (read_rate > 2.0) begin
            fail($sformatf("read stream takes %0.3f cycles per line, more than 2.0", read_rate));
        end
        if (write_rate > 2.0) begin
            fail($sformatf("write stream takes %0.3f cycles per line, more than 2.0", write_rate));
        end
    endtask

    // Distinct values, so that a parameter taken from the wrong register shows. In odd passes tCCD_L
    // puts burst 1 of a line started in p0 into p1.
    function automatic timing_set_t tight_timing(int pass);
        timing_set_t set;
        set.rcd    = 10;
        set.rp     = 12;
        set.ras    = 20;
        set.rc     = 34;
        set.rrd    = 9;
        set.faw    = 37;
        set.ccd_s  = 3;
        set.ccd_l  = (pass % 2 == 1) ? 5 : 7;
        set.wtr    = 14;
        set.rtw    = 11;
        set.rtp    = (pass == 0) ? 9 : pass;
        set.wr     = (pass == 0) ? 15 : pass + 1;
        set.rfcpb  = 30;
        set.refi   = 16384;
        set.raaimt = 200;
        set.raammt = 400;
        set.wrlat  = 5;
        set.settle = 0;
        set.settle = settle_for(set);
        return set;
    endfunction

    // Long odd spacings, so that the high bits of every counter load in both slots
    function automatic timing_set_t long_timing(int pass);
        timing_set_t set;
        set.rcd    = (pass == 0) ? 45 : 77;
        set.rp     = (pass == 0) ? 47 : 99;
        set.ras    = (pass == 0) ? 99 : 141;
        set.rc     = (pass == 0) ? 151 : 243;
        set.rrd    = (pass == 0) ? 107 : 23;
        set.faw    = (pass == 0) ? 117 : 233;
        set.ccd_s  = (pass == 0) ? 9 : 13;
        set.ccd_l  = (pass == 0) ? 19 : 29;
        set.wtr    = (pass == 0) ? 61 : 123;
        set.rtw    = (pass == 0) ? 53 : 101;
        set.rtp    = (pass == 0) ? 37 : 75;
        set.wr     = (pass == 0) ? 71 : 139;
        set.rfcpb  = (pass == 0) ? 333 : 777;
        set.refi   = 16384;
        set.raaimt = 200;
        set.raammt = 400;
        set.wrlat  = (pass == 0) ? 11 : 15;
        set.settle = 0;
        set.settle = settle_for(set);
        return set;
    endfunction

    // ------------------------------------------------------------------
    // 2. Latency without contention
    // ------------------------------------------------------------------

    task automatic test_latency();
        timing_set_t set;
        int          banks [$];

        set      = fast_timing();
        set.refi = 8192;
        startup(set);
        set_enable(1);
        wait_cycles(600);

        banks = '{0, 5, 10, 17, 31};
        measure_latency = 1;
        foreach (banks[index]) begin
            noc.read(address_of(banks[index], 7, 0));
            wait_drained();
            wait_cycles(20);
            noc.read(address_of(banks[index], 7, 1));
            wait_drained();
            wait_cycles(10);
            noc.write(address_of(banks[index], 7, 2), noc.random_line(), '1);
            wait_drained();
            wait_cycles(10);
            noc.write(address_of(banks[index], 7, 3), noc.random_line(), noc.random_strobe(), 0, 10, 3);
            wait_drained();
            wait_cycles(10);
            noc.read(address_of(banks[index], 7, 2));
            wait_drained();
            wait_cycles(10);
        end

        // A request in the first cycle after a long idle
        wait_cycles(3000);
        noc.read(address_of(0, 7, 3));
        wait_drained();
        wait_cycles(1500);
        noc.write(address_of(5, 7, 4), noc.random_line(), '1);
        noc.read(address_of(5, 7, 4), 6);
        wait_drained();
        measure_latency = 0;

        // Commands follow their programmed timing without delay when nothing competes
        for (int pass = 0; pass < 4; pass++) begin
            program_timing(tight_timing(pass));
            wait_cycles(300);
            late_check     = 1;
            late_precharge = 1;
            for (int bank = 0; bank < BANKS; bank++) begin
                if (pass == 0) begin
                    noc.read(address_of(bank, 1, 0));
                    noc.read(address_of(bank, 2, 0));
                    noc.read(address_of((bank + 5) % 32, 1, 0));
                    wait_drained();
                end else begin
                    noc.read(address_of(bank, 2, 0));
                    wait_drained();
                end

                // Precharge after a read, then after a write, each to a row open for long
                wait_cycles(20);
                noc.read(address_of(bank, 2, 1));
                noc.read(address_of(bank, 3, 0));
                wait_drained();
                wait_cycles(20);
                noc.write(address_of(bank, 3, 1), noc.random_line(), '1);
                noc.read(address_of(bank, 4, 0));
                wait_drained();

                // Turnarounds and activates to several banks
                if (pass == 0 && bank % 4 == 0) begin
                    noc.write(address_of(bank, 4, 1), noc.random_line(), '1);
                    noc.read(address_of(bank, 4, 2));
                    noc.write(address_of((bank + 5) % 32, 1, 3), noc.random_line(), '1, 0, 4);
                    wait_drained();
                    noc.read(address_of(bank, 4, 3));
                    noc.write(address_of(bank, 4, 4), noc.random_line(), noc.random_strobe());
                    wait_drained();
                    for (int other = 1; other < 7; other++) begin
                        noc.read(address_of((bank + 9 * other) % 32, 5, bank % 16));
                    end
                    wait_drained();
                end
            end
            late_check     = 0;
            late_precharge = 0;
        end

        // The same checks at long spacings, with activates to several banks in a row
        for (int pass = 0; pass < 2; pass++) begin
            program_timing(long_timing(pass));
            wait_cycles(200);
            late_check     = 1;
            late_precharge = 1;
            for (int bank = 3 + pass; bank < BANKS; bank += 7) begin
                noc.read(address_of(bank, 1, 0));
                noc.read(address_of(bank, 2, 0));
                wait_drained();
                noc.read(address_of(bank, 2, 1));
                noc.read(address_of(bank, 3, 0));
                wait_drained();
                noc.write(address_of(bank, 3, 1), noc.random_line(), '1);
                noc.read(address_of(bank, 4, 0));
                wait_drained();
                noc.write(address_of(bank, 4, 1), noc.random_line(), noc.random_strobe());
                noc.read(address_of(bank, 4, 2));
                noc.write(address_of(bank ^ 1, 4, 3), noc.random_line(), '1);
                wait_drained();
                for (int other = 1; other < 7; other++) begin
                    noc.read(address_of((bank + 5 * other) % 32, 6 + pass, other));
                end
                wait_drained();
            end
            late_check     = 0;
            late_precharge = 0;
        end
        $display("note: %0d commands checked for lateness, at most %0d nCK late", late_checks, late_peak);

        if (hit_latency_count < 10 || read_latency_count < 5 || late_checks < 60) begin
            fail($sformatf("bench: only %0d hit and %0d read latencies and %0d command lateness checks",
                           hit_latency_count, read_latency_count, late_checks));
        end
        $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
        $display("FIGURE read_latency_cycles %0d", read_latency_max);
        if (hit_latency_max > 6) begin
            fail($sformatf("row-hit request reached the DFI column port after %0d cycles, more than 6", hit_latency_max));
        end
        if (read_latency_max > 5) begin
            fail($sformatf("in-order read data reached noc_rsp after %0d cycles, more than 5", read_latency_max));
        end
    endtask

    // ------------------------------------------------------------------
    // 3, 4. Random traffic with backpressure
    // ------------------------------------------------------------------

    task automatic test_random();
        timing_set_t set;
        int          banks [$];
        int          first;
        logic [31:0] value;

        set = random_timing();
        $display("note: seed %0d, read latency %0d, tRCD %0d tRP %0d tRAS %0d tRC %0d tRRD %0d tFAW %0d tCCD %0d/%0d tWTR %0d tRTW %0d tRTP %0d tWR %0d tRFCpb %0d tREFI %0d RAA %0d/%0d wrlat %0d",
                 seed, read_latency, set.rcd, set.rp, set.ras, set.rc, set.rrd, set.faw, set.ccd_s, set.ccd_l, set.wtr,
                 set.rtw, set.rtp, set.wr, set.rfcpb, set.refi, set.raaimt, set.raammt, set.wrlat);
        startup(set);
        set_enable(1);
        wait_cycles(300);

        first = random.range(0, 31);
        banks = '{first, first ^ 4, first ^ 1, first ^ 16, random.range(0, 31), random.range(0, 31)};
        for (int phase = 0; phase < 12; phase++) begin
            noc.response_stall_percent    = random.range(0, 3) * 20;
            noc.acknowledge_stall_percent = random.range(0, 3) * 20;
            random_traffic(100, banks, random.range(1, 4), random.range(2, 8), random.range(20, 80), 8, 40);
            if (random.chance(50)) begin
                wait_cycles(random.range(20, 100));
                noc.response_block = 1;
                wait_cycles(random.range(50, 200));
                noc.response_block = 0;
            end
            if (random.chance(40)) begin
                noc.acknowledge_block = 1;
                wait_cycles(random.range(30, 150));
                noc.acknowledge_block = 0;
            end
            apb_read(12'(PARAMETER_BASE + 4 * random.range(0, PARAMETER_COUNT - 1)), value);
            read_status(value);
            wait_pending_below(random.range(0, 30));
        end
        wait_drained();
        noc.response_stall_percent    = 0;
        noc.acknowledge_stall_percent = 0;
        read_region(banks, 4, 8);
    endtask

    // ------------------------------------------------------------------
    // 5. Directed collisions
    // ------------------------------------------------------------------

    // Lines of opposite directions to bank 17, both with burst 0 issued, while a miss waits for the
    // bank. Under the old set the older line's burst 1 waits for the turnaround after bank 18's line,
    // so the younger line's burst 0 goes first, and both bursts 1 then wait for tCCD_L after it. The
    // new set, committed before bank 18's burst 1, lets them go in consecutive cycles. The second
    // closes the row, and its implied precharge must keep the first one's recovery.
    task automatic same_bank_bursts(bit read_first);
        timing_set_t old_set;
        timing_set_t new_set;
        longint      older_clock;
        longint      younger_clock;

        old_set       = default_timing();
        old_set.ccd_s = 125;
        old_set.ccd_l = 255;
        old_set.wtr   = read_first ? 143 : 0;
        old_set.rtw   = read_first ? 0 : 143;
        old_set.rtp   = 127;
        old_set.ras   = 0;
        program_timing(old_set);
        noc.read(address_of(17, 8536, 0));
        noc.read(address_of(18, 8536, 0));
        wait_drained();

        new_set       = old_set;
        new_set.ccd_s = 0;
        new_set.ccd_l = 1;
        new_set.wtr   = 1;
        new_set.rtw   = 1;
        new_set.rtp   = read_first ? 60 : 8;
        new_set.wr    = read_first ? 8 : 40;
        write_parameters(new_set);

        // Older line, then bank 18's line, the younger line and the miss
        older_clock = read_first ? dram.read_stamp[17].clock : dram.write_stamp[17].clock;
        if (read_first) begin
            noc.read(address_of(17, 8536, 1));
        end else begin
            noc.write(address_of(17, 8536, 1), noc.random_line(), '1);
        end
        wait_for_burst(17, read_first, older_clock, "burst 0 of the older line");
        younger_clock = read_first ? dram.write_stamp[17].clock : dram.read_stamp[17].clock;
        if (read_first) begin
            noc.write(address_of(18, 8536, 2), noc.random_line(), '1);
            noc.write(address_of(17, 8536, 13), noc.random_line(), '1);
        end else begin
            noc.read(address_of(18, 8536, 2));
            noc.read(address_of(17, 8536, 13));
        end
        noc.read(address_of(17, 8541, 7));
        wait_for_burst(17, !read_first, younger_clock, "burst 0 of the younger line");

        // Both bursts 1 follow the update. The miss's own bursts come long after them.
        older_clock   = read_first ? dram.read_stamp[17].clock : dram.write_stamp[17].clock;
        younger_clock = read_first ? dram.write_stamp[17].clock : dram.read_stamp[17].clock;
        fork
            commit_parameters();
            begin
                wait_for_burst(17, read_first, older_clock, "burst 1 of the older line");
                older_clock = read_first ? dram.read_stamp[17].clock : dram.write_stamp[17].clock;
                wait_for_burst(17, !read_first, younger_clock, "burst 1 of the younger line");
                younger_clock = read_first ? dram.write_stamp[17].clock : dram.read_stamp[17].clock;
            end
        join
        if (younger_clock <= older_clock || younger_clock - older_clock > 3) begin
            fail($sformatf("bench: bursts 1 to bank 17 at nCK %0d and %0d, not in consecutive cycles",
                           older_clock, younger_clock));
        end
        wait_drained();
    endtask

    task automatic wait_for_burst(int bank, bit read, longint previous, string what);
        int waited;
        waited = 0;
        while ((read ? dram.read_stamp[bank].clock : dram.write_stamp[bank].clock) == previous) begin
            step_cycle();
            waited++;
            if (waited > 2000) begin
                fail($sformatf("bench: no %s to bank %0d within 2000 cycles", what, bank));
            end
        end
    endtask

    task automatic test_collisions();
        timing_set_t set;
        timing_set_t short_set;
        timing_set_t quiet_set;
        logic [33:0] address;
        int          read_tag;
        int          copy_closes;

        set = fast_timing();
        startup(set);
        set_enable(1);
        wait_cycles(300);

        // Same line: read after write, write after write
        for (int round = 0; round < 8; round++) begin
            address = address_of(3, 1, round);
            noc.write(address, noc.random_line(), noc.random_strobe(), 0, 2 * round, round % 3);
            noc.read(address);
            noc.write(address, noc.random_line(), noc.random_strobe());
            noc.write(address, noc.random_line(), noc.random_strobe(), 0, 5, 1);
            noc.read(address);
            noc.read(address, round % 2);
            noc.write(address, noc.random_line(), noc.random_strobe(), round % 4);
        end
        wait_drained();

        // Same bank, different rows
        for (int round = 0; round < 60; round++) begin
            if (random.chance(50)) begin
                noc.write(address_of(9, random.range(0, 3), random.range(0, 3)), noc.random_line(),
                          noc.random_strobe(), random.range(0, 3), random.range(0, 8));
            end else begin
                noc.read(address_of(9, random.range(0, 3), random.range(0, 3)), random.range(0, 3));
            end
        end
        wait_drained();

        // A waiting miss against a stream of younger hits to its bank
        for (int round = 0; round < 4; round++) begin
            noc.read(address_of(10, 1, 0));
            wait_drained();
            if (round % 2 == 0) begin
                noc.read(address_of(10, 2 + round, 0));
            end else begin
                noc.write(address_of(10, 2 + round, 0), noc.random_line(), '1);
            end
            for (int hit = 0; hit < 30; hit++) begin
                noc.read(address_of(10, 1, hit % 16));
            end
            wait_drained();
        end
        $display("note: a waiting miss was passed by at most %0d younger hits", model.passing_peak);

        // Misses behind many older hits to the open row: the older hits are served before the precharge
        read_region('{0, 1, 2, 4, 8, 16}, 3, 16);

        // Arrivals in the cycle of a precharge and an activate to their bank
        for (int offset = 0; offset < 28; offset++) begin
            noc.read(address_of(12, 1, 0));
            wait_drained();
            noc.read(address_of(12, 2, 0));
            noc.read(address_of(12, 2, 1), offset);
            noc.write(address_of(12, 1, 3), noc.random_line(), '1);
            wait_drained();
        end

        // Arrivals in the cycle of an auto-precharge to their bank
        for (int offset = 0; offset < 28; offset++) begin
            noc.read(address_of(20, 1, 0));
            wait_drained();
            noc.read(address_of(20, 1, 1));
            noc.read(address_of(20, 1, 2));
            noc.read(address_of(20, 2, 0));
            noc.read(address_of(20, 1, 3), offset);
            noc.write(address_of(20, 2, 4), noc.random_line(), '1, offset % 5);
            wait_drained();
        end
        $display("note: arrivals with ACT %0d, with PRE %0d, with auto-precharge %0d",
                 arrival_with_activate, arrival_with_precharge, arrival_with_autopre);
        if (arrival_with_activate == 0 || arrival_with_precharge == 0 || arrival_with_autopre == 0) begin
            fail("bench: an arrival in the cycle of an activate, precharge or auto-precharge was not reached");
        end

        // A hit that arrives around the last burst of the only other hit to its row while a miss
        // waits, in every bank. The refresh interval and RAA thresholds are raised so that no bank
        // turns urgent.
        quiet_set        = set;
        quiet_set.refi   = 16384;
        quiet_set.raaimt = 200;
        quiet_set.raammt = 400;
        program_timing(quiet_set);
        protect_check = 1;
        for (int bank = 0; bank < BANKS; bank++) begin
            for (int gap = 3; gap < 10; gap++) begin
                noc.read(address_of(bank, 3, 0));
                wait_drained();
                noc.read(address_of(bank, 1, 0));
                noc.read(address_of(bank, 2, 0));
                noc.read(address_of(bank, 1, 1), gap);
                wait_drained();
            end
        end
        protect_check = 0;
        $display("note: %0d row closes checked against queued hits", protect_checks);

        // Write data stored in the cycle its bank is precharged for a waiting miss, with the write in
        // queue entries 0 to 11, each in its own bank. Reads to closed rows of another bank fill the
        // entries below it, and a long tRCD keeps them there.
        quiet_set.rcd = 40;
        quiet_set.ras = 44;
        quiet_set.rc  = 52;
        program_timing(quiet_set);
        for (int position = 0; position < 12; position++) begin
            for (int delay = 0; delay < 3; delay++) begin
                noc.read(address_of(position, 1, 0));
                wait_drained();
                for (int index = 0; index < position; index++) begin
                    noc.read(address_of(position + 16, 40 + index, index));
                end
                noc.write(address_of(position, 1, 2), noc.random_line(), noc.random_strobe(), 0, delay);
                noc.read(address_of(position, 2, 0));
                wait_drained();
            end
        end
        program_timing(set);

        // A single hit with a waiting miss at the shortest tRTP
        short_set       = set;
        short_set.rtp   = 0;
        short_set.ccd_l = 10;
        short_set.wr    = 2;
        program_timing(short_set);
        for (int round = 0; round < 8; round++) begin
            noc.read(address_of(6, 1, 0));
            wait_drained();
            if (round % 2 == 0) begin
                noc.read(address_of(6, 1, round));
            end else begin
                noc.write(address_of(6, 1, round), noc.random_line(), '1);
            end
            noc.read(address_of(6, 2, round));
            wait_drained();
        end

        // The hit cap holds at exactly 8 passes wherever the hits sit in the queue. With tCCD_L at one
        // cycle, the last capped hit becomes ready, through its same-line dependency, in the cycle after
        // the eighth pass started.
        short_set       = set;
        short_set.ccd_l = 2;
        short_set.refi  = 16384;
        program_timing(short_set);
        for (int pad = 0; pad < 14; pad++) begin
            set_enable(0);
            wait_cycles(20);
            for (int index = 0; index < pad; index++) begin
                noc.write(address_of(27, 1, index), noc.random_line(), '1, 0, 200);
            end
            noc.read(address_of(11, 2 * pad + 10, 15));
            noc.read(address_of(11, 2 * pad + 11, 0));
            for (int hit = 1; hit < 8; hit++) begin
                noc.read(address_of(11, 2 * pad + 10, hit));
            end
            noc.read(address_of(11, 2 * pad + 10, 7));
            noc.read(address_of(11, 2 * pad + 10, 8));
            wait_pending_below(1);
            wait_cycles(8);
            set_enable(1);
            wait_drained();
        end
        $display("note: a waiting miss was passed by at most %0d younger hits", model.passing_peak);
        if (model.passing_peak != 8) begin
            fail($sformatf("bench: the hit cap of 8 was not reached (peak %0d)", model.passing_peak));
        end
        program_timing(set);

        // Writes whose data is delayed 0 to 40 cycles
        noc.read(address_of(14, 2, 0));
        wait_drained();
        for (int delay = 0; delay <= 40; delay++) begin
            noc.write(address_of(14, 2, delay % 16), noc.random_line(), noc.random_strobe(), 0, delay, delay % 3);
            noc.read(address_of(14, 2, (delay + 1) % 16));
            noc.read(address_of(14, 2, delay % 16));
            if (delay % 4 == 3) begin
                noc.read(address_of(14, 3, delay % 16));
            end
            wait_drained();
        end

        // Write data that comes only after a read response to another row of the bank
        for (int round = 0; round < 4; round++) begin
            noc.read(address_of(22, 1, 0));
            wait_drained();
            read_tag = int'(noc.next_tag);
            noc.read(address_of(22, 1, round + 1));
            noc.write(address_of(22, 2, round), noc.random_line(), '1, 0, 0, 0, read_tag);
            wait_drained();
            read_tag = (int'(noc.next_tag) + 1) % 256;
            noc.write(address_of(22, 2, round + 4), noc.random_line(), '1, 0, 0, 0, read_tag);
            noc.read(address_of(22, 1, round + 8));
            wait_drained();
        end

        // Copies whose data is a read response from another row of the bank, each read back at once.
        // The read-back queues behind its copy, which lacks data, and the open row it hits must still
        // close for the source read. Variants add a second read-back, a second write before the
        // read-back, a hit to another line of the open row, and a copy into the source's own line.
        // The first six rounds are queued before the schedulers run, the rest arrive with growing gaps.
        copy_closes = held_row_closes;
        for (int round = 0; round < 12; round++) begin
            noc.read(address_of(13, 0, 0));
            wait_drained();
            if (round < 6) begin
                set_enable(0);
                wait_cycles(20);
            end
            read_tag = int'(noc.next_tag);
            noc.read(address_of(13, 1, round));
            noc.write(address_of(13, 0, 4), noc.random_line(), noc.random_strobe(), 0, 0, 0, read_tag);
            if (round % 3 == 1) begin
                noc.write(address_of(13, 0, 4), noc.random_line(), noc.random_strobe());
            end
            noc.read(address_of(13, 0, 4), (round < 6) ? 0 : round - 6);
            if (round % 3 == 0) begin
                noc.read(address_of(13, 0, 4));
            end
            if (round % 3 == 2) begin
                noc.read(address_of(13, 0, 5));
                noc.write(address_of(13, 1, round), noc.random_line(), '1, 0, 0, 0, read_tag);
                noc.read(address_of(13, 1, round));
            end
            if (round < 6) begin
                wait_pending_below(1);
                wait_cycles(8);
                set_enable(1);
            end
            wait_drained(2000);
        end
        $display("note: %0d row closes with a read-back held behind its copy", held_row_closes - copy_closes);
        if (held_row_closes - copy_closes < 6) begin
            fail($sformatf("bench: only %0d copy rounds closed the row with the read-back held",
                           held_row_closes - copy_closes));
        end

        // Same-bank relation of two queue entries far apart. The last hit to row 1 of bank 15 sits in
        // entry 11 and a hit to bank 16 in entry 22. If the two counted as one bank, the later hit
        // would protect the row and take the auto-precharge off the last hit of bank 15.
        noc.read(address_of(15, 1, 0));
        noc.read(address_of(16, 1, 0));
        wait_drained();
        set_enable(0);
        wait_cycles(20);
        noc.read(address_of(15, 2, 0));
        for (int pad = 0; pad < 10; pad++) begin
            noc.read(address_of(17, 1, pad));
        end
        noc.read(address_of(15, 1, 1));
        for (int pad = 0; pad < 10; pad++) begin
            noc.read(address_of(18, 1, pad));
        end
        noc.read(address_of(16, 1, 1));
        wait_pending_below(1);
        wait_cycles(8);
        set_enable(1);
        wait_drained();

        // Data offered in the cycle of its own request
        noc.early_data = 1;
        for (int round = 0; round < 8; round++) begin
            noc.write(address_of(25, 0, round), noc.random_line(), '1, 3);
        end
        wait_drained();
        noc.early_data = 0;
        read_region('{3, 9, 12, 13, 14, 20, 22, 25}, 3, 8);

        // Bursts 1 of a write and a read line to one bank in consecutive cycles, then the mirror case
        same_bank_bursts(0);
        same_bank_bursts(1);
    endtask

    // ------------------------------------------------------------------
    // 6. Full queues
    // ------------------------------------------------------------------

    function automatic void check_activate_order();
        longint activated [BANKS];
        bit     delayed [BANKS];
        int     count;
        for (int bank = 0; bank < BANKS; bank++) begin
            activated[bank] = -1;
            delayed[bank]   = 0;
        end
        foreach (dram.row_log[index]) begin
            if (dram.row_log[index].command == COMMAND_ACT) begin
                if (activated[dram.row_log[index].bank] < 0) begin
                    activated[dram.row_log[index].bank] = dram.row_log[index].cycle;
                end
            end else if (activated[dram.row_log[index].bank] < 0) begin
                delayed[dram.row_log[index].bank] = 1;
            end
        end
        count = 0;
        for (int older = 0; older < 24; older++) begin
            for (int younger = older + 1; younger < 24; younger++) begin
                if (!delayed[(7 * older + 3) % 32] && !delayed[(7 * younger + 3) % 32]) begin
                    count++;
                    if (activated[(7 * younger + 3) % 32] < activated[(7 * older + 3) % 32]) begin
                        fail($sformatf("ACT to bank %0d in cycle %0d went ahead of the older request's ACT to bank %0d in cycle %0d",
                                       (7 * younger + 3) % 32, activated[(7 * younger + 3) % 32], (7 * older + 3) % 32,
                                       activated[(7 * older + 3) % 32]));
                    end
                end
            end
        end
        $display("note: %0d pairs of activates compared for age order", count);
        foreach (idle_slot_suspects[index]) begin
            if (!delayed[idle_slot_suspects[index].bank] && activated[idle_slot_suspects[index].bank] > idle_slot_suspects[index].cycle) begin
                fail($sformatf("slot p0 of cycle %0d carried no row command although the waiting ACT to bank %0d was legal there (issued in cycle %0d)",
                               idle_slot_suspects[index].cycle, idle_slot_suspects[index].bank,
                               activated[idle_slot_suspects[index].bank]));
            end
        end
    endfunction


    task automatic test_queues();
        timing_set_t set;
        timing_set_t spread;
        int          count;
        int          older;
        int          younger;

        set = fast_timing();
        startup(set);
        set_enable(1);
        wait_cycles(300);
        request_timeout = 20000;

        // Read reorder buffer full
        noc.response_block = 1;
        for (int line = 0; line < 90; line++) begin
            noc.read(address_of(line % 8, 0, (line / 8) % 16));
        end
        wait_stalled(300, 5000);
        count = model.responses_owed();
        $display("note: %0d reads accepted with noc_rsp_ready low", count);
        if (count < 60 || count > 68) begin
            fail($sformatf("noc_req_ready fell with %0d reads outstanding; the read reorder buffer holds 64 lines", count));
        end
        if (noc_req_ready) begin
            fail("noc_req_ready high with the read reorder buffer full");
        end
        noc.response_block = 0;
        wait_drained();

        // Request queue full of writes that wait for their data
        noc.data_block = 1;
        for (int line = 0; line < 70; line++) begin
            noc.write(address_of(8 + line % 8, 1, (line / 8) % 16), noc.random_line(), noc.random_strobe());
        end
        wait_stalled(300, 5000);
        count = model.writes_lacking_data();
        $display("note: %0d writes accepted without data", count);
        if (count < 24 || count > 50) begin
            fail($sformatf("noc_req_ready fell with %0d writes queued; the request queue holds 24 to 48", count));
        end
        if (!noc_wdata_ready) begin
            fail("noc_wdata_ready low while accepted writes lack data");
        end
        noc.data_block = 0;
        wait_drained();

        // A full queue of misses to one bank, each to its own row
        noc.data_block = 1;
        for (int line = 0; line < 40; line++) begin
            if (line % 3 == 0) begin
                noc.read(address_of(5, 40 + line, line % 16));
            end else begin
                noc.write(address_of(5, 40 + line, line % 16), noc.random_line(), '1);
            end
        end
        wait_stalled(100, 5000);
        noc.data_block = 0;
        wait_drained();
        for (int line = 0; line < 40; line++) begin
            noc.read(address_of(6 + 8 * (line % 2), 80 + line % 20, line % 16));
        end
        wait_drained();

        // Activates follow request age once the schedulers are enabled with every request waiting.
        // A bank that first needs a precharge, refresh or RFM is left out of the comparison.
        spread      = set;
        spread.rrd  = 0;
        spread.faw  = 0;
        program_timing(spread);
        set_enable(0);
        wait_cycles(40);
        dram.hold = 1;
        for (int index = 0; index < 24; index++) begin
            noc.read(address_of((7 * index + 3) % 32, 60 + index, index % 16));
        end
        wait_cycles(80);
        dram.row_log.delete();
        idle_slot_suspects.delete();
        dram.row_logging  = 1;
        slot_check_active = 1;
        set_enable(1);
        wait_drained();
        dram.row_logging  = 0;
        slot_check_active = 0;
        check_activate_order();

        // An activate that can go in p0 goes ahead of an older one that can go only in p1. The older
        // request waits for its bank's precharge, and tRP is swept so that it ends in p1 just as the
        // younger request reaches the head of a queue of activates to closed banks.
        for (int pair = 0; pair < 3; pair++) begin
            older          = (pair == 0) ? 18 : ((pair == 1) ? 3 : 11);
            younger        = (pair == 0) ? 22 : ((pair == 1) ? 23 : 14);
            slot_pair      = '{younger + 2, 9};
            slot_pair_hits = 0;
            for (int offset = -1; offset < 3; offset++) begin
                // Urgent refresh at a short interval closes every bank
                spread.refi = 128;
                spread.rp   = set.rp;
                spread.rc   = set.rc;
                program_timing(spread);
                wait_cycles(500);
                spread.refi = 16384;
                spread.rp   = 2 * (younger - 1) + offset;
                spread.rc   = spread.ras + spread.rp + 2;
                program_timing(spread);
                wait_cycles(100);
                noc.read(address_of(9, 1, 0));
                wait_drained();
                wait_cycles(20);
                set_enable(0);
                wait_cycles(20);
                for (int entry = 0; entry <= younger; entry++) begin
                    if (entry == older) begin
                        noc.read(address_of(9, 2, 0));
                    end else begin
                        noc.read(address_of((entry < 8) ? entry + 1 : entry + 2, 3 + offset, entry % 16));
                    end
                end
                wait_pending_below(1);
                wait_cycles(8);
                set_enable(1);
                wait_drained();
            end
            $display("note: entries %0d and %0d, %0d activates in p0 ahead of a p1-only older one",
                     younger, older, slot_pair_hits);
            if (slot_pair_hits == 0) begin
                fail($sformatf("bench: entry %0d never met entry %0d ready only in p1", younger, older));
            end
        end
        slot_pair = '{-1, -1};

        // A write that is the last hit before waiting misses, issued within tRTP of a read to its
        // bank, wherever it sits in the queue. Its implied precharge must still keep the read's tRTP.
        spread     = set;
        spread.rtp = 40;
        spread.rtw = 2;
        spread.wr  = 4;
        program_timing(spread);
        for (int pad = 0; pad < 22; pad++) begin
            noc.read(address_of(8, 1, 0));
            wait_drained();
            wait_cycles(30);
            set_enable(0);
            wait_cycles(20);
            for (int index = 0; index < pad; index++) begin
                noc.read(address_of(8, 10 + index, index % 16));
            end
            noc.read(address_of(8, 1, 1));
            noc.write(address_of(8, 1, 2), noc.random_line(), '1);
            noc.read(address_of(8, 2, 0));
            wait_pending_below(1);
            wait_cycles(8);
            set_enable(1);
            wait_drained();
        end
        program_timing(set);

        // Write acknowledge FIFO full
        noc.acknowledge_block = 1;
        for (int line = 0; line < 16; line++) begin
            noc.write(address_of(16 + line % 4, 2, line / 4), noc.random_line(), '1);
        end
        wait_cycles(400);
        count = model.acknowledges_owed();
        $display("note: %0d acknowledges owed with noc_wack_ready low", count);
        if (count < 4 || model.writes_lacking_data() == 0) begin
            fail($sformatf("with noc_wack_ready low, %0d acknowledges owed and %0d writes lacking data",
                           count, model.writes_lacking_data()));
        end
        noc.acknowledge_block = 0;
        wait_drained();

        // Everything blocked under mixed traffic, then released
        noc.response_block    = 1;
        noc.acknowledge_block = 1;
        random_traffic(150, '{0, 1, 2, 4, 8, 16}, 3, 16, 50, 2, 10);
        wait_cycles(1500);
        noc.response_block = 0;
        wait_cycles(200);
        noc.acknowledge_block = 0;
        wait_drained();
        request_timeout = 6000;
        read_region('{0, 1, 2, 4, 8, 16}, 3, 16);
    endtask

    // ------------------------------------------------------------------
    // 7. Refresh and refresh management at their limits
    // ------------------------------------------------------------------

    // Reads to one row accepted by the slice and not yet started
    function automatic int queued_reads(int bank, int row);
        int count;
        count = 0;
        foreach (model.requests[serial]) begin
            if (model.requests[serial].bursts == 0 && line_bank(model.requests[serial].line) == bank
                && line_row(model.requests[serial].line) == row) begin
                count++;
            end
        end
        return count;
    endfunction

    task automatic test_refresh();
        timing_set_t set;
        longint      start;
        int          earlier [BANKS];
        int          rfm_before;
        int          rfm_earlier [BANKS];
        int          interval_cycles;
        int          count;
        int          loop_banks [$];
        int          turn;
        int          urgent_bank;
        int          urgent_row;
        int          column;
        int          activates;
        longint      activate_cycle;
        int          lines;
        int          older;
        int          lines_fewest;
        int          lines_most;
        int          waited;
        int          tick_nck;
        int          observe;
        int          ticks;
        int          refresh_low;
        int          refresh_high;
        int          total;
        int          refreshes [BANKS];
        longint      precharge_cycle;
        longint      last_refresh;
        string       ticked;

        set        = fast_timing();
        set.refi   = 512;
        set.rfcpb  = 16;
        set.raaimt = 4;
        set.raammt = 10;
        startup(set);
        set_enable(1);
        wait_cycles(400);
        interval_cycles = set.refi / 2;

        // One-row hit loops on four banks in turn for ten refresh intervals. The queue stays full, so
        // each bank always has hits queued. A bank that owes at most 4 refreshes has taken at least
        // 6 of the 10 ticks.
        loop_banks = '{2, 6, 11, 29};
        foreach (loop_banks[index]) begin
            noc.read(address_of(loop_banks[index], 9, 0));
        end
        wait_drained();
        for (int bank = 0; bank < BANKS; bank++) begin
            earlier[bank] = dram.refresh_total[bank];
        end
        start = cycle;
        turn  = 0;
        while (cycle - start < 10 * interval_cycles + 100) begin
            if (noc.pending.size() < 6) begin
                if (random.chance(70)) begin
                    noc.read(address_of(loop_banks[turn], 9, random.range(0, 15)));
                end else begin
                    noc.write(address_of(loop_banks[turn], 9, random.range(0, 15)), noc.random_line(),
                              noc.random_strobe());
                end
                turn = (turn + 1) % loop_banks.size();
            end
            step_cycle();
        end
        wait_drained();
        foreach (loop_banks[index]) begin
            count = dram.refresh_total[loop_banks[index]] - earlier[loop_banks[index]];
            $display("note: bank %0d refreshed %0d times during the hit loop", loop_banks[index], count);
            if (count < 6) begin
                fail($sformatf("bank %0d refreshed %0d times in ten refresh intervals of row hits",
                               loop_banks[index], count));
            end
        end

        // Row misses to one bank drive its RAA count to RAAIMT and RAAMMT
        rfm_before = dram.rfm_total[7];
        for (int round = 0; round < 80; round++) begin
            if (round % 4 == 3) begin
                noc.write(address_of(7, 16 + round, round % 16), noc.random_line(), '1);
            end else begin
                noc.read(address_of(7, 16 + round, round % 16));
            end
        end
        wait_drained();
        $display("note: bank 7 RAA peak %0d, %0d RFM, %0d ACT", dram.raa_peak[7], dram.rfm_total[7] - rfm_before,
                 dram.activate_total[7]);
        if (dram.raa_peak[7] < set.raaimt || dram.rfm_total[7] == rfm_before) begin
            fail("bank 7 row misses did not reach RAAIMT or drew no RFM");
        end

        // Misses over every bank with odd thresholds, so that each bank draws RFM
        set.raaimt = 3;
        set.raammt = 7;
        set.refi   = 4096;
        program_timing(set);
        for (int bank = 0; bank < BANKS; bank++) begin
            rfm_earlier[bank] = dram.rfm_total[bank];
        end
        for (int round = 0; round < 16; round++) begin
            for (int bank = 0; bank < BANKS; bank++) begin
                if ((round + bank) % 5 == 0) begin
                    noc.write(address_of(bank, 100 + round, bank % 16), noc.random_line(), '1);
                end else begin
                    noc.read(address_of(bank, 100 + round, bank % 16));
                end
            end
            wait_pending_below(40);
        end
        wait_drained();
        for (int bank = 0; bank < BANKS; bank++) begin
            if (dram.rfm_total[bank] == rfm_earlier[bank]) begin
                fail($sformatf("bank %0d drew no RFM from 16 activates with RAAIMT 3 and RAAMMT 7", bank));
            end
        end

        // Refreshes per bank over two intervals of idle, once every bank is closed
        set.refi = 512;
        program_timing(set);
        wait_cycles(6 * interval_cycles);
        for (int bank = 0; bank < BANKS; bank++) begin
            earlier[bank] = dram.refresh_total[bank];
        end
        dram.refresh_log.delete();
        dram.refresh_logging = 1;
        wait_cycles(2 * interval_cycles);
        dram.refresh_logging = 0;

        // Idle refreshes follow the refresh timer, one bank per tick in bank order
        for (int index = 1; index < dram.refresh_log.size(); index++) begin
            if (dram.refresh_log[index].bank != (dram.refresh_log[index - 1].bank + 1) % BANKS
                || dram.refresh_log[index].cycle - dram.refresh_log[index - 1].cycle > set.refi / 64 + 1
                || dram.refresh_log[index].cycle - dram.refresh_log[index - 1].cycle < set.refi / 64 - 1) begin
                fail($sformatf("idle REFPB to bank %0d in cycle %0d follows bank %0d in cycle %0d; one bank every %0d cycles expected",
                               dram.refresh_log[index].bank, dram.refresh_log[index].cycle, dram.refresh_log[index - 1].bank,
                               dram.refresh_log[index - 1].cycle, set.refi / 64));
            end
        end
        for (int bank = 0; bank < BANKS; bank++) begin
            count = dram.refresh_total[bank] - earlier[bank];
            if (count < 1 || count > 3) begin
                fail($sformatf("bank %0d refreshed %0d times in two refresh intervals of idle, expected 2", bank, count));
            end
        end
        noc.read(address_of(7, 0, 0));
        wait_drained();

        // Refresh debt after a core reset with tRFCpb short against the tick interval. Every bank
        // owes 8 from the PREA, and with tRP below the tick interval each can be refreshed before its
        // first tick. The DRAM model fails a bank once it owes more than 8.
        set       = default_timing();
        set.refi  = 384;
        set.rfcpb = 28;
        set.rp    = 8;
        program_timing(set);
        for (int bank = 0; bank < BANKS; bank++) begin
            earlier[bank] = dram.refresh_total[bank];
        end
        core_reset_pulse(minimum_reset_ns());
        wait_reload();
        wait_cycles(set.settle + 2 * set.refi);
        for (int bank = 0; bank < BANKS; bank++) begin
            count = dram.refresh_total[bank] - earlier[bank];
            if (count < 4) begin
                fail($sformatf("bench: bank %0d took %0d REFPB in four refresh intervals after the core reset", bank, count));
            end
        end

        // Line starts per activation of a bank with an urgent refresh. With RAAIMT and RAAMMT at 1 each
        // ACT takes its bank's RAA count to RAAMMT, so the bank is urgent from the ACT until its next
        // refresh or RFM and counts as a waiting miss. Its hits are capped only once 8 lines have
        // started, and it is not precharged while an uncapped hit waits. Eight reads follow each ACT
        // beside the one that opened the row, so every activation starts at least 8 lines. Reads queued
        // before the ACT may count as older than the urgent refresh and go ahead of the cap, so at most
        // that many more than 8 may start. T_REFI at 0xFFE0 keeps ticks 2047 nCK apart.
        set        = fast_timing();
        set.rcd    = 24;
        set.ras    = 30;
        set.rc     = 40;
        set.rfcpb  = 16;
        set.refi   = 16'hFFE0;
        set.raaimt = 1;
        set.raammt = 1;
        set.settle = settle_for(set);
        program_timing(set);
        wait_cycles(200);
        urgent_bank  = 13;
        urgent_row   = 21;
        column       = 0;
        lines_fewest = 1000;
        lines_most   = 0;
        for (int activation = 0; activation < 6; activation++) begin
            if (queued_reads(urgent_bank, urgent_row) == 0 && noc.pending.size() == 0) begin
                noc.read(address_of(urgent_bank, urgent_row, column % 16));
                column++;
            end

            // Next ACT to the bank
            activates = dram.activate_total[urgent_bank];
            waited    = 0;
            while (dram.activate_total[urgent_bank] == activates) begin
                step_cycle();
                waited++;
                if (waited > 2000) begin
                    fail($sformatf("no ACT to bank %0d within %0d cycles with %0d reads to row %0d queued",
                                   urgent_bank, waited, queued_reads(urgent_bank, urgent_row), urgent_row));
                end
            end
            activate_cycle = dram.activate_stamp[urgent_bank].clock / 2;
            lines          = dram.line_start_total[urgent_bank];
            older          = queued_reads(urgent_bank, urgent_row);

            // tRCD of 24 nCK holds the first line start until these reads are queued
            for (int index = 0; index < 8; index++) begin
                noc.read(address_of(urgent_bank, urgent_row, column % 16));
                column++;
            end

            // Lines started until PRE or auto-precharge
            waited = 0;
            while (dram.bank_open[urgent_bank] && !dram.autopre_pending[urgent_bank]) begin
                step_cycle();
                waited++;
                if (waited > 2000) begin
                    fail($sformatf("bank %0d still open %0d cycles after its ACT in cycle %0d", urgent_bank, waited,
                                   activate_cycle));
                end
            end
            lines        = dram.line_start_total[urgent_bank] - lines;
            lines_fewest = (lines < lines_fewest) ? lines : lines_fewest;
            lines_most   = (lines > lines_most) ? lines : lines_most;
            if (lines < 8) begin
                fail($sformatf("bank %0d, urgent at RAAMMT, was closed after %0d line starts in its activation of cycle %0d with %0d reads to the row still queued; hits are capped only after 8",
                               urgent_bank, lines, activate_cycle, queued_reads(urgent_bank, urgent_row)));
            end
            if (lines > older + 8) begin
                fail($sformatf("bank %0d, urgent at RAAMMT, started %0d lines in its activation of cycle %0d; the cap allows 8 beyond the %0d reads queued at the ACT",
                               urgent_bank, lines, activate_cycle, older));
            end
        end
        wait_drained();
        $display("note: bank %0d urgent at RAAMMT: %0d to %0d line starts per activation", urgent_bank, lines_fewest,
                 lines_most);

        // REFPB per bank after a core reset in idle. Each bank owes 8 at the PREA, which starts the
        // refresh timer, and a tick every floor(T_REFI/32) nCK from it adds one to a bank in turn. The
        // counts are taken at 0.75 and 1.5 tick intervals, after the owed refreshes and away from any
        // tick. With RAAMMT at RAAIMT the first REFPB clears each RAA count, so no RFM comes between.
        tick_nck = set.refi / 32;
        dram.row_log.delete();
        dram.row_logging = 1;
        core_reset_pulse(minimum_reset_ns());
        wait_reload();

        // PREA after the reset
        precharge_cycle = -1;
        waited          = 0;
        while (precharge_cycle < 0) begin
            foreach (dram.row_log[index]) begin
                if (dram.row_log[index].command == COMMAND_PREA) begin
                    precharge_cycle = dram.row_log[index].cycle;
                end
            end
            if (precharge_cycle < 0) begin
                step_cycle();
                waited++;
                if (waited > 2000) begin
                    fail("no PREA within 2000 cycles of the reload after a core reset");
                end
            end
        end

        // REFPB per bank at each point
        for (int point = 0; point < 2; point++) begin
            observe = (point == 0) ? 3 * tick_nck / 8 : 3 * tick_nck / 4;
            wait_after_edge(precharge_cycle + observe);
            ticks        = 2 * observe / tick_nck;
            refresh_low  = 8 + ticks / BANKS;
            refresh_high = 8 + (ticks + BANKS - 1) / BANKS;
            total        = 0;
            last_refresh = precharge_cycle;
            for (int bank = 0; bank < BANKS; bank++) begin
                refreshes[bank] = 0;
            end
            foreach (dram.row_log[index]) begin
                if (dram.row_log[index].command == COMMAND_REFPB && dram.row_log[index].cycle > precharge_cycle) begin
                    refreshes[dram.row_log[index].bank]++;
                    last_refresh = dram.row_log[index].cycle;
                end
            end
            for (int bank = 0; bank < BANKS; bank++) begin
                total += refreshes[bank];
                if (refreshes[bank] < refresh_low || refreshes[bank] > refresh_high) begin
                    fail($sformatf("bank %0d took %0d REFPB in the %0d cycles after the PREA of a core reset; with 8 owed at the PREA and %0d ticks since, %0d to %0d expected",
                                   bank, refreshes[bank], observe, ticks, refresh_low, refresh_high));
                end
            end
            if (total != 8 * BANKS + ticks) begin
                fail($sformatf("%0d REFPB in the %0d cycles after the PREA of a core reset; 8 owed by each bank at the PREA and %0d ticks since make %0d",
                               total, observe, ticks, 8 * BANKS + ticks));
            end
            ticked = "";
            for (int bank = 0; bank < BANKS; bank++) begin
                if (refreshes[bank] > 8) begin
                    ticked = {ticked, $sformatf(" %0d", bank)};
                end
            end
            $display("note: %0d cycles after the PREA of a core reset, %0d ticks: %0d REFPB, the last %0d cycles after the PREA, banks above 8:%s",
                     observe, ticks, total, last_refresh - precharge_cycle, (ticked == "") ? " none" : ticked);
        end
        dram.row_logging = 0;
        dram.row_log.delete();
    endtask

    // ------------------------------------------------------------------
    // 8. Each reset alone in mid-traffic
    // ------------------------------------------------------------------

    task automatic start_reset_traffic(int count);
        int banks [$];
        for (int bank = 0; bank < BANKS; bank++) begin
            banks.push_back(bank);
        end
        random_traffic(count, banks, 4, 4, 50, 2, 6);
    endtask

    // Reset a quarter cycle after an edge, which is inside the cycle an event was seen in
    task automatic core_reset_after(int kind, int offset, string what);
        wait_for_event(kind, event_stamp(kind), 4000, what);
        wait_cycles(offset);
        core_reset_pulse(minimum_reset_ns());
        wait_reload();
        wait_drained();
    endtask

    // A write whose last beat meets the fall of rst_n, at fixed edges. The write is accepted at
    // edge 1615 with beat 0 at edge 1616, beat 1 is driven after edge 1631, and rst_n falls 794 ps
    // after that edge, so edge 1632 is edge 1 of the core reset.
    localparam longint LAST_BEAT_ACCEPT_EDGE = 1615;
    localparam longint LAST_BEAT_FALL_EDGE   = 1632;
    localparam int     LAST_BEAT_TAG         = 149;
    localparam real    LAST_BEAT_FALL_NS     = 0.794;

    task automatic reset_at_last_beat();
        bit     ready_before;
        int     beats_before;
        int     acknowledges_before;
        longint beat_edge;
        string  acknowledge_text;

        wait_drained();
        if (cycle >= LAST_BEAT_ACCEPT_EDGE - 2) begin
            fail($sformatf("bench: start-up ran to clk edge %0d, past the edges of the last-beat case", cycle));
        end

        // Request taken at edge 1615, beat 0 at 1616, beat 1 held back to 1632. On an idle slice
        // noc_req_ready may stay 0 until the cycle after valid rises, so where it shows 0 the
        // request is offered from edge 1614.
        wait_after_edge(LAST_BEAT_ACCEPT_EDGE - 2);
        if (noc_req_ready) begin
            wait_after_edge(LAST_BEAT_ACCEPT_EDGE - 1);
        end
        noc.next_tag = 8'(LAST_BEAT_TAG);
        noc.write(address_of(3, 5, 2), noc.random_line(), '1, 0, 0,
                  int'(LAST_BEAT_FALL_EDGE - LAST_BEAT_ACCEPT_EDGE - 2));
        wait_after_edge(LAST_BEAT_ACCEPT_EDGE + 1);
        if (noc.request_cycles.size() == 0 || noc.request_cycles[$] != LAST_BEAT_ACCEPT_EDGE
            || beat_cycles.size() == 0 || beat_cycles[$] != LAST_BEAT_ACCEPT_EDGE + 1) begin
            fail($sformatf("bench: the last-beat write was not accepted at clk edge %0d with beat 0 at edge %0d",
                           LAST_BEAT_ACCEPT_EDGE, LAST_BEAT_ACCEPT_EDGE + 1));
        end

        // Beat 1 is on the port from the negedge, and rst_n falls after it
        wait_after_edge(LAST_BEAT_FALL_EDGE - 1);
        #(last_clk_edge + LAST_BEAT_FALL_NS - $realtime);
        if (!(noc_wdata_valid && noc_wdata_last)) begin
            fail("bench: beat 1 of the last-beat write is not offered as rst_n falls");
        end
        ready_before        = noc_wdata_ready;
        beats_before        = beat_cycles.size();
        acknowledges_before = acknowledge_cycles.size();

        // The NoC withdraws beat 1 after edge 1632 and keeps noc_wack_ready at 1. A slice that keeps
        // the Interface has taken the beat there, so nothing is left to withdraw, and one that has
        // not must not acknowledge the write.
        fork
            core_reset_pulse(minimum_reset_ns());
            begin
                wait_after_edge(LAST_BEAT_FALL_EDGE);
                noc.data_valid = 0;
            end
        join
        wait_reload();
        wait_drained();

        beat_edge        = (beat_cycles.size() > beats_before) ? beat_cycles[beats_before] : -1;
        acknowledge_text = "no acknowledge";
        if (acknowledge_cycles.size() > acknowledges_before) begin
            acknowledge_text = $sformatf("acknowledge taken at edge %0d", acknowledge_cycles[acknowledges_before]);
        end
        $display("note: last beat at a core reset, write tag %0d accepted at clk edge %0d, rst_n fell %0.3f ns after edge %0d, beat 1 transferred at edge %0d, %s",
                 LAST_BEAT_TAG, LAST_BEAT_ACCEPT_EDGE, LAST_BEAT_FALL_NS, LAST_BEAT_FALL_EDGE - 1, beat_edge,
                 acknowledge_text);
        if (ready_before && beat_edge != LAST_BEAT_FALL_EDGE) begin
            fail($sformatf("noc_wdata_ready was 1 until rst_n fell, yet beat 1 of write tag %s offered at clk edge %0d, edge 1 of the core reset, was not transferred there, although the ready outputs run normally up to edge 2",
                           tag_text(8'(LAST_BEAT_TAG)), LAST_BEAT_FALL_EDGE));
        end
    endtask

    // A request offered from edge 1 or 2 of a core reset on an idle slice. It is transferred at the
    // first edge at which noc_req_ready is 1 and is then lost with the slice's other requests, or,
    // offered at edge 3, waits for the core to run and is served. A read served first leaves the
    // ready output at 1 before the fall, and without it the ready output may still be 0 from the
    // last reset until the cycle after valid rises.
    task automatic reset_during_request(int offer_edge, bit ready_first);
        bit         write;
        bit         ready_before;
        logic [7:0] tag;
        longint     fall_edge;
        int         taken_before;
        longint     taken_edge;
        string      kind;
        string      outcome;

        write = offer_edge == 1;
        kind  = "read";
        if (write) begin
            kind = "write";
        end
        if (ready_first) begin
            noc.read(address_of(6, 2, 0));
        end
        wait_drained();
        step_cycle();
        ready_before = noc_req_ready;
        fall_edge    = cycle;
        taken_before = noc.request_cycles.size();
        tag          = noc.next_tag;
        fork
            core_reset_pulse(minimum_reset_ns());
            begin
                if (offer_edge == 2) begin
                    wait_after_edge(fall_edge);
                end
                if (write) begin
                    noc.write(address_of(6, 3, 1), noc.random_line(), '1);
                end else begin
                    noc.read(address_of(6, 3, 2));
                end
            end
        join
        wait_reload();
        wait_drained();

        taken_edge = noc.request_cycles[taken_before] - fall_edge + 1;
        outcome    = "served after it";
        if (taken_edge < RESET_TAKEN_EDGE) begin
            outcome = "lost with the reset";
        end
        $display("note: %s tag %0d offered from clk edge %0d of a core reset with noc_req_ready %0b before the fall, transferred at edge %0d of it, %s",
                 kind, tag, offer_edge, ready_before, taken_edge, outcome);
        if (ready_before && taken_edge != offer_edge) begin
            fail($sformatf("%s tag %s offered from clk edge %0d after rst_n fell, on an idle slice with noc_req_ready 1 before the fall, was not transferred at that edge, although the ready outputs run normally up to edge 2",
                           kind, tag_text(tag), offer_edge));
        end
        if (!ready_before && offer_edge == 1 && taken_edge > 2) begin
            fail($sformatf("%s tag %s offered from clk edge 1 after rst_n fell, on an idle slice, was not transferred by edge 2, although noc_req_ready is 1 no later than the cycle after valid rises and runs normally up to edge 2",
                           kind, tag_text(tag)));
        end
    endtask

    // A CTRL.update write whose access phase spans the fall of presetn. The slice must commit the
    // written set if the write completed on the bus, at edge 1 or 2, and keep its old set if not.
    // The write latency of the first write afterwards tells the two sets apart.
    task automatic reset_during_apb_write();
        timing_set_t old_set;
        timing_set_t new_set;
        timing_set_t in_force;
        logic [31:0] value;
        bit          aborted;
        bit          effect;
        int          writes_before;
        bit          completed;
        int          completed_edge;
        string       bus_text;
        string       set_text;

        old_set       = active_set;
        new_set       = old_set;
        new_set.rcd   = old_set.rcd + 2;
        new_set.wrlat = (old_set.wrlat == 6) ? 5 : 6;
        write_parameters(new_set);
        dram.open_window(new_set, cycle);
        update_maybe_pending = 1;
        writes_before        = apb_bus_writes;
        fork
            apb_transfer(1, ADDRESS_CTRL, 32'd3, value, aborted, effect);
            begin
                wait (apb_psel && apb_penable && apb_paddr == ADDRESS_CTRL);
                #(apb_period * 0.1);
                apb_reset_pulse(minimum_reset_ns());
            end
        join
        completed      = apb_bus_writes > writes_before && word_address(apb_bus_write_address) == ADDRESS_CTRL;
        completed_edge = apb_bus_write_edge;
        wait_cycles(40);
        read_status(value);
        if (value[1] || value[5]) begin
            fail($sformatf("STATUS %h after an APB reset: update_pending and dirty must be 0", value));
        end
        update_maybe_pending = 0;

        // A write to settle which set is in force
        expect_one_of(new_set, old_set);
        set_enable(1);
        noc.write(address_of(2, 6, 1), noc.random_line(), '1);
        short_traffic();
        in_force = resolved_set();
        bus_text = "not completed on the bus";
        if (completed) begin
            bus_text = $sformatf("completed on the bus at pclk edge %0d of the reset", completed_edge);
        end
        set_text = "old";
        if (same_set(in_force, new_set)) begin
            set_text = "written";
        end
        $display("note: CTRL.update write across presetn falling: %s, %s parameter set in force", bus_text, set_text);
        if (!completed && same_set(in_force, new_set)) begin
            fail("APB write of 0x00000003 to CTRL (0x000) never completed on the bus (apb_pready 0 at every edge of its access phase), yet the slice committed the parameter set it requests");
        end
        if (completed && !same_set(in_force, new_set)) begin
            fail($sformatf("APB write of 0x00000003 to CTRL (0x000) completed on the bus at pclk edge %0d after presetn fell, yet the slice kept its old parameter set",
                           completed_edge));
        end
        if (!completed) begin
            fail("APB write of 0x00000003 to CTRL (0x000), whose access phase began before presetn fell, did not complete by pclk edge 2 of the reset");
        end
    endtask

    // +reset_case=last_beat, request_edge_1, request_edge_2 or apb_write runs only that one of the
    // transfer cases at the start
    task automatic test_resets();
        timing_set_t set;
        timing_set_t quick;
        logic [31:0] value;
        bit          aborted;
        bit          effect;
        int          tries;
        string       only_case;

        if (!$value$plusargs("reset_case=%s", only_case)) begin
            only_case = "";
        end

        // Transfers at the first two edges of a reset, with the parameters at their reset values
        startup(default_timing());
        set_enable(1);
        if (only_case == "" || only_case == "last_beat") begin
            reset_at_last_beat();
        end
        if (only_case == "" || only_case == "request_edge_1") begin
            reset_during_request(1, 0);
            reset_during_request(1, 1);
        end
        if (only_case == "" || only_case == "request_edge_2") begin
            reset_during_request(2, 1);
        end
        if (only_case == "" || only_case == "apb_write") begin
            reset_during_apb_write();
        end

        set = fast_timing();
        program_timing(set);
        wait_cycles(300);

        // Core reset around an activate, a write and a refresh
        for (int offset = 0; offset < 4; offset++) begin
            start_reset_traffic(40);
            core_reset_after(EVENT_ACTIVATE, offset, "activate");
            start_reset_traffic(40);
            core_reset_after(EVENT_WRITE, offset, "write command");
            start_reset_traffic(10);
            core_reset_after(EVENT_REFRESH, offset, "refresh");
        end

        // Core reset with every bank idle and out of debt. With tRP at 4 nCK a bank could take an
        // activate in the cycle after the PREA, so requests queued during the reload show whether
        // each bank came out of the reset owing its refreshes.
        quick    = set;
        quick.rp = 4;
        program_timing(quick);
        wait_cycles(300);
        core_reset_pulse(minimum_reset_ns());
        for (int bank = 0; bank < BANKS; bank++) begin
            noc.read(address_of(bank, 2, bank % 16));
        end
        wait_reload();
        wait_drained();
        program_timing(set);

        // Refresh debt and RAA count across a reset
        for (int round = 0; round < 30; round++) begin
            noc.read(address_of(5, round % 4, 0));
        end
        wait_cycles(60);
        core_reset_pulse(minimum_reset_ns());
        for (int round = 0; round < 10; round++) begin
            noc.read(address_of(5, round % 4, 1));
        end
        wait_reload();
        wait_drained();

        // Status while a long core reset holds
        start_reset_traffic(20);
        wait_cycles(30);
        rst_n = 0;
        #(12 * apb_period);
        read_status(value);
        if (value[0] || value[2] || value[3]) begin
            fail($sformatf("STATUS %h during a core reset: loaded, stray_read and framing_error must be 0", value));
        end
        rst_n = 1;
        update_maybe_pending = 1;
        wait_reload();
        wait_drained();

        // Read data with no read outstanding is dropped without a flag while the core is held, and
        // flagged once the core runs from the fifth edge after rst_n rises
        for (int run_edge = RUN_EDGE - 1; run_edge <= RUN_EDGE; run_edge++) begin
            core_reset_pulse(minimum_reset_ns());
            dram.stray_cycles.push_back(cycle + run_edge - 1);
            wait_reload();
            read_status(value);
            if (value[2] != (run_edge == RUN_EDGE)) begin
                fail($sformatf("STATUS.stray_read is %0b after read data at clk edge %0d after rst_n rose",
                               value[2], run_edge));
            end
            wait_drained();
        end

        // A request or beat offered as rst_n falls is transferred at edge 1 and lost
        for (int round = 0; round < 2; round++) begin
            tries = 0;
            noc.read(address_of(3, 0, round));
            noc.write(address_of(3, 0, round + 2), noc.random_line(), '1);
            noc.read(address_of(3, 1, round), 0);
            do begin
                step_cycle();
                #(clock_period * 0.35);
                tries++;
            end while (!((round == 0 && noc_req_valid && noc_req_ready)
                         || (round == 1 && noc_wdata_valid && noc_wdata_ready)) && tries < 200);
            if (tries >= 200) begin
                fail("bench: no handshake was offered to reset into");
            end
            core_reset_pulse(minimum_reset_ns());
            wait_reload();
            wait_drained();
        end

        // An APB transfer whose access phase spans the fall of presetn. Its first access edge is
        // edge 1, and with one wait state at most it completes by edge 2.
        for (int round = 0; round < 2; round++) begin
            fork
                apb_transfer(round, ADDRESS_STATUS, 0, value, aborted, effect);
                begin
                    wait (apb_psel && apb_penable);
                    #(apb_period * 0.1);
                    apb_reset_pulse(minimum_reset_ns());
                end
            join
            if (aborted) begin
                fail($sformatf("APB %s of STATUS (0x004) whose access phase began before presetn fell did not complete by pclk edge 2 of the reset",
                               round ? "write" : "read"));
            end
            wait_cycles(10);
            apb_read(ADDRESS_CTRL, value);
            set_enable(1);
            start_reset_traffic(20);
            wait_drained();
        end

        // A request in the first cycle after each reset ends
        noc.read(address_of(1, 0, 0));
        core_reset_pulse(minimum_reset_ns());
        wait_reload();
        wait_drained();
        noc.write(address_of(1, 0, 0), noc.random_line(), '1);
        apb_reset_pulse(minimum_reset_ns());
        apb_read(ADDRESS_CTRL, value);
        set_enable(1);
        wait_drained();
        read_region('{1, 2, 3, 4, 5}, 1, 4);
    endtask

    // ------------------------------------------------------------------
    // 9. Resets during a parameter transfer between the clocks
    // ------------------------------------------------------------------

    // The old set is the reset set with a shorter settle time, so an APB reset changes one register
    function automatic timing_set_t transfer_timing();
        timing_set_t set;
        set        = default_timing();
        set.settle = settle_for(set);
        return set;
    endfunction

    function automatic timing_set_t other_timing();
        timing_set_t set;
        set       = transfer_timing();
        set.rcd   = 30;
        set.rp    = 28;
        set.ras   = 60;
        set.rc    = 90;
        set.wtr   = 30;
        set.rtw   = 22;
        set.wrlat = 6;
        return set;
    endfunction

    task automatic short_traffic();
        random_traffic(24, '{0, 4, 8, 12, 16}, 2, 4, 50, 2, 4);
        wait_drained();
    endtask

    // The set the slice holds once an update has ended one way or the other
    function automatic void settle_set(timing_set_t set);
        dram.set_timing(set, cycle);
        active_set = set;
    endfunction

    // rst_n rises this long after the pclk edge that follows the update write. The APB reset's
    // third edge then clears the request around the capture.
    localparam real TRANSFER_RELEASE_NS = 16.0;

    task automatic test_transfer();
        timing_set_t old_set;
        timing_set_t new_set;
        logic [31:0] value;
        bit          aborted;
        bit          effect;
        int          committed;
        int          abandoned;
        parameter_values_t values;

        old_set = transfer_timing();
        new_set = other_timing();
        startup(old_set);
        set_enable(1);
        wait_cycles(200);

        // APB reset in each pclk cycle of the update transfer. A CTRL.update write that completes on
        // the bus, before the reset or at its first or second edge, starts a transfer that the
        // reset cannot overtake, and the core commits the whole written set. One that does not
        // complete leaves the old set.
        committed = 0;
        for (int offset = 0; offset < 10; offset++) begin
            write_parameters(new_set);
            dram.open_window(new_set, cycle);
            update_maybe_pending = 1;
            fork
                apb_transfer(1, ADDRESS_CTRL, 32'd3, value, aborted, effect);
                begin
                    repeat (offset) @(posedge pclk);
                    #(apb_period * 0.3);
                    apb_reset_pulse(minimum_reset_ns());
                end
            join
            wait_cycles(40);
            read_status(value);
            if (value[1] || value[5]) begin
                fail($sformatf("STATUS %h after an APB reset: update_pending and dirty must be 0", value));
            end
            apb_read(ADDRESS_CTRL, value);
            apb_read(12'(PARAMETER_BASE + 4 * 16), value);
            update_maybe_pending = 0;
            settle_set(effect ? new_set : old_set);
            committed += effect;
            set_enable(1);
            short_traffic();
            program_timing(old_set);
        end
        $display("note: APB reset across an update write, 10 offsets: %0d updates committed, %0d APB writes completed in a reset",
                 committed, apb_reset_window_writes);

        // An APB reset right after an update write still leaves the request in place for the capture
        // and the commit
        for (int round = 0; round < 3; round++) begin
            write_parameters(new_set);
            dram.open_window(new_set, cycle);
            update_maybe_pending = 1;
            apb_write(ADDRESS_CTRL, 32'd3);
            #(clock_period * 0.8 * round);
            apb_reset_pulse(minimum_reset_ns());
            update_maybe_pending = 0;
            wait_cycles(40);
            settle_set(new_set);
            set_enable(1);
            short_traffic();
            program_timing(old_set);
        end

        // Core reset in each pclk cycle of the update transfer
        for (int offset = 0; offset < 8; offset++) begin
            write_parameters(new_set);
            dram.open_window(new_set, cycle);
            update_maybe_pending = 1;
            fork
                apb_write(ADDRESS_CTRL, 32'd3);
                begin
                    repeat (offset) @(posedge pclk);
                    #(apb_period * 0.3);
                    core_reset_pulse(minimum_reset_ns());
                end
            join
            wait_reload();
            short_traffic();
            program_timing(old_set);
        end

        // An update requested during a core reset is captured as the core leaves it. An APB reset
        // whose clearing pclk edge lands around that capture abandons the transfer, and the reload
        // then brings in the default set. Otherwise the new set stays. Either way the slice holds
        // one whole set, and both outcomes must occur over the steps.
        committed = 0;
        abandoned = 0;
        for (int step = 0; step < 12; step++) begin
            write_parameters(new_set);
            dram.open_window(new_set, cycle);
            update_maybe_pending = 1;
            rst_n = 0;
            #(minimum_reset_ns());
            apb_write(ADDRESS_CTRL, 32'd3);
            @(posedge pclk);
            fork
                begin
                    #(TRANSFER_RELEASE_NS + real'(step) * clock_period);
                    rst_n = 1;
                end
                begin
                    #(apb_period - 1.0);
                    apb_reset_pulse(minimum_reset_ns());
                end
            join
            dram.open_window(default_timing(), cycle);
            wait_reload(0);
            expect_one_of(new_set, default_timing());
            set_enable(1);
            short_traffic();
            if (same_set(resolved_set(), new_set)) begin
                committed++;
            end else begin
                abandoned++;
            end
            program_timing(old_set);
        end
        $display("note: APB reset around the capture after a core reset: %0d updates committed, %0d abandoned and reloaded",
                 committed, abandoned);
        if (committed == 0 || abandoned == 0) begin
            fail("bench: the APB reset steps no longer straddle the capture after the core reset");
        end

        // Core reset with only part of a new set written
        values = values_from_timing(new_set);
        for (int index = 0; index < 6; index++) begin
            apb_write(12'(PARAMETER_BASE + 4 * index), values[index]);
        end
        apb_write(12'(PARAMETER_BASE + 4 * 16), values[16]);
        noc.read(address_of(4, 1, 1));
        core_reset_pulse(minimum_reset_ns());
        dram.hold = 1;
        noc.read(address_of(4, 1, 2));
        wait_cycles(400);
        read_status(value);
        if (value[0] || !value[5]) begin
            fail($sformatf("STATUS %h with a partial set written across a core reset: loaded 0 and dirty 1 expected", value));
        end
        for (int index = 6; index < PARAMETER_COUNT; index++) begin
            apb_write(12'(PARAMETER_BASE + 4 * index), values[index]);
        end
        dram.hold = 0;
        commit_parameters();
        wait_drained();
        short_traffic();
        program_timing(old_set);
        short_traffic();
    endtask

    // ------------------------------------------------------------------
    // 10. Both resets together at their minimum length
    // ------------------------------------------------------------------

    task automatic test_together();
        timing_set_t set;
        logic [31:0] value;
        real         offset;

        set = fast_timing();
        startup(set);
        set_enable(1);
        wait_cycles(200);

        for (int round = 0; round < 6; round++) begin
            random_traffic(random.range(10, 60), '{0, 3, 6, 9, 12, 24}, 3, 4, 50, 3, 10);
            wait_cycles(random.range(20, 300));
            // An update in flight when the resets hit
            if (round % 2 == 1) begin
                timing_set_t changed;
                changed     = set;
                changed.rcd = 7;
                dram.open_window(changed, cycle);
                update_maybe_pending = 1;
                fork
                    begin
                        int epoch;
                        epoch = apb_epoch;
                        apb_write(12'(PARAMETER_BASE), 32'd7);
                        if (epoch == apb_epoch) begin
                            apb_write(ADDRESS_CTRL, 32'd3);
                        end
                    end
                join_none
                wait_cycles(random.range(2, 60));
            end

            // Both resets assert together and release in either order
            offset = real'(random.range(0, 9)) * clock_period / 10.0;
            #(offset);
            rst_n   = 0;
            presetn = 0;
            apb_epoch++;
            #(minimum_reset_ns());
            if (round % 3 == 0) begin
                presetn = 1;
                #(real'(random.range(0, 20)) * clock_period / 4.0);
                rst_n = 1;
            end else begin
                rst_n = 1;
                #(real'(random.range(0, 20)) * clock_period / 4.0);
                presetn = 1;
            end
            update_maybe_pending = 1;
            dram.hold = 1;
            dram.open_window(default_timing(), cycle);
            wait_reload();
            for (int index = 0; index < PARAMETER_COUNT; index++) begin
                apb_read(12'(PARAMETER_BASE + 4 * index), value);
            end
            apb_read(ADDRESS_CTRL, value);
            program_timing(set);
            set_enable(1);
            wait_drained();
        end
        read_region('{0, 3, 6, 9, 12, 24}, 3, 4);
    endtask

    // ------------------------------------------------------------------
    // 11. Turnaround starvation
    // ------------------------------------------------------------------

    // Cycles from acceptance to burst 0 of a request held by the turnaround. Eight passing column
    // commands, the lines they leave half issued and the programmed turnaround take well under this.
    localparam int TURNAROUND_WAIT_LIMIT = 64;

    task automatic test_turnaround();
        timing_set_t set;
        longint      start;
        int          blocked_tag;

        set     = fast_timing();
        set.wtr = 20;
        set.rtw = 16;
        startup(set);
        set_enable(1);
        wait_cycles(300);

        for (int bank = 0; bank < 9; bank++) begin
            noc.read(address_of(bank, 4, 0));
        end
        wait_drained();

        for (int round = 0; round < 3; round++) begin
            // A read hit against a stream of write hits to other banks
            for (int index = 0; index < 40; index++) begin
                noc.write(address_of(1 + index % 8, 4, (index / 8) % 16), noc.random_line(), '1);
            end
            blocked_tag = int'(noc.next_tag);
            watch_tags[blocked_tag] = TURNAROUND_WAIT_LIMIT;
            noc.read(address_of(0, 4, 5 + round));
            for (int index = 40; index < 160; index++) begin
                noc.write(address_of(1 + index % 8, 4, (index / 8) % 16), noc.random_line(), '1);
            end
            start = cycle;
            wait_drained();

            // A write hit against a stream of read hits to other banks
            for (int index = 0; index < 40; index++) begin
                noc.read(address_of(1 + index % 8, 4, (index / 8) % 16));
            end
            blocked_tag = int'(noc.next_tag);
            watch_tags[blocked_tag] = TURNAROUND_WAIT_LIMIT;
            noc.write(address_of(0, 4, 9 + round), noc.random_line(), '1);
            for (int index = 40; index < 160; index++) begin
                noc.read(address_of(1 + index % 8, 4, (index / 8) % 16));
            end
            wait_drained();
        end
        read_region('{0}, 5, 16);
    endtask

    // ------------------------------------------------------------------
    // 12. Registers, parameter updates under traffic, status bits
    // ------------------------------------------------------------------

    task automatic test_registers();
        timing_set_t       set;
        timing_set_t       variant;
        parameter_values_t saved;
        logic [31:0]       value;
        int                unmapped [$];

        // Nothing issues before dfi_init_complete
        set = fast_timing();
        startup(set, 1);
        set_enable(1);
        wait_cycles(300);
        read_status(value);
        if (dram.first_command_cycle >= 0) begin
            fail("a DFI command issued before dfi_init_complete rose");
        end
        dfi_init_complete = 1;
        init_change_time  = $realtime;
        noc.read(address_of(2, 2, 2));
        wait_drained();
        wait_cycles(20);
        read_status(value);

        // Register read-back and reserved bits
        for (int index = 0; index < PARAMETER_COUNT; index++) begin
            saved[index] = parameter_mirror[index];
        end
        for (int index = 0; index < PARAMETER_COUNT; index++) begin
            apb_write(12'(PARAMETER_BASE + 4 * index), 32'hffff_ffff);
            apb_read(12'(PARAMETER_BASE + 4 * index), value);
            apb_write(12'(PARAMETER_BASE + 4 * index), 32'h0000_0000);
            apb_read(12'(PARAMETER_BASE + 4 * index), value);
            apb_write(12'(PARAMETER_BASE + 4 * index), saved[index]);
        end
        read_status(value);
        if (!value[5]) begin
            fail($sformatf("STATUS %h after parameter writes: dirty expected", value));
        end
        apb_write(ADDRESS_CTRL, 32'hffff_fffd);
        apb_read(ADDRESS_CTRL, value);
        apb_write(ADDRESS_STATUS, 32'hffff_ffff);
        read_status(value);

        // Unmapped addresses answer with pslverr
        unmapped = '{'h008, 'h00c, 'h058, 'h05c, 'h060, 'h100, 'h400, 'h7fc, 'hffc};
        foreach (unmapped[index]) begin
            apb_write(12'(unmapped[index]), 32'hffff_ffff);
            apb_read(12'(unmapped[index]), value);
        end
        for (int index = 0; index < PARAMETER_COUNT; index++) begin
            apb_read(12'(PARAMETER_BASE + 4 * index), value);
        end
        commit_parameters();
        random_traffic(40, '{1, 2, 3}, 2, 4, 50, 2, 4);
        wait_drained();

        // Write latency below 3 acts as 3
        for (int latency = 0; latency < 9; latency += 2) begin
            apb_write(12'(PARAMETER_BASE + 4 * 16), latency);
            commit_parameters();
            apb_read(12'(PARAMETER_BASE + 4 * 16), value);
            random_traffic(30, '{1, 2, 3}, 2, 4, 70, 2, 4);
            wait_drained();
        end
        program_timing(set);

        // A parameter write waits while an update is pending and is not part of it
        apb_write(12'(PARAMETER_BASE), 32'd9);
        variant = mirror_set();
        dram.open_window(variant, cycle);
        update_maybe_pending = 1;
        apb_write(ADDRESS_CTRL, 32'd3);
        apb_write(12'(PARAMETER_BASE + 4), 32'd11);
        apb_read(ADDRESS_CTRL, value);
        if (value[1]) begin
            fail("a parameter write completed while CTRL.update was still pending");
        end
        update_maybe_pending = 0;
        dram.set_timing(variant, cycle);
        read_status(value);
        if (!value[5] || value[1]) begin
            fail($sformatf("STATUS %h after a parameter write held across an update: dirty expected", value));
        end
        random_traffic(30, '{1, 2, 3}, 2, 4, 50, 2, 4);
        wait_drained();
        commit_parameters();

        // Parameter updates against traffic
        for (int round = 0; round < 4; round++) begin
            variant       = set;
            variant.rcd   = 4 + 2 * round;
            variant.rp    = 8 - round;
            variant.ras   = variant.rcd + 8;
            variant.rc    = variant.ras + variant.rp + 2;
            variant.wtr   = 4 + 3 * round;
            variant.rtw   = 10 - 2 * round;
            variant.ccd_l = 4 + round;
            variant.refi  = 1024 + 512 * (round % 2);
            random_traffic(60, '{0, 1, 2, 3, 4, 5, 6, 7}, 3, 4, 50, 2, 6);
            wait_cycles(random.range(10, 60));
            program_timing(variant);
        end
        wait_drained();
        program_timing(set);

        // Framing error is sticky
        noc.write(address_of(4, 0, 0), noc.random_line(), '1);
        noc.pending[noc.pending.size() - 1].last_first = 1;
        noc.write(address_of(4, 0, 1), noc.random_line(), '1);
        noc.pending[noc.pending.size() - 1].last_second = 0;
        noc.read(address_of(4, 0, 0));
        noc.read(address_of(4, 0, 1));
        wait_drained();
        read_status(value);
        if (!value[3]) begin
            fail("STATUS.framing_error not set after a wrong noc_wdata_last");
        end

        // Read data with no read outstanding
        wait_cycles(20);
        dram.stray_cycles.push_back(cycle + 5);
        wait_cycles(20);
        read_status(value);
        if (!value[2]) begin
            fail("STATUS.stray_read not set after read data with no read outstanding");
        end
        noc.read(address_of(4, 0, 1));
        wait_drained();
        read_status(value);

        // A core reset clears both sticky bits
        core_reset_pulse(minimum_reset_ns());
        wait_reload();
        read_status(value);
        if (value[3:2] != 0) begin
            fail($sformatf("STATUS %h after a core reset: sticky bits not cleared", value));
        end
        noc.read(address_of(4, 0, 0));
        wait_drained();

        // Address bits 1 and 0 ignored. The APB reset clears CTRL.enable, so the slice stays silent
        // until it is set again.
        apb_reset_pulse(minimum_reset_ns());
        dram.hold = 1;

        // Reads at every register address plus 1, 2 and 3, with the reset values
        for (int address = 0; address < PARAMETER_BASE + 4 * PARAMETER_COUNT; address += 4) begin
            if (mapped(12'(address))) begin
                for (int offset = 1; offset < 4; offset++) begin
                    apb_read(12'(address + offset), value);
                end
            end
        end

        // Parameter writes at unaligned addresses, read back at each register's own address
        variant       = set;
        variant.ccd_s = 3;
        variant.ccd_l = 5;
        variant.wrlat = 5;
        saved         = values_from_timing(variant);
        for (int index = 0; index < PARAMETER_COUNT; index++) begin
            apb_write(12'(PARAMETER_BASE + 4 * index + 1 + index % 3), saved[index]);
        end
        for (int index = 0; index < PARAMETER_COUNT; index++) begin
            apb_read(12'(PARAMETER_BASE + 4 * index), value);
        end

        // STATUS and CTRL at unaligned addresses
        apb_write(12'h006, 32'hffff_ffff);
        apb_write(12'h003, 32'd1);
        dram.hold = 0;
        apb_read(12'h002, value);
        read_status(value);
        if (!value[5]) begin
            fail($sformatf("STATUS %h after parameter writes at unaligned addresses: dirty expected", value));
        end
        commit_parameters();
        random_traffic(30, '{1, 2, 3}, 2, 4, 50, 2, 4);
        wait_drained();
    endtask

    // ------------------------------------------------------------------
    // 13. Turnaround starvation with the stream in the waiting bank
    // ------------------------------------------------------------------

    // Row 4 of banks 1 to 8, and of bank 0 for every fourth line
    function automatic logic [33:0] stream_address(int index);
        return address_of((index % 4 == 0) ? 0 : 1 + index % 8, 4, (index / 8) % 4);
    endfunction

    // One line in four of the stream goes to the waiting request's own bank. A line start there
    // keeps the request from starting in the next cycle, and that must not restart the count of
    // commands passing it.
    task automatic test_turnaround_own_bank();
        timing_set_t set;
        int          blocked_tag;

        set     = fast_timing();
        set.wtr = 20;
        set.rtw = 16;
        startup(set);
        set_enable(1);
        wait_cycles(300);

        for (int bank = 0; bank < 9; bank++) begin
            noc.read(address_of(bank, 4, 0));
        end
        wait_drained();

        for (int round = 0; round < 2; round++) begin
            // A read hit against a write stream
            for (int index = 0; index < 40; index++) begin
                noc.write(stream_address(index), noc.random_line(), '1);
            end
            blocked_tag = int'(noc.next_tag);
            watch_tags[blocked_tag] = TURNAROUND_WAIT_LIMIT;
            noc.read(address_of(0, 4, 12 + round));
            for (int index = 40; index < 160; index++) begin
                noc.write(stream_address(index), noc.random_line(), '1);
            end
            wait_drained();

            // A write hit against a read stream
            for (int index = 0; index < 40; index++) begin
                noc.read(stream_address(index));
            end
            blocked_tag = int'(noc.next_tag);
            watch_tags[blocked_tag] = TURNAROUND_WAIT_LIMIT;
            noc.write(address_of(0, 4, 14 + round), noc.random_line(), '1);
            for (int index = 40; index < 160; index++) begin
                noc.read(stream_address(index));
            end
            wait_drained();
        end
        read_region('{0}, 5, 16);
    endtask
