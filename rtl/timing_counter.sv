// ----------------------------------------------------------------------
// timing_counter.sv         one command spacing counter in nCK
// ----------------------------------------------------------------------

module timing_counter #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             reset_n,

    input  logic             load,
    input  logic [WIDTH-1:0] load_value,
    input  logic [1:0]       load_ready,

    output logic [1:0]       ready_next,
    output logic             running
);

    // The count is the nCK still to wait, seen from slot p0 of this cycle.
    // The command may go in p0 when it is 0 and in p1 when it is at most 1.
    logic [WIDTH-1:0] count;
    logic [WIDTH-1:0] count_decremented;
    logic             count_above_two;
    logic [1:0]       ready_predicted;

    assign count_above_two   = count > WIDTH'(2);
    assign count_decremented = count - WIDTH'(2);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            count <= '0;
        end else if (load) begin
            count <= load_value;
        end else if (count_above_two) begin
            count <= count_decremented;
        end else begin
            count <= '0;
        end
    end

    // Flags of the next cycle
    assign ready_predicted[0] = !count_above_two;
    assign ready_predicted[1] = count <= WIDTH'(3);

    assign ready_next = load ? load_ready : ready_predicted;

    assign running = |count;

endmodule
