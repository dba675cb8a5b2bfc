// ============================================================================
// stream_scheduler.sv  Frame streams and next-frame offers per injector
// ============================================================================

module stream_scheduler
    import core_pkg::*;
#(
    parameter int N = 64,
    parameter int T = 4,
    localparam int BLOCKS = (N / (T * T)) * (N / 8)
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             run_clear,
    input  logic             state_run,
    input  logic [3:0]       node_id,

    input  logic [4*N-1:0]   line_finished,
    input  logic [BLOCKS-1:0] block_ready,

    // Next frame of each injector
    output logic [4:0]       inject_valid,
    input  logic [4:0]       inject_ready,
    output logic [4:0]       inject_exchange_2,
    output logic [4:0][3:0]  inject_destination,
    output logic [4:0][1:0]  inject_round,
    output logic [4:0][1:0]  inject_plane,
    output logic [4:0][3:0]  inject_half,
    output logic [4:0][2:0]  inject_block,
    input  logic [4:0]       inject_idle,

    output logic             all_injected,
    output logic             injectors_idle
);

    localparam int P  = T * T;
    localparam int K  = N / P;
    localparam int F  = (N < 32) ? N : 32;
    localparam int HN = N / F;
    localparam int NB = N / 8;
    localparam int C  = (T == 2) ? 2 : 1;      // streams per destination

    localparam int COUNT_1 = (K / C) * 4 * HN; // exchange-1 frames per stream
    localparam int COUNT_2 = K * NB / C;       // exchange-2 frames per stream
    localparam int SW      = $clog2(COUNT_1 + 1);

    // ========================================================================
    // Stream pointers
    // ========================================================================

    // Stream (d, c) carries the frames for destination d whose kx (exchange 1)
    // or block (exchange 2) has bit 0 equal to c. A ring of two routes the
    // classes on different ports; otherwise there is one class.
    logic [SW-1:0] pointer_1 [P][C];
    logic [SW-1:0] pointer_2 [P][C];
    logic          ready_1 [P][C], ready_1_now [P][C], advance_1 [P][C];
    logic          ready_2 [P][C], ready_2_now [P][C], advance_2 [P][C];
    logic [1:0]    next_round_1 [P][C], next_plane_1 [P][C], next_round_2 [P][C];
    logic [3:0]    next_half_1 [P][C];
    logic [2:0]    next_block_2 [P][C];

    logic [15:0]      offer_fields;
    logic [P*C-1:0]   offer_pick;

    always_comb
        for (int d = 0; d < P; d++)
            for (int c = 0; c < C; c++) begin
                int p1, p2, kx, block;
                p1 = int'(pointer_1[d][c]);
                p2 = int'(pointer_2[d][c]);

                next_half_1[d][c]  = 4'(p1 % HN);
                next_plane_1[d][c] = 2'((p1 / HN) % 4);
                next_round_1[d][c] = 2'((p1 / (4 * HN)) * C + c);
                kx                 = K * d + int'(next_round_1[d][c]);
                ready_1_now[d][c]  = (p1 < COUNT_1)
                                     && line_finished[int'(next_plane_1[d][c]) * N + kx % N];

                next_block_2[d][c] = 3'((p2 % (NB / C)) * C + c);
                next_round_2[d][c] = 2'(p2 / (NB / C));
                block              = int'(next_round_2[d][c]) * NB + int'(next_block_2[d][c]);
                ready_2_now[d][c]  = (p2 < COUNT_2) && block_ready[block % BLOCKS];
            end

    // Readiness is registered to shorten the path into the arbiters. A stream
    // that advances is held not ready for a cycle, until its new pointer has
    // been evaluated.
    logic [5*P*C-1:0] offer_stream;
    logic [4:0]       offer_valid, offer_valid_next, inject_take, take_held, take_after;

    assign inject_take = inject_valid & inject_ready;

    // The stream advances a cycle after its frame is taken, to keep the
    // injector's state out of the pointer updates. The injector's arbiter
    // waits two cycles, until its registered requests show the advance, so
    // the stream is never offered twice.
    always_ff @(posedge clk)
        if (rst || run_clear) begin
            take_held  <= '0;
            take_after <= '0;
        end else begin
            take_held  <= inject_take;
            take_after <= take_held;
        end

    always_comb
        for (int d = 0; d < P; d++)
            for (int c = 0; c < C; c++) begin
                advance_1[d][c] = 1'b0;
                advance_2[d][c] = 1'b0;
                for (int i = 0; i < 5; i++)
                    if (take_held[i] && offer_stream[(i * P + d) * C + c]) begin
                        if (inject_exchange_2[i])
                            advance_2[d][c] = 1'b1;
                        else
                            advance_1[d][c] = 1'b1;
                    end
            end

    always_ff @(posedge clk)
        for (int d = 0; d < P; d++)
            for (int c = 0; c < C; c++)
                if (rst || run_clear) begin
                    ready_1[d][c] <= 1'b0;
                    ready_2[d][c] <= 1'b0;
                end else begin
                    ready_1[d][c] <= ready_1_now[d][c] && !advance_1[d][c];
                    ready_2[d][c] <= ready_2_now[d][c] && !advance_2[d][c];
                end

    always_ff @(posedge clk) begin
        if (rst || run_clear) begin
            for (int d = 0; d < P; d++)
                for (int c = 0; c < C; c++) begin
                    pointer_1[d][c] <= '0;
                    pointer_2[d][c] <= '0;
                end
        end else
            for (int d = 0; d < P; d++)
                for (int c = 0; c < C; c++) begin
                    if (advance_1[d][c])
                        pointer_1[d][c] <= pointer_1[d][c] + 1'b1;
                    if (advance_2[d][c])
                        pointer_2[d][c] <= pointer_2[d][c] + 1'b1;
                end
    end

    // Registered a cycle late, which is safe because no frame can be taken
    // once every pointer is at its end and every injector is idle
    logic injected_now;

    always_comb begin
        injected_now = 1'b1;
        for (int d = 0; d < P; d++)
            for (int c = 0; c < C; c++)
                if (int'(pointer_1[d][c]) != COUNT_1 || int'(pointer_2[d][c]) != COUNT_2)
                    injected_now = 1'b0;
    end

    always_ff @(posedge clk)
        if (rst || run_clear) begin
            all_injected   <= 1'b0;
            injectors_idle <= 1'b0;
        end else begin
            all_injected   <= injected_now;
            injectors_idle <= &inject_idle;
        end

    // Streams of each injector, fixed at the start pulse
    logic [5*P*C-1:0] stream_on;

    always_ff @(posedge clk)
        for (int i = 0; i < 5; i++)
            for (int d = 0; d < P; d++)
                for (int c = 0; c < C; c++)
                    if (rst || run_clear)
                        stream_on[(i * P + d) * C + c] <= (route_port(T, node_id, node_id, 4'(d), 1'(c)) == 3'(i));

    // ========================================================================
    // Offer pipeline
    // ========================================================================

    // An injector's next frame is chosen in two registered steps while it
    // sends the current one: the destination arbiter picks from registered
    // requests, then the stream and its frame fields are latched. Readiness
    // only rises while a stream waits, so a destination picked from earlier
    // requests still has a ready stream. One arbiter serves the five
    // injectors in turn, with the last grant of each kept apart, because an
    // injector needs a pick only once per frame of at least 34 cycles. The
    // requests of the next injector in turn are registered a cycle ahead,
    // and the grant is registered, so a pick reflects the streams of three
    // cycles before and the injector waits three cycles after a take.
    logic [4:0]       pick_held, load, take_later;
    logic             cleared;
    logic [P-1:0]     want_now [5];
    logic [P-1:0]     want, chosen;
    // verilator lint_off UNUSEDSIGNAL
    logic [$clog2(P)-1:0] chosen_index;
    // verilator lint_on UNUSEDSIGNAL
    logic [2:0]       turn, next_turn, chosen_turn;
    logic             grant_valid;

    assign next_turn = (turn == 3'd4) ? 3'd0 : turn + 1'b1;

    always_ff @(posedge clk)
        if (rst || run_clear) begin
            turn <= '0;
            want <= '0;
        end else begin
            turn <= next_turn;
            want <= want_now[next_turn];
        end

    rr_arbiter #(.N(P), .GROUPS(5)) destination_arbiter (
        .clk         (clk),
        .rst         (rst),
        .group       (turn),
        .next_group  (next_turn),
        .request     (want),
        .advance     (load != '0),
        .grant_valid (grant_valid),
        .grant       (chosen),
        .grant_index (chosen_index),
        .grant_group (chosen_turn)
    );

    // The grant of the cycle after the clear still comes from the requests
    // before it, so no injector takes it
    always_ff @(posedge clk) begin
        cleared <= rst || run_clear;
        if (rst || run_clear)
            take_later <= '0;
        else
            take_later <= take_after;
    end

    // An injector latches its offer in the cycle after its load, and at most
    // one injector loads in a cycle, so one multiplexer serves all five. It
    // reads the grant of the last cycle and the streams of the injector that
    // it went to (asserted below).
    logic [P-1:0]   pick;
    logic [P*C-1:0] pick_owned;

    always_ff @(posedge clk) begin
        pick <= chosen;
        for (int i = 0; i < 5; i++)
            if (chosen_turn == 3'(i))
                pick_owned <= stream_on[i * P * C +: P * C];
    end

    // Exchange 1 ahead of exchange 2 within a destination
    always_comb begin
        logic [P*C-1:0]      stream;
        logic [P-1:0]        second;
        // verilator lint_off UNUSEDSIGNAL
        logic [3:0]          destination;
        // verilator lint_on UNUSEDSIGNAL
        logic [1:0]          round, plane;
        logic [3:0]          half;
        logic [2:0]          block;
        logic                exchange_2;
        for (int d = 0; d < P; d++) begin
            int k;
            k         = 0;
            second[d] = 1'b1;
            for (int c = C - 1; c >= 0; c--)
                if (pick_owned[d * C + c] && ready_2[d][c])
                    k = c;
            for (int c = C - 1; c >= 0; c--)
                if (pick_owned[d * C + c] && ready_1[d][c]) begin
                    k         = c;
                    second[d] = 1'b0;
                end
            for (int c = 0; c < C; c++)
                stream[d * C + c] = (c == k);
        end

        destination = '0;
        round       = '0;
        plane       = '0;
        half        = '0;
        block       = '0;
        exchange_2  = 1'b0;
        for (int d = 0; d < P; d++)
            for (int c = 0; c < C; c++)
                if (pick[d] && stream[d * C + c]) begin
                    destination = destination | 4'(d);
                    exchange_2  = exchange_2 | second[d];
                    round       = round | (second[d] ? next_round_2[d][c] : next_round_1[d][c]);
                    plane       = plane | next_plane_1[d][c];
                    half        = half | next_half_1[d][c];
                    block       = block | next_block_2[d][c];
                end

        offer_fields = {exchange_2, destination, round, plane, half, block};
        for (int d = 0; d < P; d++)
            for (int c = 0; c < C; c++)
                offer_pick[d * C + c] = pick[d] && stream[d * C + c];
    end

    for (genvar i = 0; i < 5; i++) begin : schedule
        logic [P*C-1:0] owned;

        assign owned = stream_on[i * P * C +: P * C];

        always_comb
            for (int d = 0; d < P; d++) begin
                want_now[i][d] = 1'b0;
                for (int c = 0; c < C; c++)
                    if (owned[d * C + c] && (ready_1[d][c] || ready_2[d][c]))
                        want_now[i][d] = 1'b1;
            end

        assign load[i] = (chosen_turn == 3'(i)) && grant_valid && !cleared && !pick_held[i]
                         && !offer_valid[i] && !take_held[i] && !take_after[i] && !take_later[i];

        always_ff @(posedge clk) begin
            if (rst || run_clear)
                pick_held[i] <= 1'b0;
            else if (load[i])
                pick_held[i] <= 1'b1;
            else if (!offer_valid[i])
                pick_held[i] <= 1'b0;
        end

        // The offer leaves from a register gated by the registered RUN
        // flag, a cycle late at the end of RUN. A frame taken in that cycle
        // is flushed by its injector, which then sees RECOVER.
        always_comb begin
            offer_valid_next[i] = offer_valid[i];
            if (pick_held[i] && !offer_valid[i])
                offer_valid_next[i] = 1'b1;
            else if (inject_take[i])
                offer_valid_next[i] = 1'b0;
        end

        always_ff @(posedge clk) begin
            if (rst || run_clear) begin
                offer_valid[i]  <= 1'b0;
                inject_valid[i] <= 1'b0;
            end else begin
                offer_valid[i]  <= offer_valid_next[i];
                inject_valid[i] <= offer_valid_next[i] && state_run;
            end
            if (pick_held[i] && !offer_valid[i]) begin
                offer_stream[i * P * C +: P * C] <= offer_pick;
                {inject_exchange_2[i], inject_destination[i], inject_round[i], inject_plane[i],
                 inject_half[i], inject_block[i]} <= offer_fields;
            end
        end
    end

`ifndef SYNTHESIS
    // Each injector's own pick, loaded as before the multiplexer was shared
    logic [P-1:0] pick_reference [5];

    always_ff @(posedge clk)
        for (int i = 0; i < 5; i++)
            if (load[i])
                pick_reference[i] <= chosen;

    always_ff @(posedge clk)
        for (int i = 0; i < 5; i++)
            if (pick_held[i] && !offer_valid[i]) begin
                assert ($onehot(pick_held))
                    else $error("%m: offers of injectors %b latched in one cycle", pick_held);
                assert (pick === pick_reference[i])
                    else $error("%m: shared offer of injector %0d from pick %h, its own pick %h",
                                i, pick, pick_reference[i]);
                assert (pick_owned === stream_on[i * P * C +: P * C])
                    else $error("%m: shared offer of injector %0d from streams %h, its own streams %h",
                                i, pick_owned, stream_on[i * P * C +: P * C]);
            end
`endif

endmodule
