// ----------------------------------------------------------------------
// request_queue.sv          request queue with age matrix
// ----------------------------------------------------------------------

module request_queue
    import butterwort_pkg::*;
#(
    parameter int QUEUE_DEPTH = 32,
    parameter int INDEX_BITS  = $clog2(QUEUE_DEPTH),
    parameter int COUNT_BITS  = $clog2(QUEUE_DEPTH + 1)
) (
    input  logic                                    clk_input,
    input  logic                                    clk_queue,
    input  logic                                    reset_n,

    // NoC request
    input  logic                                    noc_req_valid,
    input  logic                                    noc_req_write,
    input  logic [33:0]                             noc_req_addr,
    input  logic                                    request_accept,
    input  logic                                    write_line_available,
    input  logic                                    read_line_available,
    output logic                                    request_ready,
    input  logic [SLOT_BITS-1:0]                    write_alloc_slot,
    input  logic [SLOT_BITS-1:0]                    read_alloc_slot,

    // Write data arrival
    input  logic                                    data_done_valid,
    input  logic [SLOT_BITS-1:0]                    data_done_slot,

    // Bank state
    input  logic [BANKS-1:0]                        bank_open,
    input  logic [BANKS-1:0][ROW_BITS-1:0]          bank_row,
    input  logic [BANKS-1:0][1:0]                   activate_ready_next,
    input  logic [BANKS-1:0][1:0]                   column_ready_next,
    input  logic [BANKS-1:0]                        read_autoprecharge_next,
    input  logic [BANKS-1:0]                        write_autoprecharge_next,
    input  logic [BANKS-1:0]                        urgent,
    input  logic [BANKS-1:0]                        urgent_next,

    // Commands of the previous cycle
    input  logic                                    last_activate_valid,
    input  logic [BANK_BITS-1:0]                    last_activate_bank,
    input  logic [ROW_BITS-1:0]                     last_activate_row,
    input  logic                                    last_close_valid,
    input  logic [BANK_BITS-1:0]                    last_close_bank,
    input  logic                                    last_close_precharge,
    input  logic                                    last_precharge_all,
    input  logic                                    last_column_valid,
    input  logic [BANK_BITS-1:0]                    last_column_bank,
    input  logic                                    last_column_autoprecharge,

    // Column grant of this cycle
    input  logic [QUEUE_DEPTH-1:0]                  column_grant,
    input  logic [QUEUE_DEPTH-1:0]                  activate_taken,

    // Entries
    output logic [QUEUE_DEPTH-1:0]                  entry_write,
    output logic [QUEUE_DEPTH-1:0]                  entry_half,
    output logic [QUEUE_DEPTH-1:0][BANK_BITS-1:0]   entry_bank,
    output logic [QUEUE_DEPTH-1:0][BANKS-1:0]       entry_bank_select,
    output logic [QUEUE_DEPTH-1:0][ROW_BITS-1:0]    entry_row,
    output logic [QUEUE_DEPTH-1:0][LINE_BITS-1:0]   entry_line,
    output logic [QUEUE_DEPTH-1:0][SLOT_BITS-1:0]   entry_slot,
    output logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] entry_older,
    output logic [QUEUE_DEPTH-1:0][1:0]             column_candidate,
    output logic [QUEUE_DEPTH-1:0][1:0]             activate_candidate,
    output logic [QUEUE_DEPTH-1:0]                  autoprecharge_candidate,

    // Per-bank summaries
    output logic [BANKS-1:0]                        bank_has_entry,
    output logic [BANKS-1:0]                        bank_waiting,
    output logic [BANKS-1:0]                        bank_protected,

    // Clock enables
    output logic                                    input_clock_enable,
    output logic                                    queue_active
);

    logic queue_enable;

    // ------------------------------------------------------------------
    // Input register (Q0)
    // ------------------------------------------------------------------

    logic                  input_valid;
    logic                  input_write;
    logic [BANK_BITS-1:0]  input_bank;
    logic [ROW_BITS-1:0]   input_row;
    logic [LINE_BITS-1:0]  input_line;
    logic [SLOT_BITS-1:0]  input_slot;

    always_ff @(posedge clk_input) begin
        if (!reset_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= request_accept;
        end
    end

    // Loaded whenever the gate runs, used only after an accept
    always_ff @(posedge clk_input) begin
        input_write <= noc_req_write;
        input_bank  <= {noc_req_addr[14], noc_req_addr[13:12], noc_req_addr[7:6]};
        input_row   <= noc_req_addr[28:15];
        input_line  <= noc_req_addr[11:8];
        input_slot  <= noc_req_write ? write_alloc_slot : read_alloc_slot;
    end

    assign input_clock_enable = !reset_n | noc_req_valid | input_valid;

    // ------------------------------------------------------------------
    // Entry state
    // ------------------------------------------------------------------

    logic [QUEUE_DEPTH-1:0]                 valid;
    logic [QUEUE_DEPTH-1:0]                 write;
    logic [QUEUE_DEPTH-1:0]                 hit;
    logic [QUEUE_DEPTH-1:0]                 half;
    logic [QUEUE_DEPTH-1:0]                 data_ready;
    logic [QUEUE_DEPTH-1:0]                 dependent;
    logic [QUEUE_DEPTH-1:0]                 tail;
    logic [QUEUE_DEPTH-1:0]                 capped;
    logic [QUEUE_DEPTH-1:0]                 recent;
    logic [QUEUE_DEPTH-1:0]                 recent_command;
    logic [QUEUE_DEPTH-1:0]                 held_back;
    logic [QUEUE_DEPTH-1:0][INDEX_BITS-1:0] wait_index;
    logic [QUEUE_DEPTH-1:0][BANK_BITS-1:0]  bank;
    logic [QUEUE_DEPTH-1:0][ROW_BITS-1:0]   row;
    logic [QUEUE_DEPTH-1:0][LINE_BITS-1:0]  line;
    logic [QUEUE_DEPTH-1:0][SLOT_BITS-1:0]  slot;

    // Bank flags copied per entry
    logic [QUEUE_DEPTH-1:0][1:0]            activate_ready;
    logic [QUEUE_DEPTH-1:0][1:0]            column_ready;
    logic [QUEUE_DEPTH-1:0]                 autoprecharge_ready;

    logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] older;
    logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] same_bank;

    // ------------------------------------------------------------------
    // Allocation (Q1)
    // ------------------------------------------------------------------

    logic [QUEUE_DEPTH-1:0]  free_first;
    logic [QUEUE_DEPTH-1:0]  write_now;
    logic [QUEUE_DEPTH-1:0]  bank_match_input;
    logic [QUEUE_DEPTH-1:0]  line_match_input;
    logic [INDEX_BITS-1:0]   input_wait_index;
    logic                    input_dependent;
    logic                    input_hit;
    logic                    input_data_ready;
    logic                    input_capped;

    // Lowest free entry, each entry looking at all lower ones at once
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_free
        if (i == 0) begin : g_first
            assign free_first[i] = !valid[i];
        end else begin : g_other
            assign free_first[i] = !valid[i] & (&valid[i-1:0]);
        end
    end

    assign write_now = {QUEUE_DEPTH{input_valid}} & free_first;

    for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_match
        assign bank_match_input[j] = bank[j] == input_bank;
        assign line_match_input[j] = valid[j] & bank_match_input[j] & (row[j] == input_row)
                                   & (line[j] == input_line);
    end

    always_comb begin
        input_wait_index = '0;
        for (int j = 0; j < QUEUE_DEPTH; j++) begin
            if (line_match_input[j] & tail[j]) begin
                input_wait_index = input_wait_index | INDEX_BITS'(j);
            end
        end
    end

    assign input_dependent  = |line_match_input;

    // An entry behind a same-line write that still lacks its data neither asks for an activate
    // nor holds its row open. A master that copies within one row would otherwise deadlock.
    logic [QUEUE_DEPTH-1:0] holding;
    logic                   input_held_back;

    assign holding         = valid & ((write & ~data_ready) | held_back);
    assign input_held_back = |(line_match_input & tail & holding);

    // The bank state lags the port by a cycle, so the previous cycle's
    // command to the bank decides first. A command of this cycle reaches the
    // new entry through the next cycle's hit update.
    always_comb begin
        if (last_precharge_all) begin
            input_hit = 1'b0;
        end else if (last_activate_valid & (last_activate_bank == input_bank)) begin
            input_hit = last_activate_row == input_row;
        end else if ((last_close_valid & last_close_precharge & (last_close_bank == input_bank))
                     | (last_column_valid & last_column_autoprecharge
                        & (last_column_bank == input_bank))) begin
            input_hit = 1'b0;
        end else begin
            input_hit = bank_open[input_bank] & (bank_row[input_bank] == input_row);
        end
    end

    assign input_data_ready = !input_write | (data_done_valid & (data_done_slot == input_slot));

    // ------------------------------------------------------------------
    // Age and same-bank matrices
    // ------------------------------------------------------------------

    // Only the upper triangle is stored. Bit older[i][j] is set when entry i
    // is older than entry j.
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_row
        for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_column
            if (i < j) begin : g_stored
                logic older_bit;
                logic same_bank_bit;

                // Each pair is written as logic under the input valid, not with an enable of
                // its own, because two flops are below the smallest group that synthesis gates
                // and the pair would otherwise run on the free clock.
                always_ff @(posedge clk_queue) begin
                    if (input_valid) begin
                        older_bit     <= write_now[j] | (older_bit & !write_now[i]);
                        same_bank_bit <= (write_now[j] & bank_match_input[i])
                                       | (write_now[i] & bank_match_input[j])
                                       | (!write_now[j] & !write_now[i] & same_bank_bit);
                    end
                end

                assign older[i][j]     = older_bit;
                assign same_bank[i][j] = same_bank_bit;
            end else if (i > j) begin : g_mirror
                assign older[i][j]     = !g_row[j].g_column[i].g_stored.older_bit;
                assign same_bank[i][j] = g_row[j].g_column[i].g_stored.same_bank_bit;
            end else begin : g_diagonal
                assign older[i][j]     = 1'b0;
                assign same_bank[i][j] = 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Entry conditions
    // ------------------------------------------------------------------

    logic [QUEUE_DEPTH-1:0]              waiting_miss;
    logic [QUEUE_DEPTH-1:0]              protecting;
    logic [QUEUE_DEPTH-1:0]              other_protecting;
    logic [QUEUE_DEPTH-1:0]              close_waiting;
    logic [QUEUE_DEPTH-1:0]              line_start;
    logic [QUEUE_DEPTH-1:0]              line_start_held;
    logic [QUEUE_DEPTH-1:0]              line_closing;
    logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] younger_same_bank_of;
    logic [QUEUE_DEPTH-1:0]              entry_urgent_full;
    logic [QUEUE_DEPTH-1:0]              capped_next;
    logic [QUEUE_DEPTH-1:0][BANKS-1:0]   bank_select;
    logic [BANKS-1:0]                    bank_close_wanted;
    logic [BANKS-1:0]                    urgent_full;
    logic [QUEUE_DEPTH-1:0]              pass_full;

    // Wanting a precharge needs data for a write, as does holding a row open
    assign waiting_miss      = valid & ~hit & data_ready & ~held_back;
    assign protecting        = valid & hit & ((data_ready & ~capped & ~held_back) | half);
    assign bank_close_wanted = bank_waiting | urgent;
    assign line_start        = column_grant & ~half;

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_condition
        logic [QUEUE_DEPTH-1:0] younger_same_bank;
        logic [QUEUE_DEPTH-1:0] capping;

        // Younger entries in the bank, full waiting misses older in it
        for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_pair
            assign younger_same_bank[j] = same_bank[i][j] & older[i][j];
            assign capping[j]           = waiting_miss[j] & pass_full[j] & same_bank[i][j] & older[j][i];
        end

        assign bank_select[i]      = BANKS'(1) << bank[i];
        assign younger_same_bank_of[i] = younger_same_bank;
        assign capped_next[i]      = (|capping) | entry_urgent_full[i];
        assign other_protecting[i] = |(protecting & same_bank[i]);

        // A hit entry is no waiting miss itself, so the bank summary serves
        assign close_waiting[i]    = bank_close_wanted[bank[i]];

        assign autoprecharge_candidate[i] = !other_protecting[i] & close_waiting[i]
                                          & autoprecharge_ready[i];

        assign column_candidate[i]   = {2{valid[i] & hit[i] & data_ready[i] & !dependent[i]
                                        & (!capped[i] | half[i])
                                        & !recent[i]}} & column_ready[i];
        assign activate_candidate[i] = {2{valid[i] & !hit[i] & data_ready[i] & !recent[i] & !held_back[i]}}
                                     & activate_ready[i];
    end

    // ------------------------------------------------------------------
    // Per-bank summaries
    // ------------------------------------------------------------------

    always_comb begin
        bank_has_entry = '0;
        bank_waiting   = '0;
        bank_protected = '0;
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            bank_has_entry = bank_has_entry | (bank_select[i] & {BANKS{valid[i]}});
            bank_waiting   = bank_waiting | (bank_select[i] & {BANKS{waiting_miss[i]}});
            bank_protected = bank_protected | (bank_select[i] & {BANKS{protecting[i]}});
        end
    end

    // ------------------------------------------------------------------
    // Hit cap
    // ------------------------------------------------------------------

    // Each waiting miss counts the lines that younger hits to its bank
    // start, and an urgent refresh counts every line started in its bank.
    // Entries see the cap a cycle late, which is exact because no line
    // starts in a bank in the cycle after another line started there.
    logic [QUEUE_DEPTH-1:0][3:0] pass_count;
    logic [BANKS-1:0][3:0]       urgent_count;

    // Line starts of the previous cycle
    logic [QUEUE_DEPTH-1:0] started;
    logic [BANKS-1:0]       started_bank;

    always_ff @(posedge clk_queue) begin
        if (queue_enable) begin
            if (!reset_n) begin
                started <= '0;
            end else begin
                started <= line_start;
            end
        end
    end

    // Counts follow the registered line starts, a cycle late like the
    // urgent counts below, and the full flag adds the pass not yet counted.
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_pass
        logic waited;
        logic cleared;
        logic counted;

        assign counted      = waited & !cleared & (|(started & younger_same_bank_of[i]));
        assign pass_full[i] = pass_count[i][3] | ((pass_count[i] == 4'd7) & counted);

        // The counts hold through an add of zero rather than an enable, for the same reason
        // as the age matrix.
        always_ff @(posedge clk_queue) begin
            if (queue_enable) begin
                waited        <= waiting_miss[i];
                cleared       <= !reset_n | write_now[i];
                pass_count[i] <= (!reset_n | write_now[i]) ? 4'd0
                               : pass_count[i] + 4'(counted & !pass_count[i][3]);
            end
        end
    end

    // An urgent bank counts the lines started in it a cycle late, from the
    // registered starts, which keeps the count off the pick. The full flag
    // adds the start not yet counted, so it equals a count made in the cycle
    // of the start.
    always_comb begin
        started_bank = '0;
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            started_bank = started_bank | (bank_select[i] & {BANKS{started[i]}});
        end
    end

    logic [BANKS-1:0] urgent_at_cap;
    logic [BANKS-1:0] urgent_below_cap;

    for (genvar b = 0; b < BANKS; b++) begin : g_urgent
        logic clear;
        logic cleared;
        logic counted;

        assign clear               = !reset_n | !bank_open[b] | !urgent[b];
        assign counted             = started_bank[b] & !cleared;
        assign urgent_at_cap[b]    = urgent_count[b][3];
        assign urgent_below_cap[b] = (urgent_count[b] == 4'd7) & !cleared;
        assign urgent_full[b]      = urgent_at_cap[b] | (urgent_below_cap[b] & started_bank[b]);

        always_ff @(posedge clk_queue) begin
            if (queue_enable) begin
                cleared         <= clear;
                urgent_count[b] <= clear ? 4'd0 : urgent_count[b] + 4'(counted & !urgent_count[b][3]);
            end
        end
    end

    // Each entry finds a start in its own bank through the same-bank matrix,
    // which is shorter than through the bank's summary.
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry_urgent
        assign entry_urgent_full[i] = urgent_at_cap[bank[i]]
                                    | (urgent_below_cap[bank[i]] & (started[i] | (|(started & same_bank[i]))));
    end

    assign input_capped = (|(waiting_miss & pass_full & bank_match_input)) | urgent_full[input_bank];

    // ------------------------------------------------------------------
    // Retired entries
    // ------------------------------------------------------------------

    logic                  retire_valid;
    logic [INDEX_BITS-1:0] retire_index;
    logic [INDEX_BITS-1:0] retire_index_next;

    always_comb begin
        retire_index_next = '0;
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            if (column_grant[i]) begin
                retire_index_next = retire_index_next | INDEX_BITS'(i);
            end
        end
    end

    always_ff @(posedge clk_queue) begin
        if (queue_enable) begin
            if (!reset_n) begin
                retire_valid <= 1'b0;
            end else begin
                retire_valid <= |(column_grant & half);
            end
        end
    end

    always_ff @(posedge clk_queue) begin
        if (queue_enable) begin
            retire_index <= retire_index_next;
        end
    end

    // ------------------------------------------------------------------
    // Entry updates
    // ------------------------------------------------------------------

    // Lines closed by this cycle's auto-precharges
    assign line_closing = column_grant & half & autoprecharge_candidate;

    // An urgent bank takes no activate, so its refresh goes first
    logic [BANKS-1:0][1:0] activate_allowed_next;

    for (genvar b = 0; b < BANKS; b++) begin : g_allowed
        assign activate_allowed_next[b] = activate_ready_next[b] & {2{!urgent_next[b]}};
    end

    // Copies for the request in the input register
    logic [1:0] input_activate_ready;
    logic [1:0] input_column_ready;
    logic       input_autoprecharge_ready;

    assign input_activate_ready      = activate_allowed_next[input_bank];
    assign input_column_ready        = column_ready_next[input_bank];
    assign input_autoprecharge_ready = input_write ? write_autoprecharge_next[input_bank]
                                                   : read_autoprecharge_next[input_bank];

    // The bank's recovery counters load a cycle after the grant, so a burst
    // of the other direction granted to the bank in this cycle is missing
    // from its flags. The copies are cleared for that cycle.
    logic input_other_grant;

    assign input_other_grant = |(column_grant & bank_match_input & (input_write ? ~write : write));

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
        logic                 activate_here;
        logic                 column_here;
        logic                 close_here;

        assign activate_here = last_activate_valid & (last_activate_bank == bank[i]);
        assign column_here   = last_column_valid & (last_column_bank == bank[i]);
        assign close_here    = last_precharge_all
                             | (last_close_valid & last_close_precharge & (last_close_bank == bank[i]))
                             | (column_here & last_column_autoprecharge);

        logic                 other_grant;

        assign other_grant = |(column_grant & same_bank[i] & (write[i] ? ~write : write));


        // Fields
        always_ff @(posedge clk_queue) begin
            if (write_now[i]) begin
                write[i]      <= input_write;
                bank[i]       <= input_bank;
                row[i]        <= input_row;
                line[i]       <= input_line;
                slot[i]       <= input_slot;
                wait_index[i] <= input_wait_index;
            end
        end

        // Flags. Each one holds through its own logic rather than an enable, so that the
        // flags stay under the queue's gate.
        always_ff @(posedge clk_queue) begin
            if (queue_enable) begin
                if (!reset_n) begin
                    valid[i]      <= 1'b0;
                    hit[i]        <= 1'b0;
                    half[i]       <= 1'b0;
                    data_ready[i] <= 1'b0;
                    dependent[i]  <= 1'b0;
                    held_back[i]  <= 1'b0;
                    tail[i]       <= 1'b0;
                    capped[i]     <= 1'b0;
                end else if (write_now[i]) begin
                    valid[i]      <= 1'b1;
                    hit[i]        <= input_hit;
                    half[i]       <= 1'b0;
                    data_ready[i] <= input_data_ready;
                    dependent[i]  <= input_dependent;
                    held_back[i]  <= input_held_back;
                    tail[i]       <= 1'b1;
                    capped[i]     <= input_capped;
                end else begin
                    valid[i]      <= valid[i] & !(column_grant[i] & half[i]);
                    hit[i]        <= !close_here
                                   & (hit[i] | (activate_here & (last_activate_row == row[i])));
                    half[i]       <= half[i] | column_grant[i];
                    data_ready[i] <= data_ready[i]
                                   | (data_done_valid & write[i] & (data_done_slot == slot[i]));
                    dependent[i]  <= dependent[i] & !(retire_valid & (wait_index[i] == retire_index));
                    tail[i]       <= tail[i] & !(input_valid & line_match_input[i]);
                    held_back[i]  <= dependent[i] & holding[wait_index[i]];
                    capped[i]     <= capped_next[i];
                end
            end
        end

        // An entry is kept away from its bank for one cycle after a row
        // command or auto-precharge, while its copied flags catch up. No
        // line starts in the cycle after a line started in the same bank.
        // Activates and auto-precharges are registered from this cycle's
        // grants, by entry. The close pick comes too late in the cycle for
        // that, so a precharge or refresh is compared from the row register
        // in the next cycle instead. The started line itself is half issued
        // by then.
        assign recent[i] = recent_command[i] | last_precharge_all
                         | (last_close_valid & (last_close_bank == bank[i]));

        always_ff @(posedge clk_queue) begin
            if (queue_enable) begin
                if (!reset_n) begin
                    recent_command[i]  <= 1'b0;
                    line_start_held[i] <= 1'b0;
                end else begin
                    recent_command[i]  <= write_now[i] ? |((activate_taken | line_closing) & bank_match_input)
                                                       : activate_taken[i]
                                                         | (|((activate_taken | line_closing) & same_bank[i]));
                    line_start_held[i] <= write_now[i] ? |(line_start & bank_match_input)
                                                       : |(line_start & same_bank[i]);
                end
            end
        end

        // Copied bank flags, ready for the next cycle. A new entry takes the
        // input request's copy, so every select here is a register.
        always_ff @(posedge clk_queue) begin
            if (queue_enable) begin
                if (write_now[i]) begin
                    activate_ready[i]      <= input_activate_ready;
                    column_ready[i]        <= input_column_ready;
                    autoprecharge_ready[i] <= input_autoprecharge_ready & !input_other_grant;
                end else begin
                    activate_ready[i]      <= activate_allowed_next[bank[i]];
                    column_ready[i]        <= column_ready_next[bank[i]];
                    autoprecharge_ready[i] <= !other_grant
                                            & (write[i] ? write_autoprecharge_next[bank[i]]
                                                        : read_autoprecharge_next[bank[i]]);
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Entry credits and request ready
    // ------------------------------------------------------------------

    // Credits count entries not yet promised to an accepted request. A
    // retired entry returns its credit a cycle late, which keeps the ready
    // register off the column grant. The data queues' flags are registered
    // and keep two lines in hand, so using them a cycle late is safe.
    logic [COUNT_BITS-1:0] credits;
    logic [COUNT_BITS-1:0] credits_returned;
    logic                  entry_available;

    assign credits_returned = credits + COUNT_BITS'(retire_valid);
    assign entry_available  = request_accept ? (credits_returned >= COUNT_BITS'(2))
                                             : (credits_returned >= COUNT_BITS'(1));

    always_ff @(posedge clk_queue) begin
        if (queue_enable) begin
            if (!reset_n) begin
                credits       <= COUNT_BITS'(QUEUE_DEPTH);
                request_ready <= 1'b0;
            end else begin
                credits       <= credits_returned - COUNT_BITS'(request_accept);
                request_ready <= entry_available & write_line_available & read_line_available;
            end
        end
    end

    // ------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------

    assign entry_write       = write;
    assign entry_half        = half;
    assign entry_bank        = bank;
    assign entry_bank_select = bank_select;
    assign entry_row         = row;
    assign entry_line        = line;
    assign entry_slot        = slot;
    assign entry_older       = older;

    assign queue_active = |valid;
    assign queue_enable = !reset_n | noc_req_valid | input_valid | queue_active
                        | retire_valid | data_done_valid;

endmodule
