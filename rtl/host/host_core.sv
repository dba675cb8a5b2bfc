// ============================================================================
// host_core.sv  Core-clock side of the host interface
// ============================================================================

module host_core #(
    parameter int N = 64
) (
    input  logic              clk,
    input  logic              rst,

    // Start pin, asynchronous
    input  logic              start_in,

    // Node core
    output logic [3:0]        node_id,
    output logic              core_start,
    output logic              charges_valid,
    input  logic              busy,
    input  logic              done,
    input  logic              aborted,
    input  logic              start_refused,
    input  logic [39:0]       epoch,

    output logic              load_valid,
    input  logic              load_ready,
    output logic [1:0]        load_plane,
    output logic [11:0]       load_addr,
    output logic [17:0]       load_data,
    output logic [3:0][7:0]   charge_exp,

    output logic              unload_req,
    input  logic              unload_ready,
    output logic [1:0]        unload_plane,
    output logic [11:0]       unload_addr,
    input  logic              unload_valid,
    input  logic [17:0]       unload_data,
    input  logic [3:0][7:0]   potential_exp,

    output logic              table_valid,
    input  logic              table_ready,
    output logic [14:0]       table_addr,
    output logic [18:0]       table_data,
    input  logic              table_refused,
    input  logic              exponent_error,

    input  logic [3:0]        link_up,

    // Load words from the particle bus
    input  logic              load_word_valid,
    output logic              load_word_ready,
    input  logic [28:0]       load_word,

    // Unload commands from the particle bus
    input  logic              command_valid,
    output logic              command_ready,
    input  logic [27:0]       command,

    // Unload responses toward the particle bus
    output logic              response_valid,
    output logic [27:0]       response,
    input  logic [4:0]        response_level,
    // The response FIFO's hold from its registers only, without the core
    // reset's own term (host_reset_bridge, a_held)
    input  logic              response_hold,

    // Table writes from the registers
    input  logic              table_word_valid,
    output logic              table_word_ready,
    input  logic [33:0]       table_word,

    // Register values
    input  logic [3:0]        node_id_request,
    output logic              done_flag,
    output logic              abort_flag,
    output logic [160:0]      status
);

    localparam int AW    = 2 * $clog2(N);
    localparam int LAST  = N * N - 1;
    localparam int DEPTH = 16;

    // ========================================================================
    // Start pulse
    // ========================================================================

    logic start_sync, start_prev, start_next, start;

    host_sync u_start (.clk(clk), .d(start_in), .q(start_sync));

    // The edge detector runs through reset, so a start held high across a
    // reset is not taken as a new one. The pulse leaves from a register,
    // because the sequencer and the stores that take it sit across the
    // device, and core_rst, which gated it, comes off a global buffer
    // (runs/pnr-full, run 13). Every user of start sees the same register,
    // so the pulse is one cycle later for all of them.
    assign start_next = start_sync & ~start_prev & ~rst;

    // The node core takes a second register of the same pulse, so that it
    // can be placed by the sequencer while this side's own stays with the
    // load logic (runs/pnr-full, run 19). Both blocks are kept, because
    // yosys would otherwise merge the two registers into one.
    (* keep *)
    always_ff @(posedge clk) begin
        start_prev <= start_sync;
        start      <= start_next;
    end

    (* keep *)
    always_ff @(posedge clk)
        core_start <= start_next;

