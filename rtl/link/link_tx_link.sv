// ============================================================================
// link_tx_link.sv  Training handshake, transmit scheduler and retry
// ============================================================================

module link_tx_link #(
    parameter int TRAIN_TIMEOUT = 32768,
    parameter int REPLAY_CYCLES = 1024
) (
    input  logic        tx_clk,
    input  logic        flush,

    // Word slot of the output gearing, one word every three cycles
    input  logic        word_ready,
    output logic        word_valid,
    output logic [35:0] word_data,

    // Receive side, through the bundle crossing
    input  logic        rx_aligned,
    input  logic [1:0]  partner_state,
    input  logic        partner_ready,
    input  logic        idle_seen,
    input  logic [1:0]  partner_train_events,
    input  logic [3:0]  expected,
    input  logic        reject,
    input  logic [1:0]  reject_count,
    input  logic        fields_valid,
    input  logic [3:0]  fields_ack,
    input  logic        fields_reject,
    input  logic [1:0]  fields_reject_count,
    input  logic [3:0]  fields_credit,
    input  logic [1:0]  trip_events,
    input  logic [1:0]  lock_lost_events,
    input  logic [3:0]  rx_committed,
    input  logic [1:0]  rx_echo,

    // Clock monitor, already in tx_clk
    input  logic        clock_bad,

    // Core side counts
    input  logic [3:0]  stored,
    input  logic [3:0]  freed,
    output logic [3:0]  released,
    input  logic [39:0] epoch_local,
    input  logic [1:0]  abort_requests,
    input  logic        epoch_aborted,
    input  logic        node_ready,

    // Replay buffer read port, data one cycle after the address
    output logic [8:0]  replay_address,
    input  logic [35:0] replay_data,

    // State
    output logic        training,
    output logic [1:0]  realign_events,
    output logic        link_up,
    output logic [2:0]  down_cause,
    output logic [1:0]  sent_state,
    output logic        drained,
    output logic [7:0]  protocol_errors
);

    import link_pkg::*;

    // ========================================================================
    // Training handshake
    // ========================================================================

    logic [15:0] train_timer;
    logic        timer_expired;
    logic [4:0]  ready_words;
    logic [1:0]  seen_trip, seen_lock, seen_train, seen_abort;
    logic        enter_training;
    logic [2:0]  enter_cause;
    logic        up_pending;
    logic        buffer_empty;

    // Receive facts count only once the receive side has seen this training.
    // The registered copies are cleared on entry, so that a fact from before
    // the entry is never used. They also never count while the forwarded
    // clock is bad, because the two-bit echo of a stopped receive side
    // matches again after four entries.
    logic facts_current;

    always_ff @(posedge tx_clk or posedge flush)
        if (flush) begin
            facts_current <= 1'b0;
            sent_state    <= 2'd0;
            buffer_empty  <= 1'b0;
        end else begin
            facts_current <= !enter_training && rx_echo == realign_events && !clock_bad;
            sent_state    <= !rx_aligned || !facts_current ? 2'd0 : partner_state == 2'd0 ? 2'd1 : 2'd2;
            buffer_empty  <= rx_committed == freed;
        end

    always_comb begin
        enter_training = 1'b0;
        enter_cause    = 3'd0;
        if (link_up || up_pending) begin
            if (clock_bad) begin
                enter_training = 1'b1;
                enter_cause    = 3'd1;
            end else if (trip_events != seen_trip) begin
                enter_training = 1'b1;
                enter_cause    = 3'd2;
            end else if (lock_lost_events != seen_lock) begin
                enter_training = 1'b1;
                enter_cause    = 3'd3;
            end else if (partner_train_events != seen_train) begin
                enter_training = 1'b1;
                enter_cause    = 3'd4;
            end
        end else if (timer_expired) begin
            enter_training = 1'b1;
            enter_cause    = 3'd5;
        end
    end

    // ========================================================================
    // Retry pointers
    // ========================================================================

    // Counts modulo 16. Sequence numbers on the wire count from base, the
    // value of O when the link came up.
    logic [3:0] oldest, next, highest, base;
    logic [3:0] oldest_slot;
    logic [3:0] credit_limit, freed_base;
    logic       go_back;
    logic [5:0] last_pair;
    logic       last_pair_valid;
    logic [10:0] replay_timer;

    // The acknowledge count is registered ahead of the two stages below
    logic [3:0] ack_count, ack_distance, high_distance;

    always_ff @(posedge tx_clk or posedge flush)
        if (flush) ack_count <= '0;
        else       ack_count <= fields_ack + base;

    assign ack_distance  = ack_count - oldest;
    assign high_distance = highest - oldest;

    // The acknowledge path runs in two stages. The first checks the fields
    // and finds the slot of the new O from a consistent (O, slot) pair, the
    // second moves O. Acknowledges only grow, so the stages keep their order.
    logic       ack_move, reject_new;
    logic [3:0] ack_target, ack_slot, credit_seen;
    logic [5:0] pair_seen;

    function automatic logic [3:0] slot_of(input logic [3:0] count, input logic [3:0] from, input logic [3:0] from_slot);
        logic [4:0] sum;
        sum = {1'b0, from_slot} + {1'b0, count - from};
        return sum >= 5'd14 ? 4'(sum - 5'd14) : 4'(sum);
    endfunction

    // Freed slots cross to the core as a Gray count, so an acknowledge that
    // frees several is released one slot a cycle
    always_ff @(posedge tx_clk or posedge flush)
        if (flush)                  released <= '0;
        else if (released != oldest) released <= released + 4'd1;

    // ========================================================================
    // Word slots
    // ========================================================================

    typedef enum logic [2:0] {
        SEND_IDLE, SEND_TRAIN, SEND_H0, SEND_H1, SEND_PAYLOAD, SEND_CRC
    } kind_t;

    typedef enum logic [1:0] {
        FRAME_DATA, FRAME_ABORT, FRAME_EPOCH, FRAME_CONTROL
    } frame_t;

    kind_t       kind;
    frame_t      frame;
    logic [5:0]  payload_left;
    logic [5:0]  word_index;
    logic [3:0]  frame_slot;
    logic [31:0] crc;

    logic        crc_step, crc_step_late;
    logic [6:0]  quiet_words;
    logic        epoch_pending, idle_pending;
    logic [5:0]  repeat_words;
    logic        repeat_abort, repeat_epoch;
    logic [17:0] fields;
    logic [17:0] fields_last_sent;
    logic [1:0]  reject_count_sent;

    // Link fields as they leave, from registered parts
    logic [3:0]  credit_now, sequence_sent;
    logic [17:0] fields_now;

    always_comb
        fields = {frame == FRAME_DATA ? sequence_sent : 4'd0, expected, reject, reject_count, credit_now, 3'b000};

    assign fields_now = {4'd0, expected, reject, reject_count, credit_now, 3'b000};

    // A new frame H needs a credit, a replay does not. The choice is made a
    // cycle ahead of the slot boundary that takes it, which is safe because
    // boundaries are three cycles apart.
    logic       can_send_data;
    logic [3:0] next_after_goback;
    logic       plan_send, plan_go_back, plan_grows, early_go_back;
    logic [3:0] plan_next, plan_slot, early_next;
    logic       go_back_set;

    // The boundary takes the plan that its choice was made from, made from O
    // three cycles earlier. An acknowledge in between can pass the planned N,
    // whose slot may then be refilled, or be the slot of T and never written.
    // Such a plan is marked stale against O as the boundary sees it, and the
    // boundary sends an idle word instead, so the next plan starts from O.
    logic       take_go_back, take_grows, take_stale;
    logic [3:0] take_next, take_slot;

    assign next_after_goback = (go_back || (next - oldest) > high_distance) ? oldest : next;
    assign can_send_data     = early_next != stored
                            && (early_next != highest || 4'(highest - base - credit_limit) < 4'd14);

    // ========================================================================
    // Boundary choice
    // ========================================================================

    // The frame sent at the next boundary is chosen a cycle ahead, in the
    // priority order of the transmit rules. The keepalive carries the epoch,
    // which repeats the flood to a partner that came up later.
    typedef enum logic [3:0] {
        CHOOSE_TRAIN, CHOOSE_UP, CHOOSE_EPOCH, CHOOSE_ABORT, CHOOSE_CONTROL,
        CHOOSE_REPEAT_ABORT, CHOOSE_REPEAT_EPOCH, CHOOSE_DATA, CHOOSE_KEEPALIVE, CHOOSE_IDLE
    } choice_t;

    choice_t choice;
    logic    take_data;

    always_ff @(posedge tx_clk or posedge flush)
        if (flush)                                  choice <= CHOOSE_TRAIN;
        else if (training)                          choice <= CHOOSE_TRAIN;
        else if (idle_pending)                      choice <= CHOOSE_UP;
        else if (epoch_pending)                     choice <= CHOOSE_EPOCH;
        else if (abort_requests != seen_abort)      choice <= CHOOSE_ABORT;
        else if (reject_count != reject_count_sent) choice <= CHOOSE_CONTROL;
        else if (repeat_abort)                      choice <= CHOOSE_REPEAT_ABORT;
        else if (repeat_epoch)                      choice <= CHOOSE_REPEAT_EPOCH;
        else if (plan_send)                         choice <= CHOOSE_DATA;
        else if (fields_now != fields_last_sent)    choice <= CHOOSE_CONTROL;
        else if (quiet_words >= 7'd63)              choice <= CHOOSE_KEEPALIVE;
        else                                        choice <= CHOOSE_IDLE;

    assign take_data = word_ready && (kind == SEND_IDLE || kind == SEND_TRAIN) && choice == CHOOSE_DATA && !take_stale;

    assign go_back_set = !training && (reject_new
                         || oldest != highest && replay_timer == 11'(REPLAY_CYCLES - 1));

    // Replay reads run straight from the slot registers. The buffer has two
    // read stages, so the data is ready in the last cycle of the slot.
    function automatic logic [8:0] slot_base(input logic [3:0] slot);
        logic [8:0] address;
        address = '0;
        for (int i = 0; i < 14; i++)
            if (slot == 4'(i)) address = 9'(36 * i);
        return address;
    endfunction

    assign replay_address = slot_base(frame_slot) + 9'(word_index);

    // Epoch count of the frame, taken once at its boundary
    logic [39:0] epoch_frame;

    logic [35:0] compose;

    always_comb
        case (kind)
            SEND_TRAIN: compose = train_word(sent_state);
            SEND_IDLE:  compose = IDLE_WORD;
            SEND_H0:
                case (frame)
                    FRAME_DATA:  compose = replay_data;
                    FRAME_ABORT: compose = {TYPE_ABORT, 8'h00, epoch_frame[7:0], 16'h0};
                    FRAME_EPOCH: compose = {TYPE_EPOCH, 8'h00, epoch_frame[7:0], 16'h0};
                    default:     compose = {TYPE_CONTROL, 32'h0};
                endcase
            SEND_H1:
                case (frame)
                    FRAME_DATA:  compose = {replay_data[35:18], fields};
                    FRAME_EPOCH: compose = {12'h0, 6'd1, fields};
                    default:     compose = {18'h0, fields};
                endcase
            SEND_PAYLOAD:
                if (frame != FRAME_EPOCH)     compose = replay_data;
                else if (payload_left == 6'd2) compose = {28'h0, epoch_frame[39:32]};
                else                           compose = {4'h0, epoch_frame[31:0]};
            default:    compose = {4'h0, crc};
        endcase

    logic [14:0] fields_seen;
    logic        fields_new, ack_ignored;

    always_ff @(posedge tx_clk or posedge flush)
        if (flush) begin
            training          <= 1'b1;
            realign_events    <= '0;
            link_up           <= 1'b0;
            up_pending        <= 1'b0;
            down_cause        <= 3'd6;
            train_timer       <= '0;
            timer_expired     <= 1'b0;
            ready_words       <= '0;
            seen_trip         <= '0;
            seen_lock         <= '0;
            seen_train        <= '0;
            seen_abort        <= '0;
            oldest            <= '0;
            next              <= '0;
            highest           <= '0;
            base              <= '0;
            oldest_slot       <= '0;
            credit_limit      <= '0;
            freed_base        <= '0;
            go_back           <= 1'b0;
            plan_send         <= 1'b0;
            plan_go_back      <= 1'b0;
            plan_grows        <= 1'b0;
            plan_next         <= '0;
            plan_slot         <= '0;
            take_next         <= '0;
            take_slot         <= '0;
            take_grows        <= 1'b0;
            take_go_back      <= 1'b0;
            take_stale        <= 1'b0;
            early_next        <= '0;
            early_go_back     <= 1'b0;
            credit_now        <= '0;
            sequence_sent     <= '0;
            last_pair         <= '0;
            last_pair_valid   <= 1'b0;
            ack_move          <= 1'b0;
            reject_new        <= 1'b0;
            ack_target        <= '0;
            ack_slot          <= '0;
            credit_seen       <= '0;
            pair_seen         <= '0;
            replay_timer      <= '0;
            kind              <= SEND_TRAIN;
            frame             <= FRAME_CONTROL;
            payload_left      <= '0;
            word_index        <= '0;
            frame_slot        <= '0;
            epoch_frame       <= '0;
            crc               <= '1;
            crc_step          <= 1'b0;
            crc_step_late     <= 1'b0;
            quiet_words       <= '0;
            epoch_pending     <= 1'b0;
            idle_pending      <= 1'b0;
            repeat_words      <= '0;
            repeat_abort      <= 1'b0;
            repeat_epoch      <= 1'b0;
            fields_last_sent  <= '0;
            reject_count_sent <= '0;
            word_valid        <= 1'b0;
            word_data         <= train_word(2'd0);
            fields_seen       <= '0;
            fields_new        <= 1'b0;
            ack_ignored       <= 1'b0;
            drained           <= 1'b1;
            protocol_errors   <= '0;
        end else begin

            // ----------------------------------------------------------------
            // Training and link-up
            // ----------------------------------------------------------------

            if (enter_training) begin
                training       <= 1'b1;
                link_up        <= 1'b0;
                up_pending     <= 1'b0;
                down_cause     <= enter_cause;
                train_timer    <= '0;
                timer_expired  <= 1'b0;
                ready_words    <= '0;
                realign_events <= realign_events + 2'd1;
            end else if (training) begin
                train_timer <= train_timer + 16'd1;
                timer_expired <= train_timer == 16'(TRAIN_TIMEOUT - 2);
                if (!partner_ready) ready_words <= '0;
                else if (word_ready && kind == SEND_TRAIN && sent_state == 2'd2 && ready_words != 5'd16)
                    ready_words <= ready_words + 5'd1;
                // Up after 16 words of state 2 sent while P has been 2, or on
                // an idle word from a partner that came up first
                if (facts_current && rx_aligned && sent_state == 2'd2 && buffer_empty
                    && (partner_ready && ready_words == 5'd16 || idle_seen)) begin
                    training      <= 1'b0;
                    up_pending    <= 1'b1;
                    epoch_pending <= 1'b1;
                    idle_pending  <= 1'b1;
                end
            end

            // Events are only compared while the link is up
            if (training) begin
                seen_trip  <= trip_events;
                seen_lock  <= lock_lost_events;
                seen_train <= partner_train_events;
                seen_abort <= abort_requests;
            end

            // ----------------------------------------------------------------
            // Acknowledge path
            // ----------------------------------------------------------------

            if (training) begin
                oldest          <= stored;
                next            <= stored;
                highest         <= stored;
                base            <= stored;
                oldest_slot     <= slot_of(stored, oldest, oldest_slot);
                freed_base      <= freed;
                credit_limit    <= '0;
                last_pair_valid <= 1'b0;
                ack_move        <= 1'b0;
                reject_new      <= 1'b0;
                replay_timer    <= '0;
            end else begin
                ack_move    <= fields_valid && ack_distance <= high_distance && ack_count != oldest;
                ack_target  <= ack_count;
                ack_slot    <= slot_of(ack_count, oldest, oldest_slot);
                reject_new  <= fields_valid && fields_reject
                            && (!last_pair_valid || last_pair != {fields_ack, fields_reject_count});
                pair_seen   <= {fields_ack, fields_reject_count};
                credit_seen <= fields_credit;

                if (ack_move) begin
                    oldest       <= ack_target;
                    oldest_slot  <= ack_slot;
                    replay_timer <= '0;
                end
                if (reject_new) begin
                    last_pair       <= pair_seen;
                    last_pair_valid <= 1'b1;
                end
                if (fields_valid) credit_limit <= credit_seen;
            end

            // The count must not override the restart by a moving O above
            if (!training && oldest != highest && !ack_move) begin
                if (replay_timer == 11'(REPLAY_CYCLES - 1)) begin
                    replay_timer <= '0;
                end else begin
                    replay_timer <= replay_timer + 11'd1;
                end
            end

            // ----------------------------------------------------------------
            // Word slots
            // ----------------------------------------------------------------

            // Decide the next word as the current one leaves
            if (word_ready) begin
                word_index <= word_index + 6'd1;
                case (kind)
                    SEND_H0:      kind <= SEND_H1;
                    SEND_H1: begin
                        if (frame == FRAME_DATA) payload_left <= replay_data[23:18] + 6'd1;
                        if (frame == FRAME_DATA || frame == FRAME_EPOCH) kind <= SEND_PAYLOAD;
                        else                                             kind <= SEND_CRC;
                    end
                    SEND_PAYLOAD: begin
                        payload_left <= payload_left - 6'd1;
                        if (payload_left == 6'd1) kind <= SEND_CRC;
                    end
                    SEND_CRC:     begin
                        kind        <= SEND_IDLE;
                        quiet_words <= '0;
                    end
                    default: begin
                        // Frame boundary, chosen a cycle ahead
                        word_index  <= '0;
                        epoch_frame <= epoch_local;
                        if (quiet_words != 7'd127) quiet_words <= quiet_words + 7'd1;
                        case (choice)
                            CHOOSE_TRAIN: kind <= SEND_TRAIN;
                            CHOOSE_UP: begin
                                kind         <= SEND_IDLE;
                                idle_pending <= 1'b0;
                                link_up      <= 1'b1;
                                up_pending   <= 1'b0;
                            end
                            CHOOSE_EPOCH, CHOOSE_REPEAT_EPOCH, CHOOSE_KEEPALIVE: begin
                                kind          <= SEND_H0;
                                frame         <= FRAME_EPOCH;
                                payload_left  <= 6'd2;
                                epoch_pending <= 1'b0;
                                repeat_epoch  <= 1'b0;
                            end
                            CHOOSE_ABORT: begin
                                kind         <= SEND_H0;
                                frame        <= FRAME_ABORT;
                                payload_left <= 6'd0;
                                seen_abort   <= abort_requests;
                            end
                            CHOOSE_REPEAT_ABORT: begin
                                kind         <= SEND_H0;
                                frame        <= FRAME_ABORT;
                                payload_left <= 6'd0;
                                repeat_abort <= 1'b0;
                            end
                            CHOOSE_CONTROL: begin
                                kind         <= SEND_H0;
                                frame        <= FRAME_CONTROL;
                                payload_left <= 6'd0;
                            end
                            CHOOSE_DATA:
                                if (take_stale) begin
                                    kind <= SEND_IDLE;
                                end else begin
                                    kind          <= SEND_H0;
                                    frame         <= FRAME_DATA;
                                    frame_slot    <= take_slot;
                                    sequence_sent <= take_next - base;
                                    next          <= take_next + 4'd1;
                                    if (take_grows) highest <= take_next + 4'd1;
                                    if (take_go_back) replay_timer <= '0;
                                end
                            default: kind <= SEND_IDLE;
                        endcase
                    end
                endcase
            end

            // Compose the word decided one slot earlier as the output gearing
            // takes the previous one, and fold it into the CRC over the next
            // two cycles, high half first, from the word register, which
            // holds for the whole slot. The CRC returns to all ones between
            // frames, so the first step needs no start value.
            if (word_ready) begin
                word_valid <= 1'b1;
                word_data  <= compose;
                crc_step   <= kind == SEND_H0 || kind == SEND_H1 || kind == SEND_PAYLOAD;
                if (kind == SEND_H1) begin
                    fields_last_sent  <= {4'd0, fields[13:0]};
                    reject_count_sent <= reject_count;
                end
            end else begin
                crc_step <= 1'b0;
            end

            crc_step_late <= crc_step;
            if (crc_step || crc_step_late)
                crc <= crc32_half(crc, crc_step_late ? word_data[17:0] : word_data[35:18]);
            else if (kind == SEND_IDLE || kind == SEND_TRAIN)
                crc <= '1;

            // Link fields that would move O backward are ignored and counted,
            // in two stages
            fields_seen  <= {fields_ack, fields_reject, fields_reject_count, fields_credit, 3'b0, fields_valid};
            fields_new   <= fields_seen != {fields_ack, fields_reject, fields_reject_count, fields_credit, 3'b0, fields_valid};
            ack_ignored  <= !training && fields_valid && ack_distance > high_distance;
            if (fields_new && ack_ignored && protocol_errors != 8'hFF)
                protocol_errors <= protocol_errors + 8'd1;

            // Scheduler plan and go-back. A request in the cycle that takes
            // the previous one is kept.
            early_next    <= next_after_goback;
            early_go_back <= go_back;
            plan_send     <= can_send_data;
            plan_go_back  <= early_go_back;
            plan_grows    <= 4'(early_next + 4'd1 - oldest) > high_distance;
            plan_next     <= early_next;
            plan_slot     <= slot_of(early_next, oldest, oldest_slot);
            take_next     <= plan_next;
            take_slot     <= plan_slot;
            take_grows    <= plan_grows;
            take_go_back  <= plan_go_back;
            // Stale against the O that the next cycle holds, so that an
            // acknowledge moving O in this cycle is seen by the boundary
            take_stale    <= 4'(plan_next - oldest) > high_distance
                          || ack_move && 4'(plan_next - ack_target) > 4'(highest - ack_target);
            credit_now   <= freed - freed_base;

            if (training)
                go_back <= 1'b0;
            else if (go_back_set)
                go_back <= 1'b1;
            else if (take_data && take_go_back)
                go_back <= 1'b0;

            drained <= oldest == stored && !(kind != SEND_IDLE && kind != SEND_TRAIN && frame == FRAME_DATA);

            // Repeats while the node is not ready
            // Link frames are not retried, so a node that has not reached
            // READY sends its abort and its count again every 64 words. A
            // repeat due while the last one waits is merged with it.
            if (training) begin
                repeat_words <= '0;
                repeat_abort <= 1'b0;
                repeat_epoch <= 1'b0;
            end else if (word_ready) begin
                repeat_words <= repeat_words + 6'd1;
                if (repeat_words == 6'd63 && !node_ready) begin
                    repeat_abort <= epoch_aborted;
                    repeat_epoch <= 1'b1;
                end
            end
        end

`ifndef SYNTHESIS
    always_ff @(posedge tx_clk)
        if (!flush && word_ready) begin
            if (kind == SEND_CRC)
                assert (!crc_step && !crc_step_late)
                    else $error("%m: CRC word composed before the last half step");
            if (kind == SEND_H0)
                assert (crc == '1)
                    else $error("%m: frame started on a CRC other than all ones");
        end
`endif

endmodule
