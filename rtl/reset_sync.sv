// ----------------------------------------------------------------------
// reset_sync.sv             reset synchronizer with timed assertion
// ----------------------------------------------------------------------

module reset_sync (
    input  logic clk,
    input  logic async_reset_n,
    output logic sync_reset_n
);

    logic first_stage;
    logic second_stage;
    logic assert_first;
    logic assert_second;

    // Release synchronizer
    always_ff @(posedge clk or negedge async_reset_n) begin
        if (!async_reset_n) begin
            first_stage  <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage  <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // The control flops take their reset from two more flops without
    // asynchronous clear. The assertion then leaves a flop at a clock edge
    // and reaches every register in the same cycle as a timed path, so no
    // register is torn by the spread of the reset net.
    always_ff @(posedge clk) begin
        assert_first  <= second_stage;
        assert_second <= assert_first;
    end

    assign sync_reset_n = assert_second;

endmodule
