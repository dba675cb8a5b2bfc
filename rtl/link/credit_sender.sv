// ============================================================================
// credit_sender.sv  Sending end of a credit frame stream
// ============================================================================

module credit_sender #(
    parameter int DEPTH       = 48,
    parameter int FRAME_WORDS = 34,
    parameter int QUIET       = 14,
    parameter bit SKID        = 1'b0
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        flush,

    // Source
    input  logic [35:0] in_data,
    input  logic        in_valid,
    input  logic        in_first,
    input  logic        in_last,
    output logic        in_ready,

    // Toward the receiving end
    output logic [35:0] out_data,
    output logic        out_valid,
    output logic        out_first,
    output logic        out_last,
    output logic        out_reset,

    // From the receiving end
    input  logic        credit,
    input  logic        credit_reset
);

    localparam int CW = $clog2(DEPTH + 1);
    localparam int QW = $clog2(QUIET + 1);

    // ========================================================================
    // Input registers
    // ========================================================================

    // The pause is registered before it reaches the credit logic, because
    // it fans out from the port's crossing handshake. The source handshake
    // is still closed on the pause itself, so no word is taken in the cycle
    // that the register adds, and the reset level leaves on the pause
    // itself, so the receiving end sees it no later than before. A word sent
    // in that cycle travels with the level and is dropped there.
    // The registers are kept, because a port's receiving end registers the
    // same pause for its own stream, and yosys merged the two: on seed 4 of
    // run 20 the shared flop sat by the transmit stream's end at the pins,
    // 4.14 ns from this end's ready.
    logic credit_seen, receiver_resetting, paused;

    (* keep *)
    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            credit_seen        <= 1'b0;
            receiver_resetting <= 1'b1;
            paused             <= 1'b0;
        end else begin
            credit_seen        <= credit;
            receiver_resetting <= credit_reset;
            paused             <= flush;
        end

    // ========================================================================
    // Credits and frame state
    // ========================================================================

    // A restore is the fall of the receiver's resetting level. After a reset
    // of this end, falls are ignored for QUIET cycles, because a fall already
    // on its way belongs to an earlier reset and grants nothing.
    logic [CW-1:0] credits, credits_next;
    logic [QW-1:0] quiet;
    logic          running, in_frame, discard, ready;
    logic          reset_seen, take, send, frame_open, discard_next, restore, ready_next;
    logic [37:0]   word;
    logic          word_valid;

    assign reset_seen = paused || receiver_resetting;
    assign take       = word_valid && ready && !reset_seen && (SKID || !flush);
    assign send       = take && running && !discard;
    assign frame_open = take ? !word[36] : in_frame;
    assign restore    = !running && !reset_seen && quiet == '0;

    // A frame that the source began before a reset is taken to its last
    // word and dropped, so the source never resumes mid-frame. With the
    // input skid this is done at the skid's input, and a frame cut here by
    // a reset is simply closed.
    assign discard_next = !SKID && frame_open && (discard || reset_seen);

    // ========================================================================
    // Input skid
    // ========================================================================

    // The skid takes the source's words into registers with a registered
    // ready, so that a deep source valid reaches flops only. It is used
    // where the source does not need ready to stay high through a frame.
    if (SKID) begin : input_skid
        logic [37:0] head, spare;
        logic        head_valid, spare_valid, source_frame, source_discard, accept, store, consume;

        // A copy of reset_seen of its own, placed by the source's handshake
        // rather than among the credit logic that the shared one feeds
        logic source_closed;

        (* keep *)
        always_ff @(posedge clk or posedge rst)
            if (rst) source_closed <= 1'b1;
            else     source_closed <= flush || credit_reset;

        assign in_ready = !spare_valid && !source_closed && !flush;
        assign accept   = in_valid && in_ready;
        assign store    = accept && !source_discard;
        assign consume  = head_valid && ready && !reset_seen;

        always_ff @(posedge clk or posedge rst)
            if (rst) begin
                head_valid     <= 1'b0;
                spare_valid    <= 1'b0;
                source_frame   <= 1'b0;
                source_discard <= 1'b0;
            end else begin
                if (accept) source_frame <= !in_last;
                source_discard <= (accept ? !in_last : source_frame) && (source_discard || reset_seen);

                if (reset_seen) begin
                    head_valid  <= 1'b0;
                    spare_valid <= 1'b0;
                end else if (!head_valid || consume) begin
                    head_valid  <= spare_valid || store;
                    spare_valid <= spare_valid && store;
                end else if (store)
                    spare_valid <= 1'b1;
            end

        always_ff @(posedge clk) begin
            if (!head_valid || consume) head <= spare_valid ? spare : {in_first, in_last, in_data};
            if (store && (head_valid && !consume || spare_valid)) spare <= {in_first, in_last, in_data};
        end

        assign word       = head;
        assign word_valid = head_valid;
    end else begin : direct
        // The source's ready leaves a flip-flop of its own, loaded with the
        // next value of ready && !reset_seen. Built from ready and the reset
        // registers, the source's consume (valid && ready) and this end's
        // take were one function of the same nets, and synthesis shared
        // them: on seed 1 of run 17 the shared LUT sat at the port, so the
        // core's transmit slice ran to the port and back within a cycle
        // (-77 ps). The copy is kept so that it is not merged.
        logic source_ready;

        (* keep *)
        always_ff @(posedge clk or posedge rst)
            if (rst) source_ready <= 1'b0;
            else     source_ready <= ready_next && !flush && !credit_reset;

        assign in_ready   = source_ready && !flush;

