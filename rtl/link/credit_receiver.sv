// ============================================================================
// credit_receiver.sv  Receiving end of a credit frame stream
// ============================================================================

module credit_receiver #(
    parameter int DEPTH  = 48,
    parameter int QUIET  = 14,
    parameter bit FILTER = 1'b0
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        flush,

    // From the sending end
    input  logic [35:0] in_data,
    input  logic        in_valid,
    input  logic        in_first,
    input  logic        in_last,
    input  logic        in_reset,

    // Toward the sending end
    output logic        credit,
    output logic        credit_reset,

    // Sink
    output logic [35:0] out_data,
    output logic        out_valid,
    output logic        out_first,
    output logic        out_last,
    input  logic        out_ready,

    input  logic [7:0]  epoch_byte
);

    localparam int AW = $clog2(DEPTH);
    localparam int CW = $clog2(DEPTH + 1);
    localparam int QW = $clog2(QUIET + 1);

    // ========================================================================
    // Input registers
    // ========================================================================

    // The pause is registered before it reaches the buffer logic, because it
    // fans out from the port's crossing handshake. The sink handshake is
    // still closed on the pause itself, and the pause sets resetting
    // directly, so that credit_reset rises no later than before.
    logic [37:0] arrival;
    logic        arrival_valid, sender_reset, paused;

    always_ff @(posedge clk or posedge rst)
        if (rst) arrival_valid <= 1'b0;
        else     arrival_valid <= in_valid;

    // Kept, because a port's sending end registers the same pause for its
    // own stream, and yosys merged the two into one flop placed by one end
    (* keep *)
    always_ff @(posedge clk or posedge rst)
        if (rst) paused <= 1'b0;
        else     paused <= flush;

    always_ff @(posedge clk)
        arrival <= {in_first, in_last, in_data};

    // Kept, because a sending end that never flushes gives every port the
    // same reset level, and yosys would merge the ports' copies into one
    // flop driving all four
    (* keep *)
    always_ff @(posedge clk or posedge rst)
        if (rst) sender_reset <= 1'b1;
        else     sender_reset <= in_reset;

    // Epoch byte from the core, registered here so that the core's copy
    // ends on a flop. Kept, because every port's end takes the same byte.
    logic [7:0] epoch_seen;

    if (FILTER) begin : epoch_input
        (* keep *)
        always_ff @(posedge clk)
            epoch_seen <= epoch_byte;
    end else begin : no_epoch
        assign epoch_seen = epoch_byte;
    end

    // ========================================================================
    // Buffer
    // ========================================================================

    // Distributed RAM, written from the input register and read without a
    // clock into the output register
    logic [37:0]   store [DEPTH];
    logic [AW-1:0] write_pointer, read_pointer;
    logic [CW-1:0] used, released, partial;
    logic          write, move;

    always_ff @(posedge clk)
        if (write) store[write_pointer] <= arrival;

    // ========================================================================
    // Reset sequence
    // ========================================================================

    // A reset at either end stops the writes, lets the frame already handed
    // to the sink finish, empties the buffer and then, QUIET cycles after
    // the last reset was seen, drops resetting, which grants the whole depth.
    // Frames are handed on only once their last word is stored, so the frame
    // that finishes is always whole.
    logic          resetting, reset_seen, delivering, restore;
    logic [QW-1:0] quiet;

    assign reset_seen = paused || sender_reset;
    assign restore    = resetting && !reset_seen && !delivering && quiet == '0;

    // ========================================================================
    // Output registers
    // ========================================================================

    // A copy of reset_seen of its own, placed by the sink's handshake rather
    // than among the buffer logic that the shared one feeds
    logic sink_closed;

    (* keep *)
    always_ff @(posedge clk or posedge rst)
        if (rst) sink_closed <= 1'b1;
        else     sink_closed <= flush || in_reset;

    // Two registers outside the buffer, head and spare, so that a word moves
    // out of the buffer on registered room alone and the sink's ready only
    // shifts them
    logic [37:0] head, spare, next_word;
    logic        head_full, spare_full, head_stale, head_settled, frame_stale, pop;

    assign next_word = store[read_pointer];
    assign out_data  = head[35:0];
    assign out_first = head[37];
    assign out_last  = head[36];
    assign out_valid = head_full && head_settled && !head_stale && !sink_closed && !flush;

    // A frame whose epoch byte differs from the current one while its first
    // word waits here is taken here whole and never offered. The compare is
    // made from the head register on every cycle, because the epoch can move
    // on while the word waits, so a first word is held for one cycle after
    // it is loaded until its compare is ready. This keeps the buffer read
    // out of the compare. The epoch input and the compare are both
    // registered, so the compare follows the epoch two cycles late. The
    // receive path makes its own compare on the epoch of its cycle.
    logic head_mismatch, head_fresh, head_load;

    assign head_settled = !FILTER || !head[37] || head_fresh;
    assign head_stale   = FILTER && (head[37] ? head_mismatch : frame_stale);
    assign pop          = head_full && head_settled && (head_stale || out_valid && out_ready);
    assign head_load    = pop || move && !head_full;

    // Released words for each outcome of a write and a move, from registers
    // only, so that the write and the sink's ready only select
    logic [CW-1:0] released_frame, released_frame_taken, released_taken, released_kept, released_moved;
    logic          frame_end;

    assign released_frame       = released + partial + 1'b1;
    assign released_frame_taken = released + partial;
    assign released_taken       = released - 1'b1;

    assign frame_end      = write && arrival[36];
    assign released_kept  = frame_end ? released_frame : released;
    assign released_moved = frame_end ? released_frame_taken : released_taken;

    // Released words of at least one and at least two are kept in flops,
    // each updated from compares of the present counts, so that the move
    // reads a flop and no compare of the released count
    logic some_released, two_released, some_released_next, two_released_next;

    always_comb
        case ({frame_end, move})
            2'b00: begin
                some_released_next = some_released;
                two_released_next  = two_released;
            end
            2'b01: begin
                some_released_next = two_released;
                two_released_next  = released >= CW'(3);
            end
            2'b10: begin
                some_released_next = 1'b1;
                two_released_next  = released_frame_taken != '0;
            end
            default: begin
                some_released_next = released_frame_taken != '0;
                two_released_next  = released_frame_taken >= CW'(2);
            end
        endcase

    // In a reset only the delivering frame moves, and only while no reset
    // is seen
    logic moving_allowed, clear;

    assign moving_allowed = resetting || reset_seen ? delivering && !reset_seen : 1'b1;
    assign write = arrival_valid && !resetting && !reset_seen;
    assign move  = some_released && !spare_full && moving_allowed;

    // The buffer is emptied once the delivering frame has left it, a cycle
    // after its last word moved
    assign clear = (resetting || reset_seen) && !delivering;

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            used          <= '0;
            released      <= '0;
            some_released <= 1'b0;
            two_released  <= 1'b0;
            partial       <= '0;
            head_full     <= 1'b0;
            spare_full    <= 1'b0;
            frame_stale   <= 1'b0;
            delivering    <= 1'b0;
            resetting     <= 1'b1;
            quiet         <= QW'(QUIET);
            credit        <= 1'b0;
        end else begin
            if (write) write_pointer <= write_pointer == AW'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
            if (move)  read_pointer  <= read_pointer == AW'(DEPTH - 1) ? '0 : read_pointer + 1'b1;

            used     <= used + CW'(write) - CW'(move);
            partial  <= write ? (arrival[36] ? '0 : partial + 1'b1) : partial;
            released <= move ? released_moved : released_kept;

            some_released <= some_released_next;
            two_released  <= two_released_next;

            if (move) delivering <= !next_word[36];

            if (pop) begin
                head_full  <= spare_full || move;
                spare_full <= 1'b0;
            end else if (move) begin
                head_full  <= 1'b1;
                spare_full <= head_full;
            end

            if (pop && head[37]) frame_stale <= head_stale;

            credit <= move && !resetting;

            if (reset_seen)
                quiet <= QW'(QUIET);
            else if (resetting && quiet != '0)
                quiet <= quiet - 1'b1;

            // Everything but the rest of the delivering frame is dropped
            if (clear) begin
                write_pointer <= read_pointer;
                used          <= '0;
                released      <= '0;
                some_released <= 1'b0;
                two_released  <= 1'b0;
                partial       <= '0;
            end

            if (reset_seen || flush) resetting <= 1'b1;
            else if (restore)        resetting <= 1'b0;
        end

    always_ff @(posedge clk) begin
        if (pop)
            head <= spare_full ? spare : next_word;
        else if (move && !head_full)
            head <= next_word;

        if (move && (head_full && !pop || spare_full))
            spare <= next_word;

        head_mismatch <= head[23:16] != epoch_seen;
    end

    always_ff @(posedge clk or posedge rst)
        if (rst) head_fresh <= 1'b0;
        else     head_fresh <= !head_load;

    assign credit_reset = resetting;

`ifndef SYNTHESIS
    always_ff @(posedge clk)
        if (!rst)
            assert (some_released == (released >= CW'(1)) && two_released == (released >= CW'(2)))
                else $error("%m: released flags %b %b disagree with %0d released words",
                            some_released, two_released, released);
`endif

endmodule
