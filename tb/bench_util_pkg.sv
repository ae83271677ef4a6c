// ----------------------------------------------------------------------
// bench_util_pkg.sv         failure report and random numbers
// ----------------------------------------------------------------------

`timescale 1ns/1ps

package bench_util_pkg;

    longint bench_cycle = 0;
    bit     bench_failed = 0;

    // The first failure ends the run, so that its message is the last before the verdict
    function automatic void fail(string message);
        if (!bench_failed) begin
            bench_failed = 1;
            $display("ERROR cycle %0d (%0.1f ns): %s", bench_cycle, $realtime, message);
            $display("BENCH FAIL");
            $finish;
        end
    endfunction

    bit trace_enabled = 0;

    function automatic void trace(string message);
        if (trace_enabled) begin
            $display("trace %0d: %s", bench_cycle, message);
        end
    endfunction

    // ------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------

    // A run's stimulus depends on its seed only, never on the simulator's own seed
    class random_source;

        logic [63:0] state;

        function new(longint seed);
            state = 64'h9e3779b97f4a7c15 ^ 64'(seed);
            void'(next());
            void'(next());
        endfunction

        function automatic logic [63:0] next();
            state = state ^ (state << 13);
            state = state ^ (state >> 7);
            state = state ^ (state << 17);
            return state;
        endfunction

        // Uniform in low..high
        function automatic int range(int low, int high);
            if (high <= low) begin
                return low;
            end
            return low + int'(next() % 64'(high - low + 1));
        endfunction

        // True with the given percentage
        function automatic bit chance(int percent);
            return range(0, 99) < percent;
        endfunction

        function automatic logic [255:0] wide();
            logic [255:0] value;
            for (int word = 0; word < 4; word++) begin
                value[64*word +: 64] = next();
            end
            return value;
        endfunction

    endclass

endpackage
