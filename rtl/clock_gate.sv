// ----------------------------------------------------------------------
// clock_gate.sv             integrated clock gate, sized per use
// ----------------------------------------------------------------------

module clock_gate #(
    parameter int DRIVE = 4
) (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    // DRIVE selects ICGx1, ICGx2, ICGx4 or ICGx8DC, and any other value
    // builds the x4 cell. The platform never resizes an ICG cell, so the size
    // chosen here is the size that is placed.
    generate
        if (DRIVE == 1) begin : g_x1
            ICGx1_ASAP7_75t_L u_icg (
                .CLK  (clk),
                .ENA  (enable),
                .SE   (test_enable),
                .GCLK (gated_clk)
            );
        end else if (DRIVE == 2) begin : g_x2
            ICGx2_ASAP7_75t_L u_icg (
                .CLK  (clk),
                .ENA  (enable),
                .SE   (test_enable),
                .GCLK (gated_clk)
            );
        end else if (DRIVE == 8) begin : g_x8
            ICGx8DC_ASAP7_75t_L u_icg (
                .CLK  (clk),
                .ENA  (enable),
                .SE   (test_enable),
                .GCLK (gated_clk)
            );
        end else begin : g_x4
            ICGx4_ASAP7_75t_L u_icg (
                .CLK  (clk),
                .ENA  (enable),
                .SE   (test_enable),
                .GCLK (gated_clk)
            );
        end
    endgenerate

endmodule
