// ----------------------------------------------------------------------
// butterwort_pkg.sv         shared types and constants
// ----------------------------------------------------------------------

package butterwort_pkg;

    // ------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------

    localparam int BANKS      = 32;
    localparam int BANK_BITS  = 5;
    localparam int GROUPS     = 4;
    localparam int ROW_BITS   = 14;
    localparam int LINE_BITS  = 4;
    localparam int LINE_SLOTS = 64;
    localparam int SLOT_BITS  = 6;
    localparam int TAG_BITS   = 8;
    localparam int BEAT_BITS  = 256;
    localparam int STRB_BITS  = 32;

    // ------------------------------------------------------------------
    // Row commands on the DFI port
    // ------------------------------------------------------------------

    localparam logic [2:0] CMD_ACT   = 3'd0;
    localparam logic [2:0] CMD_PRE   = 3'd1;
    localparam logic [2:0] CMD_PREA  = 3'd2;
    localparam logic [2:0] CMD_REFPB = 3'd3;
    localparam logic [2:0] CMD_REFAB = 3'd4;
    localparam logic [2:0] CMD_RFM   = 3'd5;

    // ------------------------------------------------------------------
    // Shadow parameter set
    // ------------------------------------------------------------------

    typedef struct packed {
        logic [7:0]  t_rcd;
        logic [7:0]  t_rp;
        logic [7:0]  t_ras;
        logic [7:0]  t_rc;
        logic [7:0]  t_rrd;
        logic [7:0]  t_faw;
        logic [7:0]  t_ccd_s;
        logic [7:0]  t_ccd_l;
        logic [7:0]  t_wtr;
        logic [7:0]  t_rtw;
        logic [7:0]  t_rtp;
        logic [7:0]  t_wr;
        logic [9:0]  t_rfcpb;
        logic [15:0] t_refi;
        logic [7:0]  raaimt;
        logic [9:0]  raammt;
        logic [3:0]  tphy_wrlat;
        logic [11:0] t_settle;
    } timing_params_t;

    // ------------------------------------------------------------------
    // Register reset values
    // ------------------------------------------------------------------

    localparam logic [31:0] RESET_CTRL       = 32'd0;
    localparam logic [31:0] RESET_STATUS     = 32'd0;
    localparam logic [7:0]  RESET_T_RCD      = 8'd24;
    localparam logic [7:0]  RESET_T_RP       = 8'd24;
    localparam logic [7:0]  RESET_T_RAS      = 8'd53;
    localparam logic [7:0]  RESET_T_RC       = 8'd77;
    localparam logic [7:0]  RESET_T_RRD      = 8'd4;
    localparam logic [7:0]  RESET_T_FAW      = 8'd24;
    localparam logic [7:0]  RESET_T_CCD_S    = 8'd2;
    localparam logic [7:0]  RESET_T_CCD_L    = 8'd4;
    localparam logic [7:0]  RESET_T_WTR      = 8'd24;
    localparam logic [7:0]  RESET_T_RTW      = 8'd18;
    localparam logic [7:0]  RESET_T_RTP      = 8'd8;
    localparam logic [7:0]  RESET_T_WR       = 8'd40;
    localparam logic [9:0]  RESET_T_RFCPB    = 10'd320;
    localparam logic [15:0] RESET_T_REFI     = 16'd6240;
    localparam logic [7:0]  RESET_RAAIMT     = 8'd32;
    localparam logic [9:0]  RESET_RAAMMT     = 10'd96;
    localparam logic [3:0]  RESET_TPHY_WRLAT = 4'd4;
    localparam logic [11:0] RESET_T_SETTLE   = 12'd400;

    // Concatenated in field order
    localparam timing_params_t RESET_PARAMS = {
        RESET_T_RCD,
        RESET_T_RP,
        RESET_T_RAS,
        RESET_T_RC,
        RESET_T_RRD,
        RESET_T_FAW,
        RESET_T_CCD_S,
        RESET_T_CCD_L,
        RESET_T_WTR,
        RESET_T_RTW,
        RESET_T_RTP,
        RESET_T_WR,
        RESET_T_RFCPB,
        RESET_T_REFI,
        RESET_RAAIMT,
        RESET_RAAMMT,
        RESET_TPHY_WRLAT,
        RESET_T_SETTLE
    };

    // ------------------------------------------------------------------
    // Register addresses
    // ------------------------------------------------------------------

    localparam logic [11:0] ADDR_CTRL       = 12'h000;
    localparam logic [11:0] ADDR_STATUS     = 12'h004;
    localparam logic [11:0] ADDR_T_RCD      = 12'h010;
    localparam logic [11:0] ADDR_T_RP       = 12'h014;
    localparam logic [11:0] ADDR_T_RAS      = 12'h018;
    localparam logic [11:0] ADDR_T_RC       = 12'h01C;
    localparam logic [11:0] ADDR_T_RRD      = 12'h020;
    localparam logic [11:0] ADDR_T_FAW      = 12'h024;
    localparam logic [11:0] ADDR_T_CCD_S    = 12'h028;
    localparam logic [11:0] ADDR_T_CCD_L    = 12'h02C;
    localparam logic [11:0] ADDR_T_WTR      = 12'h030;
    localparam logic [11:0] ADDR_T_RTW      = 12'h034;
    localparam logic [11:0] ADDR_T_RTP      = 12'h038;
    localparam logic [11:0] ADDR_T_WR       = 12'h03C;
    localparam logic [11:0] ADDR_T_RFCPB    = 12'h040;
    localparam logic [11:0] ADDR_T_REFI     = 12'h044;
    localparam logic [11:0] ADDR_RAAIMT     = 12'h048;
    localparam logic [11:0] ADDR_RAAMMT     = 12'h04C;
    localparam logic [11:0] ADDR_TPHY_WRLAT = 12'h050;
    localparam logic [11:0] ADDR_T_SETTLE   = 12'h054;

    // ------------------------------------------------------------------
    // Timing counters in nCK
    // ------------------------------------------------------------------

    // Value loaded by a command in slot p0 (slot = 0) or p1 (slot = 1),
    // counted from slot p0 of the cycle in which the load lands. A load one
    // cycle after the command takes two more nCK off (lag = 1).
    function automatic logic [9:0] count_load(input logic [9:0] spacing, input logic slot,
                                              input logic lag);
        logic [10:0] total;
        logic [10:0] passed;
        total      = {1'b0, spacing} + {10'd0, slot};
        passed     = lag ? 11'd4 : 11'd2;
        count_load = (total > passed) ? 10'(total - passed) : 10'd0;
    endfunction

    // Ready flags of a loaded count, bit 0 for slot p0 and bit 1 for p1
    function automatic logic [1:0] load_ready(input logic [9:0] count);
        load_ready = {count <= 10'd1, count == 10'd0};
    endfunction

endpackage
