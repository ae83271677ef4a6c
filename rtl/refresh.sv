// ----------------------------------------------------------------------
// refresh.sv                refresh credits, RAA counts and tick timer
// ----------------------------------------------------------------------

module refresh
    import butterwort_pkg::*;
(
    input  logic                  clk,
    input  logic [BANKS-1:0]      bank_clk,
    input  logic                  reset_n,
    input  timing_params_t        params,

    // Commands on the DFI port
    input  logic                  start,
    input  logic [BANKS-1:0]      bank_activated,
    input  logic [BANKS-1:0]      bank_refreshed,
    input  logic [BANKS-1:0]      bank_managed,

    // Per-bank state, from registers
    output logic [BANKS-1:0]      refresh_owed,
    output logic [BANKS-1:0]      management_wanted,
    output logic [BANKS-1:0]      management_limit,
    output logic [BANKS-1:0]      urgent,
    output logic [BANKS-1:0]      urgent_next,
    output logic [BANKS-1:0]      refresh_tick
);

    // ------------------------------------------------------------------
    // Tick timer
    // ------------------------------------------------------------------

    // Ungated, so ticks keep coming while the slice is idle. The timer adds
    // two nCK per cycle and ticks once the tick interval is reached. An
    // interval below two nCK ticks once per cycle.
    logic                 timer_running;
    logic [11:0]          timer_count;
    logic [11:0]          timer_sum;
    logic [11:0]          tick_interval;
    logic                 tick_due;
    logic                 tick;
    logic [BANK_BITS-1:0] tick_bank;

    assign tick_interval = params.t_refi[15:5] == 11'd0 ? 12'd1 : {1'b0, params.t_refi[15:5]};
    assign timer_sum     = timer_count + 12'd2;
    assign tick_due      = timer_sum >= tick_interval;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            timer_running <= 1'b0;
            timer_count   <= '0;
            tick          <= 1'b0;
            tick_bank     <= '0;
        end else begin
            if (start) begin
                timer_running <= 1'b1;
            end
            if (start) begin
                timer_count <= '0;
            end else if (timer_running & tick_due) begin
                timer_count <= (timer_sum - tick_interval >= tick_interval) ? '0 : timer_sum - tick_interval;
            end else if (timer_running) begin
                timer_count <= timer_sum;
            end
            tick <= timer_running & tick_due & !start;
            if (tick) begin
                tick_bank <= tick_bank + BANK_BITS'(1);
            end
        end
    end

    // ------------------------------------------------------------------
    // Per-bank credits and RAA counts
    // ------------------------------------------------------------------

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        logic [3:0]  owed;
        logic [9:0]  activate_count;
        logic        activate;
        logic        refreshed;
        logic        bank_tick;
        logic [10:0] reduced;

        assign bank_tick = tick & (tick_bank == BANK_BITS'(b));
        assign activate  = bank_activated[b];
        assign refreshed = bank_refreshed[b] | bank_managed[b];
        assign reduced   = {1'b0, activate_count} - {3'b000, params.raaimt};

        always_ff @(posedge bank_clk[b]) begin
            if (!reset_n) begin
                owed <= 4'd8;
            end else if (start) begin
                owed <= 4'd8;
            end else begin
                case ({bank_tick, bank_refreshed[b]})
                    2'b10:   owed <= (owed == 4'd15) ? owed : owed + 4'd1;
                    2'b01:   owed <= owed - 4'd1;
                    default: owed <= owed;
                endcase
            end
        end

        always_ff @(posedge bank_clk[b]) begin
            if (!reset_n) begin
                activate_count <= RESET_RAAMMT;
            end else if (start) begin
                activate_count <= params.raammt;
            end else if (refreshed) begin
                activate_count <= reduced[10] ? 10'd0 : reduced[9:0];
            end else if (activate & (activate_count != 10'h3FF)) begin
                activate_count <= activate_count + 10'd1;
            end
        end

        assign refresh_owed[b]      = owed != 4'd0;
        assign management_wanted[b] = activate_count >= {2'b00, params.raaimt};
        assign management_limit[b]  = activate_count >= params.raammt;
        assign urgent[b]            = (owed >= 4'd4) | management_limit[b];
        assign urgent_next[b]       = (owed >= 4'd4) | ((owed == 4'd3) & bank_tick) | management_limit[b];
        assign refresh_tick[b]      = bank_tick;
    end

endmodule
