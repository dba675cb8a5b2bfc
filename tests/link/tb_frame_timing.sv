// ============================================================================
// tb_frame_timing.sv  Epoch counts, go-back races and failed-check clears
// ============================================================================
`timescale 1ps/1ps

module tb_frame_timing;

    import link_pkg::*;

    // ========================================================================
    // Run options
    // ========================================================================

    // +test=epoch, +test=goback or +test=failcount picks the case, and
    // +points=16 or 32 the length of A's data frames
    string test;
    int    points;

    initial begin
        if (!$value$plusargs("test=%s", test)) test = "";
        if (!$value$plusargs("points=%d", points)) points = 32;
    end

    // ========================================================================
    // Clocks
    // ========================================================================

    // Side A runs nominal, side B 100 ppm fast. A's core clock is 0.3% slow,
    // because at exactly 4/5 of tx_clk the epoch crossing would reach the
    // transmit link in only a few phases of its words.
    localparam real ECLK_HALF_PS = 1666.6667;

    logic a_eclk = 1'b0, a_sclk = 1'b0;
    logic b_eclk = 1'b0, b_sclk = 1'b0;
    logic a_core = 1'b0, b_core = 1'b0;
    logic ctrl   = 1'b0;

    initial begin : a_edge_clock
        real    next_edge;
        longint last;
        next_edge = 1000.0;
        last      = 0;
        forever begin
            next_edge = next_edge + ECLK_HALF_PS;
            #(longint'(next_edge) - last);
            last   = longint'(next_edge);
            a_eclk = ~a_eclk;
        end
    end

    initial begin : b_edge_clock
        real    next_edge;
        longint last;
        next_edge = 1377.0;
        last      = 0;
        forever begin
            next_edge = next_edge + ECLK_HALF_PS / 1.0001;
            #(longint'(next_edge) - last);
            last   = longint'(next_edge);
            b_eclk = ~b_eclk;
        end
    end

    always @(posedge a_eclk) a_sclk <= ~a_sclk;
    always @(posedge b_eclk) b_sclk <= ~b_sclk;

    always #4180  a_core = ~a_core;
    always #4163  b_core = ~b_core;
    always #10000 ctrl   = ~ctrl;

    // ========================================================================
    // Ports
    // ========================================================================

    logic        a_tx_clk_pin, b_tx_clk_pin, a_rx_clk_pin, b_rx_clk_pin;
    logic [2:0]  a_tx_data_pin, b_tx_data_pin, a_rx_data_pin, b_rx_data_pin;

    logic        a_tx_rst = 1'b1, b_tx_rst = 1'b1;
    logic        a_rx_rst = 1'b1, b_rx_rst = 1'b1;
    logic        a_core_rst = 1'b1, b_core_rst = 1'b1;
    logic        a_ctrl_rst = 1'b1, b_ctrl_rst = 1'b1;

    logic [35:0] a_rx_data, b_rx_data, a_tx_data, b_tx_data;
    logic        a_rx_valid, a_rx_first, a_rx_last, a_rx_ready;
    logic        b_rx_valid, b_rx_first, b_rx_last, b_rx_ready;
    logic        a_tx_valid, a_tx_first, a_tx_last, a_tx_ready;
    logic        b_tx_valid, b_tx_first, b_tx_last, b_tx_ready;

    logic        a_link_up, b_link_up, a_down, b_down, a_abort_in, b_abort_in;
    logic [39:0] a_epoch = 40'h12_0000_0005, b_epoch = 40'h12_0000_0005;
    logic [39:0] a_epoch_remote, b_epoch_remote;
    logic        a_ready = 1'b1, b_ready = 1'b1;
    logic        a_epoch_remote_valid, b_epoch_remote_valid;
    logic [15:0] a_monitor, b_monitor, a_crc_fails, b_crc_fails;
    logic [2:0]  a_cause, b_cause;
    logic        a_drained, b_drained;
    logic [7:0]  a_protocol_errors, b_protocol_errors;
    logic [48:0] a_prbs_status, b_prbs_status;

    logic [35:0] a_port_rx_data, a_port_tx_data, b_port_rx_data, b_port_tx_data;
    logic        a_port_rx_valid, a_port_rx_first, a_port_rx_last, a_port_rx_reset, a_port_rx_credit, a_port_rx_credit_reset;
    logic        a_port_tx_valid, a_port_tx_first, a_port_tx_last, a_port_tx_reset, a_port_tx_credit, a_port_tx_credit_reset;
    logic        b_port_rx_valid, b_port_rx_first, b_port_rx_last, b_port_rx_reset, b_port_rx_credit, b_port_rx_credit_reset;
    logic        b_port_tx_valid, b_port_tx_first, b_port_tx_last, b_port_tx_reset, b_port_tx_credit, b_port_tx_credit_reset;

    port_streams ends_a (
        .core_clk (a_core), .core_rst (a_core_rst),
        .tx_data (a_tx_data), .tx_valid (a_tx_valid), .tx_first (a_tx_first), .tx_last (a_tx_last), .tx_ready (a_tx_ready),
        .rx_data (a_rx_data), .rx_valid (a_rx_valid), .rx_first (a_rx_first), .rx_last (a_rx_last), .rx_ready (a_rx_ready),
        .epoch_byte (a_epoch[7:0]),
        .port_tx_data (a_port_tx_data), .port_tx_valid (a_port_tx_valid), .port_tx_first (a_port_tx_first),
        .port_tx_last (a_port_tx_last), .port_tx_reset (a_port_tx_reset), .port_tx_credit (a_port_tx_credit),
        .port_tx_credit_reset (a_port_tx_credit_reset),
        .port_rx_data (a_port_rx_data), .port_rx_valid (a_port_rx_valid), .port_rx_first (a_port_rx_first),
        .port_rx_last (a_port_rx_last), .port_rx_reset (a_port_rx_reset), .port_rx_credit (a_port_rx_credit),
        .port_rx_credit_reset (a_port_rx_credit_reset)
    );

    port_streams ends_b (
        .core_clk (b_core), .core_rst (b_core_rst),
        .tx_data (b_tx_data), .tx_valid (b_tx_valid), .tx_first (b_tx_first), .tx_last (b_tx_last), .tx_ready (b_tx_ready),
        .rx_data (b_rx_data), .rx_valid (b_rx_valid), .rx_first (b_rx_first), .rx_last (b_rx_last), .rx_ready (b_rx_ready),
        .epoch_byte (b_epoch[7:0]),
        .port_tx_data (b_port_tx_data), .port_tx_valid (b_port_tx_valid), .port_tx_first (b_port_tx_first),
        .port_tx_last (b_port_tx_last), .port_tx_reset (b_port_tx_reset), .port_tx_credit (b_port_tx_credit),
        .port_tx_credit_reset (b_port_tx_credit_reset),
        .port_rx_data (b_port_rx_data), .port_rx_valid (b_port_rx_valid), .port_rx_first (b_port_rx_first),
        .port_rx_last (b_port_rx_last), .port_rx_reset (b_port_rx_reset), .port_rx_credit (b_port_rx_credit),
        .port_rx_credit_reset (b_port_rx_credit_reset)
    );

    torus_port #(.PORT(0)) port_a (
        .tx_clk_pin (a_tx_clk_pin), .tx_data_pin (a_tx_data_pin),
        .rx_clk_pin (a_rx_clk_pin), .rx_data_pin (a_rx_data_pin),
        .tx_eclk (a_eclk), .tx_clk (a_sclk), .core_clk (a_core), .ctrl_clk (ctrl),
        .tx_rst (a_tx_rst), .rx_rst_req (a_rx_rst), .core_rst (a_core_rst), .ctrl_rst (a_ctrl_rst),
        .rx_data (a_port_rx_data), .rx_valid (a_port_rx_valid), .rx_first (a_port_rx_first), .rx_last (a_port_rx_last),
        .rx_reset (a_port_rx_reset), .rx_credit (a_port_rx_credit), .rx_credit_reset (a_port_rx_credit_reset),
        .tx_data (a_port_tx_data), .tx_valid (a_port_tx_valid), .tx_first (a_port_tx_first), .tx_last (a_port_tx_last),
        .tx_reset (a_port_tx_reset), .tx_credit (a_port_tx_credit), .tx_credit_reset (a_port_tx_credit_reset),
        .link_up (a_link_up), .link_down_event (a_down), .abort_in (a_abort_in), .abort_out (1'b0),
        .epoch_local (a_epoch), .epoch_aborted (1'b0), .node_ready (a_ready), .epoch_remote (a_epoch_remote),
        .epoch_remote_valid (a_epoch_remote_valid),
        .monitor_status (a_monitor), .crc_fail_count (a_crc_fails),
        .link_down_cause (a_cause), .drained (a_drained), .protocol_errors (a_protocol_errors),
        .prbs_control (5'd0), .prbs_status (a_prbs_status)
    );

    torus_port #(.PORT(3)) port_b (
        .tx_clk_pin (b_tx_clk_pin), .tx_data_pin (b_tx_data_pin),
        .rx_clk_pin (b_rx_clk_pin), .rx_data_pin (b_rx_data_pin),
        .tx_eclk (b_eclk), .tx_clk (b_sclk), .core_clk (b_core), .ctrl_clk (ctrl),
        .tx_rst (b_tx_rst), .rx_rst_req (b_rx_rst), .core_rst (b_core_rst), .ctrl_rst (b_ctrl_rst),
        .rx_data (b_port_rx_data), .rx_valid (b_port_rx_valid), .rx_first (b_port_rx_first), .rx_last (b_port_rx_last),
        .rx_reset (b_port_rx_reset), .rx_credit (b_port_rx_credit), .rx_credit_reset (b_port_rx_credit_reset),
        .tx_data (b_port_tx_data), .tx_valid (b_port_tx_valid), .tx_first (b_port_tx_first), .tx_last (b_port_tx_last),
        .tx_reset (b_port_tx_reset), .tx_credit (b_port_tx_credit), .tx_credit_reset (b_port_tx_credit_reset),
        .link_up (b_link_up), .link_down_event (b_down), .abort_in (b_abort_in), .abort_out (1'b0),
        .epoch_local (b_epoch), .epoch_aborted (1'b0), .node_ready (b_ready), .epoch_remote (b_epoch_remote),
        .epoch_remote_valid (b_epoch_remote_valid),
        .monitor_status (b_monitor), .crc_fail_count (b_crc_fails),
        .link_down_cause (b_cause), .drained (b_drained), .protocol_errors (b_protocol_errors),
        .prbs_control (5'd0), .prbs_status (b_prbs_status)
    );

    // ========================================================================
    // Cables
    // ========================================================================

    real ab_skew [4] = '{0.0, 1800.0, 5000.0, 3100.0};
    real ba_skew [4] = '{700.0, 4200.0, 0.0, 2600.0};

    logic       ab_flip = 1'b0, ba_flip = 1'b0;
    logic [3:0] ab_in, ba_in, ab_out, ba_out;

    assign ab_in = {a_tx_clk_pin, a_tx_data_pin[2], a_tx_data_pin[1] ^ ab_flip, a_tx_data_pin[0]};
    assign ba_in = {b_tx_clk_pin, b_tx_data_pin[2], b_tx_data_pin[1] ^ ba_flip, b_tx_data_pin[0]};

    for (genvar w = 0; w < 4; w++) begin : cable
        tb_cable_wire ab (.in(ab_in[w]), .delay_ps(2000.0 + ab_skew[w]), .out(ab_out[w]));
        tb_cable_wire ba (.in(ba_in[w]), .delay_ps(2000.0 + ba_skew[w]), .out(ba_out[w]));
    end

    assign b_rx_clk_pin  = ab_out[3];
    assign b_rx_data_pin = ab_out[2:0];
    assign a_rx_clk_pin  = ba_out[3];
    assign a_rx_data_pin = ba_out[2:0];

    // ========================================================================
    // Checks
    // ========================================================================

    int errors = 0;

    task automatic fail(input string check, input string message);
        errors++;
        $display("%t FAIL %s: %s", $realtime, check, message);
    endtask

    int a_downs = 0, b_downs = 0;

    always @(posedge a_core) if (a_down) a_downs++;
    always @(posedge b_core) if (b_down) b_downs++;

    // ========================================================================
    // Routers
    // ========================================================================

    // A offers a_quota frames of the chosen length, each with a serial in its
    // address field, and keeps every frame its port took, in order. Index i
    // of that list is the frame of sequence number i mod 16, because the
    // link stays up from power-up.
    int          a_quota = 0, b_quota = 0;
    int unsigned serial_ab = 0, serial_ba = 0;
    logic [35:0] a_frame [$];
    int          a_index = 0;
    logic [35:0] a_taken [$][$];

    task automatic make_frame(input logic [7:0] epoch_byte, input int unsigned serial, input int length,
                              ref logic [35:0] frame [$]);
        frame.push_back({4'd2, 8'h30, epoch_byte, 8'(serial >> 12), 8'h00});
        frame.push_back({12'(serial), 6'(length - 1), 18'h0});
        for (int i = 0; i < length; i++)
            frame.push_back({$urandom, 4'($urandom)});
    endtask

    always @(posedge a_core) begin
        if (a_tx_valid && a_tx_ready) begin
            a_index++;
            if (a_index == a_frame.size()) begin
                a_taken.push_back(a_frame);
                a_frame.delete();
                a_index = 0;
            end
        end
        if (a_frame.size() == 0 && a_quota > 0) begin
            a_quota--;
            make_frame(a_epoch[7:0], serial_ab++, points, a_frame);
        end
        a_tx_valid <= a_frame.size() != 0;
        a_tx_data  <= a_frame.size() != 0 ? a_frame[a_index] : '0;
        a_tx_first <= a_index == 0;
        a_tx_last  <= a_frame.size() != 0 && a_index == a_frame.size() - 1;
        a_rx_ready <= 1'b1;
    end

    logic [35:0] b_frame [$];
    int          b_index = 0;

    always @(posedge b_core) begin
        if (b_tx_valid && b_tx_ready) begin
            b_index++;
            if (b_index == b_frame.size()) begin
                b_frame.delete();
                b_index = 0;
            end
        end
        if (b_frame.size() == 0 && b_quota > 0) begin
            b_quota--;
            make_frame(b_epoch[7:0], serial_ba++, 32, b_frame);
        end
        b_tx_valid <= b_frame.size() != 0;
        b_tx_data  <= b_frame.size() != 0 ? b_frame[b_index] : '0;
        b_tx_first <= b_index == 0;
        b_tx_last  <= b_frame.size() != 0 && b_index == b_frame.size() - 1;
        b_rx_ready <= 1'b1;
    end

    // ========================================================================
    // Frame decoders
    // ========================================================================

    // Words are sorted by the rules of Torus Link Protocol 4.3, on four
    // streams: the words each transmitter hands to its output gearing, and
    // the words each receiver takes from its lanes
    localparam int A_SENDS = 0, B_SENDS = 1, B_HEARS = 2, A_HEARS = 3;

    typedef enum {AT_BOUNDARY, IN_FRAME, AT_CLOSE, HUNTING} decode_t;

    decode_t     decode_state [4] = '{HUNTING, HUNTING, HUNTING, HUNTING};
    logic [35:0] decode_words [4][$];
    int          decode_length [4];
    bit          watching [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
    int          failed_frames [4] = '{0, 0, 0, 0};
    int          first_word_failures [4] = '{0, 0, 0, 0};
    longint      a_cycle = 0, b_cycle = 0;

    function automatic int frame_length(input logic [35:0] h0, input logic [35:0] h1);
        case (h0[35:32])
            4'd1, 4'd2: return 3 + int'(h1[23:18]) + 1;
            4'd4:       return 5;
            default:    return 3;
        endcase
    endfunction

    function automatic bit crc_matches(input logic [35:0] words [$]);
        logic [31:0] crc;
        crc = '1;
        for (int i = 0; i < words.size() - 1; i++) crc = crc32_step(crc, words[i]);
        return words[words.size() - 1] == {4'h0, crc};
    endfunction

    task automatic decode_failure(input int stream, input string message);
        failed_frames[stream]++;
        if (watching[stream] && (stream == B_HEARS || stream == A_HEARS))
            $display("%t %s: %s", $realtime, stream == B_HEARS ? "A to B" : "B to A", message);
    endtask

    task automatic decode_word(input int stream, input logic [35:0] word, input longint cycle);
        case (decode_state[stream])
            AT_BOUNDARY, HUNTING: begin
                if (word == IDLE_WORD || is_train_word(word)) begin
                    decode_state[stream] = AT_BOUNDARY;
                end else if (decode_state[stream] == AT_BOUNDARY) begin
                    if (word[35:32] >= 4'd1 && word[35:32] <= 4'd5) begin
                        decode_words[stream].delete();
                        decode_words[stream].push_back(word);
                        decode_length[stream] = 3;
                        decode_state[stream] = IN_FRAME;
                        frame_started(stream, word, cycle);
                    end else begin
                        decode_failure(stream, $sformatf("frame whose first word %h is no frame start", word));
                        first_word_failures[stream]++;
                        decode_state[stream] = HUNTING;
                    end
                end
            end
            IN_FRAME: begin
                decode_words[stream].push_back(word);
                if (decode_words[stream].size() == 2) begin
                    decode_length[stream] = frame_length(decode_words[stream][0], word);
                    if (word[23] && decode_words[stream][0][35:32] <= 4'd2) begin
                        decode_failure(stream, "data frame of more than 32 points");
                        decode_state[stream] = HUNTING;
                    end
                end
                if (decode_state[stream] == IN_FRAME && decode_words[stream].size() == decode_length[stream] - 1)
                    crc_next(stream, decode_words[stream][0], cycle);
                if (decode_state[stream] == IN_FRAME && decode_words[stream].size() == decode_length[stream]) begin
                    decode_state[stream] = AT_CLOSE;
                    frame_closed(stream, cycle);
                end
            end
            default: begin
                if (word != IDLE_WORD) begin
                    decode_failure(stream, $sformatf("no idle word after the CRC word (%h)", word));
                    decode_state[stream] = HUNTING;
                end else if (!crc_matches(decode_words[stream])) begin
                    decode_failure(stream, $sformatf("CRC mismatch in a frame of type %0d",
                                                     decode_words[stream][0][35:32]));
                    decode_state[stream] = AT_BOUNDARY;
                end else begin
                    decode_state[stream] = AT_BOUNDARY;
                    frame_passed(stream, decode_words[stream]);
                end
            end
        endcase
    endtask

    always @(posedge a_sclk) begin
        a_cycle++;
        if (port_a.tx_word_ready) decode_word(A_SENDS, port_a.tx_word, a_cycle);
    end

    always @(posedge b_sclk) begin
        b_cycle++;
        if (port_b.tx_word_ready) decode_word(B_SENDS, port_b.tx_word, b_cycle);
    end

    always @(posedge port_b.rx_clk) if (port_b.rx_word_valid) decode_word(B_HEARS, port_b.rx_word, 0);
    always @(posedge port_a.rx_clk) if (port_a.rx_word_valid) decode_word(A_HEARS, port_a.rx_word, 0);

    // ========================================================================
    // Frame events
    // ========================================================================

    // Frame starts and closes at the transmitters, in tx_clk cycles. The
    // close is the slot in which the CRC word is taken, which is the frame
    // boundary that chooses the next frame.
    longint a_start_cycle = 0, a_close_cycle = 0;
    logic [3:0] a_start_type;
    event   a_frame_start, a_frame_close;

    // Planted failures: the CRC word of the next link frame of a side gets
    // one bit of lane 1 inverted in mid-word
    bit plant_ab = 1'b0, plant_ba = 1'b0;
    int planted_ab = 0, planted_ba = 0;
    event plant_ab_now, plant_ba_now;

    task automatic frame_started(input int stream, input logic [35:0] h0, input longint cycle);
        if (stream == A_SENDS) begin
            a_start_cycle = cycle;
            a_start_type  = h0[35:32];
            -> a_frame_start;
        end
    endtask

    // The CRC word is composed in the slot in which the word before it is
    // taken
    task automatic crc_next(input int stream, input logic [35:0] h0, input longint cycle);
        if (stream == A_SENDS && plant_ab && h0[35:32] >= 4'd3) begin
            plant_ab = 1'b0;
            planted_ab++;
            -> plant_ab_now;
        end
        if (stream == B_SENDS && plant_ba && h0[35:32] >= 4'd3) begin
            plant_ba = 1'b0;
            planted_ba++;
            -> plant_ba_now;
        end
    endtask

    task automatic frame_closed(input int stream, input longint cycle);
        if (stream == A_SENDS) begin
            a_close_cycle = cycle;
            -> a_frame_close;
        end
    endtask

    initial forever begin
        @(plant_ab_now);
        #19000 ab_flip = 1'b1;
        #1500  ab_flip = 1'b0;
    end

    initial forever begin
        @(plant_ba_now);
        #19000 ba_flip = 1'b1;
        #1500  ba_flip = 1'b0;
    end

    // ========================================================================
    // Passed frames
    // ========================================================================

    // Epoch counts the node held since the check began
    bit          epoch_checking = 1'b0;
    bit          held_epochs [logic [39:0]];
    int          epoch_frames = 0;

    always @(a_epoch) if (epoch_checking) held_epochs[a_epoch] = 1'b1;

    // Link fields of B's passed frames, as A's receiver takes them:
    // {ack, reject, reject_num, credit}
    logic [10:0] b_fields = '0;
    int          b_field_frames = 0;

    // Data frames from A on the wire, and the sequence numbers allowed
    int          data_frames = 0;
    int          allowed_sequence = -1;

    task automatic frame_passed(input int stream, input logic [35:0] words [$]);
        if (stream == B_HEARS && words[0][35:32] == 4'd4 && epoch_checking) begin
            logic [39:0] count;
            count = {words[2][7:0], words[3][31:0]};
            epoch_frames++;
            if (!held_epochs.exists(count))
                fail("epoch", $sformatf("epoch frame carries %h, a count that A never held", count));
        end

        if (stream == B_HEARS && words[0][35:32] <= 4'd2 && watching[B_HEARS]) begin
            int unsigned sequence_number;
            int          index;
            sequence_number = words[1][17:14];
            data_frames++;
            index = -1;
            for (int i = a_taken.size() - 1; i >= 0 && i >= a_taken.size() - 16; i--)
                if (i % 16 == sequence_number) begin
                    index = i;
                    break;
                end
            if (allowed_sequence >= 0 && sequence_number != allowed_sequence)
                fail("goback", $sformatf("data frame with sequence %0d, only %0d may be sent", sequence_number,
                                         allowed_sequence));
            if (index < 0)
                fail("goback", $sformatf("data frame with sequence %0d, which no stored frame has", sequence_number));
            else if (words.size() != a_taken[index].size() + 1 || words[0] != a_taken[index][0]
                     || words[1][35:18] != a_taken[index][1][35:18])
                fail("goback", $sformatf("data frame with sequence %0d carries header %h %h, not %h %h of its slot",
                                         sequence_number, words[0], words[1][35:18], a_taken[index][0],
                                         a_taken[index][1][35:18]));
            else
                for (int i = 2; i < words.size() - 1; i++)
                    if (words[i] != a_taken[index][i]) begin
                        fail("goback", $sformatf("data frame with sequence %0d differs from its slot in word %0d",
                                                 sequence_number, i));
                        break;
                    end
        end

        if (stream == A_HEARS) begin
            b_fields = words[1][13:3];
            b_field_frames++;
        end
    endtask

    // ========================================================================
    // Failed-check count crossing
    // ========================================================================

    // The Gray word that carries port A's failed-check count to ctrl_clk
    // may change one bit at a time only. A ctrl_clk edge that falls within
    // the skew of the bits that change can capture any mix of their old and
    // new values, so every such mix must read as a count the port held.
    logic [15:0] gray_last = '0;
    bit          held_counts [logic [15:0]];
    int          gray_steps = 0;
    int unsigned torn_reads = 0;

    function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
        logic [15:0] binary;
        binary[15] = gray[15];
        for (int i = 14; i >= 0; i--) binary[i] = binary[i + 1] ^ gray[i];
        return binary;
    endfunction

    initial begin
        held_counts[16'd0] = 1'b1;
    end

    always @(port_a.fail_crossing.gray) begin
        logic [15:0] changed, mix;
        int          bits [$];
        bit          reported [logic [15:0]];
        bits.delete();
        reported.delete();
        changed = port_a.fail_crossing.gray ^ gray_last;
        held_counts[gray_to_binary(port_a.fail_crossing.gray)] = 1'b1;
        if ($countones(changed) > 1)
            fail("failcount", $sformatf("Gray count moved %0d bits at once, %b to %b (count %0d to %0d)",
                                        $countones(changed), gray_last, port_a.fail_crossing.gray,
                                        gray_to_binary(gray_last), gray_to_binary(port_a.fail_crossing.gray)));
        for (int i = 0; i < 16; i++) if (changed[i]) bits.push_back(i);
        if (bits.size() <= 12)
            for (int pick = 0; pick < (1 << bits.size()); pick++) begin
                mix = gray_last;
                foreach (bits[k]) if (pick[k]) mix[bits[k]] = port_a.fail_crossing.gray[bits[k]];
                if (!held_counts.exists(gray_to_binary(mix)) && !reported.exists(gray_to_binary(mix))) begin
                    reported[gray_to_binary(mix)] = 1'b1;
                    torn_reads++;
                    fail("failcount", $sformatf("CRC_FAIL can read %0d, a count the port never held (Gray %b)",
                                                gray_to_binary(mix), mix));
                end
            end
        gray_last = port_a.fail_crossing.gray;
        gray_steps++;
    end

    // The readout itself
    always @(posedge ctrl)
        if (!held_counts.exists(a_crc_fails))
            fail("failcount", $sformatf("CRC_FAIL reads %0d, a count the port never held", a_crc_fails));

    // ========================================================================
    // Cases
    // ========================================================================

    task automatic wait_up(input realtime limit_us);
        realtime start;
        start = $realtime;
        while (!(a_link_up && b_link_up) && $realtime - start < limit_us * 1.0e6) #100000;
        if (!(a_link_up && b_link_up)) begin
            fail("train", $sformatf("links not up within %0.0f us", limit_us));
            $display("FAIL tb_frame_timing %s errors=%0d", test, errors);
            $finish;
        end
    endtask

    // Epoch frames of A while its count changes. A is not ready, so it repeats
    // its count every 64 words. Each change is placed a further core_clk
    // cycle after the start of an epoch frame, over a whole repeat period,
    // and alternates between the two counts. Where each change reaches the
    // transmit clock is noted against the epoch frames around it.
    localparam int WINDOW_FIRST = -6, WINDOW_LAST = 18;

    longint epoch_landed [$];
    longint epoch_starts [$];
    logic [39:0] epoch_tx_last = '0;

    always @(posedge a_sclk) begin
        if (epoch_checking && port_a.epoch_tx != epoch_tx_last) epoch_landed.push_back(a_cycle);
        epoch_tx_last = port_a.epoch_tx;
    end

    always @(a_frame_start) if (epoch_checking && a_start_type == 4'd4) epoch_starts.push_back(a_start_cycle);

    function automatic int uncovered(input bit report);
        bit covered [WINDOW_LAST - WINDOW_FIRST + 1];
        int missing;
        foreach (covered[i]) covered[i] = 1'b0;
        foreach (epoch_landed[i])
            foreach (epoch_starts[j])
                if (epoch_landed[i] - epoch_starts[j] >= WINDOW_FIRST && epoch_landed[i] - epoch_starts[j] <= WINDOW_LAST)
                    covered[epoch_landed[i] - epoch_starts[j] - WINDOW_FIRST] = 1'b1;
        missing = 0;
        foreach (covered[i])
            if (!covered[i]) begin
                missing++;
                if (report) $display("%t no change reached cycle %0d of an epoch frame", $realtime, i + WINDOW_FIRST);
            end
        return missing;
    endfunction

    task automatic epoch_sweep(input logic [39:0] from_count, input logic [39:0] to_count);
        int frames_before, changes, missing;
        a_epoch = from_count;
        #5000000;
        held_epochs.delete();
        held_epochs[from_count] = 1'b1;
        held_epochs[to_count]   = 1'b1;
        epoch_landed.delete();
        epoch_starts.delete();
        frames_before  = epoch_frames;
        epoch_checking = 1'b1;

        // Sweeps of a whole repeat period until every cycle is reached
        changes = 0;
        do begin
            for (int delay = 0; delay < 160; delay++) begin
                do @(a_frame_start); while (a_start_type != 4'd4);
                repeat (delay) @(posedge a_core);
                a_epoch = a_epoch == from_count ? to_count : from_count;
                changes++;
            end
        end while (uncovered(1'b0) != 0 && changes < 800);
        #5000000;
        epoch_checking = 1'b0;
        missing = uncovered(1'b1);
        $display("%t epoch %h to %h: %0d changes, %0d epoch frames decoded, %0d of %0d tx_clk cycles from %0d to %0d of a frame start reached",
                 $realtime, from_count, to_count, changes, epoch_frames - frames_before,
                 WINDOW_LAST - WINDOW_FIRST + 1 - missing, WINDOW_LAST - WINDOW_FIRST + 1, WINDOW_FIRST, WINDOW_LAST);
        if (missing != 0) fail("epoch", "the changes did not reach every cycle of an epoch frame");
        if (epoch_frames - frames_before < changes) fail("epoch", "too few epoch frames decoded");
    endtask

    // Go-back race. The link fields of B's frames reach A's transmit link
    // through a gate, which holds them while B fails one of A's link frames
    // and then takes A's frame k, and lets the reject from O = k and the
    // acknowledge to k + 1 in at chosen cycles around the frame boundary
    // that takes the go-back.
    logic        gate_valid, gate_reject;
    logic [3:0]  gate_ack, gate_credit;
    logic [1:0]  gate_count;

    task automatic gate_close();
        gate_valid  = 1'b1;
        gate_ack    = b_fields[10:7];
        gate_reject = b_fields[6];
        gate_count  = b_fields[5:4];
        gate_credit = b_fields[3:0];
        force port_a.transmit_link.fields_valid        = gate_valid;
        force port_a.transmit_link.fields_ack          = gate_ack;
        force port_a.transmit_link.fields_reject       = gate_reject;
        force port_a.transmit_link.fields_reject_count = gate_count;
        force port_a.transmit_link.fields_credit       = gate_credit;
    endtask

    task automatic gate_open();
        release port_a.transmit_link.fields_valid;
        release port_a.transmit_link.fields_ack;
        release port_a.transmit_link.fields_reject;
        release port_a.transmit_link.fields_reject_count;
        release port_a.transmit_link.fields_credit;
    endtask

    task automatic wait_fields(input string what, input bit want_reject, input logic [3:0] want_ack,
                               input logic [1:0] want_count);
        realtime start;
        start = $realtime;
        while (!(b_fields[10:7] == want_ack && b_fields[6] == want_reject && b_fields[5:4] == want_count)
               && $realtime - start < 20.0e6) #20000;
        if ($realtime - start >= 20.0e6)
            fail("goback", $sformatf("%s: no frame from B with ack %0d reject %b reject_num %0d", what, want_ack,
                                     want_reject, want_count));
    endtask

    bit offsets_seen [int];

    task automatic goback_race(input int delay);
        int          k, fails_before, downs_before;
        logic [1:0]  count;
        logic [10:0] reject_fields, ack_fields;
        longint      ack_cycle, start_cycle, boundary_cycle;

        // O = N = H = T = k
        k = a_taken.size();
        if (!a_drained || b_fields[10:7] != 4'(k)) fail("goback", $sformatf("A not drained at %0d frames", k));
        fails_before = failed_frames[B_HEARS];
        downs_before = a_downs + b_downs;
        count        = b_fields[5:4];
        gate_close();

        // B fails a link frame of A, then takes frame k
        plant_ab = 1'b1;
        wait_fields("reject", 1'b1, 4'(k), count + 2'd1);
        reject_fields = b_fields;
        a_quota = 1;
        wait_fields("acknowledge", 1'b0, 4'(k + 1), count + 2'd1);
        ack_fields = b_fields;

        // Reject in at the start of A's next frame, acknowledge delay cycles
        // later
        allowed_sequence = k % 16;
        @(a_frame_start);
        start_cycle = a_start_cycle;
        @(negedge a_sclk);
        {gate_ack, gate_reject, gate_count, gate_credit} = reject_fields;
        repeat (delay) @(negedge a_sclk);
        {gate_ack, gate_reject, gate_count, gate_credit} = ack_fields;
        ack_cycle = a_cycle + 1;
        if (a_close_cycle < start_cycle) @(a_frame_close);
        boundary_cycle = a_close_cycle;
        offsets_seen[int'(ack_cycle - boundary_cycle)] = 1'b1;
        #4000000;
        gate_open();
        #2000000;
        allowed_sequence = -1;
        $display("%t go-back from O = %0d: acknowledge %0d cycles from the boundary at cycle %0d, %0d failed checks at B (1 planted), links %s",
                 $realtime, k, ack_cycle - boundary_cycle, boundary_cycle, failed_frames[B_HEARS] - fails_before,
                 a_downs + b_downs == downs_before ? "up" : "DOWN");
        if (failed_frames[B_HEARS] - fails_before != 1)
            fail("goback", $sformatf("%0d failed checks at B, one planted", failed_frames[B_HEARS] - fails_before));
        if (a_downs + b_downs != downs_before || !a_link_up || !b_link_up) fail("goback", "link went down");
    endtask

    // Every domain of both ports reset at once, as at power-up. The replay
    // buffers keep their contents, as the EBR does.
    task automatic power_up();
        foreach (watching[i]) watching[i] = 1'b0;
        a_tx_rst = 1; b_tx_rst = 1; a_rx_rst = 1; b_rx_rst = 1;
        a_core_rst = 1; b_core_rst = 1; a_ctrl_rst = 1; b_ctrl_rst = 1;
        #1000000;
        a_taken.delete();
        b_fields = '0;
        a_tx_rst = 0; b_tx_rst = 0; a_rx_rst = 0; b_rx_rst = 0;
        a_core_rst = 0; b_core_rst = 0; a_ctrl_rst = 0; b_ctrl_rst = 0;
        wait_up(150.0);
        #5000000;
        foreach (watching[i]) watching[i] = 1'b1;
    endtask

    initial begin
        #100000;
        a_tx_rst = 0; b_tx_rst = 0; a_rx_rst = 0; b_rx_rst = 0;
        a_core_rst = 0; b_core_rst = 0; a_ctrl_rst = 0; b_ctrl_rst = 0;
        wait_up(150.0);
        #5000000;
        foreach (watching[i]) watching[i] = 1'b1;
        failed_frames = '{0, 0, 0, 0};

        case (test)

            // Torus Link Protocol 4.1 and 7.1: an epoch frame carries a count
            // that the node held
            "epoch": begin
                a_ready = 1'b0;
                epoch_sweep(40'h16_FFFF_FFFF, 40'h17_0000_0000);
                epoch_sweep(40'h1F_0000_0000, 40'h21_FFFF_FFFF);
                a_ready = 1'b1;
                if (failed_frames[B_HEARS] != 0) fail("epoch", "failed checks at B");
            end

            // Torus Link Protocol 5.3 and 4.3: the go-back from O = 8 with the
            // acknowledge to 9 around its boundary, which must send frame 8
            // from its own slot or nothing
            "goback": begin
                for (int delay = 0; delay <= 24; delay++) begin
                    realtime start;
                    if (delay != 0) power_up();
                    a_quota = 8;
                    start   = $realtime;
                    while (!(a_taken.size() == 8 && a_drained && b_fields[10:7] == 4'd8) && $realtime - start < 40.0e6)
                        #100000;
                    goback_race(delay);
                end
                for (int offset = -8; offset <= 8; offset++)
                    if (!offsets_seen.exists(offset))
                        fail("goback", $sformatf("no acknowledge %0d cycles from the boundary", offset));
                $display("%t %0d-point frames: %0d data frames on the wire, %0d frames failed at B, %0d with no frame start",
                         $realtime, points, data_frames, failed_frames[B_HEARS], first_word_failures[B_HEARS]);
            end

            // Pins and Clocks 4.1, Torus Link Protocol 9.2: five failed
            // checks at A, then a transmit reset of A clears the count
            "failcount": begin
                for (int i = 0; i < 5; i++) begin
                    plant_ba = 1'b1;
                    #17000000;
                end
                #2000000;
                $display("%t A counts %0d failed checks, Gray %b", $realtime, a_crc_fails, port_a.fail_crossing.gray);
                if (a_crc_fails != 16'd5) fail("failcount", $sformatf("A counts %0d failed checks, not 5", a_crc_fails));
                @(posedge a_sclk) a_tx_rst <= 1'b1;
                repeat (20) @(posedge a_sclk);
                a_tx_rst <= 1'b0;
                #5000000;
                $display("%t after the transmit reset: A counts %0d, Gray %b, %0d Gray steps, %0d readable counts never held",
                         $realtime, a_crc_fails, port_a.fail_crossing.gray, gray_steps, torn_reads);
                wait_up(400.0);
            end

            default: fail("test", $sformatf("unknown test '%s'", test));
        endcase

        if (errors == 0) $display("PASS tb_frame_timing %s", test);
        else             $display("FAIL tb_frame_timing %s errors=%0d", test, errors);
        $finish;
    end

    initial begin
        #(64'd3_000_000_000);
        fail("time", "run limit reached");
        $display("FAIL tb_frame_timing %s errors=%0d", test, errors);
        $finish;
    end

endmodule
