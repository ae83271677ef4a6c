// ----------------------------------------------------------------------
// reset_skew_tb.sv          torn registers under reset net skew
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module reset_skew_tb;

    import butterwort_pkg::*;

    localparam real CLOCK_PERIOD  = 1.25;
    localparam real APB_PERIOD    = 10.0;
    localparam real DRIVE_DELAY   = 0.2;
    localparam real SAMPLE_DELAY  = 0.1;
    localparam real RESET_LEAD    = 0.020;
    localparam real RESET_SKEW    = 0.040;
    localparam real RESET_LENGTH  = 45.0;
    localparam int  RETURN_CYCLES = 10;
    localparam int  CYCLE_LIMIT   = 40000;
    localparam int  FIELD_WIDTH   = 320;

    // ------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------

    logic         clk;
    logic         pclk;
    logic         rst_n;
    logic         presetn;
    logic         scan_en;
    logic         test_mode;
    logic [8:0]   scan_in;

    logic         noc_req_valid;
    logic         noc_req_write;
    logic [33:0]  noc_req_addr;
    logic [7:0]   noc_req_tag;
    logic         noc_wdata_valid;
    logic [255:0] noc_wdata_data;
    logic [31:0]  noc_wdata_strb;
    logic         noc_wdata_last;
    logic         noc_wack_ready;
    logic         noc_rsp_ready;

    logic         dfi_rddata_valid;
    logic [255:0] dfi_rddata;
    logic         dfi_init_complete;

    logic         apb_psel;
    logic         apb_penable;
    logic         apb_pwrite;
    logic [11:0]  apb_paddr;
    logic [31:0]  apb_pwdata;

    // ------------------------------------------------------------------
    // Three copies of the slice
    // ------------------------------------------------------------------

    // Every copy gets the same inputs. The stimulus follows the outputs of A.
    `define SLICE_INPUTS \
        .clk, .rst_n, .pclk, .presetn, .scan_en, .test_mode, .scan_in, \
        .noc_req_valid, .noc_req_write, .noc_req_addr, .noc_req_tag, \
        .noc_wdata_valid, .noc_wdata_data, .noc_wdata_strb, .noc_wdata_last, \
        .noc_wack_ready, .noc_rsp_ready, \
        .dfi_rddata_valid, .dfi_rddata, .dfi_init_complete, \
        .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata

    butterwort_mc dut_a (`SLICE_INPUTS);
    butterwort_mc dut_b (`SLICE_INPUTS);
    butterwort_mc dut_split (`SLICE_INPUTS);

    // B is the same design with its reset net 40 ps late. Its flops see the
    // reset as the late flops of a skewed net would, so any register whose
    // value at an edge differs between A and B can be torn by some split.
    logic core_reset_late;
    logic apb_reset_late;

    initial begin
        core_reset_late = 1'b0;
        apb_reset_late  = 1'b0;
        force dut_b.core_reset_n = core_reset_late;
        force dut_b.apb_reset_n  = apb_reset_late;
    end

    always @(dut_a.core_reset_n) core_reset_late <= #(RESET_SKEW) dut_a.core_reset_n;
    always @(dut_a.apb_reset_n) apb_reset_late <= #(RESET_SKEW) dut_a.apb_reset_n;

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    // The pclk edges fall 0.575 ns after clk edges, clear of the skew window
    integer clk_edge;
    integer pclk_edge;

    initial begin
        clk      = 1'b0;
        clk_edge = -1;
        forever #(CLOCK_PERIOD / 2.0) clk = ~clk;
    end

    initial begin
        pclk      = 1'b0;
        pclk_edge = -1;
        #3.7;
        forever #(APB_PERIOD / 2.0) pclk = ~pclk;
    end

    always @(posedge clk) clk_edge = clk_edge + 1;
    always @(posedge pclk) pclk_edge = pclk_edge + 1;

    // ------------------------------------------------------------------
    // Run options
    // ------------------------------------------------------------------

    localparam int ROW_PRECHARGE     = 1;
    localparam int COLUMN_WRITE      = 2;
    localparam int NOC_RESPONSE      = 3;
    localparam int WRITE_ACKNOWLEDGE = 4;
    localparam int APB_UPDATE        = 5;

    string  scenario;
    integer scenario_code;
    bit     pilot;
    bit     core_case;
    integer trigger_edge;
    bit     fault;
    bit     started;

    initial begin
        started = 1'b0;
        if (!$value$plusargs("scenario=%s", scenario)) begin
            scenario = "none";
        end
        // Icarus compares string case items wrongly, so the name is decoded here
        scenario_code = 0;
        if ($test$plusargs("scenario=row_precharge")) scenario_code = ROW_PRECHARGE;
        if ($test$plusargs("scenario=column_write")) scenario_code = COLUMN_WRITE;
        if ($test$plusargs("scenario=noc_response")) scenario_code = NOC_RESPONSE;
        if ($test$plusargs("scenario=write_acknowledge")) scenario_code = WRITE_ACKNOWLEDGE;
        if ($test$plusargs("scenario=apb_update")) scenario_code = APB_UPDATE;
        pilot = $test$plusargs("pilot");
        fault = $test$plusargs("reset_skew_fault");
        if (!$value$plusargs("trigger_edge=%d", trigger_edge)) begin
            trigger_edge = -1;
        end
        core_case = scenario_code != APB_UPDATE;
    end

    task automatic verdict_fail(input string message);
        $display("FAIL  reset_skew  %s  %s", scenario, message);
        $finish;
    endtask

    // ------------------------------------------------------------------
    // DRAM read returns
    // ------------------------------------------------------------------

    // One burst per read column command of A, a fixed latency later
    logic [RETURN_CYCLES-1:0] return_pending;
    integer                   return_count;

    wire column_read = (dut_a.dfi_col_valid_p0 & !dut_a.dfi_col_write_p0)
                     | (dut_a.dfi_col_valid_p1 & !dut_a.dfi_col_write_p1);

    initial begin
        return_pending = '0;
        return_count   = 0;
    end

    always @(posedge clk) begin
        #(DRIVE_DELAY);
        return_pending   = {column_read, return_pending[RETURN_CYCLES-1:1]};
        dfi_rddata_valid = return_pending[0];
        dfi_rddata       = {8{32'hB0000000 + return_count}};
        if (return_pending[0]) begin
            return_count = return_count + 1;
        end
    end

    // ------------------------------------------------------------------
    // NoC master
    // ------------------------------------------------------------------

    function automatic logic [33:0] line_address(input logic [4:0] bank, input logic [13:0] row,
                                                 input logic [3:0] line);
        return {5'd0, row, bank[4], bank[3:2], line, bank[1:0], 6'd0};
    endfunction

    task automatic noc_request(input bit write, input logic [33:0] address, input logic [7:0] tag);
        @(posedge clk);
        #(DRIVE_DELAY);
        noc_req_valid = 1'b1;
        noc_req_write = write;
        noc_req_addr  = address;
        noc_req_tag   = tag;
        do begin
            @(posedge clk);
        end while (!dut_a.noc_req_ready);
        #(DRIVE_DELAY);
        noc_req_valid = 1'b0;
    endtask

    task automatic noc_beat(input logic [255:0] data, input bit last);
        @(posedge clk);
        #(DRIVE_DELAY);
        noc_wdata_valid = 1'b1;
        noc_wdata_data  = data;
        noc_wdata_strb  = '1;
        noc_wdata_last  = last;
        do begin
            @(posedge clk);
        end while (!dut_a.noc_wdata_ready);
        #(DRIVE_DELAY);
        noc_wdata_valid = 1'b0;
    endtask

    task automatic noc_line_data(input logic [7:0] tag);
        noc_beat({8{24'h5A5A00, tag}}, 1'b0);
        noc_beat({8{24'hA5A500, tag}}, 1'b1);
    endtask

    task automatic noc_write(input logic [33:0] address, input logic [7:0] tag);
        noc_request(1'b1, address, tag);
        noc_line_data(tag);
    endtask

    task automatic wait_response_end();
        do begin
            @(posedge clk);
        end while (!(dut_a.noc_rsp_valid && noc_rsp_ready && dut_a.noc_rsp_last));
    endtask

    // ------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------

    // A transfer completes at the first edge with apb_pready 1, which may be the first or second
    // edge after presetn falls, and is abandoned at the third, where the registers take the reset
    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                              output logic [31:0] read_value);
        integer reset_edges;
        @(posedge pclk);
        #1.0;
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = write;
        apb_paddr   = address;
        apb_pwdata  = value;
        @(posedge pclk);
        #1.0;
        apb_penable = 1'b1;
        read_value  = '0;
        reset_edges = 0;
        do begin
            @(posedge pclk);
            if (!presetn) begin
                reset_edges = reset_edges + 1;
            end
        end while (!dut_a.apb_pready && reset_edges < 3);
        if (dut_a.apb_pready) begin
            read_value = dut_a.apb_prdata;
        end
        #1.0;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
        logic [31:0] ignored;
        apb_access(1'b1, address, value, ignored);
    endtask

    task automatic wait_update_done();
        logic [31:0] value;
        do begin
            apb_access(1'b0, ADDR_CTRL, 32'd0, value);
        end while (value[1]);
    endtask

    // ------------------------------------------------------------------
    // Parameter sets
    // ------------------------------------------------------------------

    // Short DRAM timings with rare refresh ticks keep the port quiet
    // around the trigger edge. The second set differs in T_RCD and T_RP.
    localparam timing_params_t FIRST_SET = {
        8'd6,  8'd6,  8'd14, 8'd20, 8'd2,  8'd12, 8'd2,  8'd4,  8'd8,
        8'd6,  8'd4,  8'd8,  10'd24, 16'd65535, 8'd16, 10'd48, 4'd4, 12'd32
    };

    localparam timing_params_t SECOND_SET = {
        8'd40, 8'd41, 8'd14, 8'd20, 8'd2,  8'd12, 8'd2,  8'd4,  8'd8,
        8'd6,  8'd4,  8'd8,  10'd24, 16'd65535, 8'd16, 10'd48, 4'd4, 12'd32
    };

    function automatic logic [15:0] parameter_value(input timing_params_t set, input int index);
        case (index)
            0:       return 16'(set.t_rcd);
            1:       return 16'(set.t_rp);
            2:       return 16'(set.t_ras);
            3:       return 16'(set.t_rc);
            4:       return 16'(set.t_rrd);
            5:       return 16'(set.t_faw);
            6:       return 16'(set.t_ccd_s);
            7:       return 16'(set.t_ccd_l);
            8:       return 16'(set.t_wtr);
            9:       return 16'(set.t_rtw);
            10:      return 16'(set.t_rtp);
            11:      return 16'(set.t_wr);
            12:      return 16'(set.t_rfcpb);
            13:      return set.t_refi;
            14:      return 16'(set.raaimt);
            15:      return 16'(set.raammt);
            16:      return 16'(set.tphy_wrlat);
            default: return 16'(set.t_settle);
        endcase
    endfunction

    function automatic string parameter_name(input int index);
        case (index)
            0:       return "T_RCD";
            1:       return "T_RP";
            2:       return "T_RAS";
            3:       return "T_RC";
            4:       return "T_RRD";
            5:       return "T_FAW";
            6:       return "T_CCD_S";
            7:       return "T_CCD_L";
            8:       return "T_WTR";
            9:       return "T_RTW";
            10:      return "T_RTP";
            11:      return "T_WR";
            12:      return "T_RFCPB";
            13:      return "T_REFI";
            14:      return "RAAIMT";
            15:      return "RAAMMT";
            16:      return "TPHY_WRLAT";
            default: return "T_SETTLE";
        endcase
    endfunction

    task automatic write_set(input timing_params_t values, input timing_params_t previous, input bit every);
        for (int index = 0; index < 18; index++) begin
            if (every || parameter_value(values, index) != parameter_value(previous, index)) begin
                apb_write(ADDR_T_RCD + 12'(4 * index), 32'(parameter_value(values, index)));
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Register groups under test
    // ------------------------------------------------------------------

    // A group is torn by some split of its flops exactly when A and B differ
    // in two or more flops that carry meaning. Fields of an entry whose
    // valid is 0 in both copies carry none.
    function automatic int apart(input logic [1:0] valid_a, input logic [1:0] valid_b,
                                 input logic [FIELD_WIDTH-1:0] fields_a,
                                 input logic [FIELD_WIDTH-1:0] fields_b);
        int count;
        count = 0;
        for (int bit_index = 0; bit_index < 2; bit_index++) begin
            if (valid_a[bit_index] !== valid_b[bit_index]) begin
                count++;
            end
        end
        if (valid_a === 2'b00 && valid_b === 2'b00) begin
            return count;
        end
        for (int bit_index = 0; bit_index < FIELD_WIDTH; bit_index++) begin
            if (fields_a[bit_index] !== fields_b[bit_index]) begin
                count++;
            end
        end
        return count;
    endfunction

    // Row slots
    `define ROW_SLOT(d, n) \
        {d.u_row_scheduler.dfi_row_valid_p``n, d.u_row_scheduler.dfi_row_cmd_p``n, \
         d.u_row_scheduler.dfi_row_bank_p``n, d.u_row_scheduler.dfi_row_addr_p``n}

    wire [22:0] row_p0_a = `ROW_SLOT(dut_a, 0);
    wire [22:0] row_p0_b = `ROW_SLOT(dut_b, 0);
    wire [22:0] row_p1_a = `ROW_SLOT(dut_a, 1);
    wire [22:0] row_p1_b = `ROW_SLOT(dut_b, 1);

    function automatic int row_apart(input logic [22:0] a, input logic [22:0] b);
        return apart({1'b0, a[22]}, {1'b0, b[22]}, FIELD_WIDTH'(a[21:0]), FIELD_WIDTH'(b[21:0]));
    endfunction

    function automatic string row_text(input logic [22:0] slot);
        return $sformatf("valid %0d cmd %0d bank %0d row %0d", slot[22], slot[21:19], slot[18:14], slot[13:0]);
    endfunction

    // Column register, both slots and the command on the port
    `define COLUMN_SLOT(d, n) \
        {d.u_column_scheduler.dfi_col_valid_p``n, d.u_column_scheduler.dfi_col_write_p``n, \
         d.u_column_scheduler.dfi_col_autopre_p``n, d.u_column_scheduler.dfi_col_bank_p``n, \
         d.u_column_scheduler.dfi_col_addr_p``n}
    `define COLUMN_PORT(d) \
        {d.u_column_scheduler.port_write_valid, d.u_column_scheduler.port_read_valid, \
         d.u_column_scheduler.port_slot, d.u_column_scheduler.port_burst}

    wire [12:0] column_p0_a   = `COLUMN_SLOT(dut_a, 0);
    wire [12:0] column_p0_b   = `COLUMN_SLOT(dut_b, 0);
    wire [12:0] column_p1_a   = `COLUMN_SLOT(dut_a, 1);
    wire [12:0] column_p1_b   = `COLUMN_SLOT(dut_b, 1);
    wire [8:0]  column_port_a = `COLUMN_PORT(dut_a);
    wire [8:0]  column_port_b = `COLUMN_PORT(dut_b);

    function automatic int column_apart(input logic [12:0] p0_a, input logic [12:0] p0_b,
                                        input logic [12:0] p1_a, input logic [12:0] p1_b,
                                        input logic [8:0] port_a, input logic [8:0] port_b);
        return apart({1'b0, p0_a[12]}, {1'b0, p0_b[12]}, FIELD_WIDTH'(p0_a[11:0]), FIELD_WIDTH'(p0_b[11:0]))
             + apart({1'b0, p1_a[12]}, {1'b0, p1_b[12]}, FIELD_WIDTH'(p1_a[11:0]), FIELD_WIDTH'(p1_b[11:0]))
             + apart(port_a[8:7], port_b[8:7], FIELD_WIDTH'(port_a[6:0]), FIELD_WIDTH'(port_b[6:0]));
    endfunction

    function automatic string column_text(input logic [12:0] p0, input logic [12:0] p1, input logic [8:0] port);
        return $sformatf("p0 valid %0d write %0d autopre %0d bank %0d addr %0d, p1 valid %0d write %0d autopre %0d bank %0d addr %0d, port write %0d read %0d slot %0d burst %0d",
                         p0[12], p0[11], p0[10], p0[9:5], p0[4:0], p1[12], p1[11], p1[10], p1[9:5], p1[4:0],
                         port[8], port[7], port[6:1], port[0]);
    endfunction

    // Write data delay line and the write data register
    `define DELAY_STAGE(d, k) {d.u_write_queue.delay_slot[k], d.u_write_queue.delay_burst[k]}
    `define WRITE_LINE(d) \
        {d.u_write_queue.delay_valid, \
         `DELAY_STAGE(d, 0), `DELAY_STAGE(d, 1), `DELAY_STAGE(d, 2), `DELAY_STAGE(d, 3), \
         `DELAY_STAGE(d, 4), `DELAY_STAGE(d, 5), `DELAY_STAGE(d, 6), `DELAY_STAGE(d, 7), \
         `DELAY_STAGE(d, 8), `DELAY_STAGE(d, 9), `DELAY_STAGE(d, 10), `DELAY_STAGE(d, 11), \
         d.u_write_queue.read_stage_valid, d.u_write_queue.read_stage_slot, d.u_write_queue.read_stage_burst, \
         d.u_write_queue.read_data_valid, d.u_write_queue.read_data_burst, \
         d.u_write_queue.dfi_wrdata_en, d.u_write_queue.dfi_wrdata_mask, d.u_write_queue.dfi_wrdata}

    localparam int WRITE_LINE_WIDTH = 12 + 12 * 7 + 8 + 2 + 1 + 32 + 256;

    wire [WRITE_LINE_WIDTH-1:0] write_line_a = `WRITE_LINE(dut_a);
    wire [WRITE_LINE_WIDTH-1:0] write_line_b = `WRITE_LINE(dut_b);

    function automatic int write_line_apart(input logic [WRITE_LINE_WIDTH-1:0] a,
                                            input logic [WRITE_LINE_WIDTH-1:0] b);
        int count;
        int base;
        count = 0;
        for (int stage = 0; stage < 12; stage++) begin
            base  = 299 + 7 * (11 - stage);
            count = count + apart({1'b0, a[383+stage]}, {1'b0, b[383+stage]},
                                  FIELD_WIDTH'(a[base+:7]), FIELD_WIDTH'(b[base+:7]));
        end
        count = count + apart({1'b0, a[298]}, {1'b0, b[298]}, FIELD_WIDTH'(a[297:291]), FIELD_WIDTH'(b[297:291]));
        count = count + apart({1'b0, a[290]}, {1'b0, b[290]}, FIELD_WIDTH'(a[289]), FIELD_WIDTH'(b[289]));
        count = count + apart({1'b0, a[288]}, {1'b0, b[288]}, FIELD_WIDTH'(a[287:0]), FIELD_WIDTH'(b[287:0]));
        return count;
    endfunction

    function automatic string write_line_text(input logic [WRITE_LINE_WIDTH-1:0] line);
        return $sformatf("delay_valid %b read_stage %0d slot %0d burst %0d read_data %0d dfi_wrdata_en %0d",
                         line[394:383], line[298], line[297:292], line[291], line[290], line[288]);
    endfunction

    // NoC response and write acknowledge
    `define RESPONSE(d) \
        {d.u_read_buffer.noc_rsp_valid, d.u_read_buffer.noc_rsp_tag, d.u_read_buffer.noc_rsp_last, \
         d.u_read_buffer.noc_rsp_data}
    `define ACKNOWLEDGE(d) {d.u_write_queue.noc_wack_valid, d.u_write_queue.noc_wack_tag}

    wire [265:0] response_a    = `RESPONSE(dut_a);
    wire [265:0] response_b    = `RESPONSE(dut_b);
    wire [8:0]   acknowledge_a = `ACKNOWLEDGE(dut_a);
    wire [8:0]   acknowledge_b = `ACKNOWLEDGE(dut_b);

    function automatic string response_text(input logic [265:0] response);
        return $sformatf("valid %0d tag %0d last %0d data[31:0] %h", response[265], response[264:257], response[256],
                         response[31:0]);
    endfunction

    function automatic string acknowledge_text(input logic [8:0] acknowledge);
        return $sformatf("valid %0d tag %0d", acknowledge[8], acknowledge[7:0]);
    endfunction

    // Update request, enable and parameter registers, pclk domain
    `define APB_SET(d) \
        {d.u_apb_registers.request, d.u_apb_registers.control_enable, d.u_apb_registers.apb_params}

    wire [157:0] apb_set_a = `APB_SET(dut_a);
    wire [157:0] apb_set_b = `APB_SET(dut_b);

    function automatic string apb_set_text(input logic [157:0] set, input logic [157:0] other);
        timing_params_t params;
        timing_params_t other_params;
        string          text;
        int             shown;
        params       = set[155:0];
        other_params = other[155:0];
        shown        = 0;
        text         = $sformatf("request %0d enable %0d", set[157], set[156]);
        for (int index = 0; index < 18; index++) begin
            if (parameter_value(params, index) != parameter_value(other_params, index)) begin
                if (shown < 4) begin
                    text = {text, $sformatf(" %s %0d", parameter_name(index), parameter_value(params, index))};
                end
                shown++;
            end
        end
        if (shown > 4) begin
            text = {text, $sformatf(" and %0d more fields", shown - 4)};
        end
        return text;
    endfunction

    // ------------------------------------------------------------------
    // Edge checks
    // ------------------------------------------------------------------

    bit     checking_core;
    bit     checking_apb;
    integer core_edges;
    integer apb_edges;
    integer single_edges;
    string  first_failure;
    string  single_note;

    initial begin
        checking_core = 1'b0;
        checking_apb  = 1'b0;
        core_edges    = 0;
        apb_edges     = 0;
        single_edges  = 0;
        first_failure = "";
        single_note   = "";
    end

    task automatic judge(input string name, input int count, input real edge_time, input string text_a,
                         input string text_b, inout bit single);
        if (count >= 2) begin
            $display("torn: %s at %0.3f ns, %0d flops apart", name, edge_time, count);
            if (first_failure == "") begin
                first_failure = $sformatf("%s differs at %0.3f ns: A=%s B=%s", name, edge_time, text_a, text_b);
            end
        end else if (count == 1) begin
            if (single_note == "") begin
                single_note = $sformatf("%s at %0.3f ns", name, edge_time);
            end
            single = 1'b1;
        end
    endtask

    always @(posedge clk) begin
        real edge_time;
        bit  single;
        edge_time = $realtime;
        if (checking_core) begin
            #(SAMPLE_DELAY);
            single = 1'b0;
            judge("u_row_scheduler dfi_row p0", row_apart(row_p0_a, row_p0_b), edge_time,
                  row_text(row_p0_a), row_text(row_p0_b), single);
            judge("u_row_scheduler dfi_row p1", row_apart(row_p1_a, row_p1_b), edge_time,
                  row_text(row_p1_a), row_text(row_p1_b), single);
            judge("u_column_scheduler dfi_col and port",
                  column_apart(column_p0_a, column_p0_b, column_p1_a, column_p1_b, column_port_a, column_port_b),
                  edge_time, column_text(column_p0_a, column_p1_a, column_port_a),
                  column_text(column_p0_b, column_p1_b, column_port_b), single);
            judge("u_write_queue write data line", write_line_apart(write_line_a, write_line_b), edge_time,
                  write_line_text(write_line_a), write_line_text(write_line_b), single);
            judge("u_read_buffer noc_rsp",
                  apart({1'b0, response_a[265]}, {1'b0, response_b[265]}, FIELD_WIDTH'(response_a[264:0]),
                        FIELD_WIDTH'(response_b[264:0])),
                  edge_time, response_text(response_a), response_text(response_b), single);
            judge("u_write_queue noc_wack",
                  apart({1'b0, acknowledge_a[8]}, {1'b0, acknowledge_b[8]}, FIELD_WIDTH'(acknowledge_a[7:0]),
                        FIELD_WIDTH'(acknowledge_b[7:0])),
                  edge_time, acknowledge_text(acknowledge_a), acknowledge_text(acknowledge_b), single);
            core_edges   = core_edges + 1;
            single_edges = single_edges + single;
        end
    end

    always @(posedge pclk) begin
        real edge_time;
        bit  single;
        int  count;
        edge_time = $realtime;
        if (checking_apb) begin
            #(SAMPLE_DELAY);
            single = 1'b0;
            // Every field counts, so both valids are held at 1
            count  = apart(2'b01, 2'b01, FIELD_WIDTH'(apb_set_a), FIELD_WIDTH'(apb_set_b));
            judge("u_apb_registers request, control_enable and apb_params", count, edge_time,
                  apb_set_text(apb_set_a, apb_set_b), apb_set_text(apb_set_b, apb_set_a), single);
            apb_edges    = apb_edges + 1;
            single_edges = single_edges + single;
        end
    end

    // ------------------------------------------------------------------
    // Reset lag
    // ------------------------------------------------------------------

    // The comparison means nothing unless the late reset reaches the modules
    // that hold the registers, so each of their reset ports in B must still
    // be high 10 ps after the same port in A falls
    integer lag_checks;
    string  lag_failure;

    initial begin
        lag_checks  = 0;
        lag_failure = "";
    end

    task automatic check_lag(input string port, input logic late_value);
        if (late_value !== 1'b1 && lag_failure == "") begin
            lag_failure = $sformatf("%s of B fell with A's at %0.3f ns, the late reset does not reach it", port,
                                    $realtime - 0.010);
        end
        lag_checks = lag_checks + 1;
    endtask

    `define LAG_CHECK(port, window) \
        always @(negedge dut_a.port) begin \
            if (window) begin \
                #0.010; \
                check_lag(`"port`", dut_b.port); \
            end \
        end

    `LAG_CHECK(u_row_scheduler.reset_n, checking_core)
    `LAG_CHECK(u_column_scheduler.reset_n, checking_core)
    `LAG_CHECK(u_write_queue.reset_n, checking_core)
    `LAG_CHECK(u_read_buffer.reset_n, checking_core)
    `LAG_CHECK(u_apb_registers.reset_n, checking_core)
    `LAG_CHECK(u_apb_registers.preset_n, checking_apb)

    // ------------------------------------------------------------------
    // Trigger events
    // ------------------------------------------------------------------

    // The event of each core scenario, seen on a copy's registers after an edge
    function automatic bit row_precharge_event(input logic [22:0] slot);
        return slot[22] && slot[21:19] == CMD_PRE && slot[18:14] == 5'd5;
    endfunction

    function automatic bit column_write_event(input logic [12:0] slot_p0, input logic [12:0] slot_p1,
                                              input logic [WRITE_LINE_WIDTH-1:0] line);
        int bursts;

        // Counted bit by bit, because Icarus miscounts $countones of a concatenation
        bursts = line[298] + line[290] + line[288];
        for (int stage = 0; stage < 12; stage++) begin
            bursts = bursts + line[383+stage];
        end
        return ((slot_p0[12] && slot_p0[11]) || (slot_p1[12] && slot_p1[11])) && bursts >= 2;
    endfunction

    function automatic bit scenario_event(input logic [22:0] row_p0, input logic [12:0] column_p0,
                                          input logic [12:0] column_p1,
                                          input logic [WRITE_LINE_WIDTH-1:0] line,
                                          input logic [265:0] response, input logic [8:0] acknowledge);
        case (scenario_code)
            ROW_PRECHARGE:     return row_precharge_event(row_p0);
            COLUMN_WRITE:      return column_write_event(column_p0, column_p1, line);
            NOC_RESPONSE:      return response[265] === 1'b1;
            WRITE_ACKNOWLEDGE: return acknowledge[8] === 1'b1;
            default:           return 1'b0;
        endcase
    endfunction

    function automatic bit event_a();
        return scenario_event(row_p0_a, column_p0_a, column_p1_a, write_line_a, response_a, acknowledge_a);
    endfunction

    function automatic bit event_b();
        return scenario_event(row_p0_b, column_p0_b, column_p1_b, write_line_b, response_b, acknowledge_b);
    endfunction

    // The APB event is the edge at which the write of CTRL.update completes
    wire apb_event = apb_psel && apb_penable && apb_pwrite && apb_paddr == ADDR_CTRL && apb_pwdata[1]
                   && dut_a.apb_pready;

    // ------------------------------------------------------------------
    // Pilot run
    // ------------------------------------------------------------------

    // The pilot runs the stimulus without a reset and reports the edge of
    // the first event, which the skew run then targets.
    bit event_before;

    initial begin
        event_before = 1'b1;
    end

    always @(posedge clk) begin
        if (pilot && core_case && started) begin
            #(SAMPLE_DELAY);
            if (event_a() && !event_before) begin
                $display("TRIGGER EDGE %0d at %0.3f ns", clk_edge, $realtime - SAMPLE_DELAY);
                $finish;
            end
            event_before = event_a();
        end
    end

    // Sampled at the edge, before the edge's own updates
    always @(posedge pclk) begin
        bit completing;
        completing = apb_event;
        if (pilot && !core_case && started) begin
            #(SAMPLE_DELAY);
            if (completing) begin
                $display("TRIGGER EDGE %0d at %0.3f ns", pclk_edge, $realtime - SAMPLE_DELAY);
                $finish;
            end
        end
    end

    // ------------------------------------------------------------------
    // Skew run
    // ------------------------------------------------------------------

    timing_params_t shadow_before;

    task automatic finish_skew_run(input string effect, input string summary);
        string note;
        if (first_failure != "") begin
            verdict_fail({first_failure, effect});
        end
        if (effect != "") begin
            verdict_fail(effect.substr(2, effect.len() - 1));
        end
        if (lag_failure != "") begin
            verdict_fail(lag_failure);
        end
        if (lag_checks == 0) begin
            verdict_fail("no reset port fell inside the window");
        end
        note = summary;
        if (single_note != "") begin
            note = {note, $sformatf(", one flop apart at %0d of them (first %s)", single_edges, single_note)};
        end
        $display("PASS  reset_skew  %s  no torn register at %0d clk and %0d pclk edges%s", scenario, core_edges,
                 apb_edges, note);
        $finish;
    endtask

    // Core reset alone
    task automatic core_skew_run();
        wait (clk_edge == trigger_edge - 1);
        #(CLOCK_PERIOD - RESET_LEAD);
        rst_n         = 1'b0;
        checking_core = 1'b1;
        checking_apb  = 1'b1;
        @(posedge clk);

        // The fault clears the response and acknowledge tags of A as though
        // those flops were reset, which the comparison must flag
        #(SAMPLE_DELAY / 2.0);
        if (fault) begin
            dut_a.u_read_buffer.noc_rsp_tag = '0;
            dut_a.u_write_queue.ack_tag[0]  = '0;
        end
        #(SAMPLE_DELAY);
        if (!event_b()) begin
            verdict_fail($sformatf("trigger not reproduced: no %s event in B at clk edge %0d", scenario,
                                   trigger_edge));
        end
        #(RESET_LENGTH);
        rst_n = 1'b1;
        repeat (24) @(posedge clk);
        #(SAMPLE_DELAY + 0.01);
        checking_core = 1'b0;
        checking_apb  = 1'b0;
        finish_skew_run("", "");
    endtask

    // The split copy is A with its update request flop taken from B through
    // the reset, the split that the comparison flags in this case. Its
    // shadow set shows what the core commits when the split happens.
    task automatic apb_skew_run();
        string          effect;
        string          summary;
        timing_params_t shadow;
        wait (pclk_edge == trigger_edge - 1);
        #(APB_PERIOD - RESET_LEAD);
        if (!(apb_psel && apb_penable && apb_paddr == ADDR_CTRL && apb_pwdata[1])) begin
            verdict_fail($sformatf("trigger not reproduced: no CTRL.update write at pclk edge %0d", trigger_edge));
        end
        shadow_before = dut_a.u_apb_registers.params;
        presetn       = 1'b0;
        checking_apb  = 1'b1;
        force dut_split.u_apb_registers.request = dut_b.u_apb_registers.request;
        #(RESET_LENGTH);
        presetn = 1'b1;
        repeat (4) @(posedge pclk);
        #(SAMPLE_DELAY + 0.01);
        checking_apb = 1'b0;
        release dut_split.u_apb_registers.request;
        repeat (200) @(posedge clk);
        effect = "";
        shadow = dut_a.u_apb_registers.params;
        effect = {effect, shadow_effect("A", shadow)};
        summary = {", shadow set of A ", shadow_kind(shadow)};
        shadow = dut_b.u_apb_registers.params;
        effect = {effect, shadow_effect("B", shadow)};
        summary = {summary, ", B ", shadow_kind(shadow)};
        shadow = dut_split.u_apb_registers.params;
        effect = {effect, shadow_effect("the split copy", shadow)};
        summary = {summary, ", split copy ", shadow_kind(shadow)};
        finish_skew_run(effect, summary);
    endtask

    function automatic string shadow_kind(input timing_params_t shadow);
        if (shadow === shadow_before) begin
            return "unchanged";
        end
        if (shadow === SECOND_SET) begin
            return "new";
        end
        if (shadow === RESET_PARAMS) begin
            return "reset";
        end
        return "mixed";
    endfunction

    function automatic string shadow_effect(input string copy, input timing_params_t shadow);
        string kind;
        if (shadow === shadow_before || shadow === SECOND_SET) begin
            return "";
        end
        kind = "a mix";
        if (shadow === RESET_PARAMS) begin
            kind = "the reset values";
        end
        return $sformatf("; u_apb_registers.params of %s holds %s (T_RCD %0d T_RP %0d T_RAS %0d)", copy, kind,
                         shadow.t_rcd, shadow.t_rp, shadow.t_ras);
    endfunction

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    task automatic startup(input bit enable);
        rst_n             = 1'b0;
        presetn           = 1'b0;
        dfi_init_complete = 1'b0;
        #(RESET_LENGTH);
        presetn = 1'b1;
        #3.0;
        rst_n = 1'b1;
        repeat (4) @(posedge pclk);
        write_set(FIRST_SET, RESET_PARAMS, 1'b1);
        apb_write(ADDR_CTRL, {30'd0, 1'b1, enable});
        wait_update_done();
        dfi_init_complete = 1'b1;
        if (enable) begin
            do begin
                @(posedge clk);
            end while (!(dut_a.dfi_row_valid_p0 && dut_a.dfi_row_cmd_p0 == CMD_PREA));
            repeat (600) @(posedge clk);
        end
        started = 1'b1;
    endtask

    initial begin
        scan_en          = 1'b0;
        test_mode        = 1'b0;
        scan_in          = '0;
        noc_req_valid    = 1'b0;
        noc_req_write    = 1'b0;
        noc_req_addr     = '0;
        noc_req_tag      = '0;
        noc_wdata_valid  = 1'b0;
        noc_wdata_data   = '0;
        noc_wdata_strb   = '0;
        noc_wdata_last   = 1'b0;
        noc_wack_ready   = 1'b1;
        noc_rsp_ready    = 1'b1;
        dfi_rddata_valid = 1'b0;
        dfi_rddata       = '0;
        apb_psel         = 1'b0;
        apb_penable      = 1'b0;
        apb_pwrite       = 1'b0;
        apb_paddr        = '0;
        apb_pwdata       = '0;
        #0.001;

        if (!pilot) begin
            if (trigger_edge < 0) begin
                verdict_fail("no trigger edge given, run the pilot first");
            end
            fork
                if (core_case) core_skew_run();
                else apb_skew_run();
            join_none
        end

        case (scenario_code)
            ROW_PRECHARGE: begin
                // Bank 5 open on row 1, then a read of row 2 in the same bank
                startup(1'b1);
                noc_request(1'b0, line_address(5'd5, 14'd1, 4'd0), 8'd1);
                wait_response_end();
                repeat (20) @(posedge clk);
                noc_request(1'b0, line_address(5'd5, 14'd2, 4'd0), 8'd2);
            end
            COLUMN_WRITE: begin
                // The event is a WR while two earlier bursts are in the write data line
                startup(1'b1);
                noc_request(1'b1, line_address(5'd9, 14'd3, 4'd2), 8'd3);
                noc_request(1'b1, line_address(5'd10, 14'd3, 4'd6), 8'd6);
                noc_line_data(8'd3);
                noc_line_data(8'd6);
            end
            NOC_RESPONSE: begin
                startup(1'b1);
                noc_request(1'b0, line_address(5'd12, 14'd7, 4'd1), 8'd12);
            end
            WRITE_ACKNOWLEDGE: begin
                // Not enabled, so the DFI port stays idle while the acknowledge leaves
                startup(1'b0);
                noc_write(line_address(5'd17, 14'd5, 4'd3), 8'd5);
            end
            APB_UPDATE: begin
                startup(1'b0);
                write_set(SECOND_SET, FIRST_SET, 1'b0);
                apb_write(ADDR_CTRL, 32'd2);
            end
            default: begin
                verdict_fail("unknown scenario");
            end
        endcase
    end

    // Watchdog
    initial begin
        #(CLOCK_PERIOD * CYCLE_LIMIT);
        if (pilot) begin
            verdict_fail($sformatf("trigger edge never found within %0d cycles", CYCLE_LIMIT));
        end
        verdict_fail($sformatf("no verdict within %0d cycles", CYCLE_LIMIT));
    end

endmodule
