// ============================================================================
// torus_port.sv  One torus link port, pins to core frame streams
// ============================================================================

module torus_port #(
    parameter int PORT         = 0,
    parameter int CHECK_CYCLES = 24
) (
    // Link pins, P side of each LVDS pair
    output logic        tx_clk_pin,
    output logic [2:0]  tx_data_pin,
    input  logic        rx_clk_pin,
    input  logic [2:0]  rx_data_pin,

    // Clocks
    input  logic        tx_eclk,
    input  logic        tx_clk,
    input  logic        core_clk,
    input  logic        ctrl_clk,

    // Resets
    input  logic        tx_rst,
    input  logic        rx_rst_req,
    input  logic        core_rst,
    input  logic        ctrl_rst,

    // Receive frame stream, credits from the core end
    output logic [35:0] rx_data,
    output logic        rx_valid,
    output logic        rx_first,
    output logic        rx_last,
    output logic        rx_reset,
    input  logic        rx_credit,
    input  logic        rx_credit_reset,

    // Transmit frame stream, credits to the core end
    input  logic [35:0] tx_data,
    input  logic        tx_valid,
    input  logic        tx_first,
    input  logic        tx_last,
    input  logic        tx_reset,
    output logic        tx_credit,
    output logic        tx_credit_reset,

    // Status toward the node core
    output logic        link_up,
    output logic        link_down_event,
    output logic        abort_in,
    input  logic        abort_out,
    input  logic [39:0] epoch_local,
    input  logic        epoch_aborted,
    input  logic        node_ready,
    output logic [39:0] epoch_remote,
    output logic        epoch_remote_valid,

    // Status toward the registers
    output logic [15:0] monitor_status,
    output logic [15:0] crc_fail_count,

    // Further status of the link protocol, core_clk
    output logic [2:0]  link_down_cause,
    output logic        drained,
    output logic [7:0]  protocol_errors,

    // PRBS test, ctrl_clk: {clear count, PRBS31, check, send} in, and
    // {lanes locked, lane 2, lane 1, lane 0 error counts} out
    input  logic [4:0]  prbs_control,
    output logic [48:0] prbs_status
);

    import link_pkg::*;

    // ========================================================================
    // Physical layer
    // ========================================================================

    logic        rx_clk, rx_rst;
    logic        realign;
    logic        rx_word_valid;
    logic [35:0] rx_word;
    logic        rx_aligned;

    logic        tx_word_ready, tx_word_valid;
    logic [35:0] tx_word;

    logic        prbs_send_tx, prbs_long_tx;
    logic        prbs_check_rx, prbs_long_rx, prbs_clear_rx;
    logic [1:0]  prbs_clears_rx, prbs_clears_last;
    logic [47:0] prbs_errors_rx;
    logic        lanes_locked_rx;

    link_tx_phy transmitter (
        .tx_eclk     (tx_eclk),
        .tx_clk      (tx_clk),
        .tx_rst      (tx_rst),
        .word_valid  (tx_word_valid),
        .word_data   (tx_word),
        .word_ready  (tx_word_ready),
        .prbs_send   (prbs_send_tx),
        .prbs_long   (prbs_long_tx),
        .tx_clk_pin  (tx_clk_pin),
        .tx_data_pin (tx_data_pin)
    );

    link_rx_phy #(
        .CHECK_CYCLES (CHECK_CYCLES)
    ) receiver (
        .rx_clk_pin    (rx_clk_pin),
        .rx_data_pin   (rx_data_pin),
        .rx_rst_req    (rx_rst_req),
        .rx_clk        (rx_clk),
        .rx_rst        (rx_rst),
        .realign       (realign),
        .word_valid    (rx_word_valid),
        .word_data     (rx_word),
        .aligned       (rx_aligned),
        .prbs_check    (prbs_check_rx),
        .prbs_long     (prbs_long_rx),
        .prbs_clear    (prbs_clear_rx),
        .prbs_errors   (prbs_errors_rx),
        .lanes_locked  (lanes_locked_rx)
    );

    // ========================================================================
    // PRBS test crossings
    // ========================================================================

    // The settings are levels that change only between tests, and each
    // clear is carried as a count, so a bundle crossing is enough both ways
    link_bundle_sync #(.WIDTH(2)) prbs_to_tx (
        .source_clk (ctrl_clk), .source_rst (ctrl_rst), .source_data ({prbs_control[0], prbs_control[2]}),
        .dest_clk   (tx_clk),   .dest_rst   (tx_rst),   .dest_data   ({prbs_send_tx, prbs_long_tx})
    );

    link_bundle_sync #(.WIDTH(4)) prbs_to_rx (
        .source_clk (ctrl_clk), .source_rst (ctrl_rst), .source_data (prbs_control[4:1]),
        .dest_clk   (rx_clk),   .dest_rst   (rx_rst),   .dest_data   ({prbs_clears_rx, prbs_long_rx, prbs_check_rx})
    );

    always_ff @(posedge rx_clk or posedge rx_rst)
        if (rx_rst) begin
            prbs_clears_last <= '0;
            prbs_clear_rx    <= 1'b0;
        end else begin
            prbs_clears_last <= prbs_clears_rx;
            prbs_clear_rx    <= prbs_clears_rx != prbs_clears_last;
        end

    link_bundle_sync #(.WIDTH(49)) prbs_to_ctrl (
        .source_clk (rx_clk),   .source_rst (rx_rst),   .source_data ({lanes_locked_rx, prbs_errors_rx}),
        .dest_clk   (ctrl_clk), .dest_rst   (ctrl_rst), .dest_data   (prbs_status)
    );

    // ========================================================================
    // Crossing resets
    // ========================================================================

    // A reset of any one of the three port domains empties every crossing
    // between them, from both sides
    logic flush_tx_rx, flush_rx_tx, flush_tx_core, flush_core_tx, flush_rx_core, flush_core_rx;
    logic flush_tx, flush_rx;

    // The core flush clears the crossings and is also read as a level by the
    // core side, which keeps a frame that the router has begun. It is a flop
    // of core_clk, so both uses are safe.
    /* verilator lint_off SYNCASYNCNET */
    logic flush_core;
    /* verilator lint_on SYNCASYNCNET */

    // No side waits for a frame in progress. The core side pauses its
    // streams instead, so only its pending outputs are read.
    logic pending_core_tx, pending_core_rx;
    /* verilator lint_off UNUSEDSIGNAL */
    logic pending_tx_rx, pending_rx_tx, pending_tx_core, pending_rx_core;
    /* verilator lint_on UNUSEDSIGNAL */

    link_reset_bridge tx_rx_bridge (
        .clk_a (tx_clk),   .rst_a (tx_rst),   .busy_a (1'b0), .pending_a (pending_tx_rx), .flush_a (flush_tx_rx),
        .clk_b (rx_clk),   .rst_b (rx_rst),   .busy_b (1'b0), .pending_b (pending_rx_tx), .flush_b (flush_rx_tx)
    );

    link_reset_bridge tx_core_bridge (
        .clk_a (tx_clk),   .rst_a (tx_rst),   .busy_a (1'b0), .pending_a (pending_tx_core), .flush_a (flush_tx_core),
        .clk_b (core_clk), .rst_b (core_rst), .busy_b (1'b0), .pending_b (pending_core_tx), .flush_b (flush_core_tx)
    );

    link_reset_bridge rx_core_bridge (
        .clk_a (rx_clk),   .rst_a (rx_rst),   .busy_a (1'b0), .pending_a (pending_rx_core), .flush_a (flush_rx_core),
        .clk_b (core_clk), .rst_b (core_rst), .busy_b (1'b0), .pending_b (pending_core_rx), .flush_b (flush_core_rx)
    );

    // Each flush is a flop, asserted at once by its own reset, so that it is
    // glitch-free where it drives asynchronous clears
    always_ff @(posedge tx_clk or posedge tx_rst)
        if (tx_rst) flush_tx <= 1'b1;
        else        flush_tx <= flush_tx_rx | flush_tx_core;

    always_ff @(posedge rx_clk or posedge rx_rst)
        if (rx_rst) flush_rx <= 1'b1;
        else        flush_rx <= flush_rx_tx | flush_rx_core;

    always_ff @(posedge core_clk or posedge core_rst)
        if (core_rst) flush_core <= 1'b1;
        else          flush_core <= flush_core_tx | flush_core_rx;

    // Both streams hold from the cycle after a flush is asked for until the
    // flush ends. The hold is registered like the flush, and it covers the
    // cycle in which the acknowledge rises before the flush does.
    logic hold_core, hold_next;

    assign hold_next = pending_core_tx | pending_core_rx | flush_core_tx | flush_core_rx;

    always_ff @(posedge core_clk or posedge core_rst)
        if (core_rst) hold_core <= 1'b1;
        else          hold_core <= hold_next;

    // ========================================================================
    // Receive link layer, rx_clk
    // ========================================================================

    logic        training_rx;
    logic [1:0]  realign_events_rx, realign_events_last;

    logic        buffer_write;
    logic [8:0]  buffer_write_address, buffer_read_address;
    logic [35:0] buffer_write_data, buffer_read_data;
    logic [3:0]  committed, freed_rx;

    logic [1:0]  partner_state;
    logic        partner_ready, idle_seen;
    logic [1:0]  partner_train_events;
    logic [3:0]  expected;
    logic        reject;
    logic [1:0]  reject_count;
    logic        fields_valid;
    logic [3:0]  fields_ack;
    logic        fields_reject;
    logic [1:0]  fields_reject_count;
    logic [3:0]  fields_credit;
    logic [1:0]  trip_events, lock_lost_events;
    logic [15:0] fail_total;
    logic [7:0]  protocol_errors_rx;
    logic [1:0]  abort_events;
    logic [7:0]  abort_epoch;
    logic [1:0]  epoch_events;
    logic [39:0] epoch_value;

    link_rx_link receive_link (
        .rx_clk               (rx_clk),
        .flush                (flush_rx),
        .training             (training_rx),
        .restart              (realign),
        .lane_word_valid      (rx_word_valid),
        .lane_word            (rx_word),
        .buffer_write         (buffer_write),
        .buffer_address       (buffer_write_address),
        .buffer_data          (buffer_write_data),
        .committed            (committed),
        .freed                (freed_rx),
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
        .protocol_errors      (protocol_errors_rx),
        .abort_events         (abort_events),
        .abort_epoch          (abort_epoch),
        .epoch_events         (epoch_events),
        .epoch_value          (epoch_value)
    );

    link_dual_ram receive_buffer (
        .write_clk     (rx_clk),
        .write_enable  (buffer_write),
        .write_address (buffer_write_address),
        .write_data    (buffer_write_data),
        .read_clk      (core_clk),
        .read_address  (buffer_read_address),
        .read_data     (buffer_read_data)
    );

    // Training level and realign count from the transmit side
    // The receive side echoes the realign count two cycles after the
    // registered realign pulse has cleared its training state, so the
    // transmit side never acts on older facts
    logic [1:0] realign_echo, realign_echo_early;

    always_ff @(posedge rx_clk or posedge flush_rx)
        if (flush_rx) begin
            realign_events_last <= '0;
            realign             <= 1'b0;
            realign_echo_early  <= '0;
            realign_echo        <= '0;
        end else begin
            realign_events_last <= realign_events_rx;
            realign             <= realign_events_rx != realign_events_last;
            realign_echo_early  <= realign_events_last;
            realign_echo        <= realign_echo_early;
        end

    // ========================================================================
    // Transmit link layer, tx_clk
    // ========================================================================

    logic        training_tx;
    logic [1:0]  realign_events;
    logic        link_up_tx;
    logic [2:0]  down_cause;
    logic [1:0]  sent_state;
    logic        drained_tx;
    logic [7:0]  protocol_errors_tx;
    logic [3:0]  stored_tx, freed_tx, released;
    logic [39:0] epoch_tx;
    logic [1:0]  abort_requests_tx;
    logic        epoch_aborted_tx, node_ready_tx;
    logic [8:0]  replay_read_address;
    logic [35:0] replay_read_data;
    logic        clock_bad_ctrl, clock_bad_tx;

    // Receive facts for the transmit side
    localparam int RX_FACTS = 36;

    logic [RX_FACTS-1:0] rx_facts, rx_facts_tx;

    assign rx_facts = {rx_aligned, partner_state, partner_ready, idle_seen, partner_train_events,
                       expected, reject, reject_count, fields_valid, fields_ack, fields_reject,
                       fields_reject_count, fields_credit, trip_events, lock_lost_events, committed,
                       realign_echo};

    link_bundle_sync #(.WIDTH(RX_FACTS)) rx_to_tx (
        .source_clk (rx_clk), .source_rst (flush_rx), .source_data (rx_facts),
        .dest_clk   (tx_clk), .dest_rst   (flush_tx), .dest_data   (rx_facts_tx)
    );

    link_bundle_sync #(.WIDTH(3)) tx_to_rx (
        .source_clk (tx_clk), .source_rst (flush_tx), .source_data ({training_tx, realign_events}),
        .dest_clk   (rx_clk), .dest_rst   (flush_rx), .dest_data   ({training_rx, realign_events_rx})
    );

    // A third register beside the transmit link, because the synchronizer
    // may be placed far from the training decision that it feeds
    logic clock_bad_synced;

    link_sync clock_bad_sync (.clk(tx_clk), .in(clock_bad_ctrl), .out(clock_bad_synced));

    always_ff @(posedge tx_clk)
        clock_bad_tx <= clock_bad_synced;

    link_tx_link transmit_link (
        .tx_clk               (tx_clk),
        .flush                (flush_tx),
        .word_ready           (tx_word_ready),
        .word_valid           (tx_word_valid),
        .word_data            (tx_word),
        .rx_aligned           (rx_facts_tx[35]),
        .partner_state        (rx_facts_tx[34:33]),
        .partner_ready        (rx_facts_tx[32]),
        .idle_seen            (rx_facts_tx[31]),
        .partner_train_events (rx_facts_tx[30:29]),
        .expected             (rx_facts_tx[28:25]),
        .reject               (rx_facts_tx[24]),
        .reject_count         (rx_facts_tx[23:22]),
        .fields_valid         (rx_facts_tx[21]),
        .fields_ack           (rx_facts_tx[20:17]),
        .fields_reject        (rx_facts_tx[16]),
        .fields_reject_count  (rx_facts_tx[15:14]),
        .fields_credit        (rx_facts_tx[13:10]),
        .trip_events          (rx_facts_tx[9:8]),
        .lock_lost_events     (rx_facts_tx[7:6]),
        .rx_committed         (rx_facts_tx[5:2]),
        .rx_echo              (rx_facts_tx[1:0]),
        .clock_bad            (clock_bad_tx),
        .stored               (stored_tx),
        .freed                (freed_tx),
        .released             (released),
        .epoch_local          (epoch_tx),
        .abort_requests       (abort_requests_tx),
        .epoch_aborted        (epoch_aborted_tx),
        .node_ready           (node_ready_tx),
        .replay_address       (replay_read_address),
        .replay_data          (replay_read_data),
        .training             (training_tx),
        .realign_events       (realign_events),
        .link_up              (link_up_tx),
        .down_cause           (down_cause),
        .sent_state           (sent_state),
        .drained              (drained_tx),
        .protocol_errors      (protocol_errors_tx)
    );

    // ========================================================================
    // Core side, core_clk
    // ========================================================================

    logic        replay_write;
    logic [8:0]  replay_write_address;
    logic [35:0] replay_write_data;
    logic [3:0]  stored, released_core, committed_core, freed;
    logic [1:0]  abort_requests;
    logic        link_up_core, link_up_last;
    logic [2:0]  down_cause_core;
    logic        drained_core;
    logic [7:0]  protocol_errors_tx_core, protocol_errors_rx_core;
    logic [1:0]  abort_events_core, epoch_events_core, abort_events_last, epoch_events_last;
    logic [7:0]  abort_epoch_core;
    logic [39:0] epoch_value_core;

    link_dual_ram replay_buffer (
        .write_clk     (core_clk),
        .write_enable  (replay_write),
        .write_address (replay_write_address),
        .write_data    (replay_write_data),
        .read_clk      (tx_clk),
        .read_address  (replay_read_address),
        .read_data     (replay_read_data)
    );

    link_gray_sync stored_crossing (
        .source_clk (core_clk), .source_clear (flush_core), .source_count (stored),
        .dest_clk   (tx_clk),   .dest_count   (stored_tx)
    );

    link_gray_sync freed_to_tx (
        .source_clk (core_clk), .source_clear (flush_core), .source_count (freed),
        .dest_clk   (tx_clk),   .dest_count   (freed_tx)
    );

    link_gray_sync freed_to_rx (
        .source_clk (core_clk), .source_clear (flush_core), .source_count (freed),
        .dest_clk   (rx_clk),   .dest_count   (freed_rx)
    );

    link_gray_sync released_crossing (
        .source_clk (tx_clk),   .source_clear (flush_tx), .source_count (released),
        .dest_clk   (core_clk), .dest_count   (released_core)
    );

    link_gray_sync committed_crossing (
        .source_clk (rx_clk),   .source_clear (flush_rx), .source_count (committed),
        .dest_clk   (core_clk), .dest_count   (committed_core)
    );

    link_bundle_sync #(.WIDTH(44)) core_to_tx (
        .source_clk (core_clk), .source_rst (flush_core),
        .source_data ({epoch_local, abort_requests, epoch_aborted, node_ready}),
        .dest_clk   (tx_clk),   .dest_rst   (flush_tx),
        .dest_data   ({epoch_tx, abort_requests_tx, epoch_aborted_tx, node_ready_tx})
    );

    link_bundle_sync #(.WIDTH(13)) tx_to_core (
        .source_clk (tx_clk),   .source_rst (flush_tx),   .source_data ({link_up_tx, down_cause, drained_tx, protocol_errors_tx}),
        .dest_clk   (core_clk), .dest_rst   (flush_core), .dest_data   ({link_up_core, down_cause_core, drained_core, protocol_errors_tx_core})
    );

    link_bundle_sync #(.WIDTH(60)) rx_to_core (
        .source_clk (rx_clk),   .source_rst (flush_rx),
        .source_data ({abort_events, abort_epoch, epoch_events, epoch_value, protocol_errors_rx}),
        .dest_clk   (core_clk), .dest_rst   (flush_core),
        .dest_data   ({abort_events_core, abort_epoch_core, epoch_events_core, epoch_value_core, protocol_errors_rx_core})
    );

    // The receive stream's end and the core side's receive queue pause on a
    // copy of their own, placed beside them. It loads hold_next, as
    // hold_core does, and equals flush_core || hold_core in every cycle,
    // because hold_next includes flush_core's next value and both reset high. The shared pause ran from the flush
    // and hold registers across the device into the receive handshake
    // (port 0 on seed 3 of run 25, -0.19 ns).
    logic rx_pause;

    (* keep *)
    always_ff @(posedge core_clk or posedge core_rst)
        if (core_rst) rx_pause <= 1'b1;
        else          rx_pause <= hold_next;

`ifndef SYNTHESIS
    always_ff @(posedge core_clk)
        if (!core_rst)
            assert (rx_pause == (flush_core || hold_core))
                else $error("%m: the receive pause copy differs from flush_core || hold_core");
`endif

    // Port ends of the credit streams, which stop with the core side's
    // streams
    logic [35:0] side_tx_data, side_rx_data;
    logic        side_tx_valid, side_tx_first, side_tx_last, side_tx_ready;
    logic        side_rx_valid, side_rx_first, side_rx_last, side_rx_ready;
    logic        stream_pause;

    credit_receiver #(
        .DEPTH  (credit_pkg::TRANSMIT_DEPTH),
        .QUIET  (credit_pkg::QUIET)
    ) tx_receive (
        .clk          (core_clk),
        .rst          (core_rst),
        .flush        (stream_pause),
        .in_data      (tx_data),
        .in_valid     (tx_valid),
        .in_first     (tx_first),
        .in_last      (tx_last),
        .in_reset     (tx_reset),
        .credit       (tx_credit),
        .credit_reset (tx_credit_reset),
        .out_data     (side_tx_data),
        .out_valid    (side_tx_valid),
        .out_first    (side_tx_first),
        .out_last     (side_tx_last),
        .out_ready    (side_tx_ready),
        .epoch_byte   (8'h00)
    );

    // The core side's receive queue keeps a frame that it has begun through
    // a flush, so this end needs no whole-frame ready, and its input skid
    // keeps the queue's valid off the credit logic
    credit_sender #(
        .DEPTH       (credit_pkg::RECEIVE_DEPTH),
        .FRAME_WORDS (credit_pkg::FRAME_WORDS),
        .QUIET       (credit_pkg::QUIET),
        .SKID        (1'b1)
    ) rx_send (
        .clk          (core_clk),
        .rst          (core_rst),
        .flush        (rx_pause),
        .in_data      (side_rx_data),
        .in_valid     (side_rx_valid),
        .in_first     (side_rx_first),
        .in_last      (side_rx_last),
        .in_ready     (side_rx_ready),
        .out_data     (rx_data),
        .out_valid    (rx_valid),
        .out_first    (rx_first),
        .out_last     (rx_last),
        .out_reset    (rx_reset),
        .credit       (rx_credit),
        .credit_reset (rx_credit_reset)
    );

    // The core side's epoch compares use a copy registered here, so that the
    // epoch from the core does not run into the receive stream's handshake.
    // A frame that passes on the old byte in the cycle of a change is dropped
    // by the core end's own compare.
    logic [7:0] epoch_byte;

    always_ff @(posedge core_clk)
        epoch_byte <= epoch_local[7:0];

    link_core_side core_side (
        .core_clk       (core_clk),
        .rst            (core_rst),
        .flush          (flush_core),
        .hold           (hold_core),
        .link_up        (link_up_core),
        .pause          (stream_pause),
        .rx_pause       (rx_pause),
        .tx_data        (side_tx_data),
        .tx_valid       (side_tx_valid),
        .tx_first       (side_tx_first),
        .tx_last        (side_tx_last),
        .tx_ready       (side_tx_ready),
        .replay_write   (replay_write),
        .replay_address (replay_write_address),
        .replay_data    (replay_write_data),
        .stored         (stored),
        .released       (released_core),
        .rx_data        (side_rx_data),
        .rx_valid       (side_rx_valid),
        .rx_first       (side_rx_first),
        .rx_last        (side_rx_last),
        .rx_ready       (side_rx_ready),
        .buffer_address (buffer_read_address),
        .buffer_data    (buffer_read_data),
        .committed      (committed_core),
        .freed          (freed),
        .epoch_byte     (epoch_byte)
    );

    // ========================================================================
    // Status toward the node core
    // ========================================================================

    // The down event is kept through a flush of the crossings, so that a
    // reset of another domain still reports the link going down
    logic link_up_seen;

    assign link_up_seen = link_up_core && !flush_core;

    always_ff @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            link_up_last    <= 1'b0;
            link_down_event <= 1'b0;
        end else begin
            link_up_last    <= link_up_seen;
            link_down_event <= link_up_last && !link_up_seen;
        end

    // The largest count heard is kept in two stages: the heard count is
    // compared with the kept one in two 20-bit halves, and the halves decide
    // a cycle later. The crossing's output moves at most once in three
    // core_clk cycles, so no count is compared while the one before it is
    // still deciding (asserted below).
    logic        epoch_heard;
    logic [39:0] epoch_candidate;
    logic        upper_above, upper_equal, lower_above;

    always_ff @(posedge core_clk or posedge flush_core)
        if (flush_core) begin
            abort_requests     <= '0;
            abort_events_last  <= '0;
            epoch_events_last  <= '0;
            abort_in           <= 1'b0;
            epoch_heard        <= 1'b0;
            epoch_remote       <= '0;
            epoch_remote_valid <= 1'b0;
        end else begin
            if (abort_out) abort_requests <= abort_requests + 2'd1;

            abort_events_last  <= abort_events_core;
            epoch_events_last  <= epoch_events_core;
            abort_in           <= abort_events_core != abort_events_last && abort_epoch_core == epoch_local[7:0];
            epoch_heard        <= link_up_core && epoch_events_core != epoch_events_last;
            epoch_remote_valid <= 1'b0;

            // Largest count heard since the link came up
            if (!link_up_core) begin
                epoch_remote <= '0;
            end else if (epoch_heard) begin
                epoch_remote_valid <= 1'b1;
                if (upper_above || upper_equal && lower_above) epoch_remote <= epoch_candidate;
            end
        end

    always_ff @(posedge core_clk) begin
        epoch_candidate <= epoch_value_core;
        upper_above     <= epoch_value_core[39:20] > epoch_remote[39:20];
        upper_equal     <= epoch_value_core[39:20] == epoch_remote[39:20];
        lower_above     <= epoch_value_core[19:0] > epoch_remote[19:0];
    end

`ifndef SYNTHESIS
    always_ff @(posedge core_clk)
        if (!flush_core && epoch_heard)
            assert (epoch_events_core == epoch_events_last)
                else $error("%m: epoch count heard in two successive cycles");
`endif

    assign link_up         = link_up_seen;
    assign link_down_cause = down_cause_core;
    assign drained         = drained_core;
    assign protocol_errors = 8'(protocol_errors_tx_core) + 8'(protocol_errors_rx_core);

    // ========================================================================
    // Monitors, ctrl_clk
    // ========================================================================

    logic [15:0] fail_total_ctrl;
    logic [10:0] link_state_ctrl;

    link_clock_monitor monitor (
        .rx_clk     (rx_clk),
        .ctrl_clk   (ctrl_clk),
        .ctrl_rst   (ctrl_rst),
        .clock_bad  (clock_bad_ctrl)
    );

    link_gray_sync #(.WIDTH(16)) fail_crossing (
        .source_clk (rx_clk),   .source_clear (1'b0), .source_count (fail_total),
        .dest_clk   (ctrl_clk), .dest_count   (fail_total_ctrl)
    );

    link_bundle_sync #(.WIDTH(11)) state_to_ctrl (
        .source_clk (tx_clk),   .source_rst (flush_tx),
        .source_data ({link_up_tx, training_tx, down_cause, sent_state, rx_facts_tx[35], rx_facts_tx[34:33], rx_facts_tx[32]}),
        .dest_clk   (ctrl_clk), .dest_rst   (ctrl_rst),
        .dest_data  (link_state_ctrl)
    );

    assign crc_fail_count = fail_total_ctrl;
    assign monitor_status = {clock_bad_ctrl, link_state_ctrl, 2'(PORT), 2'b00};

`ifndef SYNTHESIS
    // ========================================================================
    // No transfer while a port domain is in reset
    // ========================================================================

    // Sampled in core_clk, with the three cycles that the request takes to
    // cross and register as the hold
    /* verilator lint_off PROCASSINIT */
    int unsigned reset_cycles = 0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge core_clk) begin
        reset_cycles <= tx_rst || rx_rst || core_rst ? reset_cycles + 1 : 0;
        if (reset_cycles >= 3)
            assert (!(side_tx_valid && side_tx_ready || side_rx_valid && side_rx_ready))
                else $error("%m: stream word moved in reset (tx_rst %b rx_rst %b core_rst %b)",
                            tx_rst, rx_rst, core_rst);
    end
`endif

endmodule
