// ----------------------------------------------------------------------
// reset_xcheck_tb.sv        four-state check of control outputs after reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_tb;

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
    wire  [8:0]   scan_out;

    logic         noc_req_valid;
    wire          noc_req_ready;
    logic         noc_req_write;
    logic [33:0]  noc_req_addr;
    logic [7:0]   noc_req_tag;
    logic         noc_wdata_valid;
    wire          noc_wdata_ready;
    logic         noc_wdata_last;
    logic [255:0] noc_wdata_data;
    logic [31:0]  noc_wdata_strb;
    wire          noc_wack_valid;
    logic         noc_wack_ready;
    wire  [7:0]   noc_wack_tag;
    wire          noc_rsp_valid;
    logic         noc_rsp_ready;
    wire          noc_rsp_last;
    wire  [7:0]   noc_rsp_tag;
    wire  [255:0] noc_rsp_data;

    wire          dfi_row_valid_p0;
    wire          dfi_row_valid_p1;
    wire  [2:0]   dfi_row_cmd_p0;
    wire  [2:0]   dfi_row_cmd_p1;
    wire  [4:0]   dfi_row_bank_p0;
    wire  [4:0]   dfi_row_bank_p1;
    wire  [13:0]  dfi_row_addr_p0;
    wire  [13:0]  dfi_row_addr_p1;
    wire          dfi_col_valid_p0;
    wire          dfi_col_valid_p1;
    wire          dfi_col_write_p0;
    wire          dfi_col_write_p1;
    wire          dfi_col_autopre_p0;
    wire          dfi_col_autopre_p1;
    wire  [4:0]   dfi_col_bank_p0;
    wire  [4:0]   dfi_col_bank_p1;
    wire  [4:0]   dfi_col_addr_p0;
    wire  [4:0]   dfi_col_addr_p1;
    wire          dfi_wrdata_en;
    wire  [255:0] dfi_wrdata;
    wire  [31:0]  dfi_wrdata_mask;
    logic         dfi_rddata_valid;
    logic [255:0] dfi_rddata;
    logic         dfi_init_complete;

    logic         apb_psel;
    logic         apb_penable;
    logic         apb_pwrite;
    logic [11:0]  apb_paddr;
    logic [31:0]  apb_pwdata;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;

    butterwort_mc dut (.*);

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    initial begin
        clk = 1'b0;
        forever #0.625 clk = ~clk;
    end

    initial begin
        pclk = 1'b0;
        #3.7;
        forever #5.0 pclk = ~pclk;
    end

    // ------------------------------------------------------------------
    // Control outputs
    // ------------------------------------------------------------------

    localparam int CONTROL_COUNT = 18;

    // XCHECK_FAULT passes noc_rsp_valid through a flop without reset, as an output that lost its reset
    logic checked_rsp_valid;

`ifdef XCHECK_FAULT
    logic unreset_rsp_valid;

    always_ff @(posedge clk) begin
        if (noc_rsp_valid) begin
            unreset_rsp_valid <= noc_rsp_valid;
        end
    end

    assign checked_rsp_valid = unreset_rsp_valid;
`else
    assign checked_rsp_valid = noc_rsp_valid;
`endif

    wire [CONTROL_COUNT-1:0] control_bits = {
        noc_req_ready,      noc_wdata_ready,    noc_wack_valid,     checked_rsp_valid,
        dfi_row_valid_p0,   dfi_row_valid_p1,   dfi_col_valid_p0,
        dfi_col_valid_p1,   dfi_col_write_p0,   dfi_col_write_p1,   dfi_col_autopre_p0,
        dfi_col_autopre_p1, dfi_wrdata_en,      apb_pready,         apb_pslverr,
        ^dfi_row_cmd_p0,    ^dfi_row_cmd_p1,    ^scan_out
    };

    function automatic string control_name(int index);
        case (index)
            17:      return "noc_req_ready";
            16:      return "noc_wdata_ready";
            15:      return "noc_wack_valid";
            14:      return "noc_rsp_valid";
            13:      return "dfi_row_valid_p0";
            12:      return "dfi_row_valid_p1";
            11:      return "dfi_col_valid_p0";
            10:      return "dfi_col_valid_p1";
            9:       return "dfi_col_write_p0";
            8:       return "dfi_col_write_p1";
            7:       return "dfi_col_autopre_p0";
            6:       return "dfi_col_autopre_p1";
            5:       return "dfi_wrdata_en";
            4:       return "apb_pready";
            3:       return "apb_pslverr";
            2:       return "dfi_row_cmd_p0";
            1:       return "dfi_row_cmd_p1";
            default: return "scan_out";
        endcase
    endfunction

    integer failures;
    integer checks;
    bit     checking;

    task automatic check_controls(input string when);
        for (int index = 0; index < CONTROL_COUNT; index++) begin
            if (control_bits[index] !== 1'b0 && control_bits[index] !== 1'b1) begin
                if (failures < 10) begin
                    $display("reset x-check: %s is %b %s at %0.3f ns", control_name(index), control_bits[index], when,
                             $realtime);
                end
                failures = failures + 1;
            end
        end
        checks = checks + 1;
    endtask

    always @(posedge clk) begin
        if (checking) begin
            check_controls("at a clk edge");
        end
    end

    always @(posedge pclk) begin
        if (checking) begin
            check_controls("at a pclk edge");
        end
    end

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    initial begin
        failures          = 0;
        checks            = 0;
        checking          = 1'b0;
        rst_n             = 1'b0;
        presetn           = 1'b0;
        scan_en           = 1'b0;
        test_mode         = 1'b0;
        scan_in           = '0;
        noc_req_valid     = 1'b0;
        noc_req_write     = 1'b0;
        noc_req_addr      = '0;
        noc_req_tag       = '0;
        noc_wdata_valid   = 1'b0;
        noc_wdata_last    = 1'b0;
        noc_wdata_data    = '0;
        noc_wdata_strb    = '0;
        noc_wack_ready    = 1'b1;
        noc_rsp_ready     = 1'b1;
        dfi_rddata_valid  = 1'b0;
        dfi_rddata        = '0;
        dfi_init_complete = 1'b1;
        apb_psel          = 1'b0;
        apb_penable       = 1'b0;
        apb_pwrite        = 1'b0;
        apb_paddr         = '0;
        apb_pwdata        = '0;

        // Both resets at their minimum length, four cycles of each clock
        repeat (4) @(posedge pclk);
        @(negedge clk);
        checking = 1'b1;
        #2.0;
        rst_n   = 1'b1;
        presetn = 1'b1;

        // Idle after reset, then one status read over APB
        repeat (200) @(posedge clk);
        @(negedge pclk);
        apb_psel  = 1'b1;
        apb_paddr = 12'h004;
        @(negedge pclk);
        apb_penable = 1'b1;
        repeat (3) @(negedge pclk);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        repeat (200) @(posedge clk);

        if (failures == 0) begin
            $display("RESET XCHECK PASS: %0d checks of %0d control outputs, none unknown after reset",
                     checks, CONTROL_COUNT);
            $finish(0);
        end
        $display("RESET XCHECK FAIL: %0d unknown control output samples", failures);
        $fatal(1, "control outputs unknown after reset");
    end

endmodule
