// ----------------------------------------------------------------------
// sram_128x64.sv            128x64 1R1W register file wrapper
// ----------------------------------------------------------------------

module sram_128x64 (
    input  logic        clk,
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask
);

    fakeregfile_128x64 u_regfile (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
    );

endmodule
