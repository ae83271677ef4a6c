// ----------------------------------------------------------------------
// hbm3_model.sv             DFI-side HBM3 pseudo-channel model
// ----------------------------------------------------------------------

`timescale 1ns/1ps

package hbm3_model_pkg;

    import bench_util_pkg::*;
    import butterwort_mc_model_pkg::*;

    localparam int     BANKS   = 32;
    localparam longint LONG_AGO = -64'sd1000000;

    // A tick reaches the port as a REFPB a few cycles later at the earliest, so the refresh deadline
    // is taken this many nCK after the end of each interval
    localparam int     TICK_REACTION = 8;

    // Row command codes
    localparam int COMMAND_ACT   = 0;
    localparam int COMMAND_PRE   = 1;
    localparam int COMMAND_PREA  = 2;
    localparam int COMMAND_REFPB = 3;
    localparam int COMMAND_REFAB = 4;
    localparam int COMMAND_RFM   = 5;

    // Spacing kinds
    localparam int SPACING_RCD   = 0;
    localparam int SPACING_RP    = 1;
    localparam int SPACING_RAS   = 2;
    localparam int SPACING_RC    = 3;
    localparam int SPACING_RRD   = 4;
    localparam int SPACING_FAW   = 5;
    localparam int SPACING_CCD_S = 6;
    localparam int SPACING_CCD_L = 7;
    localparam int SPACING_WTR   = 8;
    localparam int SPACING_RTW   = 9;
    localparam int SPACING_RTP   = 10;
    localparam int SPACING_WR    = 11;
    localparam int SPACING_RFCPB = 12;

    typedef struct {
        bit           row_valid      [2];
        logic [2:0]   row_command    [2];
        logic [4:0]   row_bank       [2];
        logic [13:0]  row_address    [2];
        bit           column_valid   [2];
        bit           column_write   [2];
        bit           column_autopre [2];
        logic [4:0]   column_bank    [2];
        logic [4:0]   column_address [2];
        bit           wrdata_enable;
        logic [255:0] wrdata;
        logic [31:0]  wrdata_mask;
    } dfi_sample_t;

    typedef struct {
        int          index;
        longint      cycle;
        bit          write;
        bit          autopre;
        logic [4:0]  bank;
        logic [13:0] row;
        logic [4:0]  column;
    } column_event_t;

    typedef struct {
        int           index;
        longint       cycle;
        longint       command_cycle;
        logic [255:0] data;
        logic [31:0]  mask;
    } write_data_event_t;

    typedef struct {
        longint clock;
        int     set;
    } stamp_t;

    typedef struct {
        longint cycle;
        int     bank;
    } refresh_record_t;

    // Refresh ticks per bank counted from an epoch in nCK at one interval
    typedef struct {
        longint epoch;
        longint base;
        int     interval;
    } tick_count_t;

    function automatic longint ticks_at(tick_count_t count, longint clock);
        if (count.interval <= 0) begin
            return count.base;
        end
        return count.base + (clock - count.epoch) / count.interval;
    endfunction

    // The slice's round-robin pointer keeps its place when the interval changes, so the phase
    // carries over as a fraction of the interval
    function automatic tick_count_t ticks_retimed(tick_count_t count, longint clock, int interval);
        longint phase;
        if (interval == count.interval) begin
            return count;
        end
        phase = (count.interval > 0) ? ((clock - count.epoch) % count.interval) * interval / count.interval : 0;
        return '{clock - phase, ticks_at(count, clock), interval};
    endfunction

    typedef struct {
        longint cycle;
        int     bank;
        int     command;
    } row_record_t;

    typedef struct {
        longint       due;
        logic [23:0]  key;
        int           index;
        logic [255:0] data;
    } read_return_t;

    typedef struct {
        longint      command_cycle;
        int          latency_first;
        int          latency_second;
        logic [23:0] key;
        int          index;
    } pending_write_t;

    function automatic string command_name(int command);
        case (command)
            COMMAND_ACT:   return "ACT";
            COMMAND_PRE:   return "PRE";
            COMMAND_PREA:  return "PREA";
            COMMAND_REFPB: return "REFPB";
            COMMAND_REFAB: return "REFAB";
            COMMAND_RFM:   return "RFM";
            default:       return $sformatf("code %0d", command);
        endcase
    endfunction

    function automatic int minimum(int first, int second);
        return (first < second) ? first : second;
    endfunction

    function automatic int maximum(int first, int second);
        return (first > second) ? first : second;
    endfunction

    // ------------------------------------------------------------------
    // Model
    // ------------------------------------------------------------------

    class hbm3_model;

        // Timing sets in force, the high set of each kept beside it
        timing_set_t    sets [$];
        timing_set_t    sets_high [$];
        timing_set_t    high_set;
        int             current;
        bit             window;
        bit             longest;
        int             latency_first;
        int             latency_second;
        int             raa_imt_low;
        int             raa_imt_high;
        int             raa_mmt_low;
        int             raa_mmt_high;
        int             refresh_interval;
        int             refresh_interval_fast;
        int             settle_cycles;
        int             read_latency;
        bit             slot_check;

        // Bank state
        bit             bank_open       [BANKS];
        logic [13:0]    open_row        [BANKS];
        bit             autopre_pending [BANKS];
        stamp_t         activate_stamp  [BANKS];
        stamp_t         precharge_stamp [BANKS];
        stamp_t         read_stamp      [BANKS];
        stamp_t         write_stamp     [BANKS];
        stamp_t         refresh_stamp   [BANKS];
        stamp_t         activate_history [$];
        stamp_t         column_stamp    [4];
        stamp_t         read_any;
        stamp_t         write_any;

        // Refresh and RAA accounting: slice view restarts at each core reset, DRAM view never. While
        // either of two intervals may be in force, the slow count bounds the deadline and the fast
        // count the refreshes owed.
        bit             slice_accounting;
        bit             dram_accounting;
        tick_count_t    slice_slow;
        tick_count_t    slice_fast;
        tick_count_t    dram_slow;
        int             slice_slack;
        int             dram_slack;
        int             slice_refreshes [BANKS];
        int             dram_refreshes  [BANKS];
        int             slice_raa_low   [BANKS];
        int             slice_raa_high  [BANKS];
        int             dram_raa_low    [BANKS];
        int             dram_raa_high   [BANKS];
        int             refresh_total   [BANKS];
        int             rfm_total       [BANKS];
        int             activate_total  [BANKS];
        int             line_start_total [BANKS];
        int             raa_peak        [BANKS];

        // Reset and start conditions
        bit             in_reset;
        bit             precharge_all_due;
        longint         release_cycle;
        int             init_low_cycles;
        bit             hold;
        int             hold_cycles;

        // Data
        logic [255:0]   memory [logic [23:0]];
        read_return_t   returns [$];
        pending_write_t pending_writes [$];
        longint         stray_cycles [$];
        int             command_index;
        column_event_t  column_events [$];
        write_data_event_t write_events [$];

        // Statistics
        longint         row_commands;
        longint         column_commands;
        int             autopre_total;
        int             autopre_held;
        longint         first_command_cycle;
        longint         last_activate_cycle;
        longint         last_write_cycle;
        longint         last_refresh_cycle;
        bit             refresh_logging;
        bit             row_logging;
        row_record_t    row_log [$];
        refresh_record_t refresh_log [$];

        function new(int latency);
            read_latency       = latency;
            slot_check         = 1;
            current            = 0;
            window             = 0;
            longest            = 0;
            command_index      = 0;
            row_commands       = 0;
            column_commands    = 0;
            autopre_total      = 0;
            autopre_held       = 0;
            first_command_cycle = -1;
            last_activate_cycle = -1;
            last_write_cycle    = -1;
            last_refresh_cycle  = -1;
            refresh_logging     = 0;
            row_logging         = 0;
            in_reset           = 1;
            precharge_all_due  = 1;
            release_cycle      = 0;
            init_low_cycles    = 0;
            hold               = 0;
            hold_cycles        = 0;
            slice_accounting   = 0;
            dram_accounting    = 0;
            slice_slack        = 1;
            dram_slack         = 1;
            apply_set(default_timing(), default_timing());
            refresh_interval_fast = refresh_interval;
            for (int bank = 0; bank < BANKS; bank++) begin
                bank_open[bank]       = 0;
                open_row[bank]        = '0;
                autopre_pending[bank] = 0;
                activate_stamp[bank]  = '{LONG_AGO, 0};
                precharge_stamp[bank] = '{LONG_AGO, 0};
                read_stamp[bank]      = '{LONG_AGO, 0};
                write_stamp[bank]     = '{LONG_AGO, 0};
                refresh_stamp[bank]   = '{LONG_AGO, 0};
                slice_refreshes[bank] = 0;
                dram_refreshes[bank]  = 0;
                slice_raa_low[bank]   = 0;
                slice_raa_high[bank]  = 0;
                dram_raa_low[bank]    = 0;
                dram_raa_high[bank]   = 0;
                refresh_total[bank]   = 0;
                rfm_total[bank]       = 0;
                activate_total[bank]  = 0;
                line_start_total[bank] = 0;
                raa_peak[bank]        = 0;
            end
            for (int group = 0; group < 4; group++) begin
                column_stamp[group] = '{LONG_AGO, 0};
            end
            read_any  = '{LONG_AGO, 0};
            write_any = '{LONG_AGO, 0};
        endfunction

        // --------------------------------------------------------------
        // Timing sets
        // --------------------------------------------------------------

        function automatic int field(timing_set_t set, int kind);
            case (kind)
                SPACING_RCD:   return set.rcd;
                SPACING_RP:    return set.rp;
                SPACING_RAS:   return set.ras;
                SPACING_RC:    return set.rc;
                SPACING_RRD:   return set.rrd;
                SPACING_FAW:   return set.faw;
                SPACING_CCD_S: return set.ccd_s;
                SPACING_CCD_L: return set.ccd_l;
                SPACING_WTR:   return set.wtr;
                SPACING_RTW:   return set.rtw;
                SPACING_RTP:   return set.rtp;
                SPACING_WR:    return set.wr;
                SPACING_RFCPB: return set.rfcpb;
                default:       return 0;
            endcase
        endfunction

        // A spacing that straddles a set change is held to the smaller value. A check that a command
        // came as early as allowed takes the larger, because the slice may have loaded either.
        function automatic int spacing(stamp_t stamp, int kind);
            if (longest) begin
                return maximum(field(sets_high[stamp.set], kind), field(high_set, kind));
            end
            return minimum(field(sets[stamp.set], kind), field(sets[current], kind));
        endfunction

        function automatic bit spaced(stamp_t stamp, longint clock, int kind);
            return (clock - stamp.clock) >= longint'(spacing(stamp, kind));
        endfunction

        function automatic string too_close(string rule, stamp_t stamp, longint clock, int kind, int bank);
            return $sformatf("%s violated on bank %0d: %0d nCK after the earlier command at nCK %0d, needs %0d",
                             rule, bank, clock - stamp.clock, stamp.clock, spacing(stamp, kind));
        endfunction

        function automatic timing_set_t timing_minimum(timing_set_t first, timing_set_t second);
            timing_set_t result;
            result.rcd    = minimum(first.rcd, second.rcd);
            result.rp     = minimum(first.rp, second.rp);
            result.ras    = minimum(first.ras, second.ras);
            result.rc     = minimum(first.rc, second.rc);
            result.rrd    = minimum(first.rrd, second.rrd);
            result.faw    = minimum(first.faw, second.faw);
            result.ccd_s  = minimum(first.ccd_s, second.ccd_s);
            result.ccd_l  = minimum(first.ccd_l, second.ccd_l);
            result.wtr    = minimum(first.wtr, second.wtr);
            result.rtw    = minimum(first.rtw, second.rtw);
            result.rtp    = minimum(first.rtp, second.rtp);
            result.wr     = minimum(first.wr, second.wr);
            result.rfcpb  = minimum(first.rfcpb, second.rfcpb);
            result.refi   = maximum(first.refi, second.refi);
            result.raaimt = minimum(first.raaimt, second.raaimt);
            result.raammt = minimum(first.raammt, second.raammt);
            result.wrlat  = minimum(first.wrlat, second.wrlat);
            result.settle = minimum(first.settle, second.settle);
            return result;
        endfunction

        function automatic timing_set_t timing_maximum(timing_set_t first, timing_set_t second);
            timing_set_t result;
            result.rcd    = maximum(first.rcd, second.rcd);
            result.rp     = maximum(first.rp, second.rp);
            result.ras    = maximum(first.ras, second.ras);
            result.rc     = maximum(first.rc, second.rc);
            result.rrd    = maximum(first.rrd, second.rrd);
            result.faw    = maximum(first.faw, second.faw);
            result.ccd_s  = maximum(first.ccd_s, second.ccd_s);
            result.ccd_l  = maximum(first.ccd_l, second.ccd_l);
            result.wtr    = maximum(first.wtr, second.wtr);
            result.rtw    = maximum(first.rtw, second.rtw);
            result.rtp    = maximum(first.rtp, second.rtp);
            result.wr     = maximum(first.wr, second.wr);
            result.rfcpb  = maximum(first.rfcpb, second.rfcpb);
            result.refi   = maximum(first.refi, second.refi);
            result.raaimt = maximum(first.raaimt, second.raaimt);
            result.raammt = maximum(first.raammt, second.raammt);
            result.wrlat  = maximum(first.wrlat, second.wrlat);
            result.settle = maximum(first.settle, second.settle);
            return result;
        endfunction

        // The low set bounds every spacing, the high set the thresholds and the refresh interval
        function automatic void apply_set(timing_set_t low, timing_set_t high);
            sets.push_back(low);
            sets_high.push_back(high);
            current          = sets.size() - 1;
            high_set         = high;
            latency_first    = low.wrlat;
            latency_second   = high.wrlat;
            raa_imt_low      = low.raaimt;
            raa_imt_high     = high.raaimt;
            raa_mmt_low      = low.raammt;
            raa_mmt_high     = high.raammt;
            refresh_interval = (high.refi / 32) * 32;
            settle_cycles    = low.settle;
        endfunction

        // Ticks counted so far are kept when an interval changes
        function automatic void rebase(longint cycle, int slow_interval, int fast_interval);
            if (slow_interval == refresh_interval && fast_interval == refresh_interval_fast) begin
                return;
            end
            if (slice_accounting) begin
                slice_slow  = ticks_retimed(slice_slow, 2 * cycle, slow_interval);
                slice_fast  = ticks_retimed(slice_fast, 2 * cycle, fast_interval);
                slice_slack = minimum(slice_slack + 1, 3);
            end
            if (dram_accounting) begin
                dram_slow  = ticks_retimed(dram_slow, 2 * cycle, slow_interval);
                dram_slack = minimum(dram_slack + 1, 3);
            end
        endfunction

        function automatic void set_timing(timing_set_t set, longint cycle);
            rebase(cycle, (set.refi / 32) * 32, (set.refi / 32) * 32);
            window = 0;
            apply_set(set, set);
            refresh_interval_fast = refresh_interval;
        endfunction

        // Between an update request and its observed completion either set may be in force
        function automatic void open_window(timing_set_t new_set, longint cycle);
            timing_set_t low;
            timing_set_t high;
            int          fast;
            low  = timing_minimum(sets[current], new_set);
            high = timing_maximum(high_set, new_set);
            if (new_set.wrlat != sets[current].wrlat && new_set.wrlat != high_set.wrlat
                && sets[current].wrlat != high_set.wrlat) begin
                fail("bench: a third write latency in one parameter window");
            end
            fast = minimum(refresh_interval_fast, (new_set.refi / 32) * 32);
            rebase(cycle, (high.refi / 32) * 32, fast);
            window = 1;
            apply_set(low, high);
            refresh_interval_fast = fast;
        endfunction

        // --------------------------------------------------------------
        // Resets
        // --------------------------------------------------------------

        // At the edge that takes the core reset. Write data due up to this edge has been checked,
        // and data due later never leaves the slice.
        function automatic void core_reset(longint cycle);
            in_reset          = 1;
            precharge_all_due = 1;
            slice_accounting  = 0;
            pending_writes.delete();
        endfunction

        function automatic void core_release(longint cycle);
            in_reset      = 0;
            release_cycle = cycle;
        endfunction

        // --------------------------------------------------------------
        // Bank helpers
        // --------------------------------------------------------------

        function automatic bit is_open(int bank, longint clock);
            if (!bank_open[bank]) begin
                return 0;
            end
            if (autopre_pending[bank] && clock >= precharge_stamp[bank].clock) begin
                return 0;
            end
            return 1;
        endfunction

        function automatic void settle_bank(int bank, longint clock);
            if (autopre_pending[bank] && clock >= precharge_stamp[bank].clock) begin
                autopre_pending[bank] = 0;
                bank_open[bank]       = 0;
            end
        endfunction

        function automatic logic [23:0] memory_key(logic [4:0] bank, logic [13:0] row, logic [4:0] column);
            return {bank, row, column};
        endfunction

        function automatic logic [255:0] memory_read(logic [23:0] key);
            if (memory.exists(key)) begin
                return memory[key];
            end
            return initial_beat(dram_line(key[23:19], key[18:5], key[4:1]), key[0]);
        endfunction

        // --------------------------------------------------------------
        // Earliest legal nCK of a command, from the commands so far
        // --------------------------------------------------------------

        function automatic longint after(stamp_t stamp, int kind);
            return stamp.clock + longint'(spacing(stamp, kind));
        endfunction

        function automatic longint latest(longint first, longint second);
            return (first > second) ? first : second;
        endfunction

        function automatic longint earliest_row(int command, int bank);
            longint earliest;
            earliest = LONG_AGO;
            longest  = 1;
            case (command)
                COMMAND_ACT: begin
                    earliest = latest(after(precharge_stamp[bank], SPACING_RP), after(activate_stamp[bank], SPACING_RC));
                    earliest = latest(earliest, after(refresh_stamp[bank], SPACING_RFCPB));
                    if (activate_history.size() > 0) begin
                        earliest = latest(earliest, after(activate_history[activate_history.size() - 1], SPACING_RRD));
                    end
                    if (activate_history.size() >= 4) begin
                        earliest = latest(earliest, after(activate_history[activate_history.size() - 4], SPACING_FAW));
                    end
                end
                COMMAND_PRE: begin
                    earliest = latest(after(activate_stamp[bank], SPACING_RAS), after(read_stamp[bank], SPACING_RTP));
                    earliest = latest(earliest, after(write_stamp[bank], SPACING_WR));
                end
                default: begin
                end
            endcase
            longest = 0;
            return earliest;
        endfunction

        function automatic longint earliest_column(bit write, int bank);
            longint earliest;
            longest  = 1;
            earliest = after(activate_stamp[bank], SPACING_RCD);
            for (int group = 0; group < 4; group++) begin
                earliest = latest(earliest, after(column_stamp[group], (group == bank % 4) ? SPACING_CCD_L : SPACING_CCD_S));
            end
            earliest = latest(earliest, write ? after(read_any, SPACING_RTW) : after(write_any, SPACING_WTR));
            longest = 0;
            return earliest;
        endfunction

        // The other direction's recovery at a burst, tRTP after a read for a write and tWR after a
        // write for a read, at the largest spacing the slice may hold
        function automatic bit recovery_running(bit write, int bank, longint clock);
            bit running;
            longest = 1;
            running = write ? after(read_stamp[bank], SPACING_RTP) > clock : after(write_stamp[bank], SPACING_WR) > clock;
            longest = 0;
            return running;
        endfunction

        // Rules at the largest spacing the slice may hold, for checks that a command came as early as allowed
        function automatic string row_rules_longest(int command, int bank, logic [13:0] address, longint clock);
            string problem;
            longest = 1;
            problem = row_rules(command, bank, address, clock);
            longest = 0;
            return problem;
        endfunction

        function automatic string column_rules_longest(bit write, bit autopre, int bank, logic [4:0] column,
                                                       longint clock);
            string problem;
            longest = 1;
            problem = column_rules(write, autopre, bank, column, clock);
            longest = 0;
            return problem;
        endfunction

        // --------------------------------------------------------------
        // Row commands
        // --------------------------------------------------------------

        // Returns the first rule the command breaks at this nCK, or an empty string
        function automatic string row_rules(int command, int bank, logic [13:0] address, longint clock);
            if (command != COMMAND_ACT && address != 0) begin
                return $sformatf("%s with row address %h (must be 0)", command_name(command), address);
            end
            case (command)
                COMMAND_ACT: begin
                    if (is_open(bank, clock)) begin
                        return $sformatf("ACT to bank %0d, which is open on row %h", bank, open_row[bank]);
                    end
                    if (autopre_pending[bank] && clock < precharge_stamp[bank].clock) begin
                        return $sformatf("ACT to bank %0d before its auto-precharge at nCK %0d",
                                         bank, precharge_stamp[bank].clock);
                    end
                    if (!spaced(precharge_stamp[bank], clock, SPACING_RP)) begin
                        return too_close("tRP (PRE to ACT)", precharge_stamp[bank], clock, SPACING_RP, bank);
                    end
                    if (!spaced(activate_stamp[bank], clock, SPACING_RC)) begin
                        return too_close("tRC", activate_stamp[bank], clock, SPACING_RC, bank);
                    end
                    if (!spaced(refresh_stamp[bank], clock, SPACING_RFCPB)) begin
                        return too_close("tRFCpb (refresh to ACT)", refresh_stamp[bank], clock, SPACING_RFCPB, bank);
                    end
                    if (activate_history.size() > 0
                        && !spaced(activate_history[activate_history.size() - 1], clock, SPACING_RRD)) begin
                        return too_close("tRRD", activate_history[activate_history.size() - 1], clock,
                                         SPACING_RRD, bank);
                    end
                    if (activate_history.size() >= 4
                        && !spaced(activate_history[activate_history.size() - 4], clock, SPACING_FAW)) begin
                        return too_close("tFAW (fifth ACT in the window)", activate_history[activate_history.size() - 4],
                                         clock, SPACING_FAW, bank);
                    end
                    if (slice_raa_low[bank] >= raa_mmt_high) begin
                        return $sformatf("ACT to bank %0d with its RAA count at %0d, at or above RAAMMT %0d (count restarts at RAAMMT after a core reset)",
                                         bank, slice_raa_low[bank], raa_mmt_high);
                    end
                    if (dram_raa_low[bank] >= raa_mmt_high) begin
                        return $sformatf("ACT to bank %0d with the DRAM's RAA count at %0d, at or above RAAMMT %0d",
                                         bank, dram_raa_low[bank], raa_mmt_high);
                    end
                end
                COMMAND_PRE: begin
                    if (autopre_pending[bank] && clock < precharge_stamp[bank].clock) begin
                        return $sformatf("PRE to bank %0d while its auto-precharge is pending", bank);
                    end
                    if (!is_open(bank, clock)) begin
                        return $sformatf("PRE to bank %0d, which is closed", bank);
                    end
                    if (!spaced(activate_stamp[bank], clock, SPACING_RAS)) begin
                        return too_close("tRAS", activate_stamp[bank], clock, SPACING_RAS, bank);
                    end
                    if (!spaced(read_stamp[bank], clock, SPACING_RTP)) begin
                        return too_close("tRTP", read_stamp[bank], clock, SPACING_RTP, bank);
                    end
                    if (!spaced(write_stamp[bank], clock, SPACING_WR)) begin
                        return too_close("tWR", write_stamp[bank], clock, SPACING_WR, bank);
                    end
                end
                COMMAND_PREA: begin
                    if (bank != 0) begin
                        return $sformatf("PREA with bank field %0d (must be 0)", bank);
                    end
                    for (int target = 0; target < BANKS; target++) begin
                        if (is_open(target, clock) || (autopre_pending[target] && clock < precharge_stamp[target].clock)) begin
                            if (!spaced(activate_stamp[target], clock, SPACING_RAS)) begin
                                return {"PREA: ", too_close("tRAS", activate_stamp[target], clock, SPACING_RAS, target)};
                            end
                            if (!spaced(read_stamp[target], clock, SPACING_RTP)) begin
                                return {"PREA: ", too_close("tRTP", read_stamp[target], clock, SPACING_RTP, target)};
                            end
                            if (!spaced(write_stamp[target], clock, SPACING_WR)) begin
                                return {"PREA: ", too_close("tWR", write_stamp[target], clock, SPACING_WR, target)};
                            end
                        end
                        if (!spaced(refresh_stamp[target], clock, SPACING_RFCPB)) begin
                            return {"PREA: ", too_close("tRFCpb", refresh_stamp[target], clock, SPACING_RFCPB, target)};
                        end
                    end
                end
                COMMAND_REFPB, COMMAND_RFM: begin
                    if (is_open(bank, clock) || (autopre_pending[bank] && clock < precharge_stamp[bank].clock)) begin
                        return $sformatf("%s to bank %0d, which is open", command_name(command), bank);
                    end
                    if (!spaced(precharge_stamp[bank], clock, SPACING_RP)) begin
                        return too_close({"tRP (PRE to ", command_name(command), ")"}, precharge_stamp[bank], clock,
                                         SPACING_RP, bank);
                    end
                    if (!spaced(refresh_stamp[bank], clock, SPACING_RFCPB)) begin
                        return too_close({"tRFCpb (refresh to ", command_name(command), ")"}, refresh_stamp[bank],
                                         clock, SPACING_RFCPB, bank);
                    end
                    if (command == COMMAND_RFM && slice_raa_high[bank] < raa_imt_low) begin
                        return $sformatf("RFM to bank %0d with its RAA count at %0d, below RAAIMT %0d",
                                         bank, slice_raa_high[bank], raa_imt_low);
                    end
                end
                COMMAND_REFAB: begin
                    return "REFAB issued (reserved, never issued by the slice)";
                end
                default: begin
                    return $sformatf("unused row command code %0d", command);
                end
            endcase
            return "";
        endfunction

        function automatic void row_commit(int command, int bank, logic [13:0] address, longint clock, longint cycle);
            stamp_t stamp;
            stamp = '{clock, current};
            if (row_logging) begin
                row_log.push_back('{cycle, bank, command});
            end
            case (command)
                COMMAND_ACT: begin
                    settle_bank(bank, clock);
                    bank_open[bank]      = 1;
                    open_row[bank]       = address;
                    activate_stamp[bank] = stamp;
                    activate_history.push_back(stamp);
                    if (activate_history.size() > 4) begin
                        void'(activate_history.pop_front());
                    end
                    slice_raa_low[bank]++;
                    slice_raa_high[bank]++;
                    dram_raa_low[bank]++;
                    dram_raa_high[bank]++;
                    activate_total[bank]++;
                    last_activate_cycle = cycle;

                    raa_peak[bank] = maximum(raa_peak[bank], dram_raa_low[bank]);
                end
                COMMAND_PRE: begin
                    bank_open[bank]       = 0;
                    precharge_stamp[bank] = stamp;
                end
                COMMAND_PREA: begin
                    for (int target = 0; target < BANKS; target++) begin
                        bank_open[target]       = 0;
                        autopre_pending[target] = 0;
                        precharge_stamp[target] = stamp;
                    end
                end
                COMMAND_REFPB, COMMAND_RFM: begin
                    settle_bank(bank, clock);
                    refresh_stamp[bank]  = stamp;
                    slice_raa_low[bank]  = maximum(0, slice_raa_low[bank] - raa_imt_high);
                    slice_raa_high[bank] = maximum(0, slice_raa_high[bank] - raa_imt_low);
                    dram_raa_low[bank]   = maximum(0, dram_raa_low[bank] - raa_imt_high);
                    dram_raa_high[bank]  = maximum(0, dram_raa_high[bank] - raa_imt_low);
                    if (command == COMMAND_REFPB) begin
                        slice_refreshes[bank]++;
                        dram_refreshes[bank]++;
                        refresh_total[bank]++;
                        last_refresh_cycle = cycle;
                        if (refresh_logging) begin
                            refresh_log.push_back('{cycle, bank});
                        end
                    end else begin
                        rfm_total[bank]++;
                    end
                end
                default: begin
                end
            endcase
        endfunction

        // --------------------------------------------------------------
        // Column commands
        // --------------------------------------------------------------

        function automatic string column_rules(bit write, bit autopre, int bank, logic [4:0] column, longint clock);
            int group;
            group = bank % 4;
            if (autopre_pending[bank]) begin
                return $sformatf("%s to bank %0d after an auto-precharge to it", write ? "WR" : "RD", bank);
            end
            if (!is_open(bank, clock)) begin
                return $sformatf("%s to bank %0d, which is closed", write ? "WR" : "RD", bank);
            end
            if (!spaced(activate_stamp[bank], clock, SPACING_RCD)) begin
                return too_close("tRCD", activate_stamp[bank], clock, SPACING_RCD, bank);
            end
            for (int other = 0; other < 4; other++) begin
                if (other == group && !spaced(column_stamp[other], clock, SPACING_CCD_L)) begin
                    return too_close("tCCD_L (same bank group)", column_stamp[other], clock, SPACING_CCD_L, bank);
                end
                if (other != group && !spaced(column_stamp[other], clock, SPACING_CCD_S)) begin
                    return too_close($sformatf("tCCD_S (after bank group %0d)", other), column_stamp[other], clock,
                                     SPACING_CCD_S, bank);
                end
            end
            if (!write && !spaced(write_any, clock, SPACING_WTR)) begin
                return too_close("tWTR (WR to RD, any bank)", write_any, clock, SPACING_WTR, bank);
            end
            if (write && !spaced(read_any, clock, SPACING_RTW)) begin
                return too_close("tRTW (RD to WR, any bank)", read_any, clock, SPACING_RTW, bank);
            end
            if (autopre && column[0] == 0) begin
                return $sformatf("auto-precharge on burst 0 (bank %0d column %0d)", bank, column);
            end

            // The implied precharge keeps the other direction's recovery like an explicit PRE
            if (autopre && !write && implied_precharge(write, bank, clock) < after(write_stamp[bank], SPACING_WR)) begin
                return $sformatf("tWR violated by the auto-precharge of bank %0d: implied at nCK %0d, write at nCK %0d, needs %0d",
                                 bank, implied_precharge(write, bank, clock), write_stamp[bank].clock,
                                 spacing(write_stamp[bank], SPACING_WR));
            end
            if (autopre && write && implied_precharge(write, bank, clock) < after(read_stamp[bank], SPACING_RTP)) begin
                return $sformatf("tRTP violated by the auto-precharge of bank %0d: implied at nCK %0d, read at nCK %0d, needs %0d",
                                 bank, implied_precharge(write, bank, clock), read_stamp[bank].clock,
                                 spacing(read_stamp[bank], SPACING_RTP));
            end
            return "";
        endfunction

        // The DRAM holds an implied precharge until tRAS has passed since the activate
        function automatic longint implied_precharge(bit write, int bank, longint clock);
            return latest(clock + longint'(write ? sets[current].wr : sets[current].rtp),
                          after(activate_stamp[bank], SPACING_RAS));
        endfunction

        function automatic bit held_by_activate(bit write, int bank, longint clock);
            return after(activate_stamp[bank], SPACING_RAS) > clock + longint'(write ? sets[current].wr : sets[current].rtp);
        endfunction

        function automatic void column_commit(bit write, bit autopre, int bank, logic [4:0] column, longint clock,
                                              longint cycle);
            stamp_t         stamp;
            column_event_t  event_record;
            read_return_t   read_return;
            pending_write_t pending;
            stamp = '{clock, current};
            column_stamp[bank % 4] = stamp;
            if (column[0] == 0) begin
                line_start_total[bank]++;
            end
            if (write) begin
                last_write_cycle  = cycle;
                write_any         = stamp;
                write_stamp[bank] = stamp;
            end else begin
                read_any         = stamp;
                read_stamp[bank] = stamp;
            end
            if (autopre) begin
                autopre_total++;
                autopre_held += held_by_activate(write, bank, clock);
                autopre_pending[bank] = 1;
                precharge_stamp[bank] = '{implied_precharge(write, bank, clock), current};
            end
            event_record.index   = command_index;
            event_record.cycle   = cycle;
            event_record.write   = write;
            event_record.autopre = autopre;
            event_record.bank    = bank;
            event_record.row     = open_row[bank];
            event_record.column  = column;
            column_events.push_back(event_record);
            if (write) begin
                pending.command_cycle  = cycle;
                pending.latency_first  = latency_first;
                pending.latency_second = latency_second;
                pending.key            = memory_key(bank, open_row[bank], column);
                pending.index          = command_index;
                pending_writes.push_back(pending);
            end else begin
                read_return.due   = cycle + read_latency;
                read_return.key   = memory_key(bank, open_row[bank], column);
                read_return.index = command_index;
                read_return.data  = memory_read(read_return.key);
                returns.push_back(read_return);
            end
            command_index++;
        endfunction

        // --------------------------------------------------------------
        // One core cycle of the DFI port
        // --------------------------------------------------------------

        function automatic void step(longint cycle, dfi_sample_t sample, bit init_complete);
            bit     any_command;
            int     banks_used [$];
            string  problem;
            longint clock;

            init_low_cycles = init_complete ? 0 : init_low_cycles + 1;
            hold_cycles     = hold ? hold_cycles + 1 : 0;
            any_command     = sample.row_valid[0] || sample.row_valid[1]
                              || sample.column_valid[0] || sample.column_valid[1];

            // Start conditions
            if (any_command) begin
                if (first_command_cycle < 0) begin
                    first_command_cycle = cycle;
                end
                if (init_low_cycles >= 4) begin
                    fail("DFI command while dfi_init_complete is low");
                end
                if (hold_cycles >= 8) begin
                    fail("DFI command while the slice must stay silent (CTRL.enable low or parameter reload not done)");
                end
                if (precharge_all_due) begin
                    if (!(sample.row_valid[0] && sample.row_command[0] == COMMAND_PREA && !sample.row_valid[1]
                          && !sample.column_valid[0] && !sample.column_valid[1])) begin
                        fail("the first command after a core reset is not a lone PREA in slot p0");
                    end
                    if (cycle - release_cycle < longint'(settle_cycles)) begin
                        fail($sformatf("PREA %0d cycles after the core reset ended, before T_SETTLE (%0d cycles)",
                                       cycle - release_cycle, settle_cycles));
                    end
                    precharge_all_due = 0;
                end
            end

            if (sample.column_valid[0] && sample.column_valid[1]) begin
                fail("column commands in both slots of one cycle");
            end

            // One command per bank per cycle
            for (int slot = 0; slot < 2; slot++) begin
                if (sample.row_valid[slot]) begin
                    if (sample.row_command[slot] == COMMAND_PREA && (sample.row_valid[1 - slot]
                        || sample.column_valid[0] || sample.column_valid[1])) begin
                        fail("PREA shares its cycle with another command");
                    end
                    banks_used.push_back(int'(sample.row_bank[slot]));
                end
            end
            for (int slot = 0; slot < 2; slot++) begin
                if (sample.column_valid[slot]) begin
                    banks_used.push_back(int'(sample.column_bank[slot]));
                end
            end
            for (int first = 0; first < banks_used.size(); first++) begin
                for (int second = first + 1; second < banks_used.size(); second++) begin
                    if (banks_used[first] == banks_used[second]) begin
                        fail($sformatf("two commands to bank %0d in one cycle", banks_used[first]));
                    end
                end
            end

            // Commands in nCK order: p0 row, p0 column, p1 row, p1 column
            for (int slot = 0; slot < 2; slot++) begin
                clock = 2 * cycle + slot;
                if (sample.row_valid[slot]) begin
                    problem = row_rules(int'(sample.row_command[slot]), int'(sample.row_bank[slot]),
                                        sample.row_address[slot], clock);
                    if (problem != "") begin
                        fail($sformatf("%s in slot p%0d: %s", command_name(int'(sample.row_command[slot])), slot, problem));
                    end
                    if (slot == 1 && !sample.row_valid[0] && slot_check && !window
                        && row_rules_longest(int'(sample.row_command[1]), int'(sample.row_bank[1]), sample.row_address[1],
                                             clock - 1) == "") begin
                        fail($sformatf("%s to bank %0d in slot p1 although its timing allowed slot p0",
                                       command_name(int'(sample.row_command[1])), sample.row_bank[1]));
                    end
                    if (sample.row_command[slot] == COMMAND_PREA && !slice_accounting) begin
                        slice_accounting = 1;
                        slice_slow       = '{clock, 0, refresh_interval};
                        slice_fast       = '{clock, 0, refresh_interval_fast};
                        slice_slack      = 0;
                        for (int bank = 0; bank < BANKS; bank++) begin
                            slice_refreshes[bank] = 0;
                            slice_raa_low[bank]   = raa_mmt_low;
                            slice_raa_high[bank]  = maximum(raa_mmt_high, PARAMETER_DEFAULT[15]);
                        end
                        if (!dram_accounting) begin
                            dram_accounting = 1;
                            dram_slow       = '{clock, 0, refresh_interval};
                        end
                    end
                    row_commit(int'(sample.row_command[slot]), int'(sample.row_bank[slot]),
                               sample.row_address[slot], clock, cycle);
                    row_commands++;
                end
                if (sample.column_valid[slot]) begin
                    problem = column_rules(sample.column_write[slot], sample.column_autopre[slot],
                                           int'(sample.column_bank[slot]), sample.column_address[slot], clock);
                    if (problem != "") begin
                        fail($sformatf("%s in slot p%0d: %s", sample.column_write[slot] ? "WR" : "RD", slot, problem));
                    end
                    if (slot == 1 && slot_check && !window
                        && column_rules_longest(sample.column_write[1], sample.column_autopre[1], int'(sample.column_bank[1]),
                                                sample.column_address[1], clock - 1) == "") begin
                        fail($sformatf("%s to bank %0d in slot p1 although its timing allowed slot p0",
                                       sample.column_write[1] ? "WR" : "RD", sample.column_bank[1]));
                    end
                    column_commit(sample.column_write[slot], sample.column_autopre[slot], int'(sample.column_bank[slot]),
                                  sample.column_address[slot], clock, cycle);
                    column_commands++;
                end
            end

            // The limit holds only while the slice is enabled and the PHY is ready, so held time is
            // left out of the deadline
            if (slice_accounting && (hold || !init_complete)) begin
                slice_slow.epoch += 2;
            end

            check_write_data(cycle, sample);
            if (cycle % 16 == 0) begin
                check_refresh(cycle);
            end
        endfunction

        // Write data must follow each write command by exactly the write latency
        function automatic void check_write_data(longint cycle, dfi_sample_t sample);
            int                found;
            write_data_event_t event_record;
            logic [255:0]      merged;
            found = -1;
            if (sample.wrdata_enable) begin
                foreach (pending_writes[index]) begin
                    if (found < 0
                        && (cycle == pending_writes[index].command_cycle + pending_writes[index].latency_first
                            || cycle == pending_writes[index].command_cycle + pending_writes[index].latency_second)) begin
                        found = index;
                    end
                end
                if (found < 0) begin
                    fail("dfi_wrdata_en with no write command due for data in this cycle");
                end
                merged = memory_read(pending_writes[found].key);
                for (int byte_index = 0; byte_index < 32; byte_index++) begin
                    if (!sample.wrdata_mask[byte_index]) begin
                        merged[8*byte_index +: 8] = sample.wrdata[8*byte_index +: 8];
                    end
                end
                memory[pending_writes[found].key] = merged;

                // A read issued after this write but before its data sees the data too
                foreach (returns[index]) begin
                    if (returns[index].key == pending_writes[found].key && returns[index].index > pending_writes[found].index) begin
                        for (int byte_index = 0; byte_index < 32; byte_index++) begin
                            if (!sample.wrdata_mask[byte_index]) begin
                                returns[index].data[8*byte_index +: 8] = sample.wrdata[8*byte_index +: 8];
                            end
                        end
                    end
                end
                event_record.index         = pending_writes[found].index;
                event_record.cycle         = cycle;
                event_record.command_cycle = pending_writes[found].command_cycle;
                event_record.data          = sample.wrdata;
                event_record.mask          = sample.wrdata_mask;
                write_events.push_back(event_record);
                pending_writes.delete(found);
            end
            foreach (pending_writes[index]) begin
                if (cycle >= pending_writes[index].command_cycle
                             + maximum(pending_writes[index].latency_first, pending_writes[index].latency_second)) begin
                    fail($sformatf("no write data for the write command of cycle %0d (write latency %0d)",
                                   pending_writes[index].command_cycle, pending_writes[index].latency_first));
                end
            end
        endfunction

        // A bank may owe at most eight refreshes, and the slice starts each reset owing eight. The
        // timer starts with the PREA, so every full interval since then has ticked each bank once.
        function automatic void check_refresh(longint cycle);
            longint ticks;
            longint fast_ticks;
            if (slice_accounting && refresh_interval > 0) begin
                ticks      = ticks_at(slice_slow, 2 * cycle - TICK_REACTION);
                fast_ticks = ticks_at(slice_fast, 2 * cycle);
                for (int bank = 0; bank < BANKS; bank++) begin
                    if (ticks - slice_refreshes[bank] >= longint'(1 + slice_slack)) begin
                        fail($sformatf("bank %0d owes more than 8 refreshes: %0d refresh intervals of %0d nCK since the PREA after the last core reset, %0d REFPB",
                                       bank, ticks, refresh_interval, slice_refreshes[bank]));
                    end
                    if (longint'(slice_refreshes[bank]) > fast_ticks + 9 + slice_slack) begin
                        fail($sformatf("bank %0d refreshed more often than owed: %0d REFPB in %0d refresh intervals",
                                       bank, slice_refreshes[bank], fast_ticks));
                    end
                end
            end
            if (dram_accounting && refresh_interval > 0) begin
                ticks = ticks_at(dram_slow, 2 * cycle);
                for (int bank = 0; bank < BANKS; bank++) begin
                    if (ticks - dram_refreshes[bank] > longint'(8 + dram_slack)) begin
                        fail($sformatf("bank %0d owes the DRAM more than 8 refreshes: %0d intervals since start, %0d REFPB",
                                       bank, ticks, dram_refreshes[bank]));
                    end
                end
            end
        endfunction

        // Read data for the cycle that starts now
        function automatic bit read_data(longint cycle, output logic [255:0] data);
            data = '0;
            if (stray_cycles.size() > 0 && stray_cycles[0] == cycle) begin
                void'(stray_cycles.pop_front());
                data = {8{32'h5d5d_a3a3}};
                return 1;
            end
            while (returns.size() > 0 && returns[0].due < cycle) begin
                fail("read return queue fell behind");
                void'(returns.pop_front());
            end
            if (returns.size() > 0 && returns[0].due == cycle) begin
                data = returns[0].data;
                void'(returns.pop_front());
                return 1;
            end
            return 0;
        endfunction

        function automatic bit idle(longint cycle);
            return pending_writes.size() == 0 && returns.size() == 0;
        endfunction

    endclass

endpackage
