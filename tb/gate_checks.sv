// ----------------------------------------------------------------------
// gate_checks.sv            clock gate and reset checks on the bench
// ----------------------------------------------------------------------

module gate_checks;

    import butterwort_pkg::*;
    import bench_util_pkg::*;

    localparam int DEPTH = 24;

    // ------------------------------------------------------------------
    // Core reset state (T1)
    // ------------------------------------------------------------------

    int core_reset_edges = 0;
    int apb_reset_edges  = 0;
    int idle_bank_resets = 0;
    int done_resets      = 0;
    int enabled_resets   = 0;

    always @(posedge butterwort_mc_tb.clk) begin
        if (!butterwort_mc_tb.dut.core_reset_n) begin
            if (core_reset_edges == 0) begin
                for (int b = 0; b < BANKS; b++) begin
                    if (!bank_busy[b] && (owed[b] != 4'd8 || raa[b] != RESET_RAAMMT)) begin
                        idle_bank_resets++;
                    end
                end
                if (butterwort_mc_tb.dut.startup_state == 2'd3) begin
                    done_resets++;
                end
            end
            core_reset_edges++;
        end else begin
            core_reset_edges = 0;
        end
    end

    always @(negedge butterwort_mc_tb.clk) begin
        if (!butterwort_mc_tb.dut.core_reset_n && core_reset_edges > 0) begin
            for (int b = 0; b < BANKS; b++) begin
                if (owed[b] != 4'd8 || raa[b] != RESET_RAAMMT || bank_open[b]) begin
                    fail($sformatf("gate check T1: bank %0d after a core reset edge: owed %0d, RAA %0d, open %0b",
                                   b, owed[b], raa[b], bank_open[b]));
                end
            end
            if (butterwort_mc_tb.dut.startup_state != 2'd0 || butterwort_mc_tb.dut.settle_count != 0) begin
                fail("gate check T1: start-up state not reset by a core reset edge");
            end
            if (butterwort_mc_tb.dut.u_request_queue.valid != '0
                || butterwort_mc_tb.dut.u_request_queue.credits != DEPTH
                || butterwort_mc_tb.dut.u_request_queue.input_valid) begin
                fail("gate check T1: request queue not reset by a core reset edge");
            end
            if (butterwort_mc_tb.dut.dfi_col_valid_p0 | butterwort_mc_tb.dut.dfi_col_valid_p1
                | butterwort_mc_tb.dut.dfi_row_valid_p0 | butterwort_mc_tb.dut.dfi_row_valid_p1) begin
                fail("gate check T1: DFI command valid after a core reset edge");
            end
            if (butterwort_mc_tb.dut.u_apb_registers.params != RESET_PARAMS) begin
                fail("gate check T1: shadow set not reset by a core reset edge");
            end
        end
    end

    // ------------------------------------------------------------------
    // APB reset state (T1)
    // ------------------------------------------------------------------

    always @(posedge butterwort_mc_tb.pclk) begin
        if (!butterwort_mc_tb.dut.apb_reset_n) begin
            if (apb_reset_edges == 0 && butterwort_mc_tb.dut.u_apb_registers.control_enable
                && !butterwort_mc_tb.dut.u_apb_registers.register_write) begin
                enabled_resets++;
            end
            apb_reset_edges++;
        end else begin
            apb_reset_edges = 0;
        end
    end

    always @(negedge butterwort_mc_tb.pclk) begin
        if (!butterwort_mc_tb.dut.apb_reset_n && apb_reset_edges > 0) begin
            if (butterwort_mc_tb.dut.u_apb_registers.control_enable
                || butterwort_mc_tb.dut.u_apb_registers.apb_params != RESET_PARAMS
                || butterwort_mc_tb.dut.u_apb_registers.dirty
                || butterwort_mc_tb.dut.u_apb_registers.request) begin
                fail("gate check T1: APB registers not reset by an APB reset edge");
            end
        end
    end

    // ------------------------------------------------------------------
    // Per-bank refresh state (T1, T2)
    // ------------------------------------------------------------------

    logic [BANKS-1:0][3:0] owed;
    logic [BANKS-1:0][9:0] raa;
    logic [BANKS-1:0]      bank_open;
    logic [BANKS-1:0]      bank_busy;
    logic [BANKS-1:0][3:0] owed_next;
    logic [BANKS-1:0][9:0] raa_next;
    logic [BANKS-1:0][3:0] owed_expected;
    logic [BANKS-1:0][9:0] raa_expected;
    logic [BANKS-1:0]      tick_seen;
    bit                    expect_valid = 0;
    longint                ticks        = 0;
    longint                idle_ticks   = 0;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        assign owed[b]      = butterwort_mc_tb.dut.u_refresh.g_bank[b].owed;
        assign raa[b]       = butterwort_mc_tb.dut.u_refresh.g_bank[b].activate_count;
        assign owed_next[b] = butterwort_mc_tb.dut.u_refresh.g_bank[b].owed_next;
        assign raa_next[b]  = butterwort_mc_tb.dut.u_refresh.g_bank[b].activate_count_next;
        assign bank_open[b] = butterwort_mc_tb.dut.u_bank_array.g_bank[b].u_bank.bank_open;
        assign bank_busy[b] = butterwort_mc_tb.dut.u_bank_array.g_bank[b].row_p0_here
                            | butterwort_mc_tb.dut.u_bank_array.g_bank[b].row_p1_here
                            | butterwort_mc_tb.dut.u_bank_array.g_bank[b].column_here
                            | butterwort_mc_tb.dut.u_bank_array.precharge_all
                            | butterwort_mc_tb.dut.u_bank_array.refresh_tick[b]
                            | butterwort_mc_tb.dut.u_bank_array.bank_counting[b]
                            | butterwort_mc_tb.dut.u_bank_array.update_hold;
    end

    // Every edge must load the next value the counters ask for, whatever the gate does
    always @(posedge butterwort_mc_tb.clk) begin
        expect_valid = butterwort_mc_tb.dut.core_reset_n;
        for (int b = 0; b < BANKS; b++) begin
            owed_expected[b] = owed_next[b];
            raa_expected[b]  = raa_next[b];
            tick_seen[b]     = butterwort_mc_tb.dut.refresh_tick[b];
            if (tick_seen[b]) begin
                ticks++;
                if (butterwort_mc_tb.dut.u_bank_array.bank_counting[b] == 0
                    && !butterwort_mc_tb.dut.u_request_queue.queue_active) begin
                    idle_ticks++;
                end
            end
        end
    end

    always @(negedge butterwort_mc_tb.clk) begin
        if (expect_valid && butterwort_mc_tb.dut.core_reset_n) begin
            for (int b = 0; b < BANKS; b++) begin
                if (owed[b] != owed_expected[b] || raa[b] != raa_expected[b]) begin
                    fail($sformatf("gate check T2: bank %0d owed %0d RAA %0d, expected %0d and %0d (tick %0b)",
                                   b, owed[b], raa[b], owed_expected[b], raa_expected[b], tick_seen[b]));
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Queue credits and request ready (T4)
    // ------------------------------------------------------------------

    int ready_wait = 0;

    always @(negedge butterwort_mc_tb.clk) begin
        if (butterwort_mc_tb.dut.core_reset_n) begin
            if (int'(butterwort_mc_tb.dut.u_request_queue.credits)
                + int'(butterwort_mc_tb.dut.u_request_queue.retire_valid)
                + $countones(butterwort_mc_tb.dut.u_request_queue.valid)
                + int'(butterwort_mc_tb.dut.u_request_queue.input_valid) != DEPTH) begin
                fail($sformatf("gate check T4a: credits %0d + retire %0b + entries %0d + input %0b differ from %0d",
                               butterwort_mc_tb.dut.u_request_queue.credits,
                               butterwort_mc_tb.dut.u_request_queue.retire_valid,
                               $countones(butterwort_mc_tb.dut.u_request_queue.valid),
                               butterwort_mc_tb.dut.u_request_queue.input_valid, DEPTH));
            end
        end
    end

    // Ready stays 1 with free resources until the synchronized reset
    always @(posedge butterwort_mc_tb.clk) begin
        if (butterwort_mc_tb.dut.core_reset_n
            && butterwort_mc_tb.noc_req_valid && !butterwort_mc_tb.noc_req_ready
            && butterwort_mc_tb.dut.u_request_queue.credits >= 1 && butterwort_mc_tb.dut.write_free
            && butterwort_mc_tb.dut.read_free) begin
            ready_wait++;
            if (ready_wait > 2) begin
                fail("gate check T4a: noc_req_ready held at 0 for 3 cycles with an entry and both data lines free");
            end
        end else begin
            ready_wait = 0;
        end
    end

    // ------------------------------------------------------------------
    // Column register and counters under the column gate (T4)
    // ------------------------------------------------------------------

    logic [1:0] column_valid_expected;
    logic [5:0][7:0] count_expected;
    logic [5:0][7:0] count_now;
    bit column_expect = 0;

    assign count_now[0] = butterwort_mc_tb.dut.u_column_scheduler.u_wtr.count;
    assign count_now[1] = butterwort_mc_tb.dut.u_column_scheduler.u_rtw.count;
    assign count_now[2] = butterwort_mc_tb.dut.u_column_scheduler.g_group[0].u_same.count;
    assign count_now[3] = butterwort_mc_tb.dut.u_column_scheduler.g_group[0].u_other.count;
    assign count_now[4] = butterwort_mc_tb.dut.u_column_scheduler.g_group[3].u_same.count;
    assign count_now[5] = butterwort_mc_tb.dut.u_column_scheduler.g_group[3].u_other.count;

    function automatic logic [7:0] counter_next(logic load, logic [7:0] value, logic [7:0] count);
        return load ? value : (count > 8'd2 ? count - 8'd2 : 8'd0);
    endfunction

    always @(posedge butterwort_mc_tb.clk) begin
        column_expect = butterwort_mc_tb.dut.core_reset_n;
        column_valid_expected[0] = butterwort_mc_tb.dut.u_column_scheduler.column_issue
                                 & !butterwort_mc_tb.dut.u_column_scheduler.column_slot;
        column_valid_expected[1] = butterwort_mc_tb.dut.u_column_scheduler.column_issue
                                 & butterwort_mc_tb.dut.u_column_scheduler.column_slot;
        count_expected[0] = counter_next(butterwort_mc_tb.dut.u_column_scheduler.u_wtr.load,
                                         butterwort_mc_tb.dut.u_column_scheduler.u_wtr.load_value, count_now[0]);
        count_expected[1] = counter_next(butterwort_mc_tb.dut.u_column_scheduler.u_rtw.load,
                                         butterwort_mc_tb.dut.u_column_scheduler.u_rtw.load_value, count_now[1]);
        count_expected[2] = counter_next(butterwort_mc_tb.dut.u_column_scheduler.g_group[0].u_same.load,
                                         butterwort_mc_tb.dut.u_column_scheduler.g_group[0].u_same.load_value,
                                         count_now[2]);
        count_expected[3] = counter_next(butterwort_mc_tb.dut.u_column_scheduler.g_group[0].u_other.load,
                                         butterwort_mc_tb.dut.u_column_scheduler.g_group[0].u_other.load_value,
                                         count_now[3]);
        count_expected[4] = counter_next(butterwort_mc_tb.dut.u_column_scheduler.g_group[3].u_same.load,
                                         butterwort_mc_tb.dut.u_column_scheduler.g_group[3].u_same.load_value,
                                         count_now[4]);
        count_expected[5] = counter_next(butterwort_mc_tb.dut.u_column_scheduler.g_group[3].u_other.load,
                                         butterwort_mc_tb.dut.u_column_scheduler.g_group[3].u_other.load_value,
                                         count_now[5]);
    end

    always @(negedge butterwort_mc_tb.clk) begin
        if (column_expect && butterwort_mc_tb.dut.core_reset_n) begin
            if ({butterwort_mc_tb.dut.dfi_col_valid_p1, butterwort_mc_tb.dut.dfi_col_valid_p0}
                != column_valid_expected) begin
                fail($sformatf("gate check T4b: DFI column valid %b%b, issued %b", butterwort_mc_tb.dut.dfi_col_valid_p1,
                               butterwort_mc_tb.dut.dfi_col_valid_p0, column_valid_expected));
            end
            for (int k = 0; k < 6; k++) begin
                if (count_now[k] != count_expected[k]) begin
                    fail($sformatf("gate check T4c: column counter %0d at %0d, expected %0d", k, count_now[k],
                                   count_expected[k]));
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Coverage of the review's cases
    // ------------------------------------------------------------------

    final begin
        $display("GATE CHECKS idle_bank_resets %0d done_resets %0d enabled_apb_resets %0d ticks %0d idle_ticks %0d",
                 idle_bank_resets, done_resets, enabled_resets, ticks, idle_ticks);
    end

endmodule

bind butterwort_mc_tb gate_checks u_gate_checks ();
