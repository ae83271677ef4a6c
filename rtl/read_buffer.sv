// ----------------------------------------------------------------------
// read_buffer.sv            read reorder buffer and response output
// ----------------------------------------------------------------------

module read_buffer (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,

    input  logic         alloc,
    input  logic [7:0]   alloc_tag,
    output logic         free_available,
    output logic [5:0]   alloc_slot,

    input  logic         issue_valid,
    input  logic [5:0]   issue_slot,
    input  logic         issue_burst,

    input  logic         dfi_rddata_valid,
    input  logic [255:0] dfi_rddata,

    output logic         noc_rsp_valid,
    input  logic         noc_rsp_ready,
    output logic [7:0]   noc_rsp_tag,
    output logic [255:0] noc_rsp_data,
    output logic         noc_rsp_last,

    output logic         stray_read
);

    localparam int LINES       = 64;
    localparam int ORDER_DEPTH = 128;

    // ------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------

    logic                unit_clk;
    logic                input_clk;
    logic                head_clk;
    logic                skid_clk;
    logic                unit_enable;

    logic [5:0]          head_line;
    logic                head_beat;
    logic [6:0]          used_count;
    logic [6:0]          used_count_next;
    logic [7:0]          tag_table [LINES];
    logic                line_release;

    logic [6:0]          order_entry [ORDER_DEPTH];
    logic [6:0]          order_write_pointer;
    logic [6:0]          order_read_pointer;
    logic [7:0]          order_count;
    logic                order_empty;
    logic                order_pop;

    logic                arrive_valid;
    logic [5:0]          arrive_slot;
    logic                arrive_burst;
    logic [255:0]        arrive_data;
    logic [LINES-1:0]    present [2];
    logic                beat_present;
    logic                beat_bypass;
    logic                beat_ready;

    logic                read_valid;
    logic [5:0]          read_slot;
    logic                read_beat;
    logic [7:0]          read_tag;
    logic                read_fire;
    logic                read_advance;

    logic                held_valid;
    logic [7:0]          held_tag;
    logic                held_last;
    logic                held_take;
    logic [255:0]        held_data;
    logic [63:0]         macro_data [4];

    logic                response_pop;
    logic                head_load;
    logic                skid_load;
    logic                skid_valid;
    logic [7:0]          skid_tag;
    logic                skid_last;
    logic [255:0]        skid_data;

    // ------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------

    assign unit_enable = ~reset_n
                       | alloc
                       | issue_valid
                       | dfi_rddata_valid
                       | (used_count != 7'd0)
                       | ~order_empty
                       | arrive_valid
                       | read_valid
                       | held_valid
                       | noc_rsp_valid
                       | stray_read;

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
        .enable      (dfi_rddata_valid),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    clock_gate #(.DRIVE(8)) u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    clock_gate #(.DRIVE(8)) u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    // ------------------------------------------------------------------
    // Line ring in acceptance order
    // ------------------------------------------------------------------

    assign used_count_next = used_count + 7'(alloc) - 7'(line_release);

    // The flag keeps two lines in hand, because the registered ready that
    // it feeds can let two more requests in before it falls.
    always_ff @(posedge unit_clk) begin
        if (!reset_n) begin
            alloc_slot     <= 6'd0;
            head_line      <= 6'd0;
            head_beat      <= 1'b0;
            used_count     <= 7'd0;
            free_available <= 1'b1;
        end else begin
            alloc_slot     <= alloc_slot + 6'(alloc);
            head_line      <= head_line + 6'(line_release);
            head_beat      <= head_beat ^ read_advance;
            used_count     <= used_count_next;
            free_available <= used_count_next <= 7'(LINES - 3);
        end
    end

    always_ff @(posedge clk) begin
        if (alloc) begin
            tag_table[alloc_slot] <= alloc_tag;
        end
    end

    // ------------------------------------------------------------------
    // Return order of read bursts
    // ------------------------------------------------------------------

    assign order_empty = order_count == 8'd0;
    assign order_pop   = dfi_rddata_valid & ~order_empty;

    // The entries load as logic under the issue valid rather than with an enable each, because
    // seven flops are below the smallest group that synthesis gates. This also takes them off
    // the unit gate, whose enable arrives late from the ports.
    always_ff @(posedge clk) begin
        if (issue_valid) begin
            for (int k = 0; k < ORDER_DEPTH; k++) begin
                order_entry[k] <= ({7{order_write_pointer == 7'(k)}} & {issue_slot, issue_burst})
                                | ({7{order_write_pointer != 7'(k)}} & order_entry[k]);
            end
        end
    end

    always_ff @(posedge unit_clk) begin
        if (!reset_n) begin
            order_write_pointer <= 7'd0;
            order_read_pointer  <= 7'd0;
            order_count         <= 8'd0;
            stray_read          <= 1'b0;
        end else begin
            order_write_pointer <= order_write_pointer + 7'(issue_valid);
            order_read_pointer  <= order_read_pointer + 7'(order_pop);
            order_count         <= order_count + 8'(issue_valid) - 8'(order_pop);
            stray_read          <= dfi_rddata_valid & order_empty;
        end
    end

    // ------------------------------------------------------------------
    // Read data arrival
    // ------------------------------------------------------------------

    // East edge data register
    always_ff @(posedge input_clk) begin
        arrive_data <= dfi_rddata;
    end

    always_ff @(posedge unit_clk) begin
        if (!reset_n) begin
            arrive_valid <= 1'b0;
        end else begin
            arrive_valid <= order_pop;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (order_pop) begin
            arrive_slot  <= order_entry[order_read_pointer][6:1];
            arrive_burst <= order_entry[order_read_pointer][0];
        end
    end

    // A beat is present once its macro write has been issued. A line's
    // flags clear when its second beat leaves, which wins over a write
    // of that beat in the same cycle.
    always_ff @(posedge unit_clk) begin
        if (!reset_n) begin
            present[0] <= '0;
            present[1] <= '0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                for (int i = 0; i < LINES; i++) begin
                    if (line_release && (head_line == 6'(i))) begin
                        present[b][i] <= 1'b0;
                    end else if (arrive_valid && (arrive_slot == 6'(i)) && (arrive_burst == 1'(b))) begin
                        present[b][i] <= 1'b1;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Head of the response order
    // ------------------------------------------------------------------

    // The beat written this cycle counts as present, so the macro read
    // follows its write by one cycle.
    assign beat_present = present[head_beat][head_line];
    assign beat_bypass  = arrive_valid & (arrive_slot == head_line) & (arrive_burst == head_beat);
    assign beat_ready   = (used_count != 7'd0) & (beat_present | beat_bypass);

    // The macro output holds while nothing is read. It is a third place
    // for a beat beside the two skid entries, which the full response rate
    // needs with a two-cycle read.
    assign held_take    = held_valid & ~skid_valid;
    assign read_fire    = read_valid & (~held_valid | held_take);
    assign read_advance = beat_ready & (~read_valid | read_fire);
    assign line_release = read_advance & head_beat;

    always_ff @(posedge unit_clk) begin
        if (!reset_n) begin
            read_valid <= 1'b0;
            held_valid <= 1'b0;
        end else begin
            read_valid <= read_advance | (read_valid & ~read_fire);
            held_valid <= read_fire | (held_valid & ~held_take);
        end
    end

    always_ff @(posedge clk) begin
        if (read_advance) begin
            read_slot <= head_line;
            read_beat <= head_beat;
            read_tag  <= tag_table[head_line];
        end
    end

    always_ff @(posedge clk) begin
        if (read_fire) begin
            held_tag  <= read_tag;
            held_last <= read_beat;
        end
    end

    assign held_data = {macro_data[3], macro_data[2], macro_data[1], macro_data[0]};

    // ------------------------------------------------------------------
    // Response skid buffer
    // ------------------------------------------------------------------

    assign response_pop = noc_rsp_valid & noc_rsp_ready;
    assign head_load    = (response_pop & (skid_valid | held_take)) | (~noc_rsp_valid & held_take);
    assign skid_load    = held_take & noc_rsp_valid & ~response_pop;

    always_ff @(posedge unit_clk) begin
        if (!reset_n) begin
            noc_rsp_valid <= 1'b0;
            skid_valid    <= 1'b0;
        end else begin
            noc_rsp_valid <= head_load | (noc_rsp_valid & ~response_pop);
            skid_valid    <= skid_load | (skid_valid & ~response_pop);
        end
    end

    // West edge response register
    always_ff @(posedge head_clk) begin
        noc_rsp_tag  <= skid_valid ? skid_tag : held_tag;
        noc_rsp_last <= skid_valid ? skid_last : held_last;
        noc_rsp_data <= skid_valid ? skid_data : held_data;
    end

    always_ff @(posedge skid_clk) begin
        skid_tag  <= held_tag;
        skid_last <= held_last;
        skid_data <= held_data;
    end

    // ------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------

    for (genvar i = 0; i < 4; i++) begin : g_data
        sram_128x64 u_sram (
            .clk           (unit_clk),
            .read_enable   (read_fire),
            .read_address  ({read_slot, read_beat}),
            .read_data     (macro_data[i]),
            .write_enable  (arrive_valid),
            .write_address ({arrive_slot, arrive_burst}),
            .write_data    (arrive_data[64 * i +: 64]),
            .write_mask    ({64{1'b1}})
        );
    end

endmodule
