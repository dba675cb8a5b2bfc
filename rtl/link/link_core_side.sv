// ============================================================================
// link_core_side.sv  Router streams, replay writes and receive reads
// ============================================================================

module link_core_side (
    input  logic        core_clk,
    input  logic        rst,
    input  logic        flush,
    input  logic        hold,
    input  logic        link_up,
    output logic        pause,
    // Equal to flush || hold, from a register beside the receive queue
    input  logic        rx_pause,

    // Transmit stream into the replay buffer
    input  logic [35:0] tx_data,
    input  logic        tx_valid,
    input  logic        tx_first,
    input  logic        tx_last,
    output logic        tx_ready,

    output logic        replay_write,
    output logic [8:0]  replay_address,
    output logic [35:0] replay_data,
    output logic [3:0]  stored,
    input  logic [3:0]  released,

    // Receive buffer reads onto the receive stream
    output logic [35:0] rx_data,
    output logic        rx_valid,
    output logic        rx_first,
    output logic        rx_last,
    input  logic        rx_ready,

    output logic [8:0]  buffer_address,
    input  logic [35:0] buffer_data,
    input  logic [3:0]  committed,
    output logic [3:0]  freed,

    input  logic [7:0]  epoch_byte
);

    // ========================================================================
    // Replay buffer writes
    // ========================================================================

    // A frame is counted in stored only after its last word, so a partial
    // frame never reaches the link. The writes leave from registers, which
    // keeps the replay buffer's enable off the take, and stored leaves a
    // cycle after the count, so that it never runs ahead of the last write.
    logic [3:0] stored_count;
    logic [3:0] write_slot;
    logic [8:0] write_base;
    logic [5:0] write_index;
    logic       in_frame, discarding;
    logic       room, stale_first, first_held, first_mismatch;

    // A frame of an ended epoch can wait in the stream buffer while the link
    // is down. It is dropped as it enters, so that it never leaves after the
    // next start. A first word is taken only in its second cycle on the
    // stream, so that its epoch compare comes from a register. The stream end
    // changes the word only on a take, so the compare is of this word. Every
    // word offered outside a frame is a first word, so tx_ready waits on
    // first_held there without looking at tx_first.
    always_ff @(posedge core_clk or posedge rst)
        if (rst) first_held <= 1'b0;
        else     first_held <= tx_valid && !tx_ready;

    always_ff @(posedge core_clk)
        first_mismatch <= tx_data[23:16] != epoch_byte;

    assign stale_first = tx_first && first_mismatch;

    // Both streams pause from the cycle after a flush is asked for until it
    // ends. A frame that the router had begun into the replay buffer is then
    // taken to its last word and dropped, because its start was flushed.
    assign pause    = flush || hold;
    assign tx_ready = !flush && !hold && (in_frame || discarding || link_up && room && first_held);

    // Room is registered for the next stored count, so that no path runs
    // from the released crossing through the compare into tx_ready. A
    // released count a cycle old only understates the room. The three
    // outcomes are compared from registers and the frame end only selects.
    logic room_kept, room_added, room_cleared, frame_stored;

    assign room_kept    = 4'(stored_count - released) < 4'd14;
    assign room_added   = 4'(stored_count + 4'd1 - released) < 4'd14;
    assign room_cleared = 4'(4'd0 - released) < 4'd14;
    assign frame_stored = tx_valid && tx_ready && !discarding && !stale_first && tx_last;

    always_ff @(posedge core_clk or posedge rst)
        if (rst)                room <= 1'b0;
        else if (flush)         room <= room_cleared;
        else if (frame_stored)  room <= room_added;
        else                    room <= room_kept;

    always_ff @(posedge core_clk or posedge rst)
        if (rst) begin
            replay_write <= 1'b0;
            stored       <= '0;
        end else begin
            replay_write <= tx_valid && tx_ready && !discarding && !stale_first;
            stored       <= flush ? '0 : stored_count;
        end

    always_ff @(posedge core_clk) begin
        replay_address <= write_base + (tx_first ? 9'd0 : 9'(write_index));
        replay_data    <= write_index == 6'd1 ? {tx_data[35:18], 18'h0} : tx_data;
    end

    always_ff @(posedge core_clk or posedge rst)
        if (rst) begin
            stored_count <= '0;
            write_slot   <= '0;
            write_base   <= '0;
            write_index  <= '0;
            in_frame     <= 1'b0;
            discarding   <= 1'b0;
        end else if (flush) begin
            stored_count <= '0;
            write_slot   <= '0;
            write_base   <= '0;
            write_index  <= '0;
            in_frame     <= 1'b0;
            if (in_frame) discarding <= 1'b1;
        end else if (tx_valid && tx_ready) begin
            if (discarding) begin
                if (tx_last) discarding <= 1'b0;
            end else if (stale_first) begin
                discarding   <= !tx_last;
            end else begin
                in_frame     <= !tx_last;
                write_index  <= tx_last ? 6'd0 : tx_first ? 6'd1 : write_index + 6'd1;
                if (tx_last) begin
                    stored_count <= stored_count + 4'd1;
                    write_slot   <= write_slot == 4'd13 ? 4'd0 : write_slot + 4'd1;
                    write_base   <= write_slot == 4'd13 ? 9'd0 : write_base + 9'd36;
                end
            end
        end

    // ========================================================================
    // Receive buffer reads
    // ========================================================================

    // Headers are read first to learn the length and the epoch byte. A frame
    // of another epoch is freed without being offered.
    typedef enum logic [2:0] {
        WAIT, HEAD0, HEAD1, HEAD2, DECIDE, STREAM, RELEASE
    } state_t;

    state_t      state;
    logic [3:0]  read_slot;
    logic [8:0]  read_base;
    logic [5:0]  issue_index, frame_words;
    logic [7:0]  header_epoch;

    // Output queue of four words, filled one cycle after each read
    logic [35:0] queue_data  [4];
    logic        queue_last  [4];
    logic        queue_first [4];
    logic        queue_stale [4];
    logic [2:0]  queue_fill;
    logic [1:0]  queue_head, queue_tail;
    logic        push, pop;
    logic        push_last, push_first;
    logic        issue, issue_last, issue_first;

    // A frame whose epoch has ended before its first word is taken is
    // dropped from the queue instead of offered
    logic dropping, stale_head;

    // A frame whose first word the router has taken is delivering until its
    // last word. A flush keeps it, with the frame behind it in the read
    // sequence, and both are offered whole once the flush ends. Their slots
    // stay counted as in use, so the receive side reports a full buffer and
    // the link stays down until they are read.
    logic delivering;

    assign buffer_address = read_base + 9'(issue_index);
    assign pop            = rx_valid && rx_ready || queue_fill != 3'd0 && (dropping || stale_head);

    // The epoch byte of a first word is compared as it enters the queue,
    // which keeps the compare off the receive stream's handshake. A frame
    // whose epoch ends while it waits in the queue is dropped by the core
    // end of the stream.
    assign stale_head = queue_stale[queue_head];
    assign rx_valid   = !rx_pause && queue_fill != 3'd0 && !dropping && !stale_head;
    assign rx_data  = queue_data[queue_head];
    assign rx_first = queue_first[queue_head];
    assign rx_last  = queue_last[queue_head];

    always_ff @(posedge core_clk or posedge rst)
        if (rst) begin
            state        <= WAIT;
            read_slot    <= '0;
            read_base    <= '0;
            issue_index  <= '0;
            frame_words  <= '0;
            header_epoch <= '0;
            freed        <= '0;
            queue_fill   <= '0;
            queue_head   <= '0;
            dropping     <= 1'b0;
            delivering   <= 1'b0;
            queue_tail   <= '0;
            push         <= 1'b0;
            push_last    <= 1'b0;
            push_first   <= 1'b0;
            issue        <= 1'b0;
            issue_last   <= 1'b0;
            issue_first  <= 1'b0;
        end else if (flush && !delivering) begin
            state        <= WAIT;
            read_slot    <= '0;
            read_base    <= '0;
            issue_index  <= '0;
            frame_words  <= '0;
            header_epoch <= '0;
            freed        <= '0;
            queue_fill   <= '0;
            queue_head   <= '0;
            dropping     <= 1'b0;
            queue_tail   <= '0;
            push         <= 1'b0;
            push_last    <= 1'b0;
            push_first   <= 1'b0;
            issue        <= 1'b0;
            issue_last   <= 1'b0;
            issue_first  <= 1'b0;
        end else begin
            issue      <= 1'b0;
            push       <= issue;
            push_first <= issue_first;
            push_last  <= issue_last;

            case (state)
                WAIT: begin
                    issue_index <= '0;
                    if (committed != freed && !hold && !flush) state <= HEAD0;
                end

                HEAD0: begin
                    issue_index <= 6'd1;
                    state       <= HEAD1;
                end

                HEAD1: state <= HEAD2;

                HEAD2: begin
                    header_epoch <= buffer_data[23:16];
                    state   <= DECIDE;
                end

                DECIDE: begin
                    frame_words <= buffer_data[23:18] + 6'd3;
                    issue_index <= '0;
                    if (header_epoch == epoch_byte) state <= STREAM;
                    else                            state <= RELEASE;
                end

                // Prefetch while the queue has room for the words in flight
                STREAM: begin
                    if (issue_index != frame_words && queue_fill + {2'b0, issue} + {2'b0, push} < 3'd3) begin
                        issue_index <= issue_index + 6'd1;
                        issue       <= 1'b1;
                        issue_first <= issue_index == 6'd0;
                        issue_last  <= issue_index == frame_words - 6'd1;
                    end else if (issue_index == frame_words && !issue && !push) begin
                        state <= RELEASE;
                    end
                end

                RELEASE: begin
                    freed       <= freed + 4'd1;
                    read_slot   <= read_slot == 4'd13 ? 4'd0 : read_slot + 4'd1;
                    read_base   <= read_slot == 4'd13 ? 9'd0 : read_base + 9'd36;
                    issue_index <= '0;
                    state       <= WAIT;
                end

                default: state <= WAIT;
            endcase

            // Read data lands two cycles after its address
            if (push) begin
                queue_data[queue_tail]  <= buffer_data;
                queue_first[queue_tail] <= push_first;
                queue_stale[queue_tail] <= push_first && buffer_data[23:16] != epoch_byte;
                queue_last[queue_tail]  <= push_last;
                queue_tail              <= queue_tail + 2'd1;
            end
            if (pop) queue_head <= queue_head + 2'd1;
            if (pop && (dropping || stale_head)) dropping <= !queue_last[queue_head];
            queue_fill <= queue_fill + (push ? 3'd1 : 3'd0) - (pop ? 3'd1 : 3'd0);

            if (rx_valid && rx_ready) delivering <= !rx_last;

            // Counts restart from zero with the crossing. A slot still being
            // read stays in use as count 15, so that its release brings the
            // count to 0 and the read sequence to slot 0.
            if (flush) begin
                if (state == WAIT) begin
                    freed     <= '0;
                    read_slot <= '0;
                    read_base <= '0;
                end else begin
                    freed     <= 4'hF;
                    read_slot <= 4'd13;
                end
            end
        end

endmodule
