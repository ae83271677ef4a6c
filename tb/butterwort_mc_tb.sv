// ----------------------------------------------------------------------
// butterwort_mc_tb.sv       self-checking testbench of the slice
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module butterwort_mc_tb;

    import bench_util_pkg::*;
    import butterwort_mc_model_pkg::*;
    import hbm3_model_pkg::*;
    import noc_agent_pkg::*;

    // ------------------------------------------------------------------
    // Clocks and ports
    // ------------------------------------------------------------------

    function automatic real period_plusarg(string format, real default_period);
        real period;
        if (!$value$plusargs(format, period)) begin
            period = default_period;
        end
        return period;
    endfunction

    // The periods are set in their declarations, so they are known before the clock blocks take
    // their first delays at time 0
    real          clock_period = period_plusarg("period_ns=%f", 1.25);
    real          apb_period   = period_plusarg("pclk_ns=%f", 10.0);
    logic         clk;
    logic         pclk;
    bit           pclk_started = 1'b0;

    // Both resets start high, so the low level driven at time 0 is a falling edge that clears the
    // reset synchronizers whatever their power-up state
    logic         rst_n   = 1'b1;
    logic         presetn = 1'b1;
    logic         scan_en;
    logic         test_mode;
    logic [8:0]   scan_in;
    logic [8:0]   scan_out;

    logic         noc_req_valid;
    logic         noc_req_ready;
    logic         noc_req_write;
    logic [33:0]  noc_req_addr;
    logic [7:0]   noc_req_tag;
    logic         noc_wdata_valid;
    logic         noc_wdata_ready;
    logic         noc_wdata_last;
    logic [255:0] noc_wdata_data;
    logic [31:0]  noc_wdata_strb;
    logic         noc_wack_valid;
    logic         noc_wack_ready;
    logic [7:0]   noc_wack_tag;
    logic         noc_rsp_valid;
    logic         noc_rsp_ready;
    logic         noc_rsp_last;
    logic [7:0]   noc_rsp_tag;
    logic [255:0] noc_rsp_data;

    logic         dfi_row_valid_p0;
    logic         dfi_row_valid_p1;
    logic [2:0]   dfi_row_cmd_p0;
    logic [2:0]   dfi_row_cmd_p1;
    logic [4:0]   dfi_row_bank_p0;
    logic [4:0]   dfi_row_bank_p1;
    logic [13:0]  dfi_row_addr_p0;
    logic [13:0]  dfi_row_addr_p1;
    logic         dfi_col_valid_p0;
    logic         dfi_col_valid_p1;
    logic         dfi_col_write_p0;
    logic         dfi_col_write_p1;
    logic         dfi_col_autopre_p0;
    logic         dfi_col_autopre_p1;
    logic [4:0]   dfi_col_bank_p0;
    logic [4:0]   dfi_col_bank_p1;
    logic [4:0]   dfi_col_addr_p0;
    logic [4:0]   dfi_col_addr_p1;
    logic         dfi_wrdata_en;
    logic [255:0] dfi_wrdata;
    logic [31:0]  dfi_wrdata_mask;
    logic         dfi_rddata_valid;
    logic [255:0] dfi_rddata;
    logic         dfi_init_complete;

    logic         apb_psel;
    logic         apb_penable;
    logic         apb_pwrite;
    logic [11:0]  apb_paddr;
    logic [31:0]  apb_pwdata;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;

    butterwort_mc dut (.*);

    // ------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------

    localparam logic [11:0] ADDRESS_CTRL   = 12'h000;
    localparam logic [11:0] ADDRESS_STATUS = 12'h004;

    typedef struct {
        int serial;
        bit burst;
    } write_command_t;

    typedef struct {
        bit          write;
        logic [11:0] address;
        logic [31:0] value;
    } apb_request_t;

    typedef struct {
        bit         write;
        logic [7:0] tag;
        int         beats;
        int         responses;
        longint     cycle;
    } port_request_t;

    butterwort_mc_model model;
    hbm3_model          dram;
    noc_agent           noc;
    random_source       random;

    string              test_name;
    int                 seed;
    int                 read_latency;
    longint             cycle;
    longint             request_timeout;
    real                watchdog_ns;

    write_command_t     write_commands [int];
    bit                 acknowledge_hold;
    logic [7:0]         held_acknowledge_tag;
    bit                 response_hold;
    logic [7:0]         held_response_tag;
    logic [255:0]       held_response_data;
    bit                 held_response_last;
    longint             response_cycles [$];
    longint             acknowledge_cycles [$];
    longint             beat_cycles [$];

    // Status expectations: 0 clear, 1 set, and when each last changed in the core
    int                 stray_state;
    int                 framing_state;
    real                stray_change_time;
    real                framing_change_time;
    int                 slice_reads_outstanding;
    longint             init_change_time;

    // Register mirror
    int                 parameter_mirror [PARAMETER_COUNT];
    bit                 enable_mirror;
    bit                 update_maybe_pending;
    int                 apb_epoch;
    real                apb_release_time;
    apb_request_t       apb_requests [$];
    int                 apb_issued;
    int                 apb_completed;
    logic [31:0]        apb_read_values [int];
    bit                 apb_aborts [int];
    bit                 apb_effects [int];
    int                 apb_last_waits;
    event               apb_kick;
    event               apb_done;
    timing_set_t        active_set;

    // Sets the slice may hold after an update cut by a reset, told apart by the write latency
    timing_set_t        candidate_sets [$];
    longint             candidate_from;

    // Core reset: edges counted from the first clk edge after rst_n falls and after it rises
    bit                 core_reset_before;
    int                 core_fall_edges;
    int                 core_rise_edges;
    int                 core_low_edges;
    bit                 core_held;
    bit                 power_up;
    real                last_clk_edge = -1.0;

    // APB reset, counted the same way on pclk
    bit                 apb_reset_before;
    int                 apb_fall_edges;
    int                 apb_rise_edges;
    int                 apb_low_edges;
    real                last_pclk_edge = -1.0;

    // Traffic seen between a reset's fall and the edge that takes it
    int                 reset_window_commands;
    int                 reset_window_bursts;
    int                 reset_window_transfers;
    int                 reset_window_requests;
    int                 reset_window_beats;
    int                 apb_reset_window_writes;

    // Requests transferred at the NoC port and not yet answered, in transfer order
    port_request_t      port_requests [$];

    // APB writes completed on the bus
    int                 apb_bus_writes;
    logic [11:0]        apb_bus_write_address;
    int                 apb_bus_write_edge;

    // Latency measurement
    bit                 measure_latency;
    bit                 measured_request [int];
    bit                 response_seen_first [int];
    int                 hit_latency_max;
    int                 read_latency_max;
    int                 hit_latency_count;
    int                 read_latency_count;

    // Auto-precharge placement is checked in the collisions run; +no_autopre_check lifts the check that it is set
    bit                 autopre_required;
    string              autopre_suspect [BANKS];
    string              autopre_missing [BANKS];

    // Lateness of commands without contention
    bit                 late_check;
    int                 late_checks;
    int                 late_peak;
    bit                 late_precharge;
    bit                 slot_check_active;
    row_record_t        idle_slot_suspects [$];

    // Requests watched for a bounded wait, by tag until accepted
    int                 watch_tags [int];
    int                 watched [int];

    // An ACT in p0 to the first bank while the second could have taken only p1 of the same cycle
    int                 slot_pair [2];
    int                 slot_pair_hits;

    // Row closes with a held request queued to the open row
    int                 held_row_closes;

    // Closes checked against queued hits where no cap or refresh can apply
    bit                 protect_check;
    int                 protect_checks;

    // Arrivals that meet a row command to their bank
    int                 arrival_with_activate;
    int                 arrival_with_precharge;
    int                 arrival_with_autopre;

    // ------------------------------------------------------------------
    // Clock generation
    // ------------------------------------------------------------------

    initial begin
        clk  = 0;
        pclk = 0;
    end

    // The clocks toggle in always blocks, not in forever loops. With --trace, Verilator 5.046
    // misplaces the trace activity flag of a forever loop that waits only on a delay: under a fork
    // the build stops with an internal error, elsewhere the edges are left out of the dump.
    always #(clock_period / 2.0) clk = ~clk;

    always begin
        if (!pclk_started) begin
            pclk_started = 1'b1;
            #(apb_period * 0.37);
        end
        #(apb_period / 2.0) pclk = ~pclk;
    end

    // ------------------------------------------------------------------
    // Port ledger
    // ------------------------------------------------------------------

    // The ledger knows only what was transferred at the NoC port, valid and ready both 1 at a clk
    // edge, and every acknowledge and response is judged against it before the model sees it
    function automatic string tag_text(logic [7:0] tag);
        return $sformatf("%0d (0x%02h)", tag, tag);
    endfunction

    function automatic void ledger_request(bit write, logic [7:0] tag);
        port_requests.push_back('{write, tag, 0, 0, cycle});
    endfunction

    // Beats follow write-request order
    function automatic void ledger_beat();
        foreach (port_requests[index]) begin
            if (port_requests[index].write && port_requests[index].beats < 2) begin
                port_requests[index].beats++;
                return;
            end
        end
        fail($sformatf("write beat transferred at clk edge %0d, but no write transferred at the port lacks a beat",
                       cycle));
    endfunction

    function automatic int ledger_find(bit write, logic [7:0] tag);
        foreach (port_requests[index]) begin
            if (port_requests[index].write == write && port_requests[index].tag == tag
                && (write ? port_requests[index].beats == 2 : port_requests[index].responses < 2)) begin
                return index;
            end
        end
        return -1;
    endfunction

    function automatic string ledger_write_history(logic [7:0] tag);
        foreach (port_requests[index]) begin
            if (port_requests[index].write && port_requests[index].tag == tag) begin
                return $sformatf("the write with that tag, transferred at clk edge %0d, has %0d of its 2 beats transferred",
                                 port_requests[index].cycle, port_requests[index].beats);
            end
        end
        return "no write with that tag is in the slice";
    endfunction

    function automatic void ledger_acknowledge(logic [7:0] tag, bit taken);
        int index;
        index = ledger_find(1, tag);
        if (index < 0) begin
            fail($sformatf("noc_wack_valid with tag %s at clk edge %0d (noc_wack_ready %0b), but no write with that tag had both beats transferred at the port (%s)",
                           tag_text(tag), cycle, taken, ledger_write_history(tag)));
        end else if (taken) begin
            port_requests.delete(index);
        end
    endfunction

    function automatic void ledger_response(logic [7:0] tag, bit taken);
        int index;
        index = ledger_find(0, tag);
        if (index < 0) begin
            fail($sformatf("noc_rsp_valid with tag %s at clk edge %0d (noc_rsp_ready %0b), but no read with that tag was transferred at the port and is still unanswered",
                           tag_text(tag), cycle, taken));
        end else if (taken) begin
            port_requests[index].responses++;
            if (port_requests[index].responses == 2) begin
                port_requests.delete(index);
            end
        end
    endfunction

    // ------------------------------------------------------------------
    // Monitor at each clk edge
    // ------------------------------------------------------------------

    function automatic dfi_sample_t dfi_sample();
        dfi_sample_t sample;
        sample.row_valid[0]      = dfi_row_valid_p0;
        sample.row_valid[1]      = dfi_row_valid_p1;
        sample.row_command[0]    = dfi_row_cmd_p0;
        sample.row_command[1]    = dfi_row_cmd_p1;
        sample.row_bank[0]       = dfi_row_bank_p0;
        sample.row_bank[1]       = dfi_row_bank_p1;
        sample.row_address[0]    = dfi_row_addr_p0;
        sample.row_address[1]    = dfi_row_addr_p1;
        sample.column_valid[0]   = dfi_col_valid_p0;
        sample.column_valid[1]   = dfi_col_valid_p1;
        sample.column_write[0]   = dfi_col_write_p0;
        sample.column_write[1]   = dfi_col_write_p1;
        sample.column_autopre[0] = dfi_col_autopre_p0;
        sample.column_autopre[1] = dfi_col_autopre_p1;
        sample.column_bank[0]    = dfi_col_bank_p0;
        sample.column_bank[1]    = dfi_col_bank_p1;
        sample.column_address[0] = dfi_col_addr_p0;
        sample.column_address[1] = dfi_col_addr_p1;
        sample.wrdata_enable     = dfi_wrdata_en;
        sample.wrdata            = dfi_wrdata;
        sample.wrdata_mask       = dfi_wrdata_mask;
        return sample;
    endfunction

    // From the edge after the one that takes the core reset until the core runs again
    function automatic void check_quiet_in_reset();
        if (noc_rsp_valid || noc_wack_valid || dfi_row_valid_p0 || dfi_row_valid_p1 || dfi_col_valid_p0
            || dfi_col_valid_p1 || dfi_wrdata_en) begin
            fail($sformatf("output high at %s, with the core held in reset: rsp_valid %0b wack_valid %0b row_valid %0b%0b col_valid %0b%0b wrdata_en %0b",
                           rst_n ? $sformatf("clk edge %0d after rst_n rose", core_rise_edges)
                                 : $sformatf("clk edge %0d after rst_n fell", core_low_edges),
                           noc_rsp_valid, noc_wack_valid, dfi_row_valid_p0, dfi_row_valid_p1, dfi_col_valid_p0,
                           dfi_col_valid_p1, dfi_wrdata_en));
        end
    endfunction

    function automatic void monitor_acknowledge(bit held);
        string problem;
        if (acknowledge_hold && !held && (!noc_wack_valid || noc_wack_tag != held_acknowledge_tag)) begin
            fail("noc_wack_valid fell or noc_wack_tag changed while the acknowledge was stalled");
        end
        if (!held && noc_wack_valid) begin
            ledger_acknowledge(noc_wack_tag, noc_wack_ready);
            if (model.acknowledges_owed() == 0) begin
                fail($sformatf("noc_wack_valid (tag %0h) with no complete write unacknowledged", noc_wack_tag));
            end
            if (noc_wack_ready) begin
                trace($sformatf("acknowledge tag %0h", noc_wack_tag));
                problem = model.acknowledge(noc_wack_tag, cycle);
                if (problem != "") begin
                    fail(problem);
                end
                acknowledge_cycles.push_back(cycle);
                reset_window_transfers += (core_fall_edges > 0);
            end
        end
        acknowledge_hold     = noc_wack_valid && !noc_wack_ready && !held;
        held_acknowledge_tag = noc_wack_tag;
    endfunction

    function automatic void monitor_response(bit held);
        line_t line;
        string problem;
        int    serial;
        int    head;
        if (response_hold && !held && (!noc_rsp_valid || noc_rsp_tag != held_response_tag
                                        || noc_rsp_data != held_response_data
                                        || noc_rsp_last != held_response_last)) begin
            fail("read response changed while stalled by noc_rsp_ready");
        end
        if (!held && noc_rsp_valid) begin
            ledger_response(noc_rsp_tag, noc_rsp_ready);
            if (model.responses_owed() == 0) begin
                fail($sformatf("noc_rsp_valid (tag %0h) with no read outstanding", noc_rsp_tag));
            end
            head = model.response_order[0];
            if (measure_latency && measured_request.exists(head) && !response_seen_first.exists(head)
                && model.requests[head].responses == 0 && model.requests[head].return_cycle >= 0) begin
                response_seen_first[head] = 1;
                read_latency_max = (cycle - model.requests[head].return_cycle > read_latency_max)
                                   ? int'(cycle - model.requests[head].return_cycle) : read_latency_max;
                read_latency_count++;
            end
            if (noc_rsp_ready) begin
                trace($sformatf("response tag %0h last %0b", noc_rsp_tag, noc_rsp_last));
                problem = model.response(noc_rsp_tag, noc_rsp_data, noc_rsp_last, cycle, serial);
                if (problem != "") begin
                    line = model.requests[model.response_order[0]].line;
                    fail($sformatf("%s\n  DRAM now %h", problem,
                                   dram.memory_read(dram.memory_key(line_bank(line), line_row(line),
                                                                    {line_column(line), 1'(model.requests[model.response_order[0]].responses)}))));
                end
                if (noc_rsp_last) begin
                    response_cycles.push_back(cycle);
                    noc.response_seen(noc_rsp_tag, cycle);
                end
                reset_window_transfers += (core_fall_edges > 0);
            end
        end
        response_hold      = noc_rsp_valid && !noc_rsp_ready && !held;
        held_response_tag  = noc_rsp_tag;
        held_response_data = noc_rsp_data;
        held_response_last = noc_rsp_last;
    endfunction

    // A command for the only candidate of its kind must come by the later of its timing and four
    // cycles after its request. A parameter held at a larger value, or a slot lost to a ready flag
    // of the wrong slot, shows up here.
    localparam int LATE_PIPELINE_CYCLES = 4;

    function automatic void check_one_late(string what, int serial, longint clock, longint earliest);
        longint start;
        longint bound;
        start = model.requests[serial].accept_cycle;
        if (model.requests[serial].write && model.requests[serial].data_cycle > start) begin
            start = model.requests[serial].data_cycle;
        end
        if (model.requests[serial].hold_end > start) begin
            start = model.requests[serial].hold_end;
        end
        bound = (earliest > 2 * (start + LATE_PIPELINE_CYCLES)) ? earliest : 2 * (start + LATE_PIPELINE_CYCLES);
        late_checks++;
        if (clock - bound > late_peak) begin
            late_peak = int'(clock - bound);
        end
        if (clock > bound) begin
            fail($sformatf("%s for tag %0h at nCK %0d, %0d nCK after its timing allowed it (earliest nCK %0d, request in cycle %0d)",
                           what, model.requests[serial].tag, clock, clock - bound, earliest, start));
        end
    endfunction

    function automatic void check_lateness(dfi_sample_t sample);
        int     activate_candidates [$];
        int     precharge_candidates [$];
        int     column_candidates [$];
        bit     bank_hit [BANKS];
        int     bank;
        longint clock;
        for (int index = 0; index < BANKS; index++) begin
            bank_hit[index] = 0;
        end
        foreach (model.requests[serial]) begin
            if (model.requests[serial].bursts < 2 && !model.held(serial)
                && (!model.requests[serial].write || (model.requests[serial].beats == 2
                                                      && model.requests[serial].data_cycle < cycle))) begin
                bank = int'(line_bank(model.requests[serial].line));
                if (dram.autopre_pending[bank] || !dram.is_open(bank, 2 * cycle)) begin
                    activate_candidates.push_back(serial);
                end else if (dram.open_row[bank] == line_row(model.requests[serial].line)) begin
                    column_candidates.push_back(serial);
                    bank_hit[bank] = 1;
                end else begin
                    precharge_candidates.push_back(serial);
                end
            end
        end
        for (int slot = 0; slot < 2; slot++) begin
            clock = 2 * cycle + slot;
            if (sample.row_valid[slot] && sample.row_command[slot] == COMMAND_ACT && activate_candidates.size() == 1
                && line_bank(model.requests[activate_candidates[0]].line) == sample.row_bank[slot]) begin
                check_one_late("ACT", activate_candidates[0], clock, dram.earliest_row(COMMAND_ACT, sample.row_bank[slot]));
            end
            if (late_precharge && sample.row_valid[slot] && sample.row_command[slot] == COMMAND_PRE
                && precharge_candidates.size() == 1
                && line_bank(model.requests[precharge_candidates[0]].line) == sample.row_bank[slot]
                && !bank_hit[sample.row_bank[slot]]) begin
                check_one_late("PRE", precharge_candidates[0], clock, dram.earliest_row(COMMAND_PRE, sample.row_bank[slot]));
            end
            if (sample.column_valid[slot] && column_candidates.size() == 1
                && line_bank(model.requests[column_candidates[0]].line) == sample.column_bank[slot]) begin
                check_one_late(sample.column_write[slot] ? "WR" : "RD", column_candidates[0], clock,
                               dram.earliest_column(sample.column_write[slot], sample.column_bank[slot]));
            end
        end
    endfunction

    // Auto-precharge goes on burst 1 of the last hit to a row that a miss waits to close, and only there.
    // A held request neither waits as a miss nor counts as a hit.
    function automatic void check_autoprecharge(int serial, bit autopre);
        logic [4:0]  bank;
        logic [13:0] row;
        int          miss;
        bit          other_hit;
        bank      = line_bank(model.requests[serial].line);
        row       = line_row(model.requests[serial].line);
        miss      = -1;
        other_hit = 0;
        foreach (model.requests[other]) begin
            if (other != serial && model.requests[other].bursts < 2 && line_bank(model.requests[other].line) == bank) begin
                if (line_row(model.requests[other].line) != row) begin
                    if (miss < 0 && model.requests[other].bursts == 0 && model.requests[other].accept_cycle <= cycle - 4
                        && (!model.requests[other].write || (model.requests[other].beats == 2
                                                             && model.requests[other].data_cycle <= cycle - 4))
                        && model.released(other, cycle)) begin
                        miss = other;
                    end
                end else if (!(model.requests[other].accept_cycle <= cycle - 4
                               && ((model.requests[other].write && model.requests[other].beats == 0)
                                   || model.held(other)))) begin
                    other_hit = 1;
                end
            end
        end
        // None is owed while the other direction's recovery runs, or once the miss has reached the
        // hit cap, whose flag is registered
        if (!autopre && miss >= 0 && !other_hit && autopre_required
            && !dram.recovery_running(model.requests[serial].write, bank, 2 * cycle + 1)
            && model.requests[miss].passed < model.passing_limit) begin
            autopre_missing[bank] = $sformatf("burst 1 in cycle %0d of the last hit to bank %0d row %h (tag %0h) has no auto-precharge while tag %0h, accepted in cycle %0d, waited for row %h; an explicit PRE closed the bank next",
                                              cycle, bank, row, model.requests[serial].tag, model.requests[miss].tag,
                                              model.requests[miss].accept_cycle, line_row(model.requests[miss].line));
        end

        // A hit still behind an older request to its own line does not count as waiting here
        if (autopre && miss >= 0) begin
            foreach (model.requests[other]) begin
                if (other < miss && other != serial && model.requests[other].bursts < 2
                    && model.requests[other].line != model.requests[serial].line
                    && model.line_queue[model.requests[other].line][0] == other
                    && line_bank(model.requests[other].line) == bank && line_row(model.requests[other].line) == row
                    && model.requests[other].accept_cycle <= cycle - 4
                    && (!model.requests[other].write || (model.requests[other].beats == 2
                                                         && model.requests[other].data_cycle <= cycle - 4))) begin
                    autopre_suspect[bank] = $sformatf("auto-precharge in cycle %0d on bank %0d row %h (tag %0h, line column %0d) while the hit tag %0h (line column %0d, accepted in cycle %0d), older than the waiting miss tag %0h (row %h, cycle %0d), still waited",
                                   cycle,
                                   bank, row, model.requests[serial].tag, line_column(model.requests[serial].line),
                                   model.requests[other].tag, line_column(model.requests[other].line),
                                   model.requests[other].accept_cycle, model.requests[miss].tag,
                                   line_row(model.requests[miss].line), model.requests[miss].accept_cycle);
                end
            end
        end
    endfunction

    // An activate opens a row that a waiting request needs. A write needs both beats for that, and
    // a request behind a write to its line without them needs nothing.
    function automatic void check_activate_target(dfi_sample_t sample);
        bit wanted;
        for (int slot = 0; slot < 2; slot++) begin
            if (sample.row_valid[slot] && sample.row_command[slot] == COMMAND_ACT) begin
                wanted = 0;
                foreach (model.requests[serial]) begin
                    if (model.requests[serial].bursts == 0
                        && line_bank(model.requests[serial].line) == sample.row_bank[slot]
                        && line_row(model.requests[serial].line) == sample.row_address[slot]
                        && (!model.requests[serial].write || model.requests[serial].beats == 2)
                        && !model.held(serial)) begin
                        wanted = 1;
                    end
                end
                if (!wanted) begin
                    fail($sformatf("ACT in slot p%0d to bank %0d row %h, which no waiting request needs",
                                   slot, sample.row_bank[slot], sample.row_address[slot]));
                end
            end
        end
    endfunction

    // With every request waiting, slot p0 stays empty only if no waiting activate is legal in it
    function automatic void check_idle_row_slot();
        int bank;
        foreach (model.requests[serial]) begin
            bank = int'(line_bank(model.requests[serial].line));
            if (!model.requests[serial].write && model.requests[serial].bursts == 0
                && model.requests[serial].accept_cycle < cycle - 4 && model.released(serial, cycle)
                && !dram.bank_open[bank]
                && !dram.autopre_pending[bank]
                && dram.row_rules_longest(COMMAND_ACT, bank, line_row(model.requests[serial].line), 2 * cycle) == "") begin
                idle_slot_suspects.push_back('{cycle, bank, COMMAND_ACT});
            end
        end
    endfunction

    // A read hit written in Q1 protects its row from the Q2 pick on, so a precharge or auto-precharge
    // seen in cycle k leaves no uncapped read hit accepted by cycle k - 3. Only checked where the cap
    // and refresh urgency cannot apply.
    function automatic void check_protected_row(dfi_sample_t sample);
        int    bank;
        string what;
        for (int slot = 0; slot < 2; slot++) begin
            bank = -1;
            if (sample.row_valid[slot] && sample.row_command[slot] == COMMAND_PRE) begin
                bank = int'(sample.row_bank[slot]);
                what = "PRE";
            end
            if (sample.column_valid[slot] && sample.column_autopre[slot]) begin
                bank = int'(sample.column_bank[slot]);
                what = "auto-precharge";
            end
            if (bank >= 0 && dram.bank_open[bank]) begin
                protect_checks++;
                foreach (model.requests[serial]) begin
                    if (!model.requests[serial].write && model.requests[serial].bursts == 0
                        && line_bank(model.requests[serial].line) == bank
                        && line_row(model.requests[serial].line) == dram.open_row[bank]
                        && model.requests[serial].accept_cycle <= cycle - 3 && model.released(serial, cycle)) begin
                        fail($sformatf("%s closed bank %0d row %h while the read hit tag %0h, accepted in cycle %0d, was queued",
                                       what, bank, dram.open_row[bank], model.requests[serial].tag,
                                       model.requests[serial].accept_cycle));
                    end
                end
            end
        end
    endfunction

    // Precharge or auto-precharge of a row that a held request hits
    function automatic void count_held_closes(dfi_sample_t sample);
        int bank;
        for (int slot = 0; slot < 2; slot++) begin
            bank = -1;
            if (sample.row_valid[slot] && sample.row_command[slot] == COMMAND_PRE) begin
                bank = int'(sample.row_bank[slot]);
            end
            if (sample.column_valid[slot] && sample.column_autopre[slot]) begin
                bank = int'(sample.column_bank[slot]);
            end
            if (bank >= 0 && dram.bank_open[bank]) begin
                foreach (model.requests[serial]) begin
                    if (line_bank(model.requests[serial].line) == bank && model.requests[serial].bursts == 0
                        && line_row(model.requests[serial].line) == dram.open_row[bank] && model.held(serial)) begin
                        held_row_closes++;
                        break;
                    end
                end
            end
        end
    endfunction

    function automatic void monitor_dfi(bit held);
        dfi_sample_t       sample;
        column_event_t     column_record;
        write_data_event_t data_record;
        write_command_t    command;
        line_t             line;
        string             problem;
        int                serial;
        longint            start;
        logic [255:0]      expected;
        logic [31:0]       strobe;

        sample = dfi_sample();
        if (trace_enabled) begin
            for (int slot = 0; slot < 2; slot++) begin
                if (sample.row_valid[slot]) begin
                    trace($sformatf("p%0d %s bank %0d row %h", slot, command_name(int'(sample.row_command[slot])),
                                    sample.row_bank[slot], sample.row_address[slot]));
                end
                if (sample.column_valid[slot]) begin
                    trace($sformatf("p%0d %s%s bank %0d column %0d", slot, sample.column_write[slot] ? "WR" : "RD",
                                    sample.column_autopre[slot] ? "A" : "", sample.column_bank[slot],
                                    sample.column_address[slot]));
                end
            end
            if (sample.wrdata_enable) begin
                trace($sformatf("wrdata mask %h", sample.wrdata_mask));
            end
        end
        // A missing auto-precharge shows when the bank is then closed by an explicit PRE
        for (int slot = 0; slot < 2; slot++) begin
            if (sample.column_valid[slot]) begin
                autopre_missing[sample.column_bank[slot]] = "";
            end
            if (sample.row_valid[slot] && autopre_missing[sample.row_bank[slot]] != "") begin
                if (sample.row_command[slot] == COMMAND_PRE) begin
                    fail(autopre_missing[sample.row_bank[slot]]);
                end
                autopre_missing[sample.row_bank[slot]] = "";
            end
        end

        // An auto-precharge that closed a row with older hits waiting is a fault unless a refresh closed it
        for (int slot = 0; slot < 2; slot++) begin
            if (sample.row_valid[slot] && autopre_suspect[sample.row_bank[slot]] != "") begin
                if (sample.row_command[slot] == COMMAND_ACT) begin
                    fail(autopre_suspect[sample.row_bank[slot]]);
                end
                autopre_suspect[sample.row_bank[slot]] = "";
            end
        end
        if (slot_check_active && !sample.row_valid[0] && dram.row_log.size() > 0) begin
            check_idle_row_slot();
        end
        if (late_check && !dram.window && !held) begin
            check_lateness(sample);
        end
        if (!held) begin
            check_activate_target(sample);
            count_held_closes(sample);
            if (protect_check) begin
                check_protected_row(sample);
            end
        end
        if (slot_pair[0] >= 0 && sample.row_valid[0] && sample.row_command[0] == COMMAND_ACT
            && sample.row_bank[0] == slot_pair[0] && !dram.is_open(slot_pair[1], 2 * cycle)
            && dram.earliest_row(COMMAND_ACT, slot_pair[1]) == 2 * cycle + 1) begin
            slot_pair_hits++;
        end
        if (core_fall_edges > 0) begin
            reset_window_commands += sample.row_valid[0] + sample.row_valid[1] + sample.column_valid[0]
                                     + sample.column_valid[1];
            reset_window_bursts   += sample.wrdata_enable;
        end
        dram.step(cycle, sample, dfi_init_complete);

        while (dram.column_events.size() > 0) begin
            column_record = dram.column_events.pop_front();
            line          = dram_line(column_record.bank, column_record.row, column_record.column[4:1]);
            problem       = model.column(column_record.write, line, column_record.column[0], cycle, serial);
            if (problem != "") begin
                fail(problem);
            end
            trace($sformatf("column for tag %0h burst %0d", model.requests[serial].tag, column_record.column[0]));
            if (column_record.column[0] == 1) begin
                check_autoprecharge(serial, column_record.autopre);
            end
            if (column_record.write) begin
                write_commands[column_record.index] = '{serial, column_record.column[0]};
            end else begin
                slice_reads_outstanding++;
                if (column_record.column[0] == 0) begin
                    model.note_return(serial, cycle + read_latency);
                end
            end
            if (column_record.column[0] == 0) begin
                if (measure_latency && measured_request.exists(serial)) begin
                    start = model.requests[serial].accept_cycle;
                    if (column_record.write && model.requests[serial].data_cycle > start) begin
                        start = model.requests[serial].data_cycle;
                    end
                    hit_latency_max = (cycle - start > hit_latency_max) ? int'(cycle - start) : hit_latency_max;
                    hit_latency_count++;
                end
                if (watched.exists(serial)) begin
                    watched.delete(serial);
                end
            end
        end

        while (dram.write_events.size() > 0) begin
            data_record = dram.write_events.pop_front();
            resolve_candidates(data_record);
            if (!write_commands.exists(data_record.index)) begin
                continue;
            end
            command = write_commands[data_record.index];
            write_commands.delete(data_record.index);
            if (!model.requests.exists(command.serial)) begin
                continue;
            end
            expected = model.write_beat(command.serial, command.burst);
            strobe   = model.write_strobe(command.serial, command.burst);
            if (data_record.mask != ~strobe) begin
                fail($sformatf("dfi_wrdata_mask %h, expected %h (inverted strobes, tag %0h burst %0d)",
                               data_record.mask, ~strobe, model.requests[command.serial].tag, command.burst));
            end
            for (int byte_index = 0; byte_index < 32; byte_index++) begin
                if (strobe[byte_index] && data_record.data[8*byte_index +: 8] != expected[8*byte_index +: 8]) begin
                    fail($sformatf("dfi_wrdata byte %0d is %h, expected %h (tag %0h burst %0d)\n  got      %h\n  expected %h",
                                   byte_index, data_record.data[8*byte_index +: 8], expected[8*byte_index +: 8],
                                   model.requests[command.serial].tag, command.burst, data_record.data, expected));
                end
            end
            model.write_data_seen(command.serial);
        end

        // Arrivals in the cycle of a row command or auto-precharge to their bank
        if (noc_req_valid && noc_req_ready && !held) begin
            for (int slot = 0; slot < 2; slot++) begin
                if (sample.row_valid[slot] && sample.row_bank[slot] == line_bank(address_line(noc_req_addr))) begin
                    if (sample.row_command[slot] == COMMAND_ACT) begin
                        arrival_with_activate++;
                    end
                    if (sample.row_command[slot] == COMMAND_PRE) begin
                        arrival_with_precharge++;
                    end
                end
                if (sample.column_valid[slot] && sample.column_autopre[slot]
                    && sample.column_bank[slot] == line_bank(address_line(noc_req_addr))) begin
                    arrival_with_autopre++;
                end
            end
        end
    endfunction

    // A transfer is counted at every edge where valid and ready are both 1, the first two edges of a
    // core reset included
    function automatic void monitor_requests();
        string problem;
        bit    framing;
        int    serial;
        line_t line;
        if (model.acknowledges_owed() > 6) begin
            fail($sformatf("%0d complete writes unacknowledged: the full tag FIFO did not hold noc_wdata_ready low",
                           model.acknowledges_owed()));
        end
        if (noc_wdata_ready && model.writes_lacking_data() == 0) begin
            fail("noc_wdata_ready high while no write accepted in an earlier cycle lacks data");
        end
        if (noc_wdata_valid && noc_wdata_ready) begin
            ledger_beat();
            reset_window_beats += (core_fall_edges > 0);
            problem = model.beat(noc_wdata_data, noc_wdata_strb, noc_wdata_last, cycle, framing);
            if (problem != "") begin
                fail(problem);
            end
            if (framing && framing_state == 0) begin
                framing_state       = 1;
                framing_change_time = $realtime;
            end
            noc.beat_taken(cycle);
            beat_cycles.push_back(cycle);
            trace($sformatf("beat last %0b", noc_wdata_last));
        end
        if (noc_req_valid && noc_req_ready) begin
            ledger_request(noc_req_write, noc_req_tag);
            reset_window_requests += (core_fall_edges > 0);
            line     = address_line(noc_req_addr);
            serial = model.accept(noc_req_write, noc_req_tag, line, cycle);
            trace($sformatf("accept %s tag %0h bank %0d row %h column %0d", noc_req_write ? "write" : "read",
                            noc_req_tag, line_bank(line), line_row(line), line_column(line)));
            noc.request_taken(cycle);
            if (measure_latency && model.outstanding() == 1
                && dram.is_open(line_bank(line), 2 * cycle) && dram.open_row[line_bank(line)] == line_row(line)) begin
                measured_request[serial] = 1;
            end
            if (watch_tags.exists(int'(noc_req_tag))) begin
                watched[serial] = watch_tags[int'(noc_req_tag)];
                watch_tags.delete(int'(noc_req_tag));
            end
        end
    endfunction

    function automatic void monitor_timeouts();
        longint oldest;
        if (cycle % 64 == 0) begin
            oldest = model.oldest_cycle();
            if (oldest >= 0 && cycle - oldest > request_timeout) begin
                fail($sformatf("a request accepted in cycle %0d is still not complete after %0d cycles",
                               oldest, cycle - oldest));
            end
        end
        foreach (watched[serial]) begin
            if (model.requests.exists(serial) && cycle - model.requests[serial].accept_cycle > watched[serial]
                && model.requests[serial].bursts == 0) begin
                fail($sformatf("%s tag %0h (bank %0d) waited more than %0d cycles for its column command",
                               model.requests[serial].write ? "write" : "read", model.requests[serial].tag,
                               line_bank(model.requests[serial].line), watched[serial]));
            end
        end
    endfunction

    // ------------------------------------------------------------------
    // Resets at the clock edges
    // ------------------------------------------------------------------

    // Edge 1 is the first edge after a reset input changes. The ready outputs run normally at edges
    // 1 and 2 after the fall, and are 0 from edge 3, at which the control flops take the reset,
    // until edge 5 after the rise, from which they run.
    localparam int RESET_TAKEN_EDGE = 3;
    localparam int RUN_EDGE         = 5;
    localparam int RESET_MIN_EDGES  = 4;

    real core_change_time = -1.0;
    real apb_change_time  = -1.0;

    // A zero-delay simulation cannot tell which side of the edge such a change lands, so the
    // stimulus keeps both resets off the edges of their clocks
    always @(rst_n) begin
        if ($realtime == last_clk_edge) begin
            fail("bench: rst_n changed at a clk edge");
        end
        core_change_time = $realtime;
    end

    always @(presetn) begin
        if ($realtime == last_pclk_edge) begin
            fail("bench: presetn changed at a pclk edge");
        end
        apb_change_time = $realtime;
    end

    function automatic void track_core_reset(bit reset_now);
        last_clk_edge = $realtime;
        if (core_change_time == $realtime) begin
            fail("bench: rst_n changed at a clk edge");
        end
        if (reset_now && !core_reset_before) begin
            trace("rst_n low, edge 1 of the core reset");
            core_fall_edges = 1;
            core_low_edges  = 0;
        end else if (core_fall_edges > 0) begin
            core_fall_edges++;
        end
        if (reset_now) begin
            core_low_edges++;
            core_rise_edges = 0;
        end else if (core_reset_before) begin
            if (core_low_edges < RESET_MIN_EDGES) begin
                fail($sformatf("bench: rst_n low at %0d clk edges only", core_low_edges));
            end
            trace("rst_n high, edge 1 of the release");
            core_rise_edges = 1;
        end else if (core_rise_edges > 0) begin
            core_rise_edges++;
        end
        core_reset_before = reset_now;
    endfunction

    // Work in the slice is lost at the edge that takes the reset, and the NoC drops what it still
    // owed to it
    function automatic void take_core_reset();
        trace("core reset taken");
        model.reset();
        port_requests.delete();
        noc.core_reset();
        dram.core_reset(cycle);
        write_commands.delete();
        watched.delete();
        for (int bank = 0; bank < BANKS; bank++) begin
            autopre_suspect[bank] = "";
            autopre_missing[bank] = "";
        end
        if (stray_state != 0) begin
            stray_change_time = $realtime;
        end
        if (framing_state != 0) begin
            framing_change_time = $realtime;
        end
        slice_reads_outstanding = 0;
        stray_state             = 0;
        framing_state           = 0;
        acknowledge_hold        = 0;
        response_hold           = 0;
        core_fall_edges         = 0;
        core_held               = 1;
        power_up                = 0;
    endfunction

    // Read data sampled while the core is held is dropped without a flag
    function automatic void count_read_return(bit reset_now);
        if (!dfi_rddata_valid || (core_held && (reset_now || core_rise_edges < RUN_EDGE))) begin
            return;
        end
        if (slice_reads_outstanding > 0) begin
            slice_reads_outstanding--;
        end else if (stray_state == 0) begin
            stray_state       = 1;
            stray_change_time = $realtime;
        end
    endfunction

    function automatic string core_ready_edge_text(bit reset_now);
        if (core_fall_edges >= RESET_TAKEN_EDGE) begin
            return $sformatf("at clk edge %0d after rst_n fell, where the core takes its reset", core_fall_edges);
        end
        if (reset_now) begin
            return "while rst_n is low, after the core took its reset";
        end
        return $sformatf("at clk edge %0d after rst_n rose, before the core runs", core_rise_edges);
    endfunction

    always @(posedge clk) begin
        bit reset_now;
        bit ready_low;
        bench_cycle = cycle;
        reset_now   = !rst_n;
        track_core_reset(reset_now);
        ready_low = core_fall_edges >= RESET_TAKEN_EDGE || (core_held && core_rise_edges < RUN_EDGE);
        if (core_held) begin
            check_quiet_in_reset();
        end
        if (ready_low && (noc_req_ready || noc_wdata_ready)) begin
            fail($sformatf("noc_req_ready %0b noc_wdata_ready %0b %s", noc_req_ready, noc_wdata_ready,
                           core_ready_edge_text(reset_now)));
        end

        // Before the first reset is taken the outputs come from the power-up state
        if (!power_up) begin
            monitor_acknowledge(core_held);
            monitor_response(core_held);
            monitor_dfi(core_held);
            monitor_requests();
            count_read_return(reset_now);
        end
        monitor_timeouts();
        if (core_fall_edges == RESET_TAKEN_EDGE) begin
            take_core_reset();
        end
        if (core_held && core_rise_edges == RUN_EDGE) begin
            trace("core runs");
            core_held = 0;
            dram.core_release(cycle);
        end
        cycle++;
    end

    // The APB registers take the reset at the third pclk edge, which also ends CTRL.enable
    always @(posedge pclk) begin
        bit reset_now;
        last_pclk_edge = $realtime;
        if (apb_change_time == $realtime) begin
            fail("bench: presetn changed at a pclk edge");
        end
        reset_now = !presetn;
        if (reset_now && !apb_reset_before) begin
            apb_fall_edges = 1;
            apb_low_edges  = 0;
        end else if (apb_fall_edges > 0) begin
            apb_fall_edges++;
        end
        if (reset_now) begin
            apb_low_edges++;
            apb_rise_edges = 0;
        end else if (apb_reset_before) begin
            if (apb_low_edges < RESET_MIN_EDGES) begin
                fail($sformatf("bench: presetn low at %0d pclk edges only", apb_low_edges));
            end
            apb_rise_edges = 1;
        end else if (apb_rise_edges > 0) begin
            apb_rise_edges++;
        end
        apb_reset_before = reset_now;

        if (apb_pready && apb_fall_edges >= RESET_TAKEN_EDGE) begin
            fail($sformatf("apb_pready high at pclk edge %0d after presetn fell, where the registers take their reset",
                           apb_fall_edges));
        end
        if (apb_pready && reset_now && apb_fall_edges == 0) begin
            fail("apb_pready high at a pclk edge while presetn is low, after the registers took their reset");
        end
        if (apb_pready && !reset_now && apb_rise_edges > 0 && apb_rise_edges < RUN_EDGE) begin
            fail($sformatf("apb_pready high at pclk edge %0d after presetn rose, before the slave runs", apb_rise_edges));
        end
        if (apb_psel && apb_penable && apb_pready) begin
            apb_bus_completion(reset_now);
        end
        if (apb_fall_edges == RESET_TAKEN_EDGE) begin
            trace("APB reset taken");
            apb_reset_effects();
            dram.hold      = 1;
            apb_fall_edges = 0;
        end
    end

    // ------------------------------------------------------------------
    // Drivers between edges
    // ------------------------------------------------------------------

    always @(negedge clk) begin
        logic [255:0] data;
        bit           valid;
        noc_drive_t   values;
        values          = noc.drive(cycle);
        noc_req_valid   = values.request_valid;
        noc_req_write   = values.request_write;
        noc_req_addr    = values.request_address;
        noc_req_tag     = values.request_tag;
        noc_wdata_valid = values.data_valid;
        noc_wdata_data  = values.data;
        noc_wdata_strb  = values.strobe;
        noc_wdata_last  = values.last;
        noc_rsp_ready   = values.response_ready;
        noc_wack_ready  = values.acknowledge_ready;

        valid = dram.read_data(cycle, data);
        dfi_rddata_valid = valid;
        dfi_rddata       = valid ? data : noc.random.wide();
    end

    always @(posedge presetn) begin
        apb_release_time = $realtime;
    end

    // ------------------------------------------------------------------
    // Waiting
    // ------------------------------------------------------------------

    task automatic step_cycle();
        @(posedge clk);
        #(clock_period * 0.25);
    endtask

    task automatic wait_cycles(int count);
        repeat (count) begin
            step_cycle();
        end
    endtask

    // Edges are numbered by the cycle count at which the monitors see them
    task automatic wait_after_edge(longint edge_number);
        while (cycle <= edge_number) begin
            step_cycle();
        end
    endtask

    task automatic wait_drained(int limit = 20000);
        int waited;
        waited = 0;
        while (!(noc.quiet() && model.outstanding() == 0 && dram.idle(cycle))) begin
            step_cycle();
            waited++;
            if (waited > limit) begin
                fail($sformatf("traffic did not drain within %0d cycles: %0d requests outstanding, %0d queued at the NoC, request valid %0b, %0d beats waiting, %0d DRAM writes and %0d returns pending",
                               limit, model.outstanding(), noc.pending.size(), noc.request_valid,
                               noc.beats.size() + noc.data_valid, dram.pending_writes.size(), dram.returns.size()));
            end
        end
    endtask

    // ------------------------------------------------------------------
    // APB access
    // ------------------------------------------------------------------

    // Address bits 1 and 0 are ignored
    function automatic logic [11:0] word_address(logic [11:0] address);
        return {address[11:2], 2'b00};
    endfunction

    function automatic int parameter_index(logic [11:0] address);
        if (word_address(address) >= PARAMETER_BASE && word_address(address) < PARAMETER_BASE + 4 * PARAMETER_COUNT) begin
            return (int'(word_address(address)) - PARAMETER_BASE) / 4;
        end
        return -1;
    endfunction

    function automatic bit mapped(logic [11:0] address);
        return word_address(address) == ADDRESS_CTRL || word_address(address) == ADDRESS_STATUS
               || parameter_index(address) >= 0;
    endfunction

    // Transfers are served by one process, and callers queue them and wait. A write takes effect
    // only where the pclk monitor sees it complete on the bus.
    task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] value, output logic [31:0] read_value,
                                output bit aborted, output bit effect);
        int ticket;
        ticket = apb_issued;
        apb_issued++;
        apb_requests.push_back('{write, address, value});
        -> apb_kick;
        while (apb_completed <= ticket) begin
            @(apb_done);
        end
        read_value = apb_read_values[ticket];
        aborted    = apb_aborts[ticket];
        effect     = apb_effects[ticket];
        apb_read_values.delete(ticket);
        apb_aborts.delete(ticket);
        apb_effects.delete(ticket);
    endtask

    task automatic apb_write(logic [11:0] address, logic [31:0] value);
        logic [31:0] ignored;
        bit          aborted;
        bit          effect;
        apb_transfer(1, address, value, ignored, aborted, effect);
    endtask

    task automatic apb_read(logic [11:0] address, output logic [31:0] value);
        bit aborted;
        bit effect;
        apb_transfer(0, address, 0, value, aborted, effect);
    endtask

    function automatic void mirror_write(apb_request_t request);
        int index;
        index = parameter_index(request.address);
        if (index >= 0) begin
            parameter_mirror[index] = int'(request.value & ((32'd1 << PARAMETER_WIDTH[index]) - 1));
        end
        if (word_address(request.address) == ADDRESS_CTRL) begin
            enable_mirror = request.value[0];
        end
    endfunction

    // The mirror takes a write only where apb_psel, apb_penable and apb_pready are all 1 at a pclk
    // edge. A write completed at edge 1 or 2 of an APB reset holds until the registers take their
    // reset at edge 3, so a CTRL.enable in it lets commands issue or stops them until then.
    function automatic void apb_bus_completion(bit reset_now);
        apb_request_t request;
        if (!apb_pwrite) begin
            return;
        end
        request               = '{1'b1, apb_paddr, apb_pwdata};
        apb_bus_writes++;
        apb_bus_write_address = apb_paddr;
        apb_bus_write_edge    = reset_now ? apb_fall_edges : 0;
        mirror_write(request);
        if (reset_now) begin
            apb_reset_window_writes++;
            if (word_address(request.address) == ADDRESS_CTRL) begin
                dram.hold = !request.value[0];
            end
        end
    endfunction

    // An access completes with one wait state at most, and one in the four pclk cycles after
    // presetn rises waits for the slave to run at the fifth edge
    function automatic int access_wait_limit();
        int edge_index;
        edge_index = int'($floor(($realtime - apb_release_time) / apb_period)) + 1;
        return (edge_index < RUN_EDGE + 1) ? RUN_EDGE + 1 - edge_index : 1;
    endfunction

    // Reads are checked against the mirror where the value is known
    function automatic void apb_completion(apb_request_t request, logic [31:0] value, bit error);
        int index;
        index = parameter_index(request.address);
        if (error != !mapped(request.address)) begin
            fail($sformatf("APB %s of 0x%03h completed with pslverr %0b", request.write ? "write" : "read",
                           request.address, error));
        end
        if (request.write) begin
            return;
        end
        if (!mapped(request.address) && value != 0) begin
            fail($sformatf("APB read of unmapped 0x%03h returned %h", request.address, value));
        end
        if (index >= 0 && value != parameter_mirror[index]) begin
            fail($sformatf("register 0x%03h reads %h, expected %h", request.address, value, parameter_mirror[index]));
        end
        if (word_address(request.address) == ADDRESS_CTRL && (value[0] != enable_mirror || value[31:2] != 0)) begin
            fail($sformatf("CTRL reads %h at 0x%03h, enable expected %0b", value, request.address, enable_mirror));
        end
        if (word_address(request.address) == ADDRESS_STATUS) begin
            check_status(value);
        end
    endfunction

    initial begin
        apb_request_t request;
        int           waits;
        int           wait_limit;
        int           cut_edges;
        bit           error;
        bit           aborted;
        bit           effect;
        bit           setup_cut;
        logic [31:0]  value;
        bit           long_wait;
        apb_issued    = 0;
        apb_completed = 0;
        forever begin
            while (apb_requests.size() == 0) begin
                @(apb_kick);
            end
            request   = apb_requests.pop_front();
            aborted   = 0;
            effect    = 0;
            error     = 0;
            value     = '0;
            long_wait = parameter_index(request.address) >= 0 && update_maybe_pending;
            @(negedge pclk);
            if (!presetn) begin
                aborted = 1;
            end else begin
                apb_psel    = 1;
                apb_penable = 0;
                apb_pwrite  = request.write;
                apb_paddr   = request.address;
                apb_pwdata  = request.value;
                @(posedge pclk);
                setup_cut = !presetn;
                @(negedge pclk);

                // A reset seen at the setup edge ends the transfer before its access phase. Once
                // the access phase has begun, the transfer is held until it completes, which it
                // may still do at the first two edges of a reset, or until the edge that takes
                // the reset.
                if (setup_cut) begin
                    aborted = 1;
                end else begin
                    apb_penable = 1;
                    waits       = 0;
                    cut_edges   = 0;
                    wait_limit  = long_wait ? 4000 : -1;
                    forever begin
                        @(posedge pclk);
                        if (wait_limit < 0) begin
                            wait_limit = access_wait_limit();
                        end
                        if (apb_pready) begin
                            value = apb_prdata;
                            error = apb_pslverr;
                            break;
                        end else if (!presetn) begin
                            cut_edges++;
                            if (cut_edges == RESET_TAKEN_EDGE) begin
                                aborted = 1;
                                break;
                            end
                        end else begin
                            waits++;
                            if (waits > wait_limit) begin
                                fail($sformatf("APB %s of 0x%03h waited %0d cycles for pready",
                                               request.write ? "write" : "read", request.address, waits));
                            end
                        end
                    end
                end
                #(apb_period * 0.1);
                apb_psel    = 0;
                apb_penable = 0;
                if (!aborted) begin
                    apb_completion(request, value, error);
                    effect         = request.write;
                    apb_last_waits = waits;
                end
            end
            apb_read_values[apb_completed] = value;
            apb_aborts[apb_completed]      = aborted;
            apb_effects[apb_completed]     = effect;
            apb_completed++;
            -> apb_done;
        end
    end

    // The sticky bits reach pclk through two flops after one clk flop, and the read value is
    // registered a pclk edge ahead of the completion, so a read completing within four pclk
    // cycles of a change may see either value
    function automatic void check_status(logic [31:0] value);
        if (value[31:6] != 0) begin
            fail($sformatf("STATUS reserved bits set: %h", value));
        end
        if ($realtime - stray_change_time >= 4.0 * apb_period && value[2] != stray_state[0]) begin
            fail($sformatf("STATUS.stray_read is %0b, expected %0d", value[2], stray_state));
        end
        if ($realtime - framing_change_time >= 4.0 * apb_period && value[3] != framing_state[0]) begin
            fail($sformatf("STATUS.framing_error is %0b, expected %0d", value[3], framing_state));
        end
        if ($realtime - init_change_time > 6 * apb_period && value[4] != dfi_init_complete) begin
            fail($sformatf("STATUS.init_complete is %0b while dfi_init_complete is %0b", value[4], dfi_init_complete));
        end
    endfunction

    task automatic read_status(output logic [31:0] value);
        apb_read(ADDRESS_STATUS, value);
    endtask

    // ------------------------------------------------------------------
    // Parameter sets
    // ------------------------------------------------------------------

    function automatic bit same_set(timing_set_t first, timing_set_t second);
        parameter_values_t first_values;
        parameter_values_t second_values;
        first_values  = values_from_timing(first);
        second_values = values_from_timing(second);
        for (int index = 0; index < PARAMETER_COUNT; index++) begin
            if (first_values[index] != second_values[index]) begin
                return 0;
            end
        end
        return 1;
    endfunction

    function automatic timing_set_t mirror_set();
        parameter_values_t values;
        for (int index = 0; index < PARAMETER_COUNT; index++) begin
            values[index] = parameter_mirror[index];
        end
        return timing_from_values(values);
    endfunction

    // Only registers that differ from the mirror are written, unless all are asked for
    task automatic write_parameters(timing_set_t set, bit all = 0);
        parameter_values_t values;
        values = values_from_timing(set);
        for (int index = 0; index < PARAMETER_COUNT; index++) begin
            if (all || values[index] != parameter_mirror[index]) begin
                apb_write(12'(PARAMETER_BASE + 4 * index), values[index]);
            end
        end
    endtask

    task automatic wait_update_done();
        logic [31:0] value;
        int          polls;
        polls = 0;
        do begin
            apb_read(ADDRESS_CTRL, value);
            polls++;
            if (polls > 400) begin
                fail("CTRL.update did not clear");
            end
        end while (value[1]);
    endtask

    // Commit the mirror over the update handshake, then check the status bits
    task automatic commit_parameters();
        logic [31:0] value;
        timing_set_t set;
        set = mirror_set();
        dram.open_window(set, cycle);
        update_maybe_pending = 1;
        apb_write(ADDRESS_CTRL, {30'd0, 1'b1, enable_mirror});
        read_status(value);
        if (!value[1]) begin
            fail($sformatf("STATUS %h right after CTRL.update was set: update_pending expected", value));
        end
        wait_update_done();
        update_maybe_pending = 0;
        dram.set_timing(set, cycle);
        active_set = set;
        read_status(value);
        if (!value[0] || value[1] || value[5]) begin
            fail($sformatf("STATUS %h after an update: loaded, update_pending 0 and dirty 0 expected", value));
        end
    endtask

    task automatic program_timing(timing_set_t set);
        write_parameters(set);
        commit_parameters();
    endtask

    task automatic set_enable(bit enable);
        apb_write(ADDRESS_CTRL, {31'd0, enable});
        dram.hold = !enable;
    endtask

    function automatic timing_set_t fast_timing();
        timing_set_t set;
        set.rcd    = 6;
        set.rp     = 6;
        set.ras    = 14;
        set.rc     = 20;
        set.rrd    = 2;
        set.faw    = 12;
        set.ccd_s  = 2;
        set.ccd_l  = 4;
        set.wtr    = 8;
        set.rtw    = 6;
        set.rtp    = 4;
        set.wr     = 8;
        set.rfcpb  = 24;
        set.refi   = 1024;
        set.raaimt = 16;
        set.raammt = 48;
        set.wrlat  = 4;
        set.settle = 32;
        return set;
    endfunction

    // Settle covers the longest command still in flight at a core reset
    function automatic int settle_for(timing_set_t set);
        int longest;
        longest = set.ras;
        longest = (set.rfcpb > longest) ? set.rfcpb : longest;
        longest = (2 * set.wrlat + set.wr > longest) ? 2 * set.wrlat + set.wr : longest;
        longest = (set.rtp + set.rp > longest) ? set.rtp + set.rp : longest;
        longest = (set.wr + set.rp > longest) ? set.wr + set.rp : longest;
        return longest / 2 + read_latency + 8;
    endfunction

    function automatic timing_set_t random_timing();
        timing_set_t set;
        set.rcd    = random.range(2, 17);
        set.rp     = random.range(2, 17);
        set.ras    = set.rcd + random.range(2, 13);
        set.rc     = set.ras + set.rp + random.range(0, 5);
        set.rrd    = random.range(0, 11);
        set.faw    = random.range(0, 41);
        set.ccd_s  = random.range(0, 5);
        set.ccd_l  = set.ccd_s + random.range(0, 5);
        set.wtr    = random.range(0, 21);
        set.rtw    = random.range(0, 15);
        set.rtp    = random.range(0, 11);
        set.wr     = random.range(0, 19);
        set.rfcpb  = random.range(4, 45);
        set.refi   = 64 * random.range(12, 24);
        set.raaimt = random.range(6, 20);
        set.raammt = set.raaimt * random.range(2, 4);
        set.wrlat  = random.range(3, 7);
        set.settle = 0;
        set.settle = settle_for(set);
        return set;
    endfunction

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    // The shortest legal reset: four cycles of each clock
    function automatic real minimum_reset_ns();
        real length;
        length = 4.0 * ((apb_period > clock_period) ? apb_period : clock_period);
        return length + 0.5;
    endfunction

    task automatic core_reset_pulse(real length_ns);
        rst_n = 0;
        #(length_ns);
        rst_n = 1;
        update_maybe_pending = 1;
        if (!same_set(mirror_set(), active_set)) begin
            dram.open_window(mirror_set(), cycle);
        end
    endtask

    function automatic void apb_reset_effects();
        for (int index = 0; index < PARAMETER_COUNT; index++) begin
            parameter_mirror[index] = PARAMETER_DEFAULT[index];
        end
        enable_mirror = 0;
    endfunction

    // The mirror takes the defaults at the reset edge, seen by the pclk monitor
    task automatic apb_reset_pulse(real length_ns);
        presetn = 0;
        apb_epoch++;
        #(length_ns);
        presetn = 1;
    endtask

    // After an update that a reset may have abandoned, the slice holds one of two whole sets. The
    // write latency of the first write from here on tells which, and the DRAM model then checks
    // every spacing against that set alone.
    function automatic void expect_one_of(timing_set_t first, timing_set_t second);
        if (first.wrlat == second.wrlat) begin
            fail("bench: the two parameter sets share their write latency");
        end
        candidate_sets = '{first, second};
        candidate_from = cycle;
    endfunction

    function automatic void resolve_candidates(write_data_event_t record);
        timing_set_t matching [$];
        if (candidate_sets.size() == 0 || record.command_cycle < candidate_from) begin
            return;
        end
        foreach (candidate_sets[index]) begin
            if (longint'(candidate_sets[index].wrlat) == record.cycle - record.command_cycle) begin
                matching.push_back(candidate_sets[index]);
            end
        end
        if (matching.size() != 1) begin
            fail($sformatf("write data %0d cycles after its command, which fits neither whole set the slice may hold",
                           record.cycle - record.command_cycle));
            return;
        end
        trace($sformatf("parameter set with write latency %0d in force", matching[0].wrlat));
        dram.set_timing(matching[0], cycle);
        active_set = matching[0];
        candidate_sets.delete();
    endfunction

    function automatic timing_set_t resolved_set();
        if (candidate_sets.size() > 0) begin
            fail("bench: no write after the reset showed which parameter set the slice holds");
        end
        return active_set;
    endfunction

    // Wait for the reload after a core reset. The slice then runs with the mirror, unless the set
    // that came in is not known.
    task automatic wait_reload(bit known = 1);
        logic [31:0] value;
        int          polls;
        polls = 0;
        do begin
            read_status(value);
            polls++;
            if (polls > 400) begin
                fail("STATUS.loaded did not rise after the core reset");
            end
        end while (!value[0] || value[1]);
        apb_read(ADDRESS_CTRL, value);
        if (value[1]) begin
            wait_update_done();
        end
        update_maybe_pending = 0;
        if (known) begin
            dram.set_timing(mirror_set(), cycle);
            active_set = mirror_set();
        end
    endtask

    task automatic startup(timing_set_t set, bit init_late = 0);
        logic [31:0] value;
        rst_n             = 0;
        presetn           = 0;
        dfi_init_complete = !init_late;
        init_change_time  = $realtime;
        #(minimum_reset_ns() + 3.1);
        presetn = 1;
        #(clock_period * 2.3);
        rst_n = 1;
        update_maybe_pending = 1;
        dram.hold = 1;
        wait_cycles(4);
        read_status(value);
        if (value[5]) begin
            fail($sformatf("STATUS %h right after reset: dirty set", value));
        end
        for (int index = 0; index < PARAMETER_COUNT; index++) begin
            apb_read(12'(PARAMETER_BASE + 4 * index), value);
        end
        apb_read(ADDRESS_CTRL, value);
        write_parameters(set, 1);
        commit_parameters();
    endtask

    task automatic finish_bench();
        logic [31:0] value;
        wait_drained();
        read_status(value);
        if (!value[0] || value[1]) begin
            fail($sformatf("STATUS %h at the end of the run", value));
        end
        dram.check_refresh(cycle);
        $display("note: %0d cycles, %0d requests, %0d row and %0d column commands", cycle, model.next_sequence,
                 dram.row_commands, dram.column_commands);
        $display("note: %0d auto-precharges, %0d of them held to tRAS after the activate", dram.autopre_total,
                 dram.autopre_held);
        $display("note: between a core reset's fall and the edge that takes it: %0d commands, %0d write bursts, %0d requests and %0d write beats taken, %0d acknowledge and response transfers",
                 reset_window_commands, reset_window_bursts, reset_window_requests, reset_window_beats,
                 reset_window_transfers);
        $display("note: %0d APB writes completed at the first two edges of an APB reset", apb_reset_window_writes);
        $display("FIGURE cycles %0d", cycle);
        $display("BENCH PASS");
        $finish;
    endtask

    // ------------------------------------------------------------------
    // Traffic helpers
    // ------------------------------------------------------------------

    function automatic logic [33:0] address_of(int bank, int row, int column);
        return bank_address(5'(bank), 14'(row), 4'(column));
    endfunction

    function automatic void random_traffic(int count, int banks [$], int rows, int columns, int write_percent,
                                           int gap_max, int data_delay_max);
        int bank;
        for (int index = 0; index < count; index++) begin
            bank = banks[random.range(0, banks.size() - 1)];
            if (random.chance(write_percent)) begin
                noc.write(address_of(bank, random.range(0, rows - 1), random.range(0, columns - 1)),
                          noc.random_line(), noc.random_strobe(),
                          random.chance(70) ? 0 : random.range(0, gap_max),
                          random.chance(80) ? random.range(0, 3) : random.range(0, data_delay_max),
                          random.chance(80) ? 0 : random.range(0, 4));
            end else begin
                noc.read(address_of(bank, random.range(0, rows - 1), random.range(0, columns - 1)),
                         random.chance(70) ? 0 : random.range(0, gap_max));
            end
        end
    endfunction

    // ------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------

    `include "butterwort_mc_tests.svh"

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("read_latency=%d", read_latency)) begin
            read_latency = (test_name == "random") ? 6 + 3 * seed : 8;
        end
        trace_enabled    = $test$plusargs("trace");
        autopre_required = test_name == "collisions" && !$test$plusargs("no_autopre_check");
        if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) begin
            watchdog_ns = 400000.0;
        end
        random = new(seed * 7919 + 17);
        model  = new();
        dram   = new(read_latency);
        noc    = new(seed * 104729 + 3);

        cycle                   = 0;
        core_reset_before       = 0;
        core_fall_edges         = 0;
        core_rise_edges         = 0;
        core_low_edges          = 0;
        core_held               = 0;
        power_up                = 1;
        apb_reset_before        = 0;
        apb_fall_edges          = 0;
        apb_rise_edges          = 0;
        apb_low_edges           = 0;
        reset_window_commands   = 0;
        reset_window_bursts     = 0;
        reset_window_transfers  = 0;
        reset_window_requests   = 0;
        reset_window_beats      = 0;
        apb_reset_window_writes = 0;
        apb_bus_writes          = 0;
        apb_bus_write_edge      = 0;
        candidate_from          = 0;
        request_timeout         = 6000;
        acknowledge_hold        = 0;
        response_hold           = 0;
        stray_state             = 0;
        framing_state           = 0;
        stray_change_time       = 0.0;
        framing_change_time     = 0.0;
        slice_reads_outstanding = 0;
        measure_latency         = 0;
        hit_latency_max         = 0;
        read_latency_max        = 0;
        hit_latency_count       = 0;
        read_latency_count      = 0;
        late_check              = 0;
        late_checks             = 0;
        late_peak               = 0;
        late_precharge          = 0;
        slot_check_active       = 0;
        arrival_with_activate   = 0;
        arrival_with_precharge  = 0;
        arrival_with_autopre    = 0;
        held_row_closes         = 0;
        protect_check           = 0;
        protect_checks          = 0;
        slot_pair               = '{-1, -1};
        slot_pair_hits          = 0;
        enable_mirror           = 0;
        update_maybe_pending    = 1;
        apb_epoch               = 0;
        apb_release_time        = 0.0;
        active_set              = default_timing();
        apb_reset_effects();

        rst_n             = 0;
        presetn           = 0;
        scan_en           = 0;
        test_mode         = 0;
        scan_in           = '0;
        apb_psel          = 0;
        apb_penable       = 0;
        apb_pwrite        = 0;
        apb_paddr         = '0;
        apb_pwdata        = '0;
        dfi_init_complete = 1;
        dfi_rddata_valid  = 0;
        dfi_rddata        = '0;
        noc_req_valid     = 0;
        noc_req_write     = 0;
        noc_req_addr      = '0;
        noc_req_tag       = '0;
        noc_wdata_valid   = 0;
        noc_wdata_data    = '0;
        noc_wdata_strb    = '0;
        noc_wdata_last    = 0;
        noc_rsp_ready     = 1;
        noc_wack_ready    = 1;

        fork
            begin
                #(watchdog_ns);
                fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
            end
        join_none

        case (test_name)
            "workload":   test_workload();
            "latency":    test_latency();
            "random":     test_random();
            "collisions": test_collisions();
            "queues":     test_queues();
            "refresh":    test_refresh();
            "resets":     test_resets();
            "transfer":   test_transfer();
            "together":   test_together();
            "turnaround": test_turnaround();
            "turnaround_own_bank": test_turnaround_own_bank();
            "registers":  test_registers();
            default:      fail({"unknown test ", test_name});
        endcase
        finish_bench();
    end

endmodule
