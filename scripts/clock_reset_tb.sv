// ============================================================================
// clock_reset_tb.sv  Self-checking testbench for PLL settings and resets
// ============================================================================

`timescale 1ns / 1ps

module clock_reset_tb;

    // +bad=NAME feeds one phase check an input on which it must fail
    string bad;
    bit    bad_ctrl;

    initial begin
        if (!$value$plusargs("bad=%s", bad)) bad = "";
        bad_ctrl = bad == "ctrl";
    end

    // A few longer half periods make every PLL lose lock
    logic ref_clk = 1'b0;
    real  ref_half = 5.0;
    always #(ref_half > 0.0 ? ref_half : 5.0) ref_clk = ~ref_clk;

    logic reset_n = 1'b1;

    logic core_clk, bus_clk, ctrl_clk, bus_forward_clk, core_lock;
    logic tx_eclk_r, tx_clk_r, tx_lock_r, tx_eclk_l, tx_clk_l, tx_lock_l;
    logic [1:0]  tx_phase_write;
    logic [4:0]  tx_phase_value;
    logic [15:0] tx_phase_status_r, tx_phase_status_l;

    // The bad input of the control check puts the steppers under the
    // control reset, where the plan first kept the step count
    logic ctrl_rst;
    logic pll_reset_n;

    assign pll_reset_n = bad_ctrl ? reset_n && !ctrl_rst : reset_n;

    clock_gen dut (
        .ref_clk           (ref_clk),
        .reset_n           (pll_reset_n),
        .core_clk          (core_clk),
        .bus_clk           (bus_clk),
        .ctrl_clk          (ctrl_clk),
        .bus_forward_clk   (bus_forward_clk),
        .core_lock         (core_lock),
        .tx_eclk_r         (tx_eclk_r),
        .tx_clk_r          (tx_clk_r),
        .tx_lock_r         (tx_lock_r),
        .tx_eclk_l         (tx_eclk_l),
        .tx_clk_l          (tx_clk_l),
        .tx_lock_l         (tx_lock_l),
        .tx_phase_write    (tx_phase_write),
        .tx_phase_value    (tx_phase_value),
        .tx_phase_status_r (tx_phase_status_r),
        .tx_phase_status_l (tx_phase_status_l)
    );

    integer errors = 0;

    task automatic fail(input string message);
        $display("FAIL: %s", message);
        errors++;
    endtask

    // ========================================================================
    // Period and phase measurement
    // ========================================================================

    localparam int CLOCKS = 8;
    string   clock_name [CLOCKS] = '{"core_clk", "bus_clk", "ctrl_clk", "bus_forward_clk",
                                     "tx_eclk_r", "tx_clk_r", "tx_eclk_l", "tx_clk_l"};
    real     clock_ns   [CLOCKS] = '{8.3333, 10.0, 20.0, 10.0, 3.3333, 6.6667, 3.3333, 6.6667};
    wire     [CLOCKS-1:0] clock_wire = {tx_clk_l, tx_eclk_l, tx_clk_r, tx_eclk_r,
                                        bus_forward_clk, ctrl_clk, bus_clk, core_clk};
    localparam int EDGES = 512;
    realtime first_edge [CLOCKS];
    realtime last_edge  [CLOCKS];
    integer  edge_count [CLOCKS];
    realtime edge_time  [CLOCKS * EDGES];
    logic    counting = 1'b0;

    for (genvar c = 0; c < CLOCKS; c++) begin : probe
        initial edge_count[c] = 0;
        always @(posedge clock_wire[c]) begin
            if (counting) begin
                if (edge_count[c] == 0) first_edge[c] = $realtime;
                if (edge_count[c] < EDGES) edge_time[c * EDGES + edge_count[c]] = $realtime;
                edge_count[c] = edge_count[c] + 1;
            end
            last_edge[c] = $realtime;
        end
    end

    task automatic check_period(input integer c);
        real period;
        period = (last_edge[c] - first_edge[c]) / (edge_count[c] - 1);
        if (edge_count[c] < 10 || period < clock_ns[c] - 0.002 || period > clock_ns[c] + 0.002)
            fail($sformatf("%s period %0.4f ns over %0d edges, expected %0.4f ns",
                           clock_name[c], period, edge_count[c], clock_ns[c]));
        else
            $display("ok   %-16s period %0.4f ns", clock_name[c], period);
    endtask

    function automatic bit has_edge(input integer c, input realtime at);
        for (int k = 0; k < edge_count[c] && k < EDGES; k++)
            if (edge_time[c * EDGES + k] > at - 0.002 && edge_time[c * EDGES + k] < at + 0.002)
                return 1'b1;
        return 1'b0;
    endfunction

    // The output dividers of one PLL start together, so there must be an
    // instant where every zero-phase output rises, and the shifted output
    // must rise its offset later. A transmit edge clock rises 1.25 ns after
    // its fabric clock, 6 fine steps of the 600 MHz VCO. bus_forward_clk
    // rises 0.625 ns before the next bus_clk edge.
    localparam real TX_ECLK_DELAY = 1.25;
    localparam real FORWARD_DELAY = 10.0 - 0.625;

    task automatic check_alignment(input string pll, input integer zero_a, input integer zero_b,
                                   input integer zero_c, input integer shifted, input real offset);
        realtime at;
        bit      found;
        found = 1'b0;
        for (int k = 0; k < edge_count[zero_a] && k < EDGES && !found; k++) begin
            at = edge_time[zero_a * EDGES + k];
            if (at + offset < last_edge[zero_a] && has_edge(zero_b, at) && has_edge(zero_c, at) &&
                (shifted < 0 || has_edge(shifted, at + offset)))
                found = 1'b1;
        end
        if (!found)
            fail($sformatf("%s PLL outputs never rise together at the expected phases", pll));
        else
            $display("ok   %-16s outputs aligned at %0.3f ns", pll, at);
    endtask

    // ========================================================================
    // Reset generator
    // ========================================================================

    logic gen_clk = 1'b0;
    logic gen_arst = 1'b0;
    logic gen_soft = 1'b0;
    logic gen_rst;
    logic gen_run = 1'b0;
    always #4.0 if (gen_run) gen_clk = ~gen_clk;

    reset_gen gen (
        .clk       (gen_clk),
        .async_rst (gen_arst),
        .soft_req  (gen_soft),
        .rst       (gen_rst)
    );

    task automatic count_release(input string name, input integer low, input integer high);
        integer cycles;
        cycles = 0;
        while (gen_rst === 1'b1 && cycles < 100) begin
            @(posedge gen_clk);
            #0.1;
            cycles++;
        end
        if (gen_rst !== 1'b0 || cycles < low || cycles > high)
            fail($sformatf("%s released after %0d cycles, expected %0d to %0d",
                           name, cycles, low, high));
        else
            $display("ok   %-16s released after %0d cycles", name, cycles);
    endtask

    initial begin
        // Asynchronous assertion with the clock stopped
        #0.5;
        gen_arst = 1'b1;
        #1;
        if (gen_rst !== 1'b1) fail("reset not asserted without a clock");
        gen_arst = 1'b0;
        #50;
        if (gen_rst !== 1'b1) fail("reset released without a clock");
        gen_run = 1'b1;
        count_release("hard release", 20, 20);

        gen_run  = 1'b0;
        #20;
        gen_arst = 1'b1;
        #1;
        if (gen_rst !== 1'b1) fail("asynchronous assertion");
        gen_arst = 1'b0;
        gen_run  = 1'b1;
        count_release("second release", 20, 20);

        // Soft request asserts within three edges and holds while high
        repeat (5) @(posedge gen_clk);
        gen_soft = 1'b1;
        repeat (3) @(posedge gen_clk);
        #0.1;
        if (gen_rst !== 1'b1) fail("soft request did not assert");
        repeat (20) @(posedge gen_clk);
        #0.1;
        if (gen_rst !== 1'b1) fail("soft request released while held");
        gen_soft = 1'b0;
        count_release("soft release", 19, 19);
    end

    // ========================================================================
    // PLL checks
    // ========================================================================

    initial begin
        #1;
        reset_n = 1'b0;
        #50;
        reset_n = 1'b1;
    end

    task automatic measure(input realtime window);
        for (int c = 0; c < CLOCKS; c++) edge_count[c] = 0;
        counting = 1'b1;
        #(window);
        counting = 1'b0;
    endtask

    initial begin
        #100;
        if (core_lock !== 1'b0) fail("core PLL locked before its delay");
        wait (core_lock === 1'b1 && tx_lock_r === 1'b1 && tx_lock_l === 1'b1);
        if ($realtime < 2000.0) fail("lock earlier than 200 reference cycles");
        $display("ok   lock at %0.1f ns", $realtime);

        measure(1000.3);
        for (int c = 0; c < CLOCKS; c++) check_period(c);
        check_alignment("core",  0, 1, 2, 3, FORWARD_DELAY);
        check_alignment("right", 5, 5, 5, 4, TX_ECLK_DELAY);
        check_alignment("left",  7, 7, 7, 6, TX_ECLK_DELAY);

        phase_checks();

        #200;
        if (errors == 0) begin
            $display("clock_reset_tb: 1 passed, 0 failed");
        end else begin
            $display("clock_reset_tb: 0 passed, 1 failed (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #200000;
        $display("clock_reset_tb: time-out");
        $display("clock_reset_tb: 0 passed, 1 failed");
        $finish;
    end

    // ========================================================================
    // Transmit phase steps
    // ========================================================================

    // The control domain as in gorget_top, with the register file that
    // takes the phase writes
    logic        soft_rst_ctrl;
    logic        write_strobe = 1'b0;
    logic [7:0]  address = '0;
    logic [31:0] write_data = '0, read_data;
    logic [3:0][4:0]  prbs_control;
    logic [3:0][48:0] prbs_errors;

    /* verilator lint_off PINCONNECTEMPTY */
    reset_gen ctrl_reset (
        .clk       (ctrl_clk),
        .async_rst (!reset_n || !core_lock),
        .soft_req  (soft_rst_ctrl),
        .rst       (ctrl_rst)
    );

    host_regs regs (
        .clk              (ctrl_clk),
        .rst              (ctrl_rst),
        .write_strobe     (write_strobe),
        .read_strobe      (1'b0),
        .read_commit      (1'b0),
        .address          (address),
        .write_data       (write_data),
        .read_data        (read_data),
        .bad_frames       (16'h0),
        .core_status      (144'h0),
        .bus_status       (32'h0),
        .monitor_status   ('0),
        .crc_fail_count   ('0),
        .node_id          (),
        .soft_rst_core    (),
        .soft_rst_bus     (),
        .soft_rst_ctrl    (soft_rst_ctrl),
        .soft_rst_port_tx (),
        .soft_rst_port_rx (),
        .table_word_valid (),
        .table_word_ready (1'b1),
        .table_word       (),
        .tx_phase_write   (tx_phase_write),
        .tx_phase_value   (tx_phase_value),
        .tx_phase_status  ({tx_phase_status_l, tx_phase_status_r}),
        .prbs_control     (prbs_control),
        .prbs_errors      (prbs_errors),
        .flash_sck        (),
        .flash_cs_n       (),
        .flash_mosi       (),
        .flash_miso       (1'b1)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // PRBS registers, with a distinct count on every lane of every port. The
    // bad input of the register check hands each port another port's counts.
    bit bad_registers;

    initial bad_registers = $test$plusargs("bad=registers");

    for (genvar p = 0; p < 4; p++) begin : prbs_port
        assign prbs_errors[p] = bad_registers ? {p[0], 16'(16 * (3 - p) + 3), 16'(16 * (3 - p) + 2), 16'(16 * (3 - p) + 1)}
                                              : {p[0], 16'(16 * p + 3), 16'(16 * p + 2), 16'(16 * p + 1)};
    end

    task automatic prbs_register_checks();
        logic [31:0] value;
        write_register(8'h22, 32'h0D05_0A03);
        read_register(8'h22, value);
        if (value != 32'h0505_0203)
            fail($sformatf("PRBS_CONTROL reads %h, expected 05050203", value));
        if (prbs_control != {5'b01_101, 5'b00_101, 5'b01_010, 5'b00_011})
            fail($sformatf("PRBS control %h after the write", prbs_control));
        for (int p = 0; p < 4; p++) begin
            read_register(8'h28 + 8'(2 * p), value);
            if (value != {16'(16 * p + 2), 16'(16 * p + 1)})
                fail($sformatf("PRBS_ERRORS_A of port %0d reads %h", p, value));
            read_register(8'h29 + 8'(2 * p), value);
            if (value != {15'h0, 1'(p % 2), 16'(16 * p + 3)})
                fail($sformatf("PRBS_ERRORS_B of port %0d reads %h", p, value));
        end
        $display("ok   PRBS registers");
    endtask

    task automatic write_register(input logic [7:0] where, input logic [31:0] value);
        @(posedge ctrl_clk);
        #1;
        address      = where;
        write_data   = value;
        write_strobe = 1'b1;
        @(posedge ctrl_clk);
        #1;
        write_strobe = 1'b0;
    endtask

    task automatic read_register(input logic [7:0] where, output logic [31:0] value);
        @(posedge ctrl_clk);
        #1;
        address = where;
        #1;
        value = read_data;
    endtask

    // A transmit reset of the right side, released as in gorget_top
    logic tx_rst_r;

    reset_gen tx_reset (
        .clk       (tx_clk_r),
        .async_rst (!reset_n || !tx_lock_r),
        .soft_req  (1'b0),
        .rst       (tx_rst_r)
    );

    // Every step is one eighth of the 600 MHz VCO cycle, and the edge clock
    // follows the fabric clock by 6 steps less the steps taken, modulo 16
    localparam real STEP_NS   = 10.0 / 48.0;
    localparam real SCLK_NS   = 20.0 / 3.0;

    integer  right_steps = 0;
    integer  releases    = 0;

    function automatic real eclk_delay(input integer steps);
        return ((6 - steps % 16 + 16) % 16) * STEP_NS;
    endfunction

    // The steps must be in the PLL before the transmit reset releases
    always @(negedge tx_rst_r) begin
        releases++;
        if (dut.right_pll.pll.dynamic_steps[1] % 32 != right_steps)
            fail($sformatf("transmit reset released with %0d steps in the PLL, %0d registered",
                           dut.right_pll.pll.dynamic_steps[1], right_steps));
        else
            $display("ok   transmit reset released with %0d steps in place", right_steps);
    end

    task automatic wait_settled(input integer steps);
        logic [31:0] value;
        for (int k = 0; k < 200; k++) begin
            read_register(8'h20, value);
            if (value[10] && value[9:5] == 5'(steps) && value[4:0] == 5'(steps)) break;
            #100;
        end
        if (!(value[10] && value[9:5] == 5'(steps)))
            fail($sformatf("TX_PHASE_RIGHT reads %h, %0d steps not settled", value, steps));
    endtask

    // A rising edge of tx_clk_r must lie the steps after the reference
    // edge, modulo one fabric clock period
    task automatic check_shift(input string name, input realtime reference, input integer steps);
        realtime moved;
        real     rest;
        @(posedge tx_clk_r);
        moved = $realtime - reference - steps * STEP_NS;
        rest  = moved - $floor(moved / SCLK_NS + 0.5) * SCLK_NS;
        if (rest > 0.003 || rest < -0.003)
            fail($sformatf("%s: tx_clk_r off by %0.4f ns after %0d steps", name, rest, steps));
        else
            $display("ok   %-16s tx_clk_r moved %0d steps (%0.3f ns)", name, steps, steps * STEP_NS);
    endtask

    task automatic phase_checks();
        realtime     reference;
        integer      taken;
        logic [31:0] value;

        prbs_register_checks();

        if (bad == "step") force dut.right_pll.pll.PHASEDIR = 1'b1;

        @(posedge tx_clk_r);
        reference = $realtime;

        // Steps from the register
        right_steps = 5;
        write_register(8'h20, 32'd5);
        wait_settled(5);
        check_shift("step 5", reference, 5);
        measure(200.3);
        check_alignment("right, 5 steps", 5, 5, 5, 4, eclk_delay(5));
        check_alignment("left, no step",  7, 7, 7, 6, TX_ECLK_DELAY);

        right_steps = 20;
        write_register(8'h20, 32'd20);
        wait_settled(20);
        check_shift("step 20", reference, 20);
        measure(200.3);
        check_alignment("right, 20 steps", 5, 5, 5, 4, eclk_delay(20));

        // Soft reset of the control domain
        taken = dut.right_pll.pll.phase_steps_taken;
        write_register(8'h02, 32'h4);
        wait (ctrl_rst === 1'b1);
        wait (ctrl_rst === 1'b0);
        #2000;
        read_register(8'h02, value);
        if (value[2] !== 1'b0) fail("control soft reset did not clear CONTROL");
        read_register(8'h20, value);
        if (value[9:5] != 5'd20 || value[4:0] != 5'd20)
            fail($sformatf("TX_PHASE_RIGHT reads %h after a control reset", value));
        if (dut.right_pll.pll.phase_steps_taken != taken)
            fail("phase steps taken during a control reset");
        check_shift("control reset", reference, 20);

        // Relock of every PLL
        if (bad == "relock") force dut.right_pll.unlocked = 1'b0;
        taken    = releases;
        ref_half = 6.0;
        repeat (4) @(ref_clk);
        ref_half = 5.0;
        wait (tx_lock_r === 1'b0);
        wait (core_lock === 1'b1 && tx_lock_r === 1'b1);
        #3000;
        if (releases == taken) fail("no transmit reset release after the relock");
        if (dut.right_pll.pll.dynamic_steps[1] % 32 != 20)
            fail($sformatf("%0d steps in the PLL after the relock",
                           dut.right_pll.pll.dynamic_steps[1]));
        read_register(8'h20, value);
        $display("     TX_PHASE_RIGHT after the relock %h", value);
        if (value[15:12] == 4'd0) fail("relock not counted");
        measure(200.3);
        check_alignment("right, relocked", 5, 5, 5, 4, eclk_delay(20));
        check_alignment("left, relocked",  7, 7, 7, 6, TX_ECLK_DELAY);
    endtask

endmodule
