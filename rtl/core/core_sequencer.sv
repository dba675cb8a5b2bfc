// ============================================================================
// core_sequencer.sv  Exchange sequencer and node state broadcast
// ============================================================================

module core_sequencer
    import core_pkg::*;
(
    input  logic              clk,
    input  logic              rst,

    input  logic              start,
    input  logic              charges_valid,
    input  logic [3:0]        link_up,
    input  logic [3:0]        link_down_event,
    input  logic [3:0]        abort_in,
    input  logic [3:0][39:0]  epoch_remote,
    input  logic [3:0]        epoch_remote_valid,

    input  logic              all_injected,
    input  logic              injectors_idle,
    input  logic [3:0]        port_drained,
    input  logic [3:0]        inverse_done,

    // Kept in its binary codes, which the gate-level testbenches read
    (* fsm_encoding = "none" *)
    output sequence_t         sequence_state,
    output logic [5:0]        run_clear,
    output logic              busy,
    output logic              done,
    output logic              aborted,
    output logic              start_refused,
    output logic [39:0]       epoch,
    output logic              fwd_start,
    output logic              engine_abort,
    output logic [31:0]       timestep_cycle,

    // Broadcast copies
    output logic [3:0]        abort_out,
    output logic [3:0][39:0]  epoch_local,
    output logic [3:0]        epoch_aborted,
    output logic [3:0]        node_ready,
    output logic              state_run,
    output logic [4:0][7:0]   inject_epoch,
    output logic [4:0]        inject_recover,
    output logic [4:0][7:0]   sink_epoch,
    output logic [4:0]        sink_live
);

    // Cycle counts at 120 MHz
    localparam int WATCHDOG = 120_000;         // 1,000 us after the start pulse
    localparam int SETTLE   = 2_400;           // 20 us without a recovery event
    localparam int GIVE_UP  = 120_000;         // 1 ms down

    sequence_t   next_state;
    logic        run_start, run_fault, ready_fault, charge_refusal;
    logic        enter_recover, leave_recover, done_now;
    logic        adopt, epoch_dead, abort_now;
    logic [39:0] adopt_epoch, start_epoch;
    logic [16:0] watchdog_count, settle_count;
    logic [3:0][16:0] down_count;
    logic [3:0]  port_up, link_up_last, port_settled, port_rising;
    logic        watchdog_expired, settle_full, node_drained;
    logic [3:0]  down_given_up;
    logic [3:0]  inverse_done_seen;

    // ========================================================================
    // Largest epoch heard
    // ========================================================================

    // The largest remote epoch is found over four register stages, and its
    // successor is added in the last, beside the compare, so that every
    // compare against the epoch is made between registers. Adoption comes
    // four cycles after the epoch frame, which the protocol does not notice.
    //
    // above(a, b) is a > b taken from the borrow of b - a, so that each
    // 40-bit compare maps to a carry chain. Yosys and ABC build the plain
    // compare as a tree of five LUT levels, which held the sequencer at
    // 154.11 MHz out of context (runs/ooc-core, Units alone).
    function automatic logic above(logic [39:0] a, logic [39:0] b);
        // verilator lint_off UNUSEDSIGNAL
        logic [40:0] difference;
        // verilator lint_on UNUSEDSIGNAL
        difference = {1'b0, b} - {1'b0, a};
        return difference[40];
    endfunction

    logic [3:0][39:0] heard_port;
    logic [1:0][39:0] heard_pair;
    logic [39:0]      heard_quad, heard_max, heard_max_plus;
    logic [39:0]      epoch_plus, epoch_plus_two;
    logic             heard_above, heard_above_next;

    always_ff @(posedge clk)
        if (rst) begin
            heard_port       <= '0;
            heard_pair       <= '0;
            heard_quad       <= '0;
            heard_max        <= '0;
            heard_max_plus   <= 40'd1;
            heard_above      <= 1'b0;
            heard_above_next <= 1'b0;
        end else begin
            for (int p = 0; p < 4; p++)
                heard_port[p] <= epoch_remote_valid[p] ? epoch_remote[p] : '0;

            for (int k = 0; k < 2; k++) begin
                logic [39:0] a, b;
                a = heard_port[2 * k];
                b = heard_port[2 * k + 1];
                heard_pair[k] <= above(a, b) ? a : b;
            end

            heard_quad <= above(heard_pair[0], heard_pair[1]) ? heard_pair[0] : heard_pair[1];

            if (above(heard_quad, heard_max)) begin
                heard_max      <= heard_quad;
                heard_max_plus <= heard_quad + 1'b1;
            end

            // Next maximum against the next epoch and its successor. On
            // adoption the epoch becomes heard_max, which a 40-bit epoch
            // never carries past, so only heard_quad can lie above it.
            if (adopt) begin
                heard_above      <= (above(heard_quad, heard_max));
                heard_above_next <= (above(heard_quad, heard_max_plus));
            end else if (start) begin
                heard_above      <= (above(heard_max, epoch_plus)) || (above(heard_quad, epoch_plus));
                heard_above_next <= (above(heard_max, epoch_plus_two)) || (above(heard_quad, epoch_plus_two));
            end else begin
                heard_above      <= (above(heard_max, epoch)) || (above(heard_quad, epoch));
                heard_above_next <= (above(heard_max, epoch_plus)) || (above(heard_quad, epoch_plus));
            end
        end

    always_comb begin
        start_epoch = start ? epoch_plus : epoch;
        adopt       = start ? heard_above_next : heard_above;
        adopt_epoch = adopt ? heard_max : start_epoch;
    end

    // ========================================================================
    // Port events
    // ========================================================================

    // Abort and link-down pulses are registered on entry, because they come
    // from the ports across the device. The link-up levels are registered
    // here too, as port_up, so that the start decision and the state read
    // them from a register beside the sequencer; the level and its down
    // pulse then reach the decisions in the same cycle. A port compares an abort frame with
    // its copy of the epoch, which passes the fan-out register here and the
    // port's own stage in gorget_top, and registers the result, which comes
    // back through two status stages. A registered abort therefore refers to
    // the epoch of six cycles before. It is taken only while that epoch is
    // still the current one and no start pulse ends it in this cycle. An
    // abort of the finished epoch that meets the start pulse, START or the
    // first RUN cycles then leaves the new timestep alone.
    localparam int ABORT_DELAY = 6;

    logic                   abort_seen, link_down_seen;
    logic [ABORT_DELAY-1:0] epoch_moved;

    always_ff @(posedge clk)
        if (rst) begin
            abort_seen     <= 1'b0;
            link_down_seen <= 1'b0;
            epoch_moved    <= '1;
        end else begin
            abort_seen     <= |abort_in;
            link_down_seen <= |link_down_event;
            epoch_moved    <= {epoch_moved[ABORT_DELAY-2:0], start || adopt};
        end

    assign abort_now = abort_seen && (epoch_moved == '0) && !start;

    // ========================================================================
    // Transitions
    // ========================================================================

    // A link down leaves READY whether or not the epoch is aborted. An abort
    // frame of the current epoch is taken only while the epoch is live,
    // because nodes still in RECOVER repeat theirs and an aborted epoch has
    // nothing left to abort.
    //
    // A port coming up clears settle_full only at the next edge, so
    // leave_recover also waits out the cycle in which a port rises. A node
    // that had settled with the port down would otherwise leave in it.

    always_comb
        for (int p = 0; p < 4; p++)
            port_settled[p] = port_up[p] || down_given_up[p];

    assign port_rising = port_up & ~link_up_last;

    assign run_start      = (sequence_state == READY) && start && charges_valid && (&port_up) && !adopt;
    assign run_fault      = ((sequence_state == RUN) || (sequence_state == START))
                            && (link_down_seen || abort_now || start || adopt
                                || watchdog_expired);
    assign charge_refusal = (sequence_state == READY) && start && !charges_valid && (&port_up) && !adopt;
    assign ready_fault    = (sequence_state == READY) && !charge_refusal
                            && ((start && !run_start) || adopt
                                || link_down_seen || (!epoch_dead && abort_now));
    assign enter_recover  = run_fault || ready_fault;
    assign leave_recover  = (sequence_state == RECOVER) && !aborted && !start && !adopt && node_drained
                            && settle_full && (&port_settled) && (port_rising == '0);
    assign done_now       = (sequence_state == RUN) && !run_fault && (&inverse_done_seen)
                            && all_injected && node_drained;

    always_comb begin
        next_state = sequence_state;
        case (sequence_state)
            READY:   if (run_start) next_state = START;
                     else if (ready_fault) next_state = RECOVER;
            START:   if (run_fault) next_state = RECOVER;
                     else next_state = RUN;
            RUN:     if (run_fault) next_state = RECOVER;
                     else if (done_now) next_state = READY;
            RECOVER: if (leave_recover) next_state = READY;
            default: next_state = RECOVER;
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            sequence_state    <= RECOVER;
            busy              <= 1'b0;
            state_run         <= 1'b0;
            epoch             <= '0;
            epoch_plus        <= 40'd1;
            epoch_plus_two    <= 40'd2;
            epoch_dead        <= 1'b1;
            done              <= 1'b0;
            aborted           <= 1'b0;
            start_refused     <= 1'b0;
            abort_out         <= '0;
            engine_abort      <= 1'b1;
            watchdog_count    <= '0;
            settle_count      <= '0;
            down_count        <= '0;
            watchdog_expired  <= 1'b0;
            settle_full       <= 1'b0;
            node_drained      <= 1'b0;
            down_given_up     <= '0;
            port_up           <= '0;
            link_up_last      <= '0;
            inverse_done_seen <= '0;
            timestep_cycle    <= '0;
        end else begin
            sequence_state    <= next_state;
            busy              <= (next_state == RUN) || (next_state == START);
            state_run         <= (next_state == RUN);
            epoch             <= adopt_epoch;
            epoch_plus        <= adopt ? heard_max_plus : (start ? epoch_plus_two : epoch_plus);
            epoch_plus_two    <= adopt ? heard_max + 40'd2 : (start ? epoch_plus + 40'd2 : epoch_plus_two);
            done              <= done_now;
            start_refused     <= start && !run_start;
            engine_abort      <= run_fault;
            port_up           <= link_up;
            link_up_last      <= port_up;
            node_drained      <= (&port_drained) && injectors_idle;
            // Cleared outside START and RUN from the registered busy, not
            // from run_start, whose start and charge inputs cross the device
            // (runs/pnr-full, run 13). Within START and RUN it is the same.
            inverse_done_seen <= busy ? (inverse_done_seen | inverse_done) : '0;

            // A start refused for want of charges still moves the epoch, so
            // its abort goes out to release the nodes that did start. A start
            // in RECOVER with charges loaded flags its own timestep, so it
            // pulses aborted as well.
            aborted   <= enter_recover || ((sequence_state == RECOVER) && start && charges_valid);
            abort_out <= {4{enter_recover || charge_refusal
                            || ((sequence_state == RECOVER) && (start || adopt))}};

            watchdog_count <= (sequence_state == RUN) ? watchdog_count + 1'b1 : '0;

            // The three count limits are kept as flags, each set with the
            // count that reaches its limit, so that the state decision reads
            // a register rather than a 17-bit compare (the settle count's
            // compare led a 7.7 ns path into the state on seed 3 of release
            // run 13). The assertions below hold each flag to its compare.
            watchdog_expired <= (sequence_state == RUN)
                                && (watchdog_expired || watchdog_count == 17'(WATCHDOG - 1));
            if (run_start)
                timestep_cycle <= '0;
            else if (sequence_state == RUN)
                timestep_cycle <= timestep_cycle + 1'b1;

            for (int p = 0; p < 4; p++) begin
                down_count[p] <= port_up[p] ? '0
                               : down_given_up[p] ? down_count[p] : down_count[p] + 1'b1;
                down_given_up[p] <= !port_up[p] && (down_given_up[p] || down_count[p] == 17'(GIVE_UP - 1));
            end

            // The settle count restarts a cycle after the entry into RECOVER,
            // from aborted, and aborted keeps the node in RECOVER meanwhile.
            // A start restarts it in every state, which matters only in
            // RECOVER, where a start without charges pulses no aborted.
            if (aborted || adopt || start || port_rising != '0) begin
                settle_count <= '0;
                settle_full  <= 1'b0;
            end else if (!settle_full) begin
                settle_count <= settle_count + 1'b1;
                settle_full  <= settle_count == 17'(SETTLE - 1);
            end

            if (run_start)
                epoch_dead <= 1'b0;
            else if (enter_recover || charge_refusal)
                epoch_dead <= 1'b1;
        end
    end

    // ========================================================================
    // Broadcast fan-out
    // ========================================================================

    // Every port, injector and receive path takes the epoch and the node
    // state from its own register, one cycle behind the sequencer, so that
    // the sequencer drives only these registers and the copies can be placed
    // near their users. Each unit that clears on a run start has its own
    // run_clear register in the same way. keep sits on each block, because
    // only a kept cell stops yosys from merging identical registers. The
    // receive paths register state_run themselves, which keeps their local
    // window in step with RUN.
    logic [3:0][39:0] port_epoch;
    logic [3:0]       port_aborted, port_ready;
    logic [4:0][7:0]  injector_epoch, receiver_epoch;
    logic [4:0]       injector_recover, receiver_live;

    for (genvar k = 0; k < 6; k++) begin : clear_copy
        (* keep *)
        always_ff @(posedge clk)
            if (rst) run_clear[k] <= 1'b0;
            else     run_clear[k] <= run_start;
    end

    // The engines' start is a seventh copy of the same register
    (* keep *)
    always_ff @(posedge clk)
        if (rst) fwd_start <= 1'b0;
        else     fwd_start <= run_start;

    for (genvar p = 0; p < 4; p++) begin : port_copy
        (* keep *)
        always_ff @(posedge clk)
            if (rst) begin
                port_epoch[p]   <= '0;
                port_aborted[p] <= 1'b1;
                port_ready[p]   <= 1'b0;
            end else begin
                port_epoch[p]   <= epoch;
                port_aborted[p] <= epoch_dead;
                port_ready[p]   <= sequence_state == READY;
            end
    end

    for (genvar u = 0; u < 5; u++) begin : unit_copy
        (* keep *)
        always_ff @(posedge clk)
            if (rst) begin
                injector_epoch[u]   <= '0;
                injector_recover[u] <= 1'b1;
                receiver_epoch[u]   <= '0;
                receiver_live[u]    <= 1'b0;
            end else begin
                injector_epoch[u]   <= epoch[7:0];
                injector_recover[u] <= sequence_state == RECOVER;
                receiver_epoch[u]   <= epoch[7:0];
                receiver_live[u]    <= !epoch_dead;
            end
    end

    assign epoch_local    = port_epoch;
    assign epoch_aborted  = port_aborted;
    assign node_ready     = port_ready;
    assign inject_epoch   = injector_epoch;
    assign inject_recover = injector_recover;
    assign sink_epoch     = receiver_epoch;
    assign sink_live      = receiver_live;

`ifndef SYNTHESIS
    // Each limit flag equals the compare of its count that it replaces
    always_ff @(posedge clk)
        if (!rst) begin
            assert (watchdog_expired == (watchdog_count >= 17'(WATCHDOG)))
                else $error("%m: watchdog_expired %0b at count %0d", watchdog_expired, watchdog_count);
            assert (settle_full == (settle_count >= 17'(SETTLE)))
                else $error("%m: settle_full %0b at count %0d", settle_full, settle_count);
            for (int p = 0; p < 4; p++)
                assert (down_given_up[p] == (down_count[p] >= 17'(GIVE_UP)))
                    else $error("%m: down_given_up[%0d] %0b at count %0d", p, down_given_up[p], down_count[p]);
        end
`endif

endmodule
