// ----------------------------------------------------------------------
// bank_state.sv             state and timing counters of one bank
// ----------------------------------------------------------------------

module bank_state
    import butterwort_pkg::*;
(
    input  logic                clk,
    input  logic                reset_n,

    // Counter loads for this cycle's slots, with their ready flags
    input  logic [7:0]          load_rc,
    input  logic [8:0]          load_rp_after_precharge,
    input  logic [8:0]          load_rp_after_read,
    input  logic [8:0]          load_rp_after_write,
    input  logic [9:0]          load_rfc,
    input  logic [7:0]          load_rcd,
    input  logic [7:0]          load_ras,
    input  logic [8:0]          load_ras_rp,
    input  logic [7:0]          load_rtp,
    input  logic [7:0]          load_wr,
    input  logic [1:0]          ready_rc,
    input  logic [1:0]          ready_rp_after_precharge,
    input  logic [1:0]          ready_rp_after_read,
    input  logic [1:0]          ready_rp_after_write,
    input  logic [1:0]          ready_rfc,
    input  logic [1:0]          ready_rcd,
    input  logic [1:0]          ready_ras,
    input  logic [1:0]          ready_ras_rp,
    input  logic [1:0]          ready_rtp,
    input  logic [1:0]          ready_wr,

    // Commands to this bank in this cycle
    input  logic                activate,
    input  logic                precharge,
    input  logic                refresh,
    input  logic                read,
    input  logic                write,
    input  logic                autoprecharge,
    input  logic [ROW_BITS-1:0] activate_row,

    // Registered state
    output logic                bank_open,
    output logic [ROW_BITS-1:0] bank_row,
    output logic [1:0]          precharge_ready,
    output logic [1:0]          refresh_ready,

    // Flags of the next cycle
    output logic [1:0]          activate_ready_next,
    output logic [1:0]          column_ready_next,
    output logic                read_autoprecharge_next,
    output logic                write_autoprecharge_next,
    output logic                counting
);

    logic       closing;
    logic       open_next;
    logic [8:0] rp_load;
    logic [1:0] rp_ready;


    logic [1:0] rc_next;
    logic [1:0] rp_next;
    logic [1:0] rfc_next;
    logic [1:0] rcd_next;
    logic [1:0] ras_next;
    logic [1:0] ras_rp_next;
    logic [1:0] rtp_next;
    logic [1:0] wr_next;

    logic [7:0] running;

    // ------------------------------------------------------------------
    // Precharge recovery source
    // ------------------------------------------------------------------

    assign closing = precharge | (autoprecharge & (read | write));

    always_comb begin
        if (precharge) begin
            rp_load  = load_rp_after_precharge;
            rp_ready = ready_rp_after_precharge;
        end else if (write) begin
            rp_load  = load_rp_after_write;
            rp_ready = ready_rp_after_write;
        end else begin
            rp_load  = load_rp_after_read;
            rp_ready = ready_rp_after_read;
        end
    end

    // ------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------

    timing_counter #(.WIDTH(8)) u_rc (
        .clk             (clk),
        .reset_n         (reset_n),
        .load            (activate),
        .load_value      (load_rc),
        .load_ready      (ready_rc),
        .ready_next      (rc_next),
        .running         (running[0])
    );

    timing_counter #(.WIDTH(9)) u_rp (
        .clk             (clk),
        .reset_n         (reset_n),
        .load            (closing),
        .load_value      (rp_load),
        .load_ready      (rp_ready),
        .ready_next      (rp_next),
        .running         (running[1])
    );

    timing_counter #(.WIDTH(10)) u_rfc (
        .clk             (clk),
        .reset_n         (reset_n),
        .load            (refresh),
        .load_value      (load_rfc),
        .load_ready      (ready_rfc),
        .ready_next      (rfc_next),
        .running         (running[2])
    );

    timing_counter #(.WIDTH(8)) u_rcd (
        .clk             (clk),
        .reset_n         (reset_n),
        .load            (activate),
        .load_value      (load_rcd),
        .load_ready      (ready_rcd),
        .ready_next      (rcd_next),
        .running         (running[3])
    );

    timing_counter #(.WIDTH(8)) u_ras (
        .clk             (clk),
        .reset_n         (reset_n),
        .load            (activate),
        .load_value      (load_ras),
        .load_ready      (ready_ras),
        .ready_next      (ras_next),
        .running         (running[4])
    );

    // Activate to the end of an implied precharge's recovery
    timing_counter #(.WIDTH(9)) u_ras_rp (
        .clk             (clk),
        .reset_n         (reset_n),
        .load            (activate),
        .load_value      (load_ras_rp),
        .load_ready      (ready_ras_rp),
        .ready_next      (ras_rp_next),
        .running         (running[7])
    );

    timing_counter #(.WIDTH(8)) u_rtp (
        .clk             (clk),
        .reset_n         (reset_n),
        .load            (read),
        .load_value      (load_rtp),
        .load_ready      (ready_rtp),
        .ready_next      (rtp_next),
        .running         (running[5])
    );

    timing_counter #(.WIDTH(8)) u_wr (
        .clk             (clk),
        .reset_n         (reset_n),
        .load            (write),
        .load_value      (load_wr),
        .load_ready      (ready_wr),
        .ready_next      (wr_next),
        .running         (running[6])
    );

    assign counting = |running;

    // ------------------------------------------------------------------
    // Open row
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            bank_open <= 1'b0;
        end else if (activate) begin
            bank_open <= 1'b1;
        end else if (closing) begin
            bank_open <= 1'b0;
        end
    end

    // The row holds through logic rather than an enable. As an enable of fourteen flops it
    // would get a second gate under the bank gate.
    always_ff @(posedge clk) begin
        bank_row <= ({ROW_BITS{activate}} & activate_row) | ({ROW_BITS{!activate}} & bank_row);
    end

    // ------------------------------------------------------------------
    // Ready flags
    // ------------------------------------------------------------------

    // Registered with this cycle's commands, for the bank-level picks
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            precharge_ready <= 2'b11;
            refresh_ready   <= 2'b11;
        end else begin
            precharge_ready <= ras_next & rtp_next & wr_next;
            refresh_ready   <= rp_next & rfc_next & ras_rp_next;
        end
    end

    // The same flags unregistered, for the per-entry copies in the queue
    assign open_next           = activate | (bank_open & !closing);
    assign activate_ready_next = {2{!open_next}} & rc_next & rp_next & rfc_next & ras_rp_next;
    assign column_ready_next   = rcd_next;

    // Auto-precharge needs the other direction's recovery met at the column
    // command. Its own direction's recovery is met by the implied precharge
    // itself, and the DRAM holds that precharge until tRAS has passed, which
    // the activate-to-recovery counter allows for.
    assign read_autoprecharge_next  = wr_next[0];
    assign write_autoprecharge_next = rtp_next[0];

endmodule
