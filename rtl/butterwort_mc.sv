// ----------------------------------------------------------------------
// butterwort_mc.sv          HBM3 pseudo-channel controller slice
// ----------------------------------------------------------------------

module butterwort_mc
    import butterwort_pkg::*;
#(
    parameter int QUEUE_DEPTH = 24
) (
    // Clocks, resets and test
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [8:0]   scan_in,
    output logic [8:0]   scan_out,

    // NoC request
    input  logic         noc_req_valid,
    output logic         noc_req_ready,
    input  logic         noc_req_write,
    input  logic [33:0]  noc_req_addr,
    input  logic [7:0]   noc_req_tag,

    // NoC write data
    input  logic         noc_wdata_valid,
    output logic         noc_wdata_ready,
    input  logic [255:0] noc_wdata_data,
    input  logic [31:0]  noc_wdata_strb,
    input  logic         noc_wdata_last,

    // NoC write acknowledge
    output logic         noc_wack_valid,
    input  logic         noc_wack_ready,
    output logic [7:0]   noc_wack_tag,

    // NoC read response
    output logic         noc_rsp_valid,
    input  logic         noc_rsp_ready,
    output logic [7:0]   noc_rsp_tag,
    output logic [255:0] noc_rsp_data,
    output logic         noc_rsp_last,

    // DFI row slots
    output logic         dfi_row_valid_p0,
    output logic         dfi_row_valid_p1,
    output logic [2:0]   dfi_row_cmd_p0,
    output logic [2:0]   dfi_row_cmd_p1,
    output logic [4:0]   dfi_row_bank_p0,
    output logic [4:0]   dfi_row_bank_p1,
    output logic [13:0]  dfi_row_addr_p0,
    output logic [13:0]  dfi_row_addr_p1,

    // DFI column slots
    output logic         dfi_col_valid_p0,
    output logic         dfi_col_valid_p1,
    output logic         dfi_col_write_p0,
    output logic         dfi_col_write_p1,
    output logic         dfi_col_autopre_p0,
    output logic         dfi_col_autopre_p1,
    output logic [4:0]   dfi_col_bank_p0,
    output logic [4:0]   dfi_col_bank_p1,
    output logic [4:0]   dfi_col_addr_p0,
    output logic [4:0]   dfi_col_addr_p1,

    // DFI data and status
    output logic         dfi_wrdata_en,
    output logic [255:0] dfi_wrdata,
    output logic [31:0]  dfi_wrdata_mask,
    input  logic         dfi_rddata_valid,
    input  logic [255:0] dfi_rddata,
    input  logic         dfi_init_complete,

    // APB
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr
);

    // ------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------

    typedef enum logic [1:0] {
        STARTUP_WAIT,
        STARTUP_SETTLE,
        STARTUP_PRECHARGE,
        STARTUP_DONE
    } startup_state_t;

    startup_state_t                          startup_state;
    logic [11:0]                             settle_count;
    logic                                    startup_running;
    logic                                    issue_allowed;

    logic                                    core_reset_n;
    logic                                    apb_reset_n;

    timing_params_t                          params;
    logic                                    enable;
    logic                                    params_loaded;
    logic                                    update_hold;
    logic                                    init_ok;
    logic                                    run;
    logic                                    startup;
    logic                                    precharge_all_request;

    logic                                    queue_input_clk;
    logic                                    row_clk;
    logic                                    column_clk;
    logic                                    startup_clk;
    logic [BANKS-1:0]                        bank_clk;

    logic                                    request_ready;
    logic                                    request_accept;
    logic                                    write_free;
    logic                                    read_free;
    logic [SLOT_BITS-1:0]                    write_alloc_slot;
    logic [SLOT_BITS-1:0]                    read_alloc_slot;
    logic                                    data_done_valid;
    logic [SLOT_BITS-1:0]                    data_done_slot;
    logic                                    stray_read;
    logic                                    framing_error;

    logic [QUEUE_DEPTH-1:0]                  entry_write;
    logic [QUEUE_DEPTH-1:0]                  entry_half;
    logic [QUEUE_DEPTH-1:0][BANK_BITS-1:0]   entry_bank;
    logic [QUEUE_DEPTH-1:0][BANKS-1:0]       entry_bank_select;
    logic [QUEUE_DEPTH-1:0][ROW_BITS-1:0]    entry_row;
    logic [QUEUE_DEPTH-1:0][LINE_BITS-1:0]   entry_line;
    logic [QUEUE_DEPTH-1:0][SLOT_BITS-1:0]   entry_slot;
    logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] entry_older;
    logic [QUEUE_DEPTH-1:0][1:0]             column_candidate;
    logic [QUEUE_DEPTH-1:0][1:0]             activate_candidate;
    logic [QUEUE_DEPTH-1:0]                  autoprecharge_candidate;
    logic [BANKS-1:0]                        bank_has_entry;
    logic [BANKS-1:0]                        bank_waiting;
    logic [BANKS-1:0]                        bank_protected;
    logic                                    queue_input_enable;
    logic                                    queue_active;

    logic [BANKS-1:0]                        bank_open;
    logic [BANKS-1:0][ROW_BITS-1:0]          bank_row;
    logic [BANKS-1:0][1:0]                   precharge_ready;
    logic [BANKS-1:0][1:0]                   refresh_ready;
    logic [BANKS-1:0][1:0]                   activate_ready_next;
    logic [BANKS-1:0][1:0]                   column_ready_next;
    logic [BANKS-1:0]                        read_autoprecharge_next;
    logic [BANKS-1:0]                        write_autoprecharge_next;
    logic [1:0]                              activate_window_ready;

    logic [BANKS-1:0]                        refresh_owed;
    logic [BANKS-1:0]                        management_wanted;
    logic [BANKS-1:0]                        management_limit;
    logic [BANKS-1:0]                        urgent;
    logic [BANKS-1:0]                        urgent_next;
    logic [BANKS-1:0]                        refresh_tick;

    logic                                    activate_issue;
    logic                                    activate_slot;
    logic [BANKS-1:0]                        bank_activated;
    logic [BANKS-1:0]                        bank_refreshed;
    logic [BANKS-1:0]                        bank_managed;
    logic                                    precharge_all_done;
    logic                                    last_activate_valid;
    logic [BANK_BITS-1:0]                    last_activate_bank;
    logic [ROW_BITS-1:0]                     last_activate_row;
    logic                                    last_close_valid;
    logic [BANK_BITS-1:0]                    last_close_bank;
    logic                                    last_close_precharge;
    logic                                    last_precharge_all;
    logic                                    row_active;

    logic [QUEUE_DEPTH-1:0]                  column_grant;
    logic [BANKS-1:0]                        column_select;
    logic [QUEUE_DEPTH-1:0]                  activate_taken;
    logic                                    port_write_valid;
    logic                                    port_read_valid;
    logic [SLOT_BITS-1:0]                    port_slot;
    logic                                    port_burst;
    logic                                    last_column_valid;
    logic [BANK_BITS-1:0]                    last_column_bank;
    logic                                    last_column_autoprecharge;
    logic                                    column_active;

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    reset_sync u_core_reset_sync (
        .clk           (clk),
        .async_reset_n (rst_n),
        .sync_reset_n  (core_reset_n)
    );

    reset_sync u_apb_reset_sync (
        .clk           (pclk),
        .async_reset_n (presetn),
        .sync_reset_n  (apb_reset_n)
    );

    // ------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------

    clock_gate #(.DRIVE(4)) u_queue_input_gate (
        .clk         (clk),
        .enable      (queue_input_enable),
        .test_enable (scan_en),
        .gated_clk   (queue_input_clk)
    );

    clock_gate #(.DRIVE(4)) u_row_gate (
        .clk         (clk),
        .enable      (!core_reset_n | row_active),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    clock_gate #(.DRIVE(4)) u_column_gate (
        .clk         (clk),
        .enable      (!core_reset_n | column_active),
        .test_enable (scan_en),
        .gated_clk   (column_clk)
    );

    clock_gate #(.DRIVE(1)) u_startup_gate (
        .clk         (clk),
        .enable      (!core_reset_n | startup_running),
        .test_enable (scan_en),
        .gated_clk   (startup_clk)
    );

    // ------------------------------------------------------------------
    // Start-up after a core reset
    // ------------------------------------------------------------------

    // Nothing issues until the PHY reports initialization, the shadow set
    // has been reloaded and the settle time has passed. The precharge all
    // then closes whatever the reset left open in the DRAM.
    assign startup_running       = startup_state != STARTUP_DONE;
    assign issue_allowed         = enable & !update_hold & init_ok;
    assign startup               = startup_state == STARTUP_PRECHARGE;
    assign precharge_all_request = startup & issue_allowed;
    assign run                   = (startup_state == STARTUP_DONE) & issue_allowed;

    always_ff @(posedge startup_clk) begin
        if (!core_reset_n) begin
            startup_state <= STARTUP_WAIT;
            settle_count  <= '0;
        end else begin
            case (startup_state)
                STARTUP_WAIT: begin
                    if (init_ok & params_loaded) begin
                        startup_state <= STARTUP_SETTLE;
                        settle_count  <= params.t_settle;
                    end
                end
                STARTUP_SETTLE: begin
                    if (settle_count == 12'd0) begin
                        startup_state <= STARTUP_PRECHARGE;
                    end else begin
                        settle_count <= settle_count - 12'd1;
                    end
                end
                STARTUP_PRECHARGE: begin
                    if (issue_allowed) begin
                        startup_state <= STARTUP_DONE;
                    end
                end
                default: begin
                    startup_state <= STARTUP_DONE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------
    // NoC request acceptance
    // ------------------------------------------------------------------

    // Every ready output follows the synchronized reset, as does the logic
    // behind it, so a transfer is taken exactly when the port shows it.
    assign noc_req_ready   = request_ready & core_reset_n;
    assign request_accept  = noc_req_valid & noc_req_ready;

    // ------------------------------------------------------------------
    // Request queue
    // ------------------------------------------------------------------

    request_queue #(.QUEUE_DEPTH(QUEUE_DEPTH)) u_request_queue (
        .clk_input                (queue_input_clk),
        .clk_queue                (clk),
        .reset_n                  (core_reset_n),
        .noc_req_valid            (noc_req_valid),
        .noc_req_write            (noc_req_write),
        .noc_req_addr             (noc_req_addr),
        .request_accept           (request_accept),
        .write_line_available     (write_free),
        .read_line_available      (read_free),
        .request_ready            (request_ready),
        .write_alloc_slot         (write_alloc_slot),
        .read_alloc_slot          (read_alloc_slot),
        .data_done_valid          (data_done_valid),
        .data_done_slot           (data_done_slot),
        .bank_open                (bank_open),
        .bank_row                 (bank_row),
        .activate_ready_next      (activate_ready_next),
        .column_ready_next        (column_ready_next),
        .read_autoprecharge_next  (read_autoprecharge_next),
        .write_autoprecharge_next (write_autoprecharge_next),
        .urgent                   (urgent),
        .urgent_next              (urgent_next),
        .last_activate_valid      (last_activate_valid),
        .last_activate_bank       (last_activate_bank),
        .last_activate_row        (last_activate_row),
        .last_close_valid         (last_close_valid),
        .last_close_bank          (last_close_bank),
        .last_close_precharge     (last_close_precharge),
        .last_precharge_all       (last_precharge_all),
        .last_column_valid        (last_column_valid),
        .last_column_bank         (last_column_bank),
        .last_column_autoprecharge(last_column_autoprecharge),
        .column_grant             (column_grant),
        .activate_taken           (activate_taken),
        .entry_write              (entry_write),
        .entry_half               (entry_half),
        .entry_bank               (entry_bank),
        .entry_bank_select        (entry_bank_select),
        .entry_row                (entry_row),
        .entry_line               (entry_line),
        .entry_slot               (entry_slot),
        .entry_older              (entry_older),
        .column_candidate         (column_candidate),
        .activate_candidate       (activate_candidate),
        .autoprecharge_candidate  (autoprecharge_candidate),
        .bank_has_entry           (bank_has_entry),
        .bank_waiting             (bank_waiting),
        .bank_protected           (bank_protected),
        .input_clock_enable       (queue_input_enable),
        .queue_active             (queue_active)
    );

    // ------------------------------------------------------------------
    // Bank array
    // ------------------------------------------------------------------

    bank_array u_bank_array (
        .clk                      (clk),
        .reset_n                  (core_reset_n),
        .scan_en                  (scan_en),
        .params                   (params),
        .activate_issue           (activate_issue),
        .activate_slot            (activate_slot),
        .dfi_row_valid_p0         (dfi_row_valid_p0),
        .dfi_row_valid_p1         (dfi_row_valid_p1),
        .dfi_row_cmd_p0           (dfi_row_cmd_p0),
        .dfi_row_cmd_p1           (dfi_row_cmd_p1),
        .dfi_row_bank_p0          (dfi_row_bank_p0),
        .dfi_row_bank_p1          (dfi_row_bank_p1),
        .dfi_row_addr_p0          (dfi_row_addr_p0),
        .dfi_row_addr_p1          (dfi_row_addr_p1),
        .dfi_col_valid_p0         (dfi_col_valid_p0),
        .dfi_col_valid_p1         (dfi_col_valid_p1),
        .dfi_col_write_p0         (dfi_col_write_p0),
        .dfi_col_write_p1         (dfi_col_write_p1),
        .dfi_col_autopre_p0       (dfi_col_autopre_p0),
        .dfi_col_autopre_p1       (dfi_col_autopre_p1),
        .dfi_col_bank_p0          (dfi_col_bank_p0),
        .dfi_col_bank_p1          (dfi_col_bank_p1),
        .refresh_tick             (refresh_tick),
        .update_hold              (update_hold),
        .queue_active             (queue_active),
        .bank_clk                 (bank_clk),
        .bank_activated           (bank_activated),
        .bank_refreshed           (bank_refreshed),
        .bank_managed             (bank_managed),
        .precharge_all_done       (precharge_all_done),
        .bank_open                (bank_open),
        .bank_row                 (bank_row),
        .precharge_ready          (precharge_ready),
        .refresh_ready            (refresh_ready),
        .activate_ready_next      (activate_ready_next),
        .column_ready_next        (column_ready_next),
        .read_autoprecharge_next  (read_autoprecharge_next),
        .write_autoprecharge_next (write_autoprecharge_next),
        .activate_window_ready    (activate_window_ready)
    );

    // ------------------------------------------------------------------
    // Refresh
    // ------------------------------------------------------------------

    refresh u_refresh (
        .clk               (clk),
        .bank_clk          (bank_clk),
        .reset_n           (core_reset_n),
        .params            (params),
        .start             (precharge_all_done),
        .bank_activated    (bank_activated),
        .bank_refreshed    (bank_refreshed),
        .bank_managed      (bank_managed),
        .refresh_owed      (refresh_owed),
        .management_wanted (management_wanted),
        .management_limit  (management_limit),
        .urgent            (urgent),
        .urgent_next       (urgent_next),
        .refresh_tick      (refresh_tick)
    );

    // ------------------------------------------------------------------
    // Schedulers
    // ------------------------------------------------------------------

    row_scheduler #(.QUEUE_DEPTH(QUEUE_DEPTH)) u_row_scheduler (
        .clk                      (row_clk),
        .reset_n                  (core_reset_n),
        .run                      (run),
        .precharge_all_request    (precharge_all_request),
        .entry_bank               (entry_bank),
        .entry_bank_select        (entry_bank_select),
        .entry_row                (entry_row),
        .entry_older              (entry_older),
        .activate_candidate       (activate_candidate),
        .bank_has_entry           (bank_has_entry),
        .bank_waiting             (bank_waiting),
        .bank_protected           (bank_protected),
        .bank_open                (bank_open),
        .precharge_ready          (precharge_ready),
        .refresh_ready            (refresh_ready),
        .activate_window_ready    (activate_window_ready),
        .refresh_owed             (refresh_owed),
        .management_wanted        (management_wanted),
        .management_limit         (management_limit),
        .urgent                   (urgent),
        .last_column_valid        (last_column_valid),
        .last_column_bank         (last_column_bank),
        .activate_issue           (activate_issue),
        .activate_slot            (activate_slot),
        .activate_taken           (activate_taken),
        .last_activate_valid      (last_activate_valid),
        .last_activate_bank       (last_activate_bank),
        .last_activate_row        (last_activate_row),
        .last_close_valid         (last_close_valid),
        .last_close_bank          (last_close_bank),
        .last_close_precharge     (last_close_precharge),
        .last_precharge_all       (last_precharge_all),
        .dfi_row_valid_p0         (dfi_row_valid_p0),
        .dfi_row_valid_p1         (dfi_row_valid_p1),
        .dfi_row_cmd_p0           (dfi_row_cmd_p0),
        .dfi_row_cmd_p1           (dfi_row_cmd_p1),
        .dfi_row_bank_p0          (dfi_row_bank_p0),
        .dfi_row_bank_p1          (dfi_row_bank_p1),
        .dfi_row_addr_p0          (dfi_row_addr_p0),
        .dfi_row_addr_p1          (dfi_row_addr_p1),
        .clock_active             (row_active)
    );

    column_scheduler #(.QUEUE_DEPTH(QUEUE_DEPTH)) u_column_scheduler (
        .clk                      (column_clk),
        .reset_n                  (core_reset_n),
        .params                   (params),
        .run                      (run),
        .entry_write              (entry_write),
        .entry_half               (entry_half),
        .entry_bank               (entry_bank),
        .entry_bank_select        (entry_bank_select),
        .entry_line               (entry_line),
        .entry_slot               (entry_slot),
        .entry_older              (entry_older),
        .column_candidate         (column_candidate),
        .autoprecharge_candidate  (autoprecharge_candidate),
        .column_grant             (column_grant),
        .column_select            (column_select),
        .dfi_col_valid_p0         (dfi_col_valid_p0),
        .dfi_col_valid_p1         (dfi_col_valid_p1),
        .dfi_col_write_p0         (dfi_col_write_p0),
        .dfi_col_write_p1         (dfi_col_write_p1),
        .dfi_col_autopre_p0       (dfi_col_autopre_p0),
        .dfi_col_autopre_p1       (dfi_col_autopre_p1),
        .dfi_col_bank_p0          (dfi_col_bank_p0),
        .dfi_col_bank_p1          (dfi_col_bank_p1),
        .dfi_col_addr_p0          (dfi_col_addr_p0),
        .dfi_col_addr_p1          (dfi_col_addr_p1),
        .port_write_valid         (port_write_valid),
        .port_read_valid          (port_read_valid),
        .port_slot                (port_slot),
        .port_burst               (port_burst),
        .last_column_valid        (last_column_valid),
        .last_column_bank         (last_column_bank),
        .last_column_autoprecharge(last_column_autoprecharge),
        .clock_active             (column_active)
    );

    // ------------------------------------------------------------------
    // Write data queue
    // ------------------------------------------------------------------

    write_queue u_write_queue (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .scan_en         (scan_en),
        .alloc           (request_accept & noc_req_write),
        .alloc_tag       (noc_req_tag),
        .free_available  (write_free),
        .alloc_slot      (write_alloc_slot),
        .noc_wdata_valid (noc_wdata_valid),
        .noc_wdata_ready (noc_wdata_ready),
        .noc_wdata_data  (noc_wdata_data),
        .noc_wdata_strb  (noc_wdata_strb),
        .noc_wdata_last  (noc_wdata_last),
        .noc_wack_valid  (noc_wack_valid),
        .noc_wack_ready  (noc_wack_ready),
        .noc_wack_tag    (noc_wack_tag),
        .data_done_valid (data_done_valid),
        .data_done_slot  (data_done_slot),
        .framing_error   (framing_error),
        .issue_valid     (port_write_valid),
        .issue_slot      (port_slot),
        .issue_burst     (port_burst),
        .tphy_wrlat      (params.tphy_wrlat),
        .dfi_wrdata_en   (dfi_wrdata_en),
        .dfi_wrdata      (dfi_wrdata),
        .dfi_wrdata_mask (dfi_wrdata_mask)
    );

    // ------------------------------------------------------------------
    // Read reorder buffer
    // ------------------------------------------------------------------

    read_buffer u_read_buffer (
        .clk              (clk),
        .reset_n          (core_reset_n),
        .scan_en          (scan_en),
        .alloc            (request_accept & !noc_req_write),
        .alloc_tag        (noc_req_tag),
        .free_available   (read_free),
        .alloc_slot       (read_alloc_slot),
        .issue_valid      (port_read_valid),
        .issue_slot       (port_slot),
        .issue_burst      (port_burst),
        .dfi_rddata_valid (dfi_rddata_valid),
        .dfi_rddata       (dfi_rddata),
        .noc_rsp_valid    (noc_rsp_valid),
        .noc_rsp_ready    (noc_rsp_ready),
        .noc_rsp_tag      (noc_rsp_tag),
        .noc_rsp_data     (noc_rsp_data),
        .noc_rsp_last     (noc_rsp_last),
        .stray_read       (stray_read)
    );

    // ------------------------------------------------------------------
    // APB registers
    // ------------------------------------------------------------------

    apb_registers u_apb_registers (
        .clk               (clk),
        .reset_n           (core_reset_n),
        .pclk              (pclk),
        .preset_n          (apb_reset_n),
        .scan_en           (scan_en),
        .apb_psel          (apb_psel),
        .apb_penable       (apb_penable),
        .apb_pwrite        (apb_pwrite),
        .apb_paddr         (apb_paddr),
        .apb_pwdata        (apb_pwdata),
        .apb_prdata        (apb_prdata),
        .apb_pready        (apb_pready),
        .apb_pslverr       (apb_pslverr),
        .dfi_init_complete (dfi_init_complete),
        .stray_read        (stray_read),
        .framing_error     (framing_error),
        .params            (params),
        .enable            (enable),
        .params_loaded     (params_loaded),
        .update_hold       (update_hold),
        .init_ok           (init_ok)
    );

    // ------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------

    // The chains are stitched after placement; until then the outputs are
    // tied low and the inputs are kept as ports.
    assign scan_out = '0;

endmodule
