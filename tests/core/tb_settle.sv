// ============================================================================
// tb_settle.sv  Sequencer around a port that goes down and comes back
// ============================================================================

module tb_settle;

    import core_pkg::*;

    // core_clk cycles
    localparam int CYCLES_PER_US = 120;
    localparam int SETTLE_CYCLES = 20 * CYCLES_PER_US;
    localparam int DOWN_CYCLES   = 50 * CYCLES_PER_US;
    localparam int START_AFTER   = 12 * CYCLES_PER_US;
    localparam int ENTRY_CYCLES  = 8;
    localparam int READY_MARGIN  = 64;
    localparam int PORT          = 1;

    logic clk = 1'b0;
    logic rst = 1'b1;
    always #1 clk = ~clk;

    longint cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    logic             start = 1'b0;
    logic             charges_valid = 1'b1;
    logic [3:0]       link_up = 4'hF;
    logic [3:0]       link_down_event = '0;
    logic             all_injected = 1'b0;
    logic             injectors_idle = 1'b1;
    logic [3:0]       inverse_done = '0;

    sequence_t        sequence_state;
    logic [5:0]       run_clear;
    logic             busy, done, aborted, start_refused, fwd_start, engine_abort, state_run;
    logic [39:0]      epoch;
    logic [31:0]      timestep_cycle;
    logic [3:0]       abort_out, epoch_aborted, node_ready;
    logic [3:0][39:0] epoch_local;
    logic [4:0][7:0]  inject_epoch, sink_epoch;
    logic [4:0]       inject_recover, sink_live;

    core_sequencer sequencer (
        .clk                (clk),
        .rst                (rst),
        .start              (start),
        .charges_valid      (charges_valid),
        .link_up            (link_up),
        .link_down_event    (link_down_event),
        .abort_in           (4'h0),
        .epoch_remote       ('0),
        .epoch_remote_valid (4'h0),
        .all_injected       (all_injected),
        .injectors_idle     (injectors_idle),
        .port_drained       (4'hF),
        .inverse_done       (inverse_done),
        .sequence_state     (sequence_state),
        .run_clear          (run_clear),
        .busy               (busy),
        .done               (done),
        .aborted            (aborted),
        .start_refused      (start_refused),
        .epoch              (epoch),
        .fwd_start          (fwd_start),
        .engine_abort       (engine_abort),
        .timestep_cycle     (timestep_cycle),
        .abort_out          (abort_out),
        .epoch_local        (epoch_local),
        .epoch_aborted      (epoch_aborted),
        .node_ready         (node_ready),
        .state_run          (state_run),
        .inject_epoch       (inject_epoch),
        .inject_recover     (inject_recover),
        .sink_epoch         (sink_epoch),
        .sink_live          (sink_live)
    );

    int errors = 0;

    function automatic void fail(string what);
        $display("ERROR cycle %0d: %s", cycle, what);
        errors++;
    endfunction

    // ========================================================================
    // Steps
    // ========================================================================

    task automatic wait_ready(int limit, string what);
        int waited = 0;
        while (sequence_state != READY && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (sequence_state != READY)
            fail($sformatf("%s: not READY after %0d cycles, state %s", what, limit, sequence_state.name()));
    endtask

    // Drives start at the next falling edge for one cycle, and returns
    // whether the sequencer refused it
    task automatic pulse_start(output bit refused);
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        refused = start_refused;
    endtask

    task automatic run_timestep();
        bit refused;
        pulse_start(refused);
        if (refused) fail("start in READY with every port up refused");
        injectors_idle = 1'b0;
        repeat (200) @(negedge clk);
        all_injected   = 1'b1;
        injectors_idle = 1'b1;
        inverse_done   = 4'hF;
        @(negedge clk);
        inverse_done   = '0;
        repeat (4) @(negedge clk);
        if (sequence_state != READY) fail($sformatf("timestep did not end in READY, state %s", sequence_state.name()));
    endtask

    // The port goes down for 50 us and comes up again, and a start pulse
    // follows 12 us after the port is up. The sequencer must enter RECOVER
    // at the link down, stay out of READY while the port is down and for
    // 20 us after it comes up, refuse the start and report it, and reach
    // READY 20 us after that start, the start being a recovery event too.
    task automatic port_bounce(string label);
        bit     refused, ready_seen;
        longint up_cycle, start_cycle, ready_cycle;
        string  outcome;

        @(negedge clk);
        link_up[PORT]         = 1'b0;
        link_down_event[PORT] = 1'b1;
        @(negedge clk);
        link_down_event[PORT] = 1'b0;

        repeat (ENTRY_CYCLES) @(negedge clk);
        if (sequence_state != RECOVER)
            fail($sformatf("%s: state %s %0d cycles after the link down, RECOVER expected",
                           label, sequence_state.name(), ENTRY_CYCLES));

        ready_seen = 0;
        repeat (DOWN_CYCLES - ENTRY_CYCLES) begin
            @(negedge clk);
            if (sequence_state == READY && !ready_seen) begin
                fail($sformatf("%s: READY while port %0d is down", label, PORT));
                ready_seen = 1;
            end
        end

        link_up[PORT] = 1'b1;
        up_cycle      = cycle;
        ready_seen    = 0;
        repeat (START_AFTER - 1) begin
            @(negedge clk);
            if (sequence_state == READY && !ready_seen) begin
                fail($sformatf("%s: READY %0d cycles after port %0d came up, settle time %0d cycles",
                               label, cycle - up_cycle, PORT, SETTLE_CYCLES));
                ready_seen = 1;
            end
        end

        start_cycle = cycle + 1;
        pulse_start(refused);
        outcome = refused ? "refused" : "taken";
        $display("%s: start %0d cycles after port %0d came up, %s, state %s", label, start_cycle - up_cycle,
                 PORT, outcome, sequence_state.name());
        if (!refused)
            fail($sformatf("%s: start %0d cycles after port %0d came up not refused", label,
                           start_cycle - up_cycle, PORT));
        repeat (4) begin
            @(negedge clk);
            if (sequence_state == START || sequence_state == RUN) begin
                fail($sformatf("%s: start in the settle time took the node to %s", label,
                               sequence_state.name()));
                break;
            end
        end

        while (sequence_state != READY && cycle - start_cycle < SETTLE_CYCLES + READY_MARGIN) @(negedge clk);
        ready_cycle = cycle;
        if (sequence_state != READY)
            fail($sformatf("%s: not READY %0d cycles after the refused start", label, SETTLE_CYCLES + READY_MARGIN));
        else begin
            $display("%s: READY %0d cycles after the refused start", label, ready_cycle - start_cycle);
            if (ready_cycle - start_cycle < SETTLE_CYCLES)
                fail($sformatf("%s: READY %0d cycles after a start in RECOVER, settle time %0d cycles",
                               label, ready_cycle - start_cycle, SETTLE_CYCLES));
        end
    endtask

    // ========================================================================
    // Cases
    // ========================================================================

    string test_case;

    initial begin
        if (!$value$plusargs("case=%s", test_case)) test_case = "";
        repeat (10) @(negedge clk);
        rst = 1'b0;
        wait_ready(SETTLE_CYCLES + READY_MARGIN, "after reset");

        case (test_case)
            // Epoch aborted, as after bring-up
            "aborted": begin
                if (epoch_aborted !== 4'hF) fail("epoch not aborted after reset");
                port_bounce("aborted epoch");
            end

            "done": begin
                run_timestep();
                if (epoch_aborted !== 4'h0) fail("epoch aborted after a timestep that ended with done");
                port_bounce("after done");
            end

            default: fail($sformatf("unknown case '%s'", test_case));
        endcase

        if (errors == 0) $display("PASS %s", test_case);
        else $display("FAIL %s, %0d errors", test_case, errors);
        $finish;
    end

    initial begin
        #1_000_000;
        fail("time-out");
        $display("FAIL time-out");
        $finish;
    end

endmodule
