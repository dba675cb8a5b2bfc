// ============================================================================
// tb_rx_crc.sv  Receive frame checks at the closest word spacing
// ============================================================================
`timescale 1ps/1ps

module tb_rx_crc;

    import link_pkg::*;

    // +spread adds one or two idle cycles between some words
    bit spread;

    initial spread = $test$plusargs("spread");

    // ========================================================================
    // Receive link
    // ========================================================================

    logic        rx_clk = 1'b0;
    logic        flush  = 1'b1;
    logic        lane_word_valid = 1'b0;
    logic [35:0] lane_word = IDLE_WORD;

    always #3333 rx_clk = ~rx_clk;

    logic        buffer_write;
    logic [8:0]  buffer_address;
    logic [35:0] buffer_data;
    logic [3:0]  committed;
    logic [1:0]  partner_state, partner_train_events, reject_count, fields_reject_count;
    logic        partner_ready, idle_seen, reject, fields_valid, fields_reject;
    logic [3:0]  expected, fields_ack, fields_credit;
    logic [1:0]  trip_events, lock_lost_events, abort_events, epoch_events;
    logic [15:0] fail_total;
    logic [7:0]  protocol_errors, abort_epoch;
    logic [39:0] epoch_value;

    // Every slot is freed at once
    link_rx_link dut (
        .rx_clk               (rx_clk),
        .flush                (flush),
        .training             (1'b0),
        .restart              (1'b0),
        .lane_word_valid      (lane_word_valid),
        .lane_word            (lane_word),
        .buffer_write         (buffer_write),
        .buffer_address       (buffer_address),
        .buffer_data          (buffer_data),
        .committed            (committed),
        .freed                (committed),
        .partner_state        (partner_state),
        .partner_ready        (partner_ready),
        .idle_seen            (idle_seen),
        .partner_train_events (partner_train_events),
        .expected             (expected),
        .reject               (reject),
        .reject_count         (reject_count),
        .fields_valid         (fields_valid),
        .fields_ack           (fields_ack),
        .fields_reject        (fields_reject),
        .fields_reject_count  (fields_reject_count),
        .fields_credit        (fields_credit),
        .trip_events          (trip_events),
        .lock_lost_events     (lock_lost_events),
        .fail_total           (fail_total),
        .protocol_errors      (protocol_errors),
        .abort_events         (abort_events),
        .abort_epoch          (abort_epoch),
        .epoch_events         (epoch_events),
        .epoch_value          (epoch_value)
    );

    // ========================================================================
    // Word source
    // ========================================================================

    // One word every three cycles, held between strobes as the lanes hold it
    task automatic send(input logic [35:0] word);
        int gap;
        gap = spread && $urandom_range(3) == 0 ? $urandom_range(2, 1) : 0;
        @(posedge rx_clk);
        lane_word_valid <= 1'b1;
        lane_word       <= word;
        @(posedge rx_clk);
        lane_word_valid <= 1'b0;
        repeat (1 + gap) @(posedge rx_clk);
    endtask

    task automatic send_frame(input logic [35:0] words [$], input bit corrupt);
        logic [31:0] crc;
        int          index, bit_index;
        crc = '1;
        foreach (words[i]) crc = crc32_step(crc, words[i]);
        words.push_back({4'h0, crc});
        if (corrupt) begin
            index     = $urandom_range(1) == 0 ? words.size() - 1 : 1;
            bit_index = $urandom_range(17, 3);
            words[index] = words[index] ^ (36'd1 << bit_index);
        end
        foreach (words[i]) send(words[i]);
        send(IDLE_WORD);
    endtask

    // ========================================================================
    // Frames
    // ========================================================================

    int          failures;
    int          sent_bad, sent_good, accepted;
    logic [3:0]  next_sequence;
    logic [39:0] last_epoch;
    logic [3:0]  last_ack;

    initial begin
        logic [35:0] words [$];
        logic [39:0] epoch;
        logic [3:0]  ack;
        logic [5:0]  points;
        int          kind;
        bit          corrupt;

        failures      = 0;
        sent_bad      = 0;
        sent_good     = 0;
        accepted      = 0;
        next_sequence = '0;
        last_epoch    = '0;
        last_ack      = '0;

        repeat (4) @(posedge rx_clk);
        flush <= 1'b0;
        repeat (2) send(IDLE_WORD);

        for (int frame = 0; frame < 600; frame++) begin
            kind    = $urandom_range(2);
            corrupt = $urandom_range(7) == 0;
            ack     = 4'($urandom);
            words.delete();
            case (kind)
                0: begin
                    words.push_back({TYPE_CONTROL, 32'h0});
                    words.push_back({18'h0, 4'h0, ack, 10'h0});
                end
                1: begin
                    epoch = {8'($urandom), 32'($urandom)};
                    words.push_back({TYPE_EPOCH, 8'h00, epoch[7:0], 16'h0});
                    words.push_back({12'h0, 6'd1, 4'h0, ack, 10'h0});
                    words.push_back({28'h0, epoch[39:32]});
                    words.push_back({4'h0, epoch[31:0]});
                end
                default: begin
                    points = 6'($urandom_range(31));
                    words.push_back({TYPE_EXCHANGE1, 32'($urandom)});
                    words.push_back({12'h0, points, next_sequence, ack, 10'h0});
                    for (int i = 0; i <= int'(points); i++) words.push_back(36'($urandom) | 36'({$urandom, 4'h0}));
                end
            endcase
            send_frame(words, corrupt);

            if (corrupt) begin
                sent_bad++;
            end else begin
                sent_good++;
                last_ack = ack;
                if (kind == 1) last_epoch = epoch;
                if (kind == 2) begin
                    accepted++;
                    next_sequence++;
                end
            end
        end
        repeat (12) @(posedge rx_clk);

        // Frame end check and failure monitor
        if (fail_total != 16'(sent_bad)) begin
            failures++;
            $display("FAIL failed checks: %0d counted, %0d corrupted frames", fail_total, sent_bad);
        end
        if (committed != 4'(accepted) || expected != next_sequence) begin
            failures++;
            $display("FAIL data frames: committed %0d expected %0d, sent %0d", committed, expected, accepted);
        end
        if (epoch_value != last_epoch || fields_ack != last_ack) begin
            failures++;
            $display("FAIL last passed frame: epoch %h ack %h, sent %h and %h", epoch_value, fields_ack, last_epoch, last_ack);
        end

        if (failures == 0) $display("PASS tb_rx_crc %0d frames, %0d corrupted", sent_good + sent_bad, sent_bad);
        else               $display("FAIL tb_rx_crc: %0d failures", failures);
        $finish;
    end

    initial begin
        #2000000000;
        $display("FAIL tb_rx_crc: time-out");
        $finish;
    end

endmodule
