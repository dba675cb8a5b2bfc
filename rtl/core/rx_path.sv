// ============================================================================
// rx_path.sv  Frame sink: local store writes, transit, drop
// ============================================================================

module rx_path
    import core_pkg::*;
#(
    parameter int N       = 64,
    parameter int T       = 4,
    parameter bit TRANSIT = 1
) (
    input  logic         clk,
    input  logic         rst,

    input  logic [3:0]   node_id,
    input  logic [7:0]   epoch8,
    input  logic         accept_local,
    input  logic         accept_transit,

    // Incoming frames
    input  logic [35:0]  in_data,
    input  logic         in_valid,
    input  logic         in_first,
    input  logic         in_last,
    output logic         in_ready,

    // Column-store writer (exchange 1)
    output logic         column_push,
    output store_entry_t column_entry,
    input  logic         column_full,

    // Plane-store writer (exchange 2)
    output logic         plane_push,
    output store_entry_t plane_entry,
    input  logic         plane_full,

    // Transit toward a transmit port, with the port one-hot
    output logic [3:0]   transit_want,
    output logic [35:0]  transit_data,
    output logic         transit_valid,
    output logic         transit_first,
    output logic         transit_last,
    // verilator lint_off UNUSEDSIGNAL
    input  logic         transit_ready,
    // verilator lint_on UNUSEDSIGNAL

    // Observation
    output logic         local_stall,
    output logic [15:0]  frames_local,
    output logic [15:0]  frames_transit,
    output logic [15:0]  frames_dropped
);

    localparam int P  = T * T;
    localparam int LN = $clog2(N);
    localparam int F  = (N < 32) ? N : 32;

    typedef enum logic [2:0] {HEAD0, HEAD1, DECIDE, LOCAL, TRANSIT_OUT, DROP} state_t;

    state_t      state;
    logic [35:0] head0, head1;
    logic        to_column;
    logic [5:0]  point;
    logic [1:0]  out_word;

    // ========================================================================
    // Input slice
    // ========================================================================

    // Frames arrive through a two-entry slice, so that in_ready leaves a
    // flip-flop. The stream's core end and the local injector sit across the
    // core from this path, and the path's own ready below is decided from
    // its state, the writer's room and the transit register.
    logic [35:0] word_data;
    logic        word_valid, word_first, word_last, word_ready;

    stream_skid #(.WIDTH(38)) input_slice (
        .clk       (clk),
        .rst       (rst),
        .in_data   ({in_first, in_last, in_data}),
        .in_valid  (in_valid),
        .in_ready  (in_ready),
        .out_data  ({word_first, word_last, word_data}),
        .out_valid (word_valid),
        .out_ready (word_ready)
    );

    // ========================================================================
    // Local copies
    // ========================================================================

    // The epoch byte and both windows come from the sequencer across the
    // device, so each path registers its own copy before any compare. keep
    // sits on the block because the five paths load identical values, and
    // yosys merges identical flops unless the cell itself carries keep.
    logic [7:0] epoch_copy;
    logic       run_copy, live_copy;

    (* keep *)
    always_ff @(posedge clk)
        if (rst) begin
            epoch_copy <= '0;
            run_copy   <= 1'b0;
            live_copy  <= 1'b0;
        end else begin
            epoch_copy <= epoch8;
            run_copy   <= accept_local;
            live_copy  <= accept_transit;
        end

    // ========================================================================
    // Header decode
    // ========================================================================

    logic [3:0]  frame_type, source, destination;
    logic [7:0]  frame_epoch, frame_exponent;
    logic [11:0] payload;
    logic [5:0]  count;

    assign frame_type     = head0[35:32];
    assign source         = head0[31:28];
    assign destination    = head0[27:24];
    assign frame_epoch    = head0[23:16];
    assign frame_exponent = head0[15:8];
    assign payload        = head1[35:24];
    assign count          = head1[23:18];

    logic       is_exchange_1, is_exchange_2, frame_ok, owned_kx, payload_ok;
    logic       header_good, header_mine;
    logic [1:0] next_port;
    // verilator lint_off UNUSEDSIGNAL
    logic [2:0] route_even, route_odd;
    // verilator lint_on UNUSEDSIGNAL

    assign is_exchange_1 = (frame_type == TYPE_EXCHANGE_1);
    assign is_exchange_2 = (frame_type == TYPE_EXCHANGE_2);
    assign frame_ok      = (is_exchange_1 || is_exchange_2) && (frame_epoch == epoch_copy)
                           && (int'(source) < P) && (int'(destination) < P);
    assign owned_kx      = (payload[9:6] == node_id);

    // The checks and both routes of the first word are registered while the
    // second word is awaited, and the split bit of the second picks a route
    always_ff @(posedge clk) begin
        header_good <= frame_ok;
        header_mine <= (destination == node_id);
        route_even  <= route_port(T, node_id, source, destination, 1'b0);
        route_odd   <= route_port(T, node_id, source, destination, 1'b1);
    end

    assign next_port = split_bit(frame_type, payload) ? route_odd[1:0] : route_even[1:0];

    always_comb begin
        if (is_exchange_1)
            payload_ok = owned_kx && (int'(payload[3:0]) < N / F) && (int'(count) == F - 1);
        else
            payload_ok = (int'(payload[11:6]) < N) && (int'(payload[5:3]) < N / 8)
                         && (count == 6'd31);
    end

    // ========================================================================
    // Store addresses
    // ========================================================================

    // Exchange 1: point i of half h of line (l, kx) from source s lands in
    // quarter ky mod 4 at column (kx - 4n) * N/4 + ky/4, point z = 4s + l.
    logic [11:0] column_ky, column_index, column_z;
    assign column_ky    = 12'(int'(payload[3:0]) * F + int'(point));
    assign column_index = 12'(int'(payload[5:4]) * (N / 4) + int'(column_ky) / 4);
    assign column_z     = 12'(int'(source) * 4 + int'(payload[11:10]));

    // Exchange 2: point i = 4j + l of block b goes to bank l at kx * N + 8b + j
    logic [11:0] plane_ky;
    assign plane_ky = 12'(int'(payload[5:3]) * 8 + int'(point) / 4);

    store_entry_t column_word, plane_word;

    always_comb begin
        column_word.last     = (int'(point) == F - 1);
        column_word.exponent = frame_exponent;
        column_word.bank     = 4'b0001 << column_ky[1:0];
        column_word.addr     = 12'((column_index << LN) + column_z);
        column_word.data     = word_data;

        plane_word.last      = (point == 6'd31);
        plane_word.exponent  = frame_exponent;
        plane_word.bank      = 4'b0001 << point[1:0];
        plane_word.addr      = 12'((int'(payload[11:6]) << LN) + int'(plane_ky));
        plane_word.data      = word_data;
    end

    // ========================================================================
    // Frame handling
    // ========================================================================

    logic target_full, local_take, transit_take, payload_room;

    assign target_full  = to_column ? column_full : plane_full;
    assign payload_room = to_column ? (int'(point) < F) : (int'(point) < 32);
    // Both windows pass a second register, so that they open in the cycle in
    // which the header check first sees the new epoch (header_good lags the
    // epoch copy by one). The writer FIFOs are flushed in RECOVER, so a word
    // taken in the two cycles after RUN is discarded there.
    logic local_open, local_closed, transit_open;

    (* keep *)
    always_ff @(posedge clk)
        if (rst) begin
            local_open   <= 1'b0;
            local_closed <= 1'b1;
            transit_open <= 1'b0;
        end else begin
            local_open   <= run_copy;
            local_closed <= !run_copy;
            transit_open <= live_copy;
        end

    assign local_take   = (state == LOCAL) && word_valid && !target_full && !local_closed;

    // The writer FIFOs take the push and word from registers here, their
    // source stage (store_fifo, SOURCE_STAGE), so that the path's decision
    // stays beside the path and only the FIFO's registered flag crosses to
    // it. The FIFO drops a staged push of a flush cycle itself.
    always_ff @(posedge clk)
        if (rst) begin
            column_push <= 1'b0;
            plane_push  <= 1'b0;
        end else begin
            column_push <= local_take && to_column && payload_room;
            plane_push  <= local_take && !to_column && payload_room;
        end

    always_ff @(posedge clk) begin
        column_entry <= column_word;
        plane_entry  <= plane_word;
    end

    always_ff @(posedge clk)
        if (rst)
            local_stall <= 1'b0;
        else
            local_stall <= (state == LOCAL) && word_valid && target_full;

    // path_want is the request decoded by port and registered. The path
    // signals are left unused where the sink has no transit register.
    // verilator lint_off UNUSEDSIGNAL
    logic [3:0]  path_want;
    logic [35:0] path_data;
    logic        path_first, path_last;
    // verilator lint_on UNUSEDSIGNAL
    logic        path_valid, path_ready;

    assign path_first   = (out_word == 2'd0);
    assign path_valid   = (state == TRANSIT_OUT) && ((out_word < 2'd2) || word_valid);
    assign path_last    = (out_word == 2'd2) && word_last;
    assign transit_take = (state == TRANSIT_OUT) && path_valid && path_ready;

    always_comb
        case (out_word)
            2'd0:    path_data = head0;
            2'd1:    path_data = head1;
            default: path_data = word_data;
        endcase

    // ========================================================================
    // Transit register
    // ========================================================================

    // Transit words leave through a two-word register, which cuts the path
    // from one port's receive queue through the core into another port's
    // replay buffer. The port request is kept with each word and is zero
    // while the register is empty, so that a multiplexer sees the tail of
    // one frame only while it is for its own port.
    if (TRANSIT) begin : transit_register
        logic [41:0] in_word, spare_word, next_word;
        logic [37:0] head_word;
        logic        spare_valid, head_free, next_valid;

        assign in_word    = {path_want, path_first, path_last, path_data};
        assign path_ready = !spare_valid;
        assign head_free  = !transit_valid || transit_ready;
        assign next_valid = head_free ? (spare_valid || path_valid) : transit_valid;
        assign next_word  = spare_valid ? spare_word : in_word;

        always_ff @(posedge clk) begin
            if (rst) begin
                transit_valid <= 1'b0;
                transit_want  <= '0;
                spare_valid   <= 1'b0;
            end else begin
                transit_valid <= next_valid;
                if (head_free) begin
                    transit_want <= next_valid ? next_word[41:38] : 4'b0000;
                    spare_valid  <= 1'b0;
                end else if (path_valid && !spare_valid)
                    spare_valid <= 1'b1;
            end

            if (head_free)
                head_word <= next_word[37:0];
            else if (path_valid && !spare_valid)
                spare_word <= in_word;
        end

        assign transit_first = head_word[37];
        assign transit_last  = head_word[36];
        assign transit_data  = head_word[35:0];
    end else begin : no_transit
        assign path_ready    = 1'b0;
        assign transit_valid = 1'b0;
        assign transit_want  = '0;
        assign transit_first = 1'b0;
        assign transit_last  = 1'b0;
        assign transit_data  = '0;
    end

    always_comb
        case (state)
            HEAD0, HEAD1, DROP: word_ready = 1'b1;
            DECIDE:             word_ready = 1'b0;
            LOCAL:              word_ready = !target_full && !local_closed;
            TRANSIT_OUT:        word_ready = (out_word == 2'd2) && path_ready;
            default:            word_ready = 1'b0;
        endcase

    always_ff @(posedge clk) begin
        if (rst) begin
            state          <= HEAD0;
            out_word       <= '0;
            point          <= '0;
            to_column      <= 1'b0;
            path_want      <= '0;
            frames_local   <= '0;
            frames_transit <= '0;
            frames_dropped <= '0;
        end else begin
            case (state)
                HEAD0:
                    if (word_valid) begin
                        head0 <= word_data;
                        if (!word_first && !word_last)
                            state <= DROP;
                        else if (word_first && !word_last)
                            state <= HEAD1;
                        if (!word_first || word_last)
                            frames_dropped <= frames_dropped + 1'b1;
                    end

                HEAD1:
                    if (word_valid) begin
                        head1 <= word_data;
                        if (word_last) begin
                            state          <= HEAD0;
                            frames_dropped <= frames_dropped + 1'b1;
                        end else
                            state <= DECIDE;
                    end

                // Decided from the two header registers, a cycle after the
                // second word, to keep the routing and checks off the
                // port's output
                DECIDE: begin
                    point     <= '0;
                    out_word  <= '0;
                    to_column <= is_exchange_1;
                    if (header_good && header_mine && local_open && payload_ok)
                        state <= LOCAL;
                    else if (TRANSIT && header_good && !header_mine && transit_open) begin
                        state        <= TRANSIT_OUT;
                        path_want    <= 4'b0001 << next_port;
                    end else begin
                        state          <= DROP;
                        frames_dropped <= frames_dropped + 1'b1;
                    end
                end

                LOCAL:
                    if (local_closed) begin
                        state          <= DROP;
                        frames_dropped <= frames_dropped + 1'b1;
                    end else if (local_take) begin
                        point <= point + 1'b1;
                        if (word_last) begin
                            state        <= HEAD0;
                            frames_local <= frames_local + 1'b1;
                        end
                    end

                TRANSIT_OUT:
                    if (transit_take) begin
                        if (out_word != 2'd2)
                            out_word <= out_word + 1'b1;
                        else if (word_last) begin
                            state          <= HEAD0;
                            path_want      <= '0;
                            frames_transit <= frames_transit + 1'b1;
                        end
                    end

                DROP:
                    if (word_valid && word_last)
                        state <= HEAD0;

                default:
                    state <= HEAD0;
            endcase
        end
    end

endmodule
