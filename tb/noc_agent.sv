// ----------------------------------------------------------------------
// noc_agent.sv              NoC request, data and response driver
// ----------------------------------------------------------------------

`timescale 1ns/1ps

package noc_agent_pkg;

    import bench_util_pkg::*;
    import butterwort_mc_model_pkg::*;

    typedef struct {
        bit           write;
        logic [33:0]  address;
        logic [7:0]   tag;
        logic [511:0] data;
        logic [63:0]  strobe;
        bit           last_first;
        bit           last_second;
        int           gap;
        int           data_delay;
        int           beat_gap;
        int           wait_tag;
    } stimulus_t;

    typedef struct {
        logic [255:0] data;
        logic [31:0]  strobe;
        bit           last;
        longint       earliest;
        int           beat_gap;
        int           wait_tag;
        bit           second;
    } beat_t;

    typedef struct {
        bit           request_valid;
        bit           request_write;
        logic [33:0]  request_address;
        logic [7:0]   request_tag;
        bit           data_valid;
        logic [255:0] data;
        logic [31:0]  strobe;
        bit           last;
        bit           response_ready;
        bit           acknowledge_ready;
    } noc_drive_t;

    class noc_agent;

        stimulus_t    pending [$];
        beat_t        beats [$];
        random_source random;

        // Driven values
        bit           request_valid;
        bit           request_early;
        stimulus_t    request;
        int           gap_remaining;
        bit           data_valid;
        beat_t        data;
        bit           response_ready;
        bit           acknowledge_ready;

        // Backpressure settings
        int           response_stall_percent;
        int           acknowledge_stall_percent;
        bit           response_block;
        bit           acknowledge_block;
        bit           early_data;
        bit           data_block;

        // Counts
        longint       requests_taken;
        longint       beats_taken;
        longint       request_cycles [$];
        logic [7:0]   next_tag;
        bit           responded [int];

        function new(longint seed);
            random                    = new(seed);
            request_valid             = 0;
            request_early             = 0;
            gap_remaining             = -1;
            data_valid                = 0;
            response_ready            = 1;
            acknowledge_ready         = 1;
            response_stall_percent    = 0;
            acknowledge_stall_percent = 0;
            response_block            = 0;
            acknowledge_block         = 0;
            early_data                = 0;
            data_block                = 0;
            requests_taken            = 0;
            beats_taken               = 0;
            next_tag                  = 8'd0;
            request                   = '{default: '0};
            data                      = '{default: '0};
        endfunction

        // --------------------------------------------------------------
        // Stimulus
        // --------------------------------------------------------------

        function automatic void read(logic [33:0] address, int gap = 0);
            stimulus_t item;
            item            = '{default: '0};
            item.write      = 0;
            item.address    = address;
            item.tag        = next_tag;
            item.gap        = gap;
            item.wait_tag   = -1;
            responded.delete(int'(next_tag));
            next_tag++;
            pending.push_back(item);
        endfunction

        function automatic void write(logic [33:0] address, logic [511:0] line_data, logic [63:0] strobe,
                                      int gap = 0, int data_delay = 0, int beat_gap = 0, int wait_tag = -1);
            stimulus_t item;
            item             = '{default: '0};
            item.write       = 1;
            item.address     = address;
            item.tag         = next_tag;
            item.data        = line_data;
            item.strobe      = strobe;
            item.last_first  = 0;
            item.last_second = 1;
            item.gap         = gap;
            item.data_delay  = data_delay;
            item.beat_gap    = beat_gap;
            item.wait_tag    = wait_tag;
            next_tag++;
            pending.push_back(item);
        endfunction

        function automatic logic [511:0] random_line();
            return {random.wide(), random.wide()};
        endfunction

        function automatic logic [63:0] random_strobe();
            case (random.range(0, 5))
                0:       return '0;
                1, 2:    return '1;
                3:       return {random.next()};
                4:       return {32'hffffffff, 32'h0} >> (random.range(0, 1) * 32);
                default: return {random.next()} & {random.next()};
            endcase
        endfunction

        function automatic bit quiet();
            return pending.size() == 0 && beats.size() == 0 && !request_valid && !data_valid;
        endfunction

        // --------------------------------------------------------------
        // Handshakes seen at a clock edge
        // --------------------------------------------------------------

        function automatic void request_taken(longint cycle);
            request_valid = 0;
            requests_taken++;
            request_cycles.push_back(cycle);
            if (request.write && !request_early) begin
                push_beats(cycle + 1 + request.data_delay, 0);
            end
        endfunction

        // Early data is offered in the cycle of its own request, which the slice must refuse
        function automatic void push_beats(longint earliest, bit early);
            beat_t first;
            beat_t second;
            request_early   = early;
            first.data      = request.data[255:0];
            first.strobe    = request.strobe[31:0];
            first.last      = request.last_first;
            first.earliest  = earliest;
            first.beat_gap  = request.beat_gap;
            first.wait_tag  = responded.exists(request.wait_tag) ? -1 : request.wait_tag;
            first.second    = 0;
            second.data     = request.data[511:256];
            second.strobe   = request.strobe[63:32];
            second.last     = request.last_second;
            second.earliest = earliest;
            second.beat_gap = request.beat_gap;
            second.wait_tag = -1;
            second.second   = 1;
            beats.push_back(first);
            beats.push_back(second);
        endfunction

        function automatic void beat_taken(longint cycle);
            data_valid = 0;
            beats_taken++;
            if (!data.second && beats.size() > 0 && beats[0].second) begin
                if (beats[0].earliest < cycle + 1 + data.beat_gap) begin
                    beats[0].earliest = cycle + 1 + data.beat_gap;
                end
            end
        endfunction

        // Data held for a response is released in the cycle after it
        function automatic void response_seen(logic [7:0] tag, longint cycle);
            responded[int'(tag)] = 1;
            foreach (beats[index]) begin
                if (beats[index].wait_tag == int'(tag)) begin
                    beats[index].wait_tag = -1;
                    if (beats[index].earliest < cycle + 1) begin
                        beats[index].earliest = cycle + 1;
                    end
                end
            end
        endfunction

        // Called at the edge that takes the core reset, up to which a beat stays offered. The writes
        // transferred until then are lost, so their beats are dropped, and a write still offered
        // sends its beats once it is transferred.
        function automatic void core_reset();
            beats.delete();
            data_valid    = 0;
            request_early = 0;
        endfunction

        // --------------------------------------------------------------
        // Values for the cycle that starts now
        // --------------------------------------------------------------

        function automatic noc_drive_t drive(longint cycle);
            noc_drive_t values;
            if (!request_valid && pending.size() > 0) begin
                if (gap_remaining < 0) begin
                    gap_remaining = pending[0].gap;
                end
                if (gap_remaining > 0) begin
                    gap_remaining--;
                end else begin
                    request       = pending.pop_front();
                    request_valid = 1;
                    request_early = 0;
                    trace($sformatf("offer %s tag %0h address %h", request.write ? "write" : "read", request.tag,
                                    request.address));
                    gap_remaining = -1;
                    if (early_data && request.write) begin
                        push_beats(cycle, 1);
                    end
                end
            end
            if (!data_valid && !data_block && beats.size() > 0 && beats[0].earliest <= cycle && beats[0].wait_tag < 0) begin
                data       = beats.pop_front();
                data_valid = 1;
            end
            response_ready           = !response_block && !random.chance(response_stall_percent);
            acknowledge_ready        = !acknowledge_block && !random.chance(acknowledge_stall_percent);
            values.request_valid     = request_valid;
            values.request_write     = request.write;
            values.request_address   = request.address;
            values.request_tag       = request.tag;
            values.data_valid        = data_valid;
            values.data              = data.data;
            values.strobe            = data.strobe;
            values.last              = data.last;
            values.response_ready    = response_ready;
            values.acknowledge_ready = acknowledge_ready;
            return values;
        endfunction

    endclass

endpackage
