// ============================================================================
// tb_unload_reset.sv  Core resets across an unload, host and store
// ============================================================================
`timescale 1ps/1ps

module tb_unload_reset;

    import core_pkg::*;

    localparam int N    = 16;
    localparam int T    = 2;
    localparam int SIZE = N * N;
    localparam int LN   = $clog2(N);

    // Unload lengths, settle time after a reset and offsets swept
    localparam int CUT_COUNT    = 96;
    localparam int CHECK_COUNT  = 40;
    localparam int SETTLE       = 120;
    localparam int OFFSETS      = 64;

    // Shortest core reset that reset_gen gives (HOLD + 1 cycles)
    localparam int FULL_RESET   = 17;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic core_clk = 0, bus_clk = 0, bus_forward_clk = 0, ctrl_clk = 0;
    logic core_rst = 1, bus_rst = 1, ctrl_rst = 1, ctrl_power_rst = 1;

    always #4166 core_clk = ~core_clk;
    always #5000 bus_clk  = ~bus_clk;
    always #10010 ctrl_clk = ~ctrl_clk;
    always @(bus_clk) bus_forward_clk <= #9375 bus_clk;

    // ========================================================================
    // Host interface
    // ========================================================================

    wire  [35:0] pb_data;
    wire  [3:0]  qspi_io;
    logic        pb_clk, pb_valid, pb_done, pb_abort;
    logic        pin_write = 0, pin_read = 0, pin_first = 0, pin_drive = 0;
    logic [35:0] pin_data = '0;
    logic        flash_cs_n, flash_mosi;

    assign pb_data = pin_drive ? pin_data : 'z;
    assign qspi_io = 'z;

    logic [3:0]        node_id;
    logic              start, charges_valid;
    logic              load_valid, load_ready;
    logic [1:0]        load_plane;
    logic [11:0]       load_addr;
    logic [17:0]       load_data;
    logic [3:0][7:0]   charge_exp;
    logic              unload_req, unload_ready, unload_valid;
    logic [1:0]        unload_plane;
    logic [11:0]       unload_addr;
    logic [17:0]       unload_data;
    logic              table_valid, table_ready, table_refused;
    logic [14:0]       table_addr;
    logic [18:0]       table_data;
    logic              soft_rst_core, soft_rst_bus, soft_rst_ctrl;
    logic [3:0]        soft_rst_port_tx, soft_rst_port_rx;
    logic [1:0]        tx_phase_write;
    logic [4:0]        tx_phase_value;
    logic [3:0][4:0]   prbs_control;

    logic [3:0][7:0]   xy_potential_exp, xy_rexp_rdata;
    logic [3:0][5:0]   xy_rexp_addr;

    host_if #(.N(N)) dut (
        .core_clk, .bus_clk, .bus_forward_clk, .ctrl_clk,
        .core_rst, .bus_rst, .ctrl_rst, .ctrl_power_rst,
        .pb_clk, .pb_data, .pb_write(pin_write), .pb_read(pin_read), .pb_first(pin_first),
        .pb_valid, .pb_done, .pb_abort,
        .qspi_sclk(1'b0), .qspi_cs_n(1'b1), .qspi_io,
        .start_in(1'b0),
        .flash_cs_n, .flash_mosi, .flash_miso(1'b1),
        .node_id, .start, .charges_valid,
        .busy(1'b0), .done(1'b0), .aborted(1'b0), .start_refused(1'b0), .epoch(40'd0),
        .load_valid, .load_ready, .load_plane, .load_addr, .load_data, .charge_exp,
        .unload_req, .unload_ready, .unload_plane, .unload_addr, .unload_valid, .unload_data,
        .potential_exp(xy_potential_exp),
        .table_valid, .table_ready, .table_addr, .table_data, .table_refused, .exponent_error(1'b0),
        .link_up(4'h0), .monitor_status('0), .crc_fail_count('0),
        .soft_rst_core, .soft_rst_bus, .soft_rst_ctrl, .soft_rst_port_tx, .soft_rst_port_rx,
        .tx_phase_write, .tx_phase_value, .tx_phase_status('0),
        .prbs_control, .prbs_errors('0)
    );

    // ========================================================================
    // Stores
    // ========================================================================

    // Wired to host_if as node_core and gorget_top wire them, on the same
    // core_clk and core_rst, with the engines and ports idle
    store_entry_t [4:0] column_head, plane_head;
    store_entry_t       column_commit_entry, plane_commit_entry;
    logic [4:0]         column_full, plane_full;
    logic [3:0]         column_writer_valid, plane_writer_valid;
    logic [3:0][2:0]    column_writer_index, plane_writer_index;
    logic               column_commit, plane_commit;
    logic [3:0][4:0]    column_read_grant, plane_read_grant;
    logic [3:0][35:0]   column_b_rdata, plane_b_rdata, xy_bank_rdata, z_col_rdata;
    logic [3:0][18:0]   z_g_rdata;
    logic [3:0]         z_out_ready;
    logic [3:0][7:0]    dispatch_eg;

    core_stores #(.N(N), .T(T)) stores (
        .clk                 (core_clk),
        .rst                 (core_rst),
        .busy                (1'b0),
        .start               (start),
        .run                 (1'b0),
        .recover             (1'b0),
        .column_push         (5'b0),
        .column_push_entry   ('0),
        .column_full         (column_full),
        .column_head         (column_head),
        .column_writer_valid (column_writer_valid),
        .column_writer_index (column_writer_index),
        .plane_push          (5'b0),
        .plane_push_entry    ('0),
        .plane_full          (plane_full),
        .plane_head          (plane_head),
        .plane_writer_valid  (plane_writer_valid),
        .plane_writer_index  (plane_writer_index),
        .column_commit       (column_commit),
        .column_commit_entry (column_commit_entry),
        .plane_commit        (plane_commit),
        .plane_commit_entry  (plane_commit_entry),
        .column_read_request ('0),
        .column_read_addr    ('0),
        .column_read_grant   (column_read_grant),
        .column_b_rdata      (column_b_rdata),
        .plane_read_request  ('0),
        .plane_read_addr     ('0),
        .plane_read_grant    (plane_read_grant),
        .plane_b_rdata       (plane_b_rdata),
        .xy_bank_addr        ('0),
        .xy_bank_we          (4'b0),
        .xy_bank_wdata       ('0),
        .xy_bank_rdata       (xy_bank_rdata),
        .z_col_addr          ('0),
        .z_col_rdata         (z_col_rdata),
        .z_g_addr            ('0),
        .z_g_rdata           (z_g_rdata),
        .z_out_valid         (4'b0),
        .z_out_ready         (z_out_ready),
        .z_out_data          ('0),
        .z_out_addr          ('0),
        .dispatch_index      ('0),
        .dispatch_eg         (dispatch_eg),
        .load_valid          (load_valid),
        .load_ready          (load_ready),
        .load_plane          (load_plane),
        .load_addr           (load_addr),
        .load_data           (load_data),
        .unload_req          (unload_req),
        .unload_ready        (unload_ready),
        .unload_plane        (unload_plane),
        .unload_addr         (unload_addr),
        .unload_valid        (unload_valid),
        .unload_data         (unload_data),
        .xy_rexp_addr        (xy_rexp_addr),
        .xy_rexp_rdata       (xy_rexp_rdata),
        .xy_potential_exp    (xy_potential_exp),
        .table_valid         (table_valid),
        .table_ready         (table_ready),
        .table_addr          (table_addr),
        .table_data          (table_data),
        .table_refused       (table_refused)
    );

    // ========================================================================
    // Exponent tables of the xy engines
    // ========================================================================

    // The row exponent is read through two registers, as xy_engine reads it
    logic [17:0]     charges [4][SIZE];
    logic [7:0]      row_exponents [4][N];
    logic [3:0][7:0] plane_exponents;
    logic [3:0][7:0] rexp_first;

    for (genvar l = 0; l < 4; l++) begin : row_table
        always @(posedge core_clk) begin
            rexp_first[l]    <= row_exponents[l][xy_rexp_addr[l][LN-1:0]];
            xy_rexp_rdata[l] <= rexp_first[l];
        end
    end

    assign xy_potential_exp = plane_exponents;

    // Plane exponents from -16 to 16, rows 2 above to 6 below their plane
    task automatic fill_planes;
        for (int l = 0; l < 4; l++) begin
            plane_exponents[l] = 8'($urandom_range(32) - 16);
            for (int r = 0; r < N; r++)
                row_exponents[l][r] = plane_exponents[l] - 8'($urandom_range(8) - 2);
            for (int a = 0; a < SIZE; a++) charges[l][a] = 18'($urandom);
        end
    endtask

    // ========================================================================
    // Expected words
    // ========================================================================

    // Real part of the loaded word, shifted by the plane and row exponent
    // difference (clamped to 0 to 19) and rounded to nearest, ties to even
    function automatic logic [35:0] expected_word(input int index);
        int          plane, address, shift;
        longint      value, rounded, rest, half;
        plane   = index / SIZE;
        address = index % SIZE;
        shift   = $signed(plane_exponents[plane]) - $signed(row_exponents[plane][address >> LN]);
        if (shift < 0)  shift = 0;
        if (shift > 19) shift = 19;
        value   = $signed(charges[plane][address]);
        rounded = value >>> shift;
        if (shift > 0) begin
            rest = value - (rounded <<< shift);
            half = longint'(1) <<< (shift - 1);
            if (rest > half || (rest == half && rounded[0])) rounded++;
        end
        return {8'h00, 2'(plane), plane_exponents[plane], 18'(rounded)};
    endfunction

    // ========================================================================
    // Checks
    // ========================================================================

    int passes = 0, failures = 0;

    task automatic check(input string name, input logic condition, input string detail = "");
        if (condition === 1'b1) passes++;
        else begin
            failures++;
            $display("FAIL %s %s at %0t ps", name, detail, $time);
        end
    endtask

    // ========================================================================
    // Particle processor
    // ========================================================================

    // Pins change 2 ns after a bus_clk edge, which the capture register
    // takes 625 ps after the next edge
    task automatic bus_cycle(input logic write, input logic read, input logic first,
                             input logic [35:0] data, input logic enable);
        @(posedge bus_clk);
        #2000;
        pin_write = write;
        pin_read  = read;
        pin_first = first;
        pin_data  = data;
        pin_drive = enable;
    endtask

    task automatic bus_idle(input int count);
        repeat (count) bus_cycle(0, 0, 0, '0, 0);
    endtask

    task automatic send_plane(input int plane);
        for (int a = 0; a < SIZE; a++)
            if (a == 0) bus_cycle(1, 0, 1, {2'(plane), 8'h00, 8'h00, charges[plane][0]}, 1);
            else        bus_cycle(1, 0, 0, {18'h0, charges[plane][a]}, 1);
        bus_idle(1);
    endtask

    task automatic send_unload(input int first_index, input int count);
        bus_cycle(0, 1, 0, {6'h0, 14'(count - 1), 2'b00, 14'(first_index)}, 1);
        bus_idle(1);
    endtask

    logic [35:0] received [$];
    int          unknown_valid = 0;

    always @(negedge bus_clk) begin
        if (pb_valid === 1'b1) received.push_back(pb_data);
        else if (pb_valid !== 1'b0 && !bus_rst) unknown_valid++;
    end

    // ========================================================================
    // Probes
    // ========================================================================

    logic response_push, queue_pop, queue_clear, counts_clear;

    assign response_push = dut.u_response_fifo.w_valid && dut.u_response_fifo.w_ready;
    assign queue_pop     = stores.host_pop[1];

    assign queue_clear  = stores.host_count[1] == 0 && stores.host_queue[1].fifo.head_valid == 1'b0
                          && stores.host_queue[1].fifo.head_field == '0 && stores.host_ready[1] == 1'b0
                          && stores.unload_stage == '0 && unload_valid == 1'b0;

    assign counts_clear = dut.u_core.unload_active == 1'b0 && dut.u_core.in_flight == '0
                          && dut.u_core.requests_left == '0 && dut.u_core.request_index == '0
                          && dut.u_core.response_index == '0;

    // ========================================================================
    // Unloads
    // ========================================================================

    // Sends an unload command and returns at the edge at which host_core
    // takes it. A command that waits 300 cycles will not be taken.
    task automatic start_unload(input int first_index, input int count, output logic taken);
        int waited = 0;
        received.delete();
        fork
            send_unload(first_index, count);
        join_none
        do begin
            @(posedge core_clk);
            waited++;
        end while (!(dut.u_core.command_valid === 1'b1 && dut.u_core.command_ready === 1'b1) && waited < 300);
        taken = dut.u_core.command_valid === 1'b1 && dut.u_core.command_ready === 1'b1;
    endtask

    function automatic int wrong_words(input int first_index, input int count);
        int errors = 0;
        for (int i = 0; i < count && i < received.size(); i++)
            if (received[i] !== expected_word(first_index + i)) begin
                if (errors < 3)
                    $display("  word %0d from %0d: read %h, expected %h", i, first_index, received[i],
                             expected_word(first_index + i));
                errors++;
            end
        return errors;
    endfunction

    task automatic complete_unload(input string name, input int first_index, input int count);
        int   waited = 0, errors;
        logic taken;
        start_unload(first_index, count, taken);
        while (taken && received.size() < count && waited < 4000) begin
            @(posedge core_clk);
            waited++;
        end
        repeat (30) @(posedge core_clk);
        errors = wrong_words(first_index, count);
        check(name, received.size() == count && errors == 0,
              $sformatf("from %0d: %0d of %0d words, %0d wrong", first_index, received.size(), count, errors));
        check({name, "_idle"}, dut.u_core.unload_active === 1'b0 && dut.u_core.in_flight === '0
              && dut.u_core.command_ready === 1'b1, $sformatf("from %0d", first_index));
    endtask

    // ========================================================================
    // Reset rounds
    // ========================================================================

    int resets = 0, offered = 0, taken = 0;

    // A failed round can leave host_core waiting for words that never come,
    // so a full-length reset with nothing in flight starts the next one clean
    task automatic repair;
        @(posedge core_clk) core_rst <= 1;
        repeat (FULL_RESET) @(posedge core_clk);
        core_rst <= 0;
        repeat (SETTLE) @(posedge core_clk);
        received.delete();
    endtask

    // One unload, cut by a core reset of the given length whose first cycle
    // starts the given number of cycles after host_core takes the command,
    // then a complete unload
    task automatic reset_round(input int length, input int offset, input int round);
        int    cut_first, check_first, pushed, errors, failed_before;
        int    offers_after, reads_after, words_after, pushes_after, counts_after;
        logic  command_taken, request_seen, take_seen, counts_ok, queue_ok, holds_ok;
        string where;

        where         = $sformatf("length %0d offset %0d", length, offset);
        failed_before = failures;
        cut_first     = (round * 53) % (4 * SIZE - CUT_COUNT);
        check_first   = (round * 97 + 11) % (4 * SIZE - CHECK_COUNT);

        start_unload(cut_first, CUT_COUNT, command_taken);
        check("unload_reset_command_taken", command_taken, where);

        // Reset asserted from a register, as reset_gen drives it
        pushed = 0;
        repeat (offset) begin
            @(posedge core_clk);
            pushed += int'(response_push === 1'b1);
        end
        core_rst <= 1;

        // First reset edge, sampling the reset cycle
        @(posedge core_clk);
        request_seen = unload_req === 1'b1;
        take_seen    = request_seen && unload_ready === 1'b1;
        resets++;
        offered += int'(request_seen);
        taken   += int'(take_seen);
        pushes_after = int'(response_push !== 1'b0);
        if (length == 1) core_rst <= 0;

        // State left by that edge
        @(posedge core_clk);
        counts_ok = counts_clear;
        queue_ok  = queue_clear;

        // Reset held, then the settle time
        offers_after = 0;
        reads_after  = 0;
        words_after  = 0;
        counts_after = 0;
        for (int cycle = 2; cycle <= length + SETTLE; cycle++) begin
            if (cycle == length) core_rst <= 0;
            offers_after += int'(unload_req !== 1'b0);
            reads_after  += int'(queue_pop !== 1'b0);
            words_after  += int'(unload_valid !== 1'b0);
            pushes_after += int'(response_push !== 1'b0);
            counts_after += int'(dut.u_core.in_flight !== '0 || dut.u_core.unload_active !== 1'b0);
            @(posedge core_clk);
        end

        holds_ok = dut.response_held_core === 1'b0 && dut.u_response_fifo.r_hold === 1'b0
                   && dut.u_command_fifo.r_hold === 1'b0 && dut.u_command_fifo.w_hold === 1'b0
                   && dut.u_core.command_ready === 1'b1;

        check("unload_reset_counts_cleared", counts_ok, where);
        check("unload_reset_queue_cleared", queue_ok, where);
        check("unload_reset_no_offer_after", offers_after == 0 && counts_after == 0,
              $sformatf("%s: %0d offers, %0d cycles with counts set", where, offers_after, counts_after));
        check("unload_reset_no_store_read", reads_after == 0 && words_after == 0,
              $sformatf("%s: %0d pops, %0d words", where, reads_after, words_after));
        check("unload_reset_no_response_push", pushes_after == 0,
              $sformatf("%s: %0d pushes", where, pushes_after));

        // Words that reached the bus were pushed before the reset
        errors = wrong_words(cut_first, received.size());
        check("unload_reset_cut_words", received.size() <= pushed && errors == 0,
              $sformatf("%s: %0d words on the bus, %0d pushed before the reset, %0d wrong",
                        where, received.size(), pushed, errors));
        check("unload_reset_holds_released", holds_ok, where);

        complete_unload("unload_after_reset", check_first, CHECK_COUNT);
        if (failures != failed_before) repair();
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        int only_length;
        fill_planes();

        // Release
        #100000;
        @(posedge ctrl_clk) begin
            ctrl_rst       <= 0;
            ctrl_power_rst <= 0;
        end
        @(posedge core_clk) core_rst <= 0;
        @(posedge bus_clk)  bus_rst  <= 0;
        #2000000;

        // Load and a whole reference unload
        for (int l = 0; l < 4; l++) send_plane(l);
        bus_idle(40);
        complete_unload("unload_reference", 0, 4 * SIZE);

        // Full-length resets, then single cycles, in which only the reset's
        // first edge can drop the request. +length=L runs one of the two.
        if (!$value$plusargs("length=%d", only_length)) only_length = 0;
        if (only_length != 0 && only_length != 1 && only_length != FULL_RESET)
            check("unload_reset_length", 1'b0, $sformatf("+length=%0d is neither 1 nor %0d", only_length, FULL_RESET));
        if (only_length == 0 || only_length == FULL_RESET)
            for (int offset = 0; offset < OFFSETS; offset++)
                reset_round(FULL_RESET, offset, offset);
        if (only_length == 0 || only_length == 1)
            for (int offset = 0; offset < OFFSETS; offset++)
                reset_round(1, offset, OFFSETS + offset);

        $display("resets %0d, with unload_req high %0d, of which the unload queue was ready %0d",
                 resets, offered, taken);
        check("unload_reset_offer_landed", offered > 0, $sformatf("%0d of %0d resets", offered, resets));
        check("unload_reset_take_landed", taken > 0, $sformatf("%0d of %0d resets", taken, resets));
        check("unload_bus_counters", dut.u_bus.dropped_loads === 16'd0 && dut.u_bus.protocol_errors === 16'd0
              && unknown_valid == 0,
              $sformatf("%0d dropped, %0d protocol errors, %0d unknown", dut.u_bus.dropped_loads,
                        dut.u_bus.protocol_errors, unknown_valid));

        $display("unload_reset: %0d passed, %0d failed", passes, failures);
        $finish;
    end

    initial begin
        #20000000000;
        $display("FAIL timeout");
        $display("unload_reset: %0d passed, %0d failed", passes, failures + 1);
        $finish;
    end

endmodule
