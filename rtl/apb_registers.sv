// ----------------------------------------------------------------------
// apb_registers.sv          APB registers and parameter crossing
// ----------------------------------------------------------------------

module apb_registers
    import butterwort_pkg::*;
(
    input  logic           clk,
    input  logic           reset_n,
    input  logic           pclk,
    input  logic           preset_n,
    input  logic           scan_en,

    input  logic           apb_psel,
    input  logic           apb_penable,
    input  logic           apb_pwrite,
    input  logic [11:0]    apb_paddr,
    input  logic [31:0]    apb_pwdata,
    output logic [31:0]    apb_prdata,
    output logic           apb_pready,
    output logic           apb_pslverr,

    input  logic           dfi_init_complete,
    input  logic           stray_read,
    input  logic           framing_error,

    output timing_params_t params,
    output logic           enable,
    output logic           params_loaded,
    output logic           update_hold,
    output logic           init_ok
);

    localparam logic [1:0] WAIT_CYCLES  = 2'd2;
    localparam logic [3:0] DRAIN_CYCLES = 4'd8;

    typedef enum logic [1:0] {
        TRANSFER_IDLE,
        TRANSFER_DELAY,
        TRANSFER_REQUEST,
        TRANSFER_RELEASE
    } transfer_state_t;

    typedef enum logic [1:0] {
        COMMIT_IDLE,
        COMMIT_WAIT,
        COMMIT_DONE
    } commit_state_t;

    // ------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------

    logic            input_clk;
    logic            register_clk;
    logic            capture_clk;
    logic            shadow_clk;

    logic [11:0]     address;
    logic [15:0]     write_data;
    logic            write;
    logic            select_control;
    logic            select_status;
    logic            select_parameter;
    logic            mapped;

    logic            access;
    logic            ready;
    logic            ready_next;
    logic            complete;
    logic            register_write;
    logic            software_update;
    logic [31:0]     read_value;

    logic            control_enable;
    timing_params_t  apb_params;
    logic            dirty;
    transfer_state_t transfer_state;
    logic            parameter_access;
    logic            reload_start;
    logic            transfer_start;
    logic            update_pending;
    logic            request;
    logic            acknowledge_seen;
    logic            reload_seen;
    logic [3:0]      status_seen;

    logic            request_seen;
    commit_state_t   commit_state;
    logic [1:0]      wait_count;
    logic [3:0]      drain_count;
    logic            capture;
    logic            commit;
    logic            acknowledge;
    logic            reload_request;
    logic            stray_seen;
    logic            framing_seen;
    timing_params_t  captured;

    // ------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------

    clock_gate #(.DRIVE(2)) u_input_gate (
        .clk         (pclk),
        .enable      (apb_psel),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    clock_gate #(.DRIVE(4)) u_register_gate (
        .clk         (pclk),
        .enable      (register_write | ~preset_n),
        .test_enable (scan_en),
        .gated_clk   (register_clk)
    );

    clock_gate #(.DRIVE(4)) u_capture_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    clock_gate #(.DRIVE(4)) u_shadow_gate (
        .clk         (clk),
        .enable      (commit | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    // ------------------------------------------------------------------
    // APB input register and decode
    // ------------------------------------------------------------------

    // Bits 1 and 0 of the byte address are ignored
    always_ff @(posedge input_clk) begin
        address    <= {apb_paddr[11:2], 2'b00};
        write_data <= apb_pwdata[15:0];
        write      <= apb_pwrite;
    end

    assign select_control   = address == ADDR_CTRL;
    assign select_status    = address == ADDR_STATUS;
    assign select_parameter = (address >= ADDR_T_RCD) & (address <= ADDR_T_SETTLE);
    assign mapped           = select_control | select_status | select_parameter;

    // ------------------------------------------------------------------
    // APB transfer
    // ------------------------------------------------------------------

    // Every transfer has one wait state. A parameter write also waits
    // while an update is pending, so the set stays stable while it crosses.
    assign access          = apb_psel & apb_penable;
    assign ready_next      = access & ~ready & ~(write & select_parameter & update_pending);
    assign complete        = access & apb_pready;
    assign register_write  = complete & write & mapped;
    assign software_update = register_write & select_control & write_data[1];

    always_ff @(posedge pclk) begin
        if (!preset_n) begin
            ready       <= 1'b0;
            apb_prdata  <= 32'd0;
            apb_pslverr <= 1'b0;
        end else begin
            ready       <= ready_next;
            apb_pslverr <= ready_next & ~mapped;
            if (ready_next) begin
                apb_prdata <= (write | ~mapped) ? 32'd0 : read_value;
            end
        end
    end

    assign apb_pready = ready & preset_n;

    // Read data
    always_comb begin
        case (address)
            ADDR_CTRL      : read_value = {30'd0, update_pending, control_enable};
            ADDR_STATUS    : read_value = {26'd0, dirty, status_seen[3], status_seen[2], status_seen[1], update_pending, status_seen[0]};
            ADDR_T_RCD     : read_value = {24'd0, apb_params.t_rcd};
            ADDR_T_RP      : read_value = {24'd0, apb_params.t_rp};
            ADDR_T_RAS     : read_value = {24'd0, apb_params.t_ras};
            ADDR_T_RC      : read_value = {24'd0, apb_params.t_rc};
            ADDR_T_RRD     : read_value = {24'd0, apb_params.t_rrd};
            ADDR_T_FAW     : read_value = {24'd0, apb_params.t_faw};
            ADDR_T_CCD_S   : read_value = {24'd0, apb_params.t_ccd_s};
            ADDR_T_CCD_L   : read_value = {24'd0, apb_params.t_ccd_l};
            ADDR_T_WTR     : read_value = {24'd0, apb_params.t_wtr};
            ADDR_T_RTW     : read_value = {24'd0, apb_params.t_rtw};
            ADDR_T_RTP     : read_value = {24'd0, apb_params.t_rtp};
            ADDR_T_WR      : read_value = {24'd0, apb_params.t_wr};
            ADDR_T_RFCPB   : read_value = {22'd0, apb_params.t_rfcpb};
            ADDR_T_REFI    : read_value = {16'd0, apb_params.t_refi};
            ADDR_RAAIMT    : read_value = {24'd0, apb_params.raaimt};
            ADDR_RAAMMT    : read_value = {22'd0, apb_params.raammt};
            ADDR_TPHY_WRLAT: read_value = {28'd0, apb_params.tphy_wrlat};
            ADDR_T_SETTLE  : read_value = {20'd0, apb_params.t_settle};
            default        : read_value = 32'd0;
        endcase
    end

    // ------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------

    always_ff @(posedge register_clk) begin
        if (!preset_n) begin
            control_enable <= 1'b0;
            apb_params     <= RESET_PARAMS;
        end else if (register_write) begin
            case (address)
                ADDR_CTRL      : control_enable        <= write_data[0];
                ADDR_T_RCD     : apb_params.t_rcd      <= write_data[7:0];
                ADDR_T_RP      : apb_params.t_rp       <= write_data[7:0];
                ADDR_T_RAS     : apb_params.t_ras      <= write_data[7:0];
                ADDR_T_RC      : apb_params.t_rc       <= write_data[7:0];
                ADDR_T_RRD     : apb_params.t_rrd      <= write_data[7:0];
                ADDR_T_FAW     : apb_params.t_faw      <= write_data[7:0];
                ADDR_T_CCD_S   : apb_params.t_ccd_s    <= write_data[7:0];
                ADDR_T_CCD_L   : apb_params.t_ccd_l    <= write_data[7:0];
                ADDR_T_WTR     : apb_params.t_wtr      <= write_data[7:0];
                ADDR_T_RTW     : apb_params.t_rtw      <= write_data[7:0];
                ADDR_T_RTP     : apb_params.t_rtp      <= write_data[7:0];
                ADDR_T_WR      : apb_params.t_wr       <= write_data[7:0];
                ADDR_T_RFCPB   : apb_params.t_rfcpb    <= write_data[9:0];
                ADDR_T_REFI    : apb_params.t_refi     <= write_data[15:0];
                ADDR_RAAIMT    : apb_params.raaimt     <= write_data[7:0];
                ADDR_RAAMMT    : apb_params.raammt     <= write_data[9:0];
                ADDR_TPHY_WRLAT: apb_params.tphy_wrlat <= write_data[3:0];
                ADDR_T_SETTLE  : apb_params.t_settle   <= write_data[11:0];
                default        : ;
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Update request, APB side
    // ------------------------------------------------------------------

    // A reload asked for by the core waits while a parameter write has not
    // been released by an update, so it never sends a half-written set. It
    // also waits out a parameter write in its access phase, whose wait
    // state may already have passed the pending check.
    assign parameter_access = access & write & select_parameter;
    assign reload_start     = reload_seen & ~dirty & ~parameter_access;
    assign transfer_start   = (transfer_state == TRANSFER_IDLE) & (software_update | reload_start);
    assign update_pending = transfer_state != TRANSFER_IDLE;

    always_ff @(posedge pclk) begin
        if (!preset_n) begin
            transfer_state <= TRANSFER_IDLE;
            request        <= 1'b0;
            dirty          <= 1'b0;
        end else begin
            case (transfer_state)
                TRANSFER_IDLE: begin
                    if (transfer_start && acknowledge_seen) begin
                        transfer_state <= TRANSFER_DELAY;
                    end else if (transfer_start) begin
                        transfer_state <= TRANSFER_REQUEST;
                        request        <= 1'b1;
                    end
                end
                TRANSFER_DELAY: begin
                    if (!acknowledge_seen) begin
                        transfer_state <= TRANSFER_REQUEST;
                        request        <= 1'b1;
                    end
                end
                TRANSFER_REQUEST: begin
                    if (acknowledge_seen) begin
                        transfer_state <= TRANSFER_RELEASE;
                        request        <= 1'b0;
                    end
                end
                default: begin
                    if (!acknowledge_seen) begin
                        transfer_state <= TRANSFER_IDLE;
                    end
                end
            endcase

            if (register_write && select_parameter) begin
                dirty <= 1'b1;
            end else if (software_update) begin
                dirty <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------

    sync_2ff #(.WIDTH(1)) u_acknowledge_sync (
        .clk      (pclk),
        .data_in  (acknowledge),
        .data_out (acknowledge_seen)
    );

    sync_2ff #(.WIDTH(1)) u_reload_sync (
        .clk      (pclk),
        .data_in  (reload_request),
        .data_out (reload_seen)
    );

    sync_2ff #(.WIDTH(4)) u_status_sync (
        .clk      (pclk),
        .data_in  ({init_ok, framing_seen, stray_seen, params_loaded}),
        .data_out (status_seen)
    );

    sync_2ff #(.WIDTH(1)) u_request_sync (
        .clk      (clk),
        .data_in  (request),
        .data_out (request_seen)
    );

    sync_2ff #(.WIDTH(1)) u_enable_sync (
        .clk      (clk),
        .data_in  (control_enable),
        .data_out (enable)
    );

    sync_2ff #(.WIDTH(1)) u_init_sync (
        .clk      (clk),
        .data_in  (dfi_init_complete),
        .data_out (init_ok)
    );

    // ------------------------------------------------------------------
    // Capture and commit, core side
    // ------------------------------------------------------------------

    // The set is committed only if the request is seen through the whole
    // wait. An APB reset drops the request at the same edge at which it
    // changes the registers, so a set it may have torn is never committed.
    assign capture = reset_n & (commit_state == COMMIT_IDLE) & request_seen;
    assign commit  = (commit_state == COMMIT_WAIT) & request_seen & (wait_count == 2'd0);

    always_ff @(posedge capture_clk) begin
        captured <= apb_params;
    end

    always_ff @(posedge shadow_clk) begin
        if (!reset_n) begin
            params <= RESET_PARAMS;
        end else begin
            params <= captured;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            commit_state   <= COMMIT_IDLE;
            wait_count     <= 2'd0;
            acknowledge    <= 1'b0;
            params_loaded  <= 1'b0;
            reload_request <= 1'b1;
        end else begin
            case (commit_state)
                COMMIT_IDLE: begin
                    if (capture) begin
                        commit_state <= COMMIT_WAIT;
                        wait_count   <= WAIT_CYCLES;
                    end
                end
                COMMIT_WAIT: begin
                    if (!request_seen) begin
                        commit_state <= COMMIT_IDLE;
                    end else if (commit) begin
                        commit_state   <= COMMIT_DONE;
                        acknowledge    <= 1'b1;
                        params_loaded  <= 1'b1;
                        reload_request <= 1'b0;
                    end else begin
                        wait_count <= wait_count - 2'd1;
                    end
                end
                default: begin
                    if (!request_seen) begin
                        commit_state <= COMMIT_IDLE;
                        acknowledge  <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Issue stays held for a few cycles after the commit. Write data of a
    // column command issued before the capture may still be in the write
    // latency delay line, and a smaller tphy_wrlat would put new data on
    // the same cycle.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            drain_count <= 4'd0;
        end else if (commit) begin
            drain_count <= DRAIN_CYCLES;
        end else if (drain_count != 4'd0) begin
            drain_count <= drain_count - 4'd1;
        end
    end

    assign update_hold = capture | (commit_state == COMMIT_WAIT) | (drain_count != 4'd0);

    // ------------------------------------------------------------------
    // Sticky status
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            stray_seen   <= 1'b0;
            framing_seen <= 1'b0;
        end else begin
            stray_seen   <= stray_seen | stray_read;
            framing_seen <= framing_seen | framing_error;
        end
    end

endmodule
