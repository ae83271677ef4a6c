// ----------------------------------------------------------------------
// write_queue.sv            write data queue around five macros
// ----------------------------------------------------------------------

module write_queue (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,

    input  logic         alloc,
    input  logic [7:0]   alloc_tag,
    output logic         free_available,
    output logic [5:0]   alloc_slot,

    input  logic         noc_wdata_valid,
    output logic         noc_wdata_ready,
    input  logic [255:0] noc_wdata_data,
    input  logic [31:0]  noc_wdata_strb,
    input  logic         noc_wdata_last,

    output logic         noc_wack_valid,
    input  logic         noc_wack_ready,
    output logic [7:0]   noc_wack_tag,

    output logic         data_done_valid,
    output logic [5:0]   data_done_slot,
    output logic         framing_error,

    input  logic         issue_valid,
    input  logic [5:0]   issue_slot,
    input  logic         issue_burst,
    input  logic [3:0]   tphy_wrlat,

    output logic         dfi_wrdata_en,
    output logic [255:0] dfi_wrdata,
    output logic [31:0]  dfi_wrdata_mask
);

    localparam int LINES        = 64;
    localparam int ACK_DEPTH    = 4;
    localparam int DELAY_STAGES = 12;

    // ------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------

    logic                  unit_clk;
    logic                  input_clk;
    logic                  output_clk;
    logic                  unit_enable;

    logic [LINES-1:0]      free_lines;
    logic [6:0]            free_count;
    logic [LINES-1:0]      free_base;
    logic [LINES-1:0]      free_after_alloc;
    logic [6:0]            free_count_next;
    logic                  release_line;

    logic [13:0]           pending_entry [LINES];
    logic [5:0]            pending_write_pointer;
    logic [5:0]            pending_read_pointer;
    logic [6:0]            pending_count;
    logic [6:0]            pending_count_next;
    logic [5:0]            head_slot;
    logic [7:0]            head_tag;

    logic                  wdata_ready;
    logic                  wdata_beat;
    logic                  wdata_accept;
    logic                  line_complete;

    logic                  stage_valid;
    logic                  stage_beat;
    logic [5:0]            stage_slot;
    logic [7:0]            stage_tag;
    logic [255:0]          stage_data;
    logic [31:0]           stage_strb;

    logic [2:0]            ack_reserved;
    logic [2:0]            ack_reserved_next;
    logic                  ack_pop;
    logic                  ack_push;
    logic [ACK_DEPTH-1:0]  ack_valid;
    logic [7:0]            ack_tag [ACK_DEPTH];
    logic [ACK_DEPTH-1:0]  ack_valid_shifted;
    logic [7:0]            ack_tag_shifted [ACK_DEPTH];

    logic [3:0]            write_latency;
    logic [DELAY_STAGES-1:0] delay_valid;
    logic [5:0]            delay_slot [DELAY_STAGES];
    logic                  delay_burst [DELAY_STAGES];
    logic                  direct_read;

    logic                  read_stage_valid;
    logic [5:0]            read_stage_slot;
    logic                  read_stage_burst;
    logic                  read_data_valid;
    logic                  read_data_burst;
    logic [63:0]           read_data [4];
    logic [63:0]           enable_data;

    // ------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------

    assign unit_enable = ~reset_n
                       | alloc
                       | noc_wdata_valid
                       | issue_valid
                       | (pending_count != 7'd0)
                       | stage_valid
                       | wdata_ready
                       | framing_error
                       | (ack_reserved != 3'd0)
                       | (|delay_valid)
                       | read_stage_valid
                       | read_data_valid
                       | dfi_wrdata_en;

    // The unit gate is the only gate of the registers that have no enable of their own or one
    // too small for synthesis to gate, and of the register files, whose view charges clock
    // energy at every edge whatever their enables. Registers with a larger enable run on clk
    // and get a gate of their own.
    clock_gate #(.DRIVE(8)) u_unit_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    clock_gate #(.DRIVE(8)) u_input_gate (
        .clk         (clk),
        .enable      (noc_wdata_valid),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    clock_gate #(.DRIVE(8)) u_output_gate (
        .clk         (clk),
        .enable      (read_data_valid),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    // ------------------------------------------------------------------
    // Line allocation
    // ------------------------------------------------------------------

    function automatic logic [5:0] first_set(input logic [LINES-1:0] lines);
        logic [5:0] index;
        index = 6'd0;
        for (int i = LINES - 1; i >= 0; i--) begin
            if (lines[i]) begin
                index = 6'(i);
            end
        end
        return index;
    endfunction

    assign release_line = read_stage_valid & read_stage_burst;

    always_comb begin
        free_base = free_lines;
        if (release_line) begin
            free_base[read_stage_slot] = 1'b1;
        end
        free_after_alloc = free_base;
        free_after_alloc[alloc_slot] = 1'b0;
    end

    assign free_count_next = free_count + 7'(release_line) - 7'(alloc);

    // The flag keeps two lines in hand, because the registered ready that
    // it feeds can let two more requests in before it falls.
    always_ff @(posedge unit_clk) begin
        if (!reset_n) begin
            free_lines     <= '1;
            free_count     <= 7'(LINES);
            free_available <= 1'b1;
            alloc_slot     <= 6'd0;
        end else begin
            free_lines     <= alloc ? free_after_alloc : free_base;
            free_count     <= free_count_next;
            free_available <= free_count_next >= 7'd3;
            alloc_slot     <= alloc ? first_set(free_after_alloc) : first_set(free_base);
        end
    end

    // ------------------------------------------------------------------
    // Lines awaiting data, in request order
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (alloc) begin
            pending_entry[pending_write_pointer] <= {alloc_tag, alloc_slot};
        end
    end

    assign head_slot = pending_entry[pending_read_pointer][5:0];
    assign head_tag  = pending_entry[pending_read_pointer][13:6];

    assign wdata_accept       = noc_wdata_valid & noc_wdata_ready;
    assign line_complete      = wdata_accept & wdata_beat;
    assign pending_count_next = pending_count + 7'(alloc) - 7'(line_complete);

    always_ff @(posedge unit_clk) begin
        if (!reset_n) begin
            pending_write_pointer <= 6'd0;
            pending_read_pointer  <= 6'd0;
            pending_count         <= 7'd0;
        end else begin
            pending_write_pointer <= pending_write_pointer + 6'(alloc);
            pending_read_pointer  <= pending_read_pointer + 6'(line_complete);
            pending_count         <= pending_count_next;
        end
    end

    // ------------------------------------------------------------------
    // Write data acceptance
    // ------------------------------------------------------------------

    always_ff @(posedge unit_clk) begin
        if (!reset_n) begin
            wdata_ready   <= 1'b0;
            wdata_beat    <= 1'b0;
            framing_error <= 1'b0;
        end else begin
            wdata_ready   <= (pending_count_next != 7'd0) & (ack_reserved_next != 3'(ACK_DEPTH));
            wdata_beat    <= wdata_beat ^ wdata_accept;
            framing_error <= wdata_accept & (noc_wdata_last != wdata_beat);
        end
    end

    assign noc_wdata_ready = wdata_ready & reset_n;

    // West edge data register
    always_ff @(posedge input_clk) begin
        stage_data <= noc_wdata_data;
        stage_strb <= noc_wdata_strb;
    end

    always_ff @(posedge unit_clk) begin
        if (!reset_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= wdata_accept;
        end
    end

    always_ff @(posedge clk) begin
        if (wdata_accept) begin
            stage_beat <= wdata_beat;
            stage_slot <= head_slot;
            stage_tag  <= head_tag;
        end
    end

    assign data_done_valid = stage_valid & stage_beat;
    assign data_done_slot  = stage_slot;

    // ------------------------------------------------------------------
    // Write acknowledge
    // ------------------------------------------------------------------

    // The queue shifts toward entry 0, which drives the port from a flop.
    assign ack_pop           = ack_valid[0] & noc_wack_ready;
    assign ack_push          = stage_valid & stage_beat;
    assign ack_reserved_next = ack_reserved + 3'(line_complete) - 3'(ack_pop);

    always_comb begin
        for (int i = 0; i < ACK_DEPTH; i++) begin
            if (ack_pop) begin
                ack_valid_shifted[i] = (i < ACK_DEPTH - 1) ? ack_valid[(i + 1) % ACK_DEPTH] : 1'b0;
                ack_tag_shifted[i]   = ack_tag[(i + 1) % ACK_DEPTH];
            end else begin
                ack_valid_shifted[i] = ack_valid[i];
                ack_tag_shifted[i]   = ack_tag[i];
            end
        end
    end

    always_ff @(posedge unit_clk) begin
        if (!reset_n) begin
            ack_reserved <= 3'd0;
            ack_valid    <= '0;
        end else begin
            ack_reserved <= ack_reserved_next;
            for (int i = 0; i < ACK_DEPTH; i++) begin
                if (i == 0) begin
                    ack_valid[i] <= ack_valid_shifted[i] | ack_push;
                end else begin
                    ack_valid[i] <= ack_valid_shifted[i] | (ack_push & ack_valid_shifted[i - 1]);
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (unit_enable) begin
            for (int i = 0; i < ACK_DEPTH; i++) begin
                if (i == 0) begin
                    ack_tag[i] <= (ack_push & ~ack_valid_shifted[i]) ? stage_tag : ack_tag_shifted[i];
                end else begin
                    ack_tag[i] <= (ack_push & ~ack_valid_shifted[i] & ack_valid_shifted[i - 1]) ? stage_tag
                                                                                              : ack_tag_shifted[i];
                end
            end
        end
    end

    assign noc_wack_valid = ack_valid[0];
    assign noc_wack_tag   = ack_tag[0];

    // ------------------------------------------------------------------
    // Write latency delay line
    // ------------------------------------------------------------------

    // A column command enters the stage from which it reaches the macro
    // read exactly two cycles before its data is due on the port. Values
    // of tphy_wrlat below 3 act as 3.
    assign write_latency = (tphy_wrlat < 4'd3) ? 4'd3 : tphy_wrlat;
    assign direct_read   = issue_valid & (write_latency == 4'd3);

    always_ff @(posedge unit_clk) begin
        if (!reset_n) begin
            delay_valid <= '0;
        end else begin
            for (int k = 0; k < DELAY_STAGES; k++) begin
                if (issue_valid && (write_latency == 4'(k + 4))) begin
                    delay_valid[k] <= 1'b1;
                end else if (k == DELAY_STAGES - 1) begin
                    delay_valid[k] <= 1'b0;
                end else begin
                    delay_valid[k] <= delay_valid[(k + 1) % DELAY_STAGES];
                end
            end
        end
    end

    always_ff @(posedge unit_clk) begin
        for (int k = 0; k < DELAY_STAGES; k++) begin
            if (issue_valid && (write_latency == 4'(k + 4))) begin
                delay_slot[k]  <= issue_slot;
                delay_burst[k] <= issue_burst;
            end else begin
                delay_slot[k]  <= delay_slot[(k + 1) % DELAY_STAGES];
                delay_burst[k] <= delay_burst[(k + 1) % DELAY_STAGES];
            end
        end
    end

    // ------------------------------------------------------------------
    // Macro read and DFI write data
    // ------------------------------------------------------------------

    always_ff @(posedge unit_clk) begin
        if (!reset_n) begin
            read_stage_valid <= 1'b0;
            read_data_valid  <= 1'b0;
            dfi_wrdata_en    <= 1'b0;
        end else begin
            read_stage_valid <= direct_read | delay_valid[0];
            read_data_valid  <= read_stage_valid;
            dfi_wrdata_en    <= read_data_valid;
        end
    end

    always_ff @(posedge unit_clk) begin
        read_stage_slot  <= direct_read ? issue_slot : delay_slot[0];
        read_stage_burst <= direct_read ? issue_burst : delay_burst[0];
        read_data_burst  <= read_stage_burst;
    end

    // East edge data register
    always_ff @(posedge output_clk) begin
        dfi_wrdata      <= {read_data[3], read_data[2], read_data[1], read_data[0]};
        dfi_wrdata_mask <= ~(read_data_burst ? enable_data[63:32] : enable_data[31:0]);
    end

    // ------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------

    for (genvar i = 0; i < 4; i++) begin : g_data
        sram_128x64 u_sram (
            .clk           (unit_clk),
            .read_enable   (read_stage_valid),
            .read_address  ({read_stage_slot, read_stage_burst}),
            .read_data     (read_data[i]),
            .write_enable  (stage_valid),
            .write_address ({stage_slot, stage_beat}),
            .write_data    (stage_data[64 * i +: 64]),
            .write_mask    ({64{1'b1}})
        );
    end

    sram_64x64 u_byte_enable_sram (
        .clk           (unit_clk),
        .read_enable   (read_stage_valid),
        .read_address  (read_stage_slot),
        .read_data     (enable_data),
        .write_enable  (stage_valid),
        .write_address (stage_slot),
        .write_data    ({stage_strb, stage_strb}),
        .write_mask    (stage_beat ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}})
    );

endmodule
