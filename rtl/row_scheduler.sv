// ----------------------------------------------------------------------
// row_scheduler.sv          activate, precharge and refresh picks
// ----------------------------------------------------------------------

module row_scheduler
    import butterwort_pkg::*;
#(
    parameter int QUEUE_DEPTH = 32
) (
    input  logic                                    clk,
    input  logic                                    reset_n,
    input  logic                                    run,
    input  logic                                    precharge_all_request,

    // Entries
    input  logic [QUEUE_DEPTH-1:0][BANK_BITS-1:0]   entry_bank,
    input  logic [QUEUE_DEPTH-1:0][BANKS-1:0]       entry_bank_select,
    input  logic [QUEUE_DEPTH-1:0][ROW_BITS-1:0]    entry_row,
    input  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] entry_older,
    input  logic [QUEUE_DEPTH-1:0][1:0]             activate_candidate,
    input  logic [BANKS-1:0]                        bank_has_entry,
    input  logic [BANKS-1:0]                        bank_waiting,
    input  logic [BANKS-1:0]                        bank_protected,

    // Bank and refresh state
    input  logic [BANKS-1:0]                        bank_open,
    input  logic [BANKS-1:0][1:0]                   precharge_ready,
    input  logic [BANKS-1:0][1:0]                   refresh_ready,
    input  logic [1:0]                              activate_window_ready,
    input  logic [BANKS-1:0]                        refresh_owed,
    input  logic [BANKS-1:0]                        management_wanted,
    input  logic [BANKS-1:0]                        management_limit,
    input  logic [BANKS-1:0]                        urgent,
    input  logic                                    last_column_valid,
    input  logic [BANK_BITS-1:0]                    last_column_bank,

    // Commands of this cycle
    output logic                                    activate_issue,
    output logic                                    activate_slot,
    output logic [QUEUE_DEPTH-1:0]                  activate_taken,

    // Commands of the previous cycle
    output logic                                    last_activate_valid,
    output logic [BANK_BITS-1:0]                    last_activate_bank,
    output logic [ROW_BITS-1:0]                     last_activate_row,
    output logic                                    last_close_valid,
    output logic [BANK_BITS-1:0]                    last_close_bank,
    output logic                                    last_close_precharge,
    output logic                                    last_precharge_all,

    // DFI row slots
    output logic                                    dfi_row_valid_p0,
    output logic                                    dfi_row_valid_p1,
    output logic [2:0]                              dfi_row_cmd_p0,
    output logic [2:0]                              dfi_row_cmd_p1,
    output logic [BANK_BITS-1:0]                    dfi_row_bank_p0,
    output logic [BANK_BITS-1:0]                    dfi_row_bank_p1,
    output logic [ROW_BITS-1:0]                     dfi_row_addr_p0,
    output logic [ROW_BITS-1:0]                     dfi_row_addr_p1,

    output logic                                    clock_active
);

    // ------------------------------------------------------------------
    // Activate pick
    // ------------------------------------------------------------------

    logic [QUEUE_DEPTH-1:0] eligible_p0;
    logic [QUEUE_DEPTH-1:0] eligible_p1;
    logic [QUEUE_DEPTH-1:0] activate_grant;
    logic                   activate_p0;

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_eligible
        assign eligible_p0[i] = activate_candidate[i][0] & activate_window_ready[0];
        assign eligible_p1[i] = activate_candidate[i][1] & activate_window_ready[1];
    end

    // Entries that can go in p0 come first, then the oldest. The slot is
    // then known before the pick, which keeps the other row command's slot
    // off the loop.
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_pick
        logic [QUEUE_DEPTH-1:0] beaten;

        for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_pair
            if (i == j) begin : g_self
                assign beaten[j] = 1'b0;
            end else begin : g_other
                logic ahead;
                assign ahead     = (eligible_p0[i] & !eligible_p0[j])
                                 | ((eligible_p0[i] == eligible_p0[j]) & entry_older[i][j]);
                assign beaten[j] = eligible_p1[j] & !ahead;
            end
        end

        assign activate_grant[i] = eligible_p1[i] & !(|beaten);
    end

    logic [BANK_BITS-1:0] activate_bank;
    logic [ROW_BITS-1:0]  activate_row;
    logic [BANKS-1:0]     activate_select;

    always_comb begin
        activate_bank   = '0;
        activate_row    = '0;
        activate_select = '0;
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            if (activate_grant[i]) begin
                activate_bank   = activate_bank | entry_bank[i];
                activate_row    = activate_row | entry_row[i];
                activate_select = activate_select | entry_bank_select[i];
            end
        end
    end

    // The run condition arrives late in the cycle, so it gates the picks
    // rather than every candidate.
    assign activate_issue = (|eligible_p1) & run;
    assign activate_p0    = |eligible_p0;
    assign activate_slot  = !activate_p0;

    // ------------------------------------------------------------------
    // Precharge and refresh pick
    // ------------------------------------------------------------------

    logic [BANKS-1:0]     recent;
    logic [BANKS-1:0]     precharge_wanted;
    logic [BANKS-1:0]     refresh_due;
    logic [BANKS-1:0]     management_due;
    logic [BANKS-1:0]     close_p0;
    logic [BANKS-1:0]     close_p1;
    logic [BANKS-1:0]     close_pick;
    logic [BANK_BITS-1:0] close_bank;
    logic [2:0]           close_command;
    logic                 close_issue;
    logic                 close_slot;
    logic                 precharge_all_issue;
    logic                 close_any;
    logic                 pick_p0;
    logic                 pick_precharge;
    logic                 pick_refresh;

    // A bank that took any command in the previous cycle waits one cycle,
    // until its state and the queue's hit bits have caught up. Activates are
    // registered from this cycle's grant. Closes and column commands come
    // too late in the cycle for that and are decoded from the command
    // registers in the next cycle.
    logic [BANKS-1:0] recent_activate;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            recent_activate <= '0;
        end else begin
            recent_activate <= {BANKS{activate_issue}} & activate_select;
        end
    end

    assign recent = recent_activate | {BANKS{last_precharge_all}}
                  | ({BANKS{last_close_valid}} & (BANKS'(1) << last_close_bank))
                  | ({BANKS{last_column_valid}} & (BANKS'(1) << last_column_bank));

    // A waiting miss or an urgent refresh closes the bank once no uncapped
    // hit or half-issued line holds it. Non-urgent refresh and refresh
    // management wait for a closed bank with nothing queued.
    assign precharge_wanted = bank_open & (bank_waiting | urgent) & ~bank_protected & ~recent;
    assign refresh_due      = ~bank_open & refresh_owed & (urgent | ~bank_has_entry) & ~recent;
    assign management_due   = ~bank_open & ~refresh_owed & management_wanted
                            & (management_limit | ~bank_has_entry) & ~recent;

    for (genvar b = 0; b < BANKS; b++) begin : g_close
        assign close_p0[b] = (precharge_wanted[b] & precharge_ready[b][0])
                           | ((refresh_due[b] | management_due[b]) & refresh_ready[b][0]);
        assign close_p1[b] = (precharge_wanted[b] & precharge_ready[b][1])
                           | ((refresh_due[b] | management_due[b]) & refresh_ready[b][1]);
    end

    // Rotating order, from the bank after the last one picked. The banks
    // above it are picked lowest first, and the others only when none of
    // those is ready, so every waiting bank is picked within 32 closes.
    logic [BANKS-1:0] close_after;
    logic [BANKS-1:0] close_upper;
    logic [BANKS-1:0] close_pick_upper;
    logic [BANKS-1:0] close_pick_lower;
    logic             close_upper_any;

    assign close_upper     = close_p1 & close_after;
    assign close_upper_any = |close_upper;

    for (genvar b = 0; b < BANKS; b++) begin : g_close_pick
        if (b == 0) begin : g_first
            assign close_pick_upper[b] = close_upper[b];
            assign close_pick_lower[b] = close_p1[b];
        end else begin : g_other
            assign close_pick_upper[b] = close_upper[b] & !(|close_upper[b-1:0]);
            assign close_pick_lower[b] = close_p1[b] & !(|close_p1[b-1:0]);
        end
    end

    assign close_pick = close_upper_any ? close_pick_upper : close_pick_lower;

    // Banks above the one picked last. The mask is decoded from the
    // registered close of the previous cycle, which keeps the pick off the
    // mask register's input.
    logic [BANKS-1:0] close_after_held;
    logic [BANKS-1:0] close_after_last;

    for (genvar b = 0; b < BANKS; b++) begin : g_close_after
        assign close_after_last[b] = BANK_BITS'(b) > last_close_bank;
    end

    assign close_after = last_close_valid ? close_after_last : close_after_held;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            close_after_held <= '1;
        end else begin
            close_after_held <= close_after;
        end
    end

    always_comb begin
        close_bank = '0;
        for (int b = 0; b < BANKS; b++) begin
            if (close_pick[b]) begin
                close_bank = close_bank | BANK_BITS'(b);
            end
        end
    end

    assign close_any      = (|close_p1) & run;
    assign pick_p0        = |(close_pick & close_p0);
    assign pick_precharge = |(close_pick & precharge_wanted);
    assign pick_refresh   = |(close_pick & refresh_due);
    assign close_command  = pick_precharge ? CMD_PRE : (pick_refresh ? CMD_REFPB : CMD_RFM);

    // The activate takes p0 when it can. The other command then goes in p1,
    // or in p0 when the activate needs p1.
    assign close_issue = close_any & !(activate_issue & !activate_p0 & !pick_p0);
    assign close_slot  = activate_issue ? activate_p0 : !pick_p0;

    assign precharge_all_issue = precharge_all_request;

    // Activate grant of this cycle for the queue's guard. The queue compares
    // it by entry, which is shorter than through its bank.
    assign activate_taken = activate_grant & {QUEUE_DEPTH{run}};

    // ------------------------------------------------------------------
    // DFI row register
    // ------------------------------------------------------------------

    logic       slot0_activate;
    logic       slot0_close;
    logic       slot1_activate;
    logic       slot1_close;

    assign slot0_activate = activate_issue & activate_p0;
    assign slot1_activate = activate_issue & !activate_p0;
    assign slot0_close    = close_issue & !close_slot;
    assign slot1_close    = close_issue & close_slot;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            dfi_row_valid_p0 <= 1'b0;
            dfi_row_valid_p1 <= 1'b0;
            dfi_row_cmd_p0   <= '0;
            dfi_row_cmd_p1   <= '0;
            dfi_row_bank_p0  <= '0;
            dfi_row_bank_p1  <= '0;
            dfi_row_addr_p0  <= '0;
            dfi_row_addr_p1  <= '0;
        end else begin
            dfi_row_valid_p0 <= precharge_all_issue | slot0_activate | slot0_close;
            dfi_row_valid_p1 <= slot1_activate | slot1_close;

            if (precharge_all_issue) begin
                dfi_row_cmd_p0  <= CMD_PREA;
                dfi_row_bank_p0 <= '0;
                dfi_row_addr_p0 <= '0;
            end else if (slot0_activate) begin
                dfi_row_cmd_p0  <= CMD_ACT;
                dfi_row_bank_p0 <= activate_bank;
                dfi_row_addr_p0 <= activate_row;
            end else if (slot0_close) begin
                dfi_row_cmd_p0  <= close_command;
                dfi_row_bank_p0 <= close_bank;
                dfi_row_addr_p0 <= '0;
            end else begin
                dfi_row_cmd_p0  <= '0;
                dfi_row_bank_p0 <= '0;
                dfi_row_addr_p0 <= '0;
            end

            if (slot1_activate) begin
                dfi_row_cmd_p1  <= CMD_ACT;
                dfi_row_bank_p1 <= activate_bank;
                dfi_row_addr_p1 <= activate_row;
            end else if (slot1_close) begin
                dfi_row_cmd_p1  <= close_command;
                dfi_row_bank_p1 <= close_bank;
                dfi_row_addr_p1 <= '0;
            end else begin
                dfi_row_cmd_p1  <= '0;
                dfi_row_bank_p1 <= '0;
                dfi_row_addr_p1 <= '0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Previous commands, for the queue's hit update
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            last_activate_valid  <= 1'b0;
            last_close_valid     <= 1'b0;
            last_precharge_all   <= 1'b0;
        end else begin
            last_activate_valid  <= activate_issue;
            last_close_valid     <= close_issue;
            last_precharge_all   <= precharge_all_issue;
        end
    end

    // Only the close pick puts a precharge in either slot, so the slots
    // tell whether the last close was one, off the pick's own path
    assign last_close_precharge = (dfi_row_valid_p0 & (dfi_row_cmd_p0 == CMD_PRE))
                                | (dfi_row_valid_p1 & (dfi_row_cmd_p1 == CMD_PRE));

    always_ff @(posedge clk) begin
        last_activate_bank <= activate_bank;
        last_activate_row  <= activate_row;
        last_close_bank    <= close_bank;
    end

    // A refresh that is not urgent waits for a closed bank, so an open idle
    // bank that owes one does not keep the clock running.
    assign clock_active = (|activate_candidate) | (|bank_has_entry) | (|urgent)
                        | (|((refresh_owed | management_wanted) & ~bank_open))
                        | precharge_all_request | (|recent)
                        | dfi_row_valid_p0 | dfi_row_valid_p1
                        | last_activate_valid | last_close_valid | last_precharge_all;

endmodule
