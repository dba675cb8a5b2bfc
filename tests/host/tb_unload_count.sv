// ============================================================================
// tb_unload_count.sv  Unload count field, wrap and free bus after
// ============================================================================
`timescale 1ps/1ps

module tb_unload_count;

    import core_pkg::*;

`ifdef TB_FULL_SIZE
    localparam int N    = 64;
    localparam int T    = 4;
`else
    localparam int N    = 16;
    localparam int T    = 2;
`endif
    localparam int SIZE  = N * N;
    localparam int WORDS = 4 * SIZE;
    localparam int LN    = $clog2(N);

    // Bus cycles allowed for each response, and quiet cycles watched after the last
    localparam int CYCLES_PER_WORD = 4;
    localparam int QUIET           = 400;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic core_clk = 0, bus_clk = 0, bus_forward_clk = 0, ctrl_clk = 0;
    logic core_rst = 1, bus_rst = 1, ctrl_rst = 1, ctrl_power_rst = 1;

    always #4166 core_clk = ~core_clk;
    always #5000 bus_clk  = ~bus_clk;
    always #10010 ctrl_clk = ~ctrl_clk;
    always @(bus_clk) bus_forward_clk <= #(10000 - 625) bus_clk;

    // ========================================================================
    // Host interface
    // ========================================================================

    wire  [35:0] pb_data;
    wire  [3:0]  qspi_io;
    logic        pb_clk, pb_valid, pb_done, pb_abort;
    logic        qspi_sclk, qspi_cs_n;
    logic        pin_write = 0, pin_read = 0, pin_first = 0, pin_drive = 0;
    logic [35:0] pin_data = '0;
    logic        flash_cs_n, flash_mosi;

    assign pb_data = pin_drive ? pin_data : 'z;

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
        .qspi_sclk, .qspi_cs_n, .qspi_io,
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

    qspi_master_bfm controller (.qspi_sclk, .qspi_cs_n, .qspi_io);

    // ========================================================================
    // Stores
    // ========================================================================

    // Wired to host_if as node_core wires them, with the engines and ports idle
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
    task automatic fill_plane(input int plane);
        plane_exponents[plane] = 8'($urandom_range(32) - 16);
        for (int r = 0; r < N; r++)
            row_exponents[plane][r] = plane_exponents[plane] - 8'($urandom_range(8) - 2);
        for (int a = 0; a < SIZE; a++) charges[plane][a] = 18'($urandom);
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
            if (a == 0) bus_cycle(1, 0, 1, {2'(plane), plane_exponents[plane], 8'h00, charges[plane][0]}, 1);
            else        bus_cycle(1, 0, 0, {18'h0, charges[plane][a]}, 1);
        bus_idle(1);
    endtask

    logic [35:0] received [$];
    int          unknown_valid = 0;

    always @(negedge bus_clk) begin
        if (pb_valid === 1'b1) received.push_back(pb_data);
        else if (pb_valid !== 1'b0 && !bus_rst) unknown_valid++;
    end

    // ========================================================================
    // Unload
    // ========================================================================

    // One request word, then the responses until count have come or the
    // allowance has run out, then a quiet time in which no further word may
    // come. Words are checked against the index order, modulo the four planes.
    task automatic unload(input string name, input int first_index, input int count);
        int waited = 0, errors = 0, index;
        received.delete();
        bus_cycle(0, 1, 0, {6'h0, 14'(count - 1), 2'b00, 14'(first_index)}, 1);
        bus_idle(1);
        while (received.size() < count && waited < CYCLES_PER_WORD * count + 200) begin
            @(posedge bus_clk);
            waited++;
        end
        repeat (QUIET) @(posedge bus_clk);

        for (int i = 0; i < received.size() && i < count; i++) begin
            index = (first_index + i) % WORDS;
            if (received[i] !== expected_word(index)) begin
                if (errors < 3)
                    $display("  %s word %0d (index %0d): read %h, expected %h", name, i, index, received[i],
                             expected_word(index));
                errors++;
            end
        end
        check({name, "_count"}, received.size() == count,
              $sformatf("from %0d: %0d responses to a request of %0d", first_index, received.size(), count));
        check({name, "_data"}, errors == 0,
              $sformatf("from %0d: %0d of %0d words out of index order or wrong", first_index, errors,
                        received.size() < count ? received.size() : count));
    endtask

    // ========================================================================
    // Free bus
    // ========================================================================

    localparam logic [7:0] LOAD_DROPPED = 8'h07, BUS_ERRORS = 8'h08;

    // A reload of plane 0 with new charges, then an unload across the wrap
    // from plane 3 into plane 0, whose words must show the new charges, and
    // none of those bus words ignored or dropped
    task automatic free_bus(input string name);
        logic [31:0] bus_errors, load_dropped;
        fill_plane(0);
        send_plane(0);
        bus_idle(40);
        unload({name, "_unload"}, WORDS - 3, 7);

        #1000000;
        controller.read(BUS_ERRORS, bus_errors);
        controller.read(LOAD_DROPPED, load_dropped);
        check({name, "_bus_errors"}, bus_errors[15:0] == 16'd0,
              $sformatf("BUS_ERRORS [15:0] = %0d", bus_errors[15:0]));
        check({name, "_load_dropped"}, load_dropped == 32'd0,
              $sformatf("LOAD_DROPPED = %h", load_dropped));
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    string test_case;
    int    first_index, count;

    initial begin
        if (!$value$plusargs("case=%s", test_case)) test_case = "wrap";
        first_index = 5;
        if (test_case == "wrap")         count = 1281;
        else if (test_case == "longest") count = 16384;
        else begin
            check("unload_count_case", 1'b0, $sformatf("+case=%s is neither wrap nor longest", test_case));
            count = 1;
        end

        for (int l = 0; l < 4; l++) fill_plane(l);

        // Release
        #100000;
        @(posedge ctrl_clk) begin
            ctrl_rst       <= 0;
            ctrl_power_rst <= 0;
        end
        @(posedge core_clk) core_rst <= 0;
        @(posedge bus_clk)  bus_rst  <= 0;
        #2000000;

        for (int l = 0; l < 4; l++) send_plane(l);
        bus_idle(40);
        check("unload_count_loaded", charges_valid === 1'b1);

        unload($sformatf("unload_%s", test_case), first_index, count);
        free_bus($sformatf("unload_%s_free_bus", test_case));

        check("unload_count_unknown_valid", unknown_valid == 0, $sformatf("%0d cycles", unknown_valid));
        $display("unload_count %s N=%0d: %0d passed, %0d failed", test_case, N, passes, failures);
        $finish;
    end

    initial begin
        #20000000000;
        $display("FAIL timeout");
        $display("unload_count %s N=%0d: %0d passed, %0d failed", test_case, N, passes, failures + 1);
        $finish;
    end

endmodule
