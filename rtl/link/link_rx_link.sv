// ============================================================================
// link_rx_link.sv  Frame checks, receive rules and receive buffer writes
// ============================================================================

module link_rx_link (
    input  logic        rx_clk,
    input  logic        flush,
    input  logic        training,
    input  logic        restart,

    // Words from the receive lanes
    input  logic        lane_word_valid,
    input  logic [35:0] lane_word,

    // Receive buffer, write side
    output logic        buffer_write,
    output logic [8:0]  buffer_address,
    output logic [35:0] buffer_data,
    output logic [3:0]  committed,
    input  logic [3:0]  freed,

    // Training observations
    output logic [1:0]  partner_state,
    output logic        partner_ready,
    output logic        idle_seen,
    output logic [1:0]  partner_train_events,

    // Own receive state, sent in the link fields
    output logic [3:0]  expected,
    output logic        reject,
    output logic [1:0]  reject_count,

    // Link fields of the newest passed frame
    output logic        fields_valid,
    output logic [3:0]  fields_ack,
    output logic        fields_reject,
    output logic [1:0]  fields_reject_count,
    output logic [3:0]  fields_credit,

    // Monitor events, counted modulo 4
    output logic [1:0]  trip_events,
    output logic [1:0]  lock_lost_events,
    output logic [15:0] fail_total,
    output logic [7:0]  protocol_errors,

    // Link frames
    output logic [1:0]  abort_events,
    output logic [7:0]  abort_epoch,
    output logic [1:0]  epoch_events,
    output logic [39:0] epoch_value
);

    import link_pkg::*;

    // ========================================================================
    // Word classes
    // ========================================================================

    // Classified in a register stage of their own
    logic        word_valid;
    logic [35:0] word_data;
    logic        is_idle, is_train, is_start;
    logic [1:0]  word_state;
    logic        too_long;
    logic [3:0]  word_type;

    always_ff @(posedge rx_clk or posedge flush)
        if (flush) begin
            word_valid <= 1'b0;
            word_data  <= '0;
            is_idle    <= 1'b0;
            is_train   <= 1'b0;
            is_start   <= 1'b0;
            word_state <= '0;
            too_long   <= 1'b0;
        end else begin
            word_valid <= lane_word_valid;
            word_data  <= lane_word;
            is_idle    <= lane_word == IDLE_WORD;
            is_train   <= is_train_word(lane_word);
            is_start   <= lane_word[35:32] >= TYPE_EXCHANGE1 && lane_word[35:32] <= TYPE_CONTROL;
            word_state <= train_state(lane_word[3:0]);
            too_long   <= lane_word[23];
        end

    assign word_type = word_data[35:32];

    // ========================================================================
    // Training words
    // ========================================================================

    // P moves after four equal codes, and partner_ready needs eight of state 2
    logic [1:0] code_last;
    logic [2:0] code_run;
    logic [3:0] ready_run;
    logic [2:0] low_run;
    logic       boundary;

    always_ff @(posedge rx_clk or posedge flush)
        if (flush) begin
            code_last            <= '0;
            code_run             <= '0;
            ready_run            <= '0;
            low_run              <= '0;
            partner_state        <= '0;
            partner_ready        <= 1'b0;
            idle_seen            <= 1'b0;
            partner_train_events <= '0;
        end else if (restart) begin
            code_last            <= '0;
            code_run             <= '0;
            ready_run            <= '0;
            low_run              <= '0;
            partner_state        <= '0;
            partner_ready        <= 1'b0;
            idle_seen            <= 1'b0;
        end else if (word_valid) begin
            if (is_train && boundary) begin
                code_last <= word_state;
                if (word_state == code_last && code_run != 3'd7) code_run <= code_run + 3'd1;
                else if (word_state != code_last)                code_run <= 3'd1;
                if (word_state == code_last && code_run >= 3'd3)
                    partner_state <= code_last;

                if (word_state == 2'd2) begin
                    if (ready_run != 4'd8) ready_run <= ready_run + 4'd1;
                    if (ready_run >= 4'd7) partner_ready <= 1'b1;
                    low_run <= '0;
                end else begin
                    ready_run     <= '0;
                    partner_ready <= 1'b0;
                    if (low_run == 3'd3) begin
                        low_run              <= '0;
                        partner_train_events <= partner_train_events + 2'd1;
                    end else begin
                        low_run <= low_run + 3'd1;
                    end
                end
            end else if (!is_train) begin
                ready_run <= '0;
                low_run   <= '0;
            end

            // An idle word shows a partner that is already up
            if (is_idle)       idle_seen <= 1'b1;
            else if (is_train) idle_seen <= 1'b0;
        end

    // ========================================================================
    // Frame receiver
    // ========================================================================

    typedef enum logic [2:0] {
        HUNT, BOUNDARY, HEADER, PAYLOAD, CHECK, CLOSE
    } state_t;

    state_t      state;
    logic [6:0]  hunt_words;
    logic [5:0]  payload_left;
    logic [31:0] crc;
    logic [3:0]  header_type;
    logic [7:0]  header_epoch;
    logic [13:3] header1_fields;
    logic        crc_good;

    // CRC in two half-word steps, high half first, in the two cycles after
    // the word. It returns to all ones between frames, so the first step
    // needs no start value. The CRC word is compared a cycle after the low
    // half of the word before it, which holds only at three cycles a word
    // (asserted below).
    logic        crc_step, crc_step_late;
    logic [17:0] crc_half, crc_low;
    logic [8:0]  slot_base;
    logic [3:0]  slot;
    logic [5:0]  word_index;
    logic [39:0] epoch_frame;
    logic [10:0] window;

    assign boundary = state == HUNT || state == BOUNDARY;

    logic [3:0] free_slots;
    assign free_slots = 4'd14 - (committed - freed);


    // Outcome of a frame, taken at the idle word that must follow it
    logic frame_passed, frame_failed;

    always_comb begin
        frame_passed = 1'b0;
        frame_failed = 1'b0;
        if (word_valid) begin
            case (state)
                BOUNDARY: frame_failed = !is_idle && !is_train && !is_start;
                HEADER:   frame_failed = (header_type == TYPE_EXCHANGE1 || header_type == TYPE_EXCHANGE2)
                                      && too_long;
                CLOSE:    begin
                    frame_passed = is_idle && crc_good;
                    frame_failed = !(is_idle && crc_good);
                end
                default: ;
            endcase
        end
    end

    logic data_frame;
    assign data_frame = header_type == TYPE_EXCHANGE1 || header_type == TYPE_EXCHANGE2;

    // Sequence match and the free-slot check are taken ahead of the close.
    // A data frame with a word left unwritten, for training or for want of
    // a slot, is refused like one without a slot, so that a slot never
    // commits a header left from an older frame.
    logic accept, sequence_match, window_fail, slot_free, frame_whole;
    logic stored_whole;
    logic check_fail, check_pass, check_accept, check_refuse, link_abort, link_epoch;
    assign stored_whole = slot_free && frame_whole;
    assign accept       = frame_passed && data_frame && sequence_match && stored_whole;

    always_ff @(posedge rx_clk or posedge flush)
        if (flush) begin
            state               <= HUNT;
            hunt_words          <= '0;
            payload_left        <= '0;
            crc                 <= '1;
            crc_step            <= 1'b0;
            crc_step_late       <= 1'b0;
            crc_half            <= '0;
            crc_low             <= '0;
            crc_good            <= 1'b0;
            header_type         <= '0;
            header_epoch        <= '0;
            header1_fields      <= '0;
            word_index          <= '0;
            slot                <= '0;
            slot_base           <= '0;
            committed           <= '0;
            expected            <= '0;
            reject              <= 1'b0;
            reject_count        <= '0;
            window              <= '0;
            fields_valid        <= 1'b0;
            fields_ack          <= '0;
            fields_reject       <= 1'b0;
            fields_reject_count <= '0;
            fields_credit       <= '0;
            trip_events         <= '0;
            lock_lost_events    <= '0;
            protocol_errors     <= '0;
            abort_events        <= '0;
            abort_epoch         <= '0;
            epoch_events        <= '0;
            epoch_value         <= '0;
            epoch_frame         <= '0;
            sequence_match      <= 1'b0;
            check_fail          <= 1'b0;
            check_pass          <= 1'b0;
            check_accept        <= 1'b0;
            check_refuse        <= 1'b0;
            link_abort          <= 1'b0;
            link_epoch          <= 1'b0;
            window_fail         <= 1'b0;
        end else begin
            crc_step      <= 1'b0;
            crc_step_late <= crc_step;
            crc_low       <= word_data[17:0];
            crc_half      <= crc_step ? crc_low : word_data[35:18];
            if (crc_step || crc_step_late)
                crc <= crc32_half(crc, crc_half);
            else if (state == HUNT || state == BOUNDARY)
                crc <= '1;

            window_fail    <= window != 11'd0;

            // Receive state restarts with every training
            if (training) begin
                expected      <= '0;
                reject        <= 1'b0;
                reject_count  <= '0;
                window        <= '0;
                fields_valid  <= 1'b0;
                fields_ack    <= '0;
                fields_reject <= 1'b0;
                fields_credit <= '0;
                fields_reject_count <= '0;
            end

            // Frames are received during training too, so that a partner
            // that came up first is heard from its first epoch frame
            if (word_valid) begin
                case (state)

                    // Discard up to the next idle or training word
                    HUNT: begin
                        if (is_idle || is_train) begin
                            state      <= BOUNDARY;
                            hunt_words <= '0;
                        end else if (hunt_words == 7'd127) begin
                            hunt_words       <= '0;
                            lock_lost_events <= lock_lost_events + 2'd1;
                        end else begin
                            hunt_words <= hunt_words + 7'd1;
                        end
                    end

                    BOUNDARY: begin
                        if (is_start) begin
                            header_type  <= word_data[35:32];
                            header_epoch <= word_data[23:16];
                            crc_step   <= 1'b1;
                            word_index <= 6'd1;
                            state      <= HEADER;
                        end else if (!is_idle && !is_train) begin
                            state <= HUNT;
                        end
                    end

                    HEADER: begin
                        header1_fields <= word_data[13:3];
                        sequence_match <= word_data[17:14] == expected;
                        crc_step       <= 1'b1;
                        word_index     <= 6'd2;
                        case (header_type)
                            TYPE_EXCHANGE1, TYPE_EXCHANGE2: payload_left <= word_data[23:18] + 6'd1;
                            TYPE_EPOCH:                     payload_left <= 6'd2;
                            default:                        payload_left <= 6'd0;
                        endcase
                        if (frame_failed)                                  state <= HUNT;
                        else if (header_type == TYPE_EXCHANGE1
                              || header_type == TYPE_EXCHANGE2
                              || header_type == TYPE_EPOCH)             state <= PAYLOAD;
                        else                                               state <= CHECK;
                    end

                    PAYLOAD: begin
                        crc_step     <= 1'b1;
                        word_index   <= word_index + 6'd1;
                        payload_left <= payload_left - 6'd1;
                        if (payload_left == 6'd2) epoch_frame[39:32] <= word_data[7:0];
                        if (payload_left == 6'd1) epoch_frame[31:0]  <= word_data[31:0];
                        if (payload_left == 6'd1) state <= CHECK;
                    end

                    CHECK: begin
                        crc_good <= word_data == {4'h0, crc};
                        state    <= CLOSE;
                    end

                    // The word after the CRC must be idle, and an idle word is
                    // a boundary even after a failed check
                    CLOSE: begin
                        if (is_idle) state <= BOUNDARY;
                        else         state <= HUNT;
                    end

                    default: state <= HUNT;
                endcase

                // Outcome of a check, applied in the next cycle
                check_fail   <= (frame_failed || frame_passed && data_frame && sequence_match && !stored_whole) && !training;
                check_pass   <= frame_passed && !training;
                check_accept <= accept && !training;
                check_refuse <= frame_passed && data_frame && sequence_match && !stored_whole && !training;
                link_abort   <= frame_passed && header_type == TYPE_ABORT;
                link_epoch   <= frame_passed && header_type == TYPE_EPOCH;
            end else begin
                check_fail   <= 1'b0;
                check_pass   <= 1'b0;
                check_accept <= 1'b0;
                check_refuse <= 1'b0;
                link_abort   <= 1'b0;
                link_epoch   <= 1'b0;
            end

            // Receive rules and the failed-check window, which stand still
            // while training
            if (check_fail) begin
                reject       <= 1'b1;
                reject_count <= reject_count + 2'd1;
                window <= {window[9:0], 1'b1};
                if (window_fail) begin
                    trip_events <= trip_events + 2'd1;
                    window      <= '0;
                end
                if (check_refuse && protocol_errors != 8'hFF) protocol_errors <= protocol_errors + 8'd1;
            end else if (check_pass) begin
                window <= {window[9:0], 1'b0};
            end

            if (check_accept) begin
                expected  <= expected + 4'd1;
                reject    <= 1'b0;
                committed <= committed + 4'd1;
                slot      <= slot == 4'd13 ? 4'd0 : slot + 4'd1;
                slot_base <= slot == 4'd13 ? 9'd0 : slot_base + 9'd36;
            end

            if (check_pass) begin
                fields_valid        <= 1'b1;
                fields_ack          <= header1_fields[13:10];
                fields_reject       <= header1_fields[9];
                fields_reject_count <= header1_fields[8:7];
                fields_credit       <= header1_fields[6:3];
            end

            // Link frames act at once, also while training
            if (link_abort) begin
                abort_events <= abort_events + 2'd1;
                abort_epoch  <= header_epoch;
            end
            if (link_epoch) begin
                epoch_events <= epoch_events + 2'd1;
                epoch_value  <= epoch_frame;
            end
        end

    // ========================================================================
    // Failed-check count
    // ========================================================================

    // The count reaches ctrl_clk as a Gray count (torus_port), so a flush
    // steps it down to 0 one per cycle instead of clearing it in one edge.
    // Checks are counted only outside the countdown, which for a count
    // below 4,096 ends before the port can leave training.
    // The receive reset raises the flush asynchronously, so the flush and
    // the failed check each pass a flop of their own before the counter.
    /* verilator lint_off PROCASSINIT */
    logic [15:0] fail_count     = '0;
    logic        flush_first    = 1'b0;
    logic        flush_seen     = 1'b0;
    logic        fail_seen      = 1'b0;
    logic        fail_saturated = 1'b0;
    logic        fail_clearing  = 1'b0;
    /* verilator lint_on PROCASSINIT */
    logic        fail_step;

    // One adder steps both ways
    assign fail_step = fail_clearing ? fail_count != '0 : fail_seen && !fail_saturated;

    always_ff @(posedge rx_clk) begin
        flush_first    <= flush;
        flush_seen     <= flush_first;
        fail_seen      <= check_fail;
        fail_saturated <= fail_count == 16'hFFFF;

        if (flush_seen)            fail_clearing <= 1'b1;
        else if (fail_count == '0) fail_clearing <= 1'b0;

        if (fail_step) fail_count <= fail_count + {{15{fail_clearing}}, 1'b1};
    end

    assign fail_total = fail_count;

`ifndef SYNTHESIS
    always_ff @(posedge rx_clk)
        if (!flush) begin
            if (word_valid && state == CHECK)
                assert (!crc_step && !crc_step_late)
                    else $error("%m: CRC word compared before the last half step");
            if (word_valid && state == BOUNDARY && is_start)
                assert (crc == '1)
                    else $error("%m: frame started on a CRC other than all ones");
            assert (!(crc_step && crc_step_late))
                else $error("%m: two words in the CRC steps at once");
        end
`endif

    // Frame words go to the open slot as they arrive, and only the commit
    // makes them visible to the reader. The write is registered, which the
    // commit at the idle word after the CRC leaves time for.
    logic start_data;

    assign start_data = word_type == TYPE_EXCHANGE1 || word_type == TYPE_EXCHANGE2;

    always_ff @(posedge rx_clk or posedge flush)
        if (flush) begin
            slot_free      <= 1'b1;
            frame_whole    <= 1'b0;
            buffer_write   <= 1'b0;
            buffer_address <= '0;
            buffer_data    <= '0;
        end else begin
            slot_free      <= free_slots != 4'd0;
            buffer_write   <= 1'b0;
            buffer_address <= slot_base + 9'(state == BOUNDARY ? 6'd0 : word_index);
            buffer_data    <= state == HEADER ? {word_data[35:18], 18'h0} : word_data;
            if (word_valid && !training && slot_free)
                case (state)
                    BOUNDARY:        buffer_write <= is_start && start_data;
                    HEADER, PAYLOAD: buffer_write <= data_frame;
                    default:         buffer_write <= 1'b0;
                endcase

            if (word_valid && state == BOUNDARY && is_start)
                frame_whole <= !training && slot_free;
            else if (word_valid && (state == HEADER || state == PAYLOAD) && (training || !slot_free))
                frame_whole <= 1'b0;
        end

endmodule