`ifndef SYNTHESIS
    always_ff @(posedge clk)
        if (!rst)
            assert (core_start == start)
                else $error("%m: the core's start copy differs from the pulse");
`endif

    // ========================================================================
    // Node identity
    // ========================================================================

    // Held through the start pulse as well, because the core's users read
    // registered copies a cycle late
    always_ff @(posedge clk) begin
        if (rst)                  node_id <= '0;
        else if (!busy && !start) node_id <= node_id_request;
    end

    // ========================================================================
    // Charge load
    // ========================================================================

    logic           plane_open;
    logic [1:0]     open_plane;
    logic [AW-1:0]  next_addr;
    logic [3:0]     planes_loaded;
    logic           word_first, word_drop, word_write;
    logic [1:0]     word_plane;
    logic [AW-1:0]  word_addr;

    assign word_first = load_word[28];
    assign word_plane = word_first ? load_word[27:26] : open_plane;
    assign word_addr  = word_first ? '0 : next_addr;
    assign word_drop  = load_word_valid && (busy || (!word_first && !plane_open));
    assign word_write = load_word_valid && !word_drop && !start;

    assign load_valid      = word_write;
    assign load_plane      = word_plane;
    assign load_addr       = 12'(word_addr);
    assign load_data       = load_word[17:0];
    assign load_word_ready = word_drop || (word_write && load_ready);

    // charges_valid is registered from the next value of planes_loaded, so
    // that it equals &planes_loaded in every cycle and leaves a flip-flop.
    logic [3:0] planes_loaded_next;

    always_comb begin
        planes_loaded_next = planes_loaded;
        if (word_write && load_ready)
            planes_loaded_next[word_plane] = (word_addr == AW'(LAST));
        if (start || aborted) planes_loaded_next = '0;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            plane_open    <= 1'b0;
            open_plane    <= '0;
            next_addr     <= '0;
            planes_loaded <= '0;
            charges_valid <= 1'b0;
            charge_exp    <= '0;
        end else begin
            planes_loaded <= planes_loaded_next;
            charges_valid <= &planes_loaded_next;
            if (word_write && load_ready) begin
                if (word_first) begin
                    open_plane             <= word_plane;
                    charge_exp[word_plane] <= load_word[25:18];
                end
                plane_open <= 1'b1;
                next_addr  <= word_addr + 1'b1;
                if (word_addr == AW'(LAST))
                    plane_open <= 1'b0;
            end
            if (busy && load_word_valid) plane_open <= 1'b0;
            if (start || aborted)
                plane_open <= 1'b0;
        end
    end

    // ========================================================================
    // Potential unload
    // ========================================================================

    // A request is issued only while the response FIFO has room for it and
    // for every response still in flight, because responses cannot be held.
    // The credit is pipelined over three registers for timing, so it keeps
    // four entries in hand for the requests taken while it updates.
    logic              unload_active;
    logic [AW+1:0]     request_index, response_index;
    logic [13:0]       requests_left;
    logic [5:0]        in_flight;
    logic              credit, request_taken;

    logic [4:0] level;
    logic [5:0] occupancy;

    always_ff @(posedge clk) begin
        level     <= response_level;
        occupancy <= 6'(level) + in_flight;
        credit    <= occupancy < 6'(DEPTH - 5);
    end

    // response_hold leaves out the core reset, which clears this side and the
    // store's unload queue in the same cycle, so that a request offered in a
    // reset cycle is dropped at both ends. With the reset's term the request
    // ran from the reset's global buffer through the hold across the device
    // into the unload queue's next state (seed 1 of run 29, -0.21 ns).
    assign unload_req    = unload_active && credit && !response_hold;
    assign unload_plane  = request_index[AW+1:AW];
    assign unload_addr   = 12'(request_index[AW-1:0]);
    assign request_taken = unload_req && unload_ready;
    assign command_ready = !unload_active && in_flight == 0 && !rst;

    always_ff @(posedge clk) begin
        if (rst) begin
            unload_active  <= 1'b0;
            request_index  <= '0;
            response_index <= '0;
            requests_left  <= '0;
            in_flight      <= '0;
        end else begin
            if (command_valid && command_ready) begin
                unload_active  <= 1'b1;
                request_index  <= command[AW+1:0];
                response_index <= command[AW+1:0];
                requests_left  <= command[27:14];
            end else if (request_taken) begin
                request_index <= request_index + 1'b1;
                requests_left <= requests_left - 1'b1;
                if (requests_left == 0) unload_active <= 1'b0;
            end
            if (response_hold) unload_active <= 1'b0;
            in_flight <= in_flight + 6'(request_taken) - 6'(unload_valid);
            if (unload_valid) response_index <= response_index + 1'b1;
        end
    end

    assign response_valid = unload_valid;
    assign response       = {response_index[AW+1:AW], potential_exp[response_index[AW+1:AW]], unload_data};

    // ========================================================================
    // Influence-table writes
    // ========================================================================

    assign table_valid      = table_word_valid;
    assign table_addr       = table_word[33:19];
    assign table_data       = table_word[18:0];
    assign table_word_ready = table_ready;

    // ========================================================================
    // Flags and latency
    // ========================================================================

    // The abort flag is set by a core reset as well, because the reset
    // leaves the plane banks without valid charges.
    logic        timing, offered, offered_last, accepted;
    logic [31:0] latency_count, latency;

    // A start is accepted only if the core does not refuse it in the next
    // cycle. A core that has just entered RECOVER refuses a start that meets
    // its aborted pulse while the charges are still valid, and that start
    // must leave the abort flag set.
    assign offered  = start && !busy && charges_valid;
    assign accepted = offered_last && !start_refused;

    always_ff @(posedge clk) begin
        if (rst) begin
            done_flag     <= 1'b0;
            abort_flag    <= 1'b1;
            timing        <= 1'b0;
            offered_last  <= 1'b0;
            latency_count <= '0;
            latency       <= '0;
        end else begin
            offered_last <= offered;
            if (timing) latency_count <= latency_count + 1'b1;
            if (offered) begin
                timing        <= 1'b1;
                latency_count <= 32'd1;
            end
            if (offered_last && start_refused) timing <= 1'b0;
            if (done) begin
                done_flag  <= 1'b1;
                abort_flag <= 1'b0;
                timing     <= 1'b0;
                if (timing) latency <= latency_count;
            end
            if (accepted) begin
                done_flag  <= 1'b0;
                abort_flag <= 1'b0;
            end
            if (aborted) begin
                abort_flag <= 1'b1;
                done_flag  <= 1'b0;
                timing     <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Event counters
    // ========================================================================

    logic [15:0] aborts, refused_starts, refused_tables, refused_loads, exponent_errors;
    logic        exponent_flag;
    logic        load_refused;

    function automatic logic [15:0] bump(input logic [15:0] count, input logic event_seen);
        return (event_seen && count != 16'hFFFF) ? count + 1'b1 : count;
    endfunction

    // A refused load word is counted a cycle after it is seen, from a
    // register beside the load FIFO's read side, because word_drop runs from
    // the FIFO's gray compare and the counter's enable crossed the device
    // from there (seed 2 of run 24, -297 ps).
    always_ff @(posedge clk) begin
        if (rst) begin
            aborts         <= '0;
            refused_starts <= '0;
            refused_tables <= '0;
            refused_loads  <= '0;
            load_refused   <= 1'b0;
        end else begin
            aborts         <= bump(aborts, aborted);
            refused_starts <= bump(refused_starts, start_refused);
            refused_tables <= bump(refused_tables, table_refused);
            load_refused   <= word_drop;
            refused_loads  <= bump(refused_loads, load_refused);
        end
    end

    // Exponent range errors, taken at done only
    always_ff @(posedge clk) begin
        if (rst) begin
            exponent_errors <= '0;
            exponent_flag   <= 1'b0;
        end else begin
            exponent_errors <= bump(exponent_errors, done && exponent_error);
            if (done)
                exponent_flag <= exponent_error;
            if (accepted || aborted)
                exponent_flag <= 1'b0;
        end
    end

    // ========================================================================
    // Status word
    // ========================================================================

    assign status = {
        exponent_flag, exponent_errors,                          // [160:144]
        refused_loads, refused_tables, refused_starts, aborts,   // [143:80]
        latency,                                                 // [79:48]
        epoch,                                                   // [47:8]
        link_up,                                                 // [7:4]
        done_flag, abort_flag, charges_valid, busy               // [3:0]
    };

endmodule