`ifndef SYNTHESIS
        always_ff @(posedge clk)
            if (!rst)
                assert (source_ready == (ready && !reset_seen))
                    else $error("%m: source ready %0b, ready %0b with reset seen %0b", source_ready, ready, reset_seen);
`endif
        assign word       = {in_first, in_last, in_data};
        assign word_valid = in_valid;
    end

    // Both outcomes of a take are counted and compared from registers, and
    // the take only selects between them, to keep every carry chain off the
    // path from the source's valid. The compares of the count against the
    // thresholds below are kept in flops, each updated from the compares of
    // the present count against the threshold and its two neighbours.
    localparam int THRESHOLDS = 5;

    logic                  returned;
    logic [CW-1:0]         credits_up, credits_down;
    logic [THRESHOLDS-1:0] above, above_next;

    assign returned     = running && credit_seen;
    assign credits_up   = credits + 1'b1;
    assign credits_down = credits - 1'b1;

    always_comb begin
        if (reset_seen)
            credits_next = '0;
        else if (restore)
            credits_next = CW'(DEPTH);
        else if (send == returned)
            credits_next = credits;
        else
            credits_next = returned ? credits_up : credits_down;
    end

    // Thresholds 1, 2, FRAME_WORDS - 1, FRAME_WORDS and FRAME_WORDS + 1
    for (genvar t = 0; t < THRESHOLDS; t++) begin : threshold
        localparam int LEVEL = t < 2 ? t + 1 : FRAME_WORDS + t - 3;

        logic up, at, down;

        // credits >= 0 always holds
        if (t == 0) begin : lowest
            assign up = 1'b1;
        end else begin : upper
            assign up = credits >= CW'(LEVEL - 1);
        end
        assign at    = credits >= CW'(LEVEL);
        assign down  = credits >= CW'(LEVEL + 1);

        always_comb
            if (reset_seen)            above_next[t] = 1'b0;
            else if (restore)          above_next[t] = DEPTH >= LEVEL;
            else if (send == returned) above_next[t] = at;
            else                       above_next[t] = returned ? up : down;
    end

    // Room with this cycle's returned credit, without and with a word spent
    logic room_kept, room_spent, frame_room_kept, frame_room_spent;

    assign room_kept        = returned || above[0];
    assign room_spent       = returned ? above[0] : above[1];
    assign frame_room_kept  = returned ? above[2] : above[3];
    assign frame_room_spent = returned ? above[3] : above[4];

    // Ready for the next cycle, for each outcome of this cycle, from registers
    // only. A take never meets a reset that is seen, because in_ready is low.
    // A frame starts only with room for all of it, so ready stays high from
    // its first word to its last.
    logic spend_on_take, ready_idle, ready_after_last, ready_inside;

    assign spend_on_take    = running && !discard;
    assign ready_idle       = !reset_seen && (in_frame && discard || restore
                                              || running && (in_frame ? room_kept : frame_room_kept));
    assign ready_after_last = restore || running && (spend_on_take ? frame_room_spent : frame_room_kept);
    assign ready_inside     = discard || restore || running && (spend_on_take ? room_spent : room_kept);

    assign ready_next = take ? (word[36] ? ready_after_last : ready_inside) : ready_idle;

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            credits   <= '0;
            above     <= '0;
            running   <= 1'b0;
            in_frame  <= 1'b0;
            discard   <= 1'b0;
            ready     <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            credits  <= credits_next;
            above    <= above_next;
            in_frame <= frame_open && !(SKID && reset_seen);
            discard  <= discard_next;

            if (reset_seen)   running <= 1'b0;
            else if (restore) running <= 1'b1;

            ready <= ready_next;

            out_valid <= send;
        end

    // First, last and data are loaded on every cycle and read only with
    // valid, which keeps the take off their enables
    always_ff @(posedge clk)
        {out_first, out_last, out_data} <= word;

    // Quiet count and reset level, kept because a sending end that never
    // flushes holds the same values in every port, and yosys would merge
    // them into one copy driving all four
    (* keep *)
    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            quiet     <= QW'(QUIET);
            out_reset <= 1'b1;
        end else begin
            if (paused)           quiet <= QW'(QUIET);
            else if (quiet != '0) quiet <= quiet - 1'b1;

            out_reset <= flush;
        end

`ifndef SYNTHESIS
    // ========================================================================
    // Credit limits
    // ========================================================================

    always_ff @(posedge clk)
        if (!rst) begin
            assert (!(send && credits == '0))
                else $error("%m: word sent without a credit");
            assert (credits <= CW'(DEPTH))
                else $error("%m: %0d credits, more than the depth of %0d", credits, DEPTH);
            assert (above == {credits >= CW'(FRAME_WORDS + 1), credits >= CW'(FRAME_WORDS),
                              credits >= CW'(FRAME_WORDS - 1), credits >= CW'(2), credits >= CW'(1)})
                else $error("%m: threshold flags %b disagree with %0d credits", above, credits);
        end
`endif

endmodule
