// ============================================================================
// tb_host_if.sv  Host interface testbench with bus, QSPI and flash models
// ============================================================================
`timescale 1ps/1ps

module tb_host_if;

`ifdef TB_FULL_SIZE
    localparam int N    = 64;
`else
    localparam int N    = 16;
`endif
    localparam int SIZE = N * N;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

`ifdef PLANT_PHASE
    localparam int PHASE_PS = 2500;
`else
    localparam int PHASE_PS = 625;
`endif

    logic core_clk = 0, bus_clk = 0, bus_forward_clk = 0, ctrl_clk = 0;
    logic core_rst = 1, bus_rst = 1, ctrl_rst = 1, ctrl_power_rst = 1;

    always #4166 core_clk = ~core_clk;
    always #5000 bus_clk  = ~bus_clk;
    always #10010 ctrl_clk = ~ctrl_clk;
    // bus_forward_clk leads bus_clk by PHASE_PS, made as a delay of one
    // bus_clk cycle less the lead as the PLL makes it
    always @(bus_clk) bus_forward_clk <= #(10000 - PHASE_PS) bus_clk;

    // ========================================================================
    // Board timing corner
    // ========================================================================

    int clock_out_ps, flight_ps, processor_out_ps, input_ps, data_out_ps;
    string corner;

    initial begin
        if (!$value$plusargs("CORNER=%s", corner)) corner = "max";
        if (corner == "min") begin
            clock_out_ps = 2200; flight_ps = 900;  processor_out_ps = 1500; input_ps = 1250; data_out_ps = 2200;
        end else begin
            clock_out_ps = 2750; flight_ps = 1100; processor_out_ps = 8000; input_ps = 1560; data_out_ps = 2750;
        end

        // Processors outside the output limits, whose words leave the
        // capture window by 0.175 ns early and 0.385 ns late
`ifdef PLANT_EARLY_DATA
        processor_out_ps = 200;
`endif
`ifdef PLANT_LATE_DATA
        processor_out_ps = 9500;
`endif
    end

    // ========================================================================
    // Device under test
    // ========================================================================

    wire  [35:0] pb_data;
    wire  [3:0]  qspi_io;
    logic        pb_clk, pb_valid, pb_done, pb_abort;
    logic        pin_write = 0, pin_read = 0, pin_first = 0, pin_drive = 0;
    logic [35:0] pin_data = '0;
    logic        qspi_sclk = 0, qspi_cs_n = 1, qspi_drive = 0;
    logic [3:0]  qspi_out = '0;
    logic        start_in = 0;
    logic        flash_cs_n, flash_mosi, flash_miso, flash_sck;

    logic [3:0]        node_id;
    logic              start, charges_valid, busy, done, aborted, start_refused;
    logic [39:0]       epoch;
    logic              load_valid, load_ready;
    logic [1:0]        load_plane;
    logic [11:0]       load_addr;
    logic [17:0]       load_data;
    logic [3:0][7:0]   charge_exp;
    logic              unload_req, unload_ready, unload_valid;
    logic [1:0]        unload_plane;
    logic [11:0]       unload_addr;
    logic [17:0]       unload_data;
    logic [3:0][7:0]   potential_exp;
    logic              table_valid, table_ready, table_refused;
    logic [14:0]       table_addr;
    logic [18:0]       table_data;
    logic [3:0]        link_up = 4'b1010;
    logic [3:0][15:0]  monitor_status = {16'h4444, 16'h3333, 16'h2222, 16'h1111};
    logic [3:0][15:0]  crc_fail_count = {16'h0004, 16'h0003, 16'h0002, 16'h0001};
    logic              soft_rst_core, soft_rst_bus, soft_rst_ctrl;
    logic [3:0]        soft_rst_port_tx, soft_rst_port_rx;
    logic              abort_request = 0;
    logic              recover_armed = 0, recover_request;
    logic              exponent_error = 0;

    assign pb_data = pin_drive  ? pin_data : 'z;
    assign qspi_io = qspi_drive ? qspi_out : 'z;
    assign flash_sck = dut.u_flash_clock.MCLK;

    host_if #(.N(N)) dut (
        .core_clk, .bus_clk, .bus_forward_clk, .ctrl_clk,
        .core_rst, .bus_rst, .ctrl_rst, .ctrl_power_rst,
        .pb_clk, .pb_data, .pb_write(pin_write), .pb_read(pin_read), .pb_first(pin_first),
        .pb_valid, .pb_done, .pb_abort,
        .qspi_sclk, .qspi_cs_n, .qspi_io,
        .start_in,
        .flash_cs_n, .flash_mosi, .flash_miso,
        .node_id, .start, .charges_valid, .busy, .done, .aborted, .start_refused, .epoch,
        .load_valid, .load_ready, .load_plane, .load_addr, .load_data, .charge_exp,
        .unload_req, .unload_ready, .unload_plane, .unload_addr, .unload_valid, .unload_data,
        .potential_exp,
        .table_valid, .table_ready, .table_addr, .table_data, .table_refused, .exponent_error,
        .link_up, .monitor_status, .crc_fail_count,
        .soft_rst_core, .soft_rst_bus, .soft_rst_ctrl, .soft_rst_port_tx, .soft_rst_port_rx
    );

    tb_node_core #(.N(N)) core (
        .clk(core_clk), .rst(core_rst),
        .node_id, .start, .charges_valid, .busy, .done, .aborted, .start_refused, .epoch,
        .load_valid, .load_ready, .load_plane, .load_addr, .load_data, .charge_exp,
        .unload_req, .unload_ready, .unload_plane, .unload_addr, .unload_valid, .unload_data,
        .potential_exp,
        .table_valid, .table_ready, .table_addr, .table_data, .table_refused,
        .abort_request, .recover_request
    );

    // The stand-in enters RECOVER one cycle ahead of the start that the
    // armed pin edge makes, so that its aborted pulse meets that start. The
    // start register rises the cycle after the edge detector sees the edge.
    assign recover_request = recover_armed && dut.u_core.start_sync && !dut.u_core.start_prev;

    tb_flash flash (.sck(flash_sck), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso));

`ifdef PLANT_GOLDEN_OPEN
    defparam dut.u_regs.u_flash.PRIMARY_END = 24'hFFFFFF;
`endif

    // ========================================================================
    // Checks
    // ========================================================================

    int passes = 0, failures = 0;

    task automatic check(input string name, input logic condition, input string detail = "");
        if (condition) passes++;
        else begin
            failures++;
            $display("FAIL %s %s at %0t ps", name, detail, $time);
        end
    endtask

    // ========================================================================
    // Processor model
    // ========================================================================

    // The processor runs on pb_clk as it arrives at its pin and drives the
    // bus after its clock-to-out and the board flight. The input path delay
    // of the device is added at the pin, so the capture register sees each
    // change exactly when the budget says it arrives.
    logic        processor_clk = 0;
    logic        seen_valid = 0, seen_done = 0, seen_abort = 0;
    logic [35:0] seen_data;
    int          bus_cycle = 0, pin_tag = 0, tag_at_processor = 0, capture_offset = -1;
    int          tag_errors = 0;

    always @(pb_clk) processor_clk <= #(clock_out_ps + flight_ps) pb_clk;
    always @(posedge pb_clk) tag_at_processor <= #(clock_out_ps + flight_ps) bus_cycle;
    always @(pb_valid) seen_valid <= #(data_out_ps + flight_ps) pb_valid;
    always @(pb_data)  seen_data  <= #(data_out_ps + flight_ps) pb_data;
    always @(pb_done)  seen_done  <= #(data_out_ps + flight_ps) pb_done;
    always @(pb_abort) seen_abort <= #(data_out_ps + flight_ps) pb_abort;

    task automatic drive(input logic write, input logic read, input logic first, input logic [35:0] data,
                         input logic enable);
        int delay;
        delay = processor_out_ps + flight_ps + input_ps;
        pin_write <= #(delay) write;
        pin_read  <= #(delay) read;
        pin_first <= #(delay) first;
        pin_data  <= #(delay) data;
        pin_drive <= #(delay) enable;
        pin_tag   <= #(delay) tag_at_processor;
    endtask

    // Each word must be captured exactly two bus_clk cycles after the edge
    // that launched the processor clock edge.
    always @(posedge bus_clk) begin
        bus_cycle++;
        if (pin_write || pin_read) begin
            if (capture_offset < 0) capture_offset = bus_cycle - pin_tag;
            if (bus_cycle - pin_tag != 2) tag_errors++;
        end
    end

    // Responses cannot be held, so the response FIFO must always have room
    int response_drops = 0;

    always @(posedge core_clk)
        if (dut.response_valid_core && !dut.u_response_fifo.w_ready && !dut.u_response_fifo.w_hold) response_drops++;

    // ========================================================================
    // Pin monitors
    // ========================================================================

    // pb_data and pb_valid leave their I/O registers on the same bus_clk
    // edge, so both are sampled on the falling edge. Cycles in which the
    // processor drives are left out.
    int   pb_cycles = 0, pb_drive_errors = 0;
    logic pb_wrong;

    always @(negedge bus_clk)
        if (!pin_drive) begin
            pb_cycles++;
            if (pb_valid === 1'b1) pb_wrong = $isunknown(pb_data);
            else                   pb_wrong = pb_valid !== 1'b0 || pb_data !== 36'bz;
            if (pb_wrong) begin
                pb_drive_errors++;
                if (pb_drive_errors <= 4)
                    $display("pb_data %h with pb_valid %b at %0t ps", pb_data, pb_valid, $time);
            end
        end

    // SCLK must be low in the ctrl_clk cycles on both sides of each fall of
    // flash_cs_n, because the flash takes mode 0 from the clock level there.
    logic flash_cs_n_before = 1'b1, flash_sck_before = 1'b0;
    int   flash_selects = 0, flash_selects_sck_high = 0;

    always @(negedge ctrl_clk) begin
        if (flash_cs_n_before === 1'b1 && flash_cs_n === 1'b0) begin
            flash_selects++;
            if (flash_sck_before !== 1'b0 || flash_sck !== 1'b0) begin
                flash_selects_sck_high++;
                $display("flash_cs_n fell with SCLK %b then %b at %0t ps", flash_sck_before, flash_sck, $time);
            end
        end
        flash_cs_n_before = flash_cs_n;
        flash_sck_before  = flash_sck;
    end

    // Closes that stop a running read or poll, and those of them that fall
    // mid-bit on an edge where the bit engine raises SCLK. A bridge that only
    // stops its bit count there leaves SCLK high.
    int flash_closes = 0, flash_closes_at_rise = 0;

    always @(negedge ctrl_clk)
        if (dut.u_regs.u_flash.command_strobe && dut.u_regs.u_flash.command == 3'd4
            && !dut.u_regs.u_flash.flash_cs_n && !dut.u_regs.u_flash.program_phase) begin
            flash_closes++;
            if (dut.u_regs.u_flash.shifting && !dut.u_regs.u_flash.flash_sck) flash_closes_at_rise++;
        end

    task automatic idle_cycles(input int count);
        repeat (count) begin
            @(posedge processor_clk);
            drive(0, 0, 0, '0, 0);
        end
    endtask

    logic [17:0] charges [4][SIZE];
    logic [7:0]  exponents [4];

    task automatic fill_plane(input int plane);
        exponents[plane] = 8'($urandom);
        for (int a = 0; a < SIZE; a++) charges[plane][a] = 18'($urandom);
    endtask

    task automatic send_plane(input int plane);
        for (int a = 0; a < SIZE; a++) begin
            @(posedge processor_clk);
            if (a == 0) drive(1, 0, 1, {2'(plane), exponents[plane], 8'h00, charges[plane][0]}, 1);
            else        drive(1, 0, 0, {18'h0, charges[plane][a]}, 1);
        end
        idle_cycles(1);
    endtask

    logic [35:0] unloaded [4 * SIZE];
    int          unloaded_count;

    task automatic unload(input int first_index, input int count, input int timeout_cycles = 20000);
        int waited;
        @(posedge processor_clk);
        drive(0, 1, 0, {6'h0, 14'(count - 1), 2'b00, 14'(first_index)}, 1);
        @(posedge processor_clk);
        drive(0, 0, 0, '0, 0);
        unloaded_count = 0;
        waited = 0;
        while (unloaded_count < count && waited < timeout_cycles) begin
            @(posedge processor_clk);
            if (seen_valid) begin
                unloaded[unloaded_count] = seen_data;
                unloaded_count++;
            end
            waited++;
        end
    endtask

    // ========================================================================
    // QSPI master
    // ========================================================================

`ifdef PLANT_QSPI_FAST
    int half_ps = 15000;
`else
    int half_ps = 100000;
`endif

    task automatic qspi_nibble_out(input logic [3:0] value);
        qspi_out   = value;
        qspi_drive = 1;
        #(half_ps) qspi_sclk = 1;
        #(half_ps) qspi_sclk = 0;
    endtask

    task automatic qspi_write_words(input logic [7:0] address, input logic [31:0] words [], input int count);
        logic [31:0] word;
        qspi_cs_n = 0;
        #(half_ps);
        qspi_nibble_out(4'h0); qspi_nibble_out(4'h2);
        qspi_nibble_out(address[7:4]); qspi_nibble_out(address[3:0]);
        for (int w = 0; w < count; w++) begin
            word = words[w];
            repeat (8) begin
                qspi_nibble_out(word[31:28]);
                word = word << 4;
            end
        end
        qspi_drive = 0;
        #(half_ps) qspi_cs_n = 1;
        #(2 * half_ps);
    endtask

    task automatic qspi_write(input logic [7:0] address, input logic [31:0] value);
        logic [31:0] words [];
        words = new[1];
        words[0] = value;
        qspi_write_words(address, words, 1);
    endtask

    task automatic qspi_read_words(input logic [7:0] address, output logic [31:0] words [], input int count);
        logic [31:0] word;
        words = new[count];
        qspi_cs_n = 0;
        #(half_ps);
        qspi_nibble_out(4'h0); qspi_nibble_out(4'hB);
        qspi_nibble_out(address[7:4]); qspi_nibble_out(address[3:0]);
        qspi_drive = 0;
        repeat (2) begin
            #(half_ps) qspi_sclk = 1;
            #(half_ps) qspi_sclk = 0;
        end
        for (int w = 0; w < count; w++) begin
            word = '0;
            repeat (8) begin
                #(half_ps) qspi_sclk = 1;
                word = {word[27:0], qspi_io};
                #(half_ps) qspi_sclk = 0;
            end
            words[w] = word;
        end
        #(half_ps) qspi_cs_n = 1;
        #(2 * half_ps);
    endtask

    task automatic qspi_read(input logic [7:0] address, output logic [31:0] value);
        logic [31:0] words [];
        qspi_read_words(address, words, 1);
        value = words[0];
    endtask

    // ========================================================================
    // Frames across a ctrl reset
    // ========================================================================

    logic frame_watch = 0;
    int   watch_writes, watch_reads, watch_driven;

    always @(posedge ctrl_clk)
        if (frame_watch) begin
            if (dut.write_strobe !== 1'b0) watch_writes++;
            if (dut.read_strobe !== 1'b0 || dut.read_commit !== 1'b0) watch_reads++;
            if (qspi_io !== (qspi_drive ? qspi_out : 4'bzzzz)) watch_driven++;
        end

    task automatic qspi_nibbles_out(input logic [63:0] nibbles, input int count);
        for (int i = count - 1; i >= 0; i--) qspi_nibble_out(nibbles[4*i +: 4]);
    endtask

    task automatic qspi_listen(input int edges);
        qspi_drive = 0;
        repeat (edges) begin
            #(half_ps) qspi_sclk = 1;
            #(half_ps) qspi_sclk = 0;
        end
    endtask

    // One frame with CS_n low across a 20-cycle ctrl reset. With a head, CS_n
    // falls and the head is clocked before the reset. Without one, CS_n falls
    // just after the edge lead cycles before the release, so lead 2 is the
    // first cycle after the reset at the synchronizer output and lead 3 the
    // last cycle of the reset. The slave is watched from the second reset
    // cycle until CS_n has been high for two SCLK periods.
    task automatic qspi_frame_across_reset(input logic [63:0] head, input int head_count, input int head_listen,
                                           input int lead,
                                           input logic [63:0] tail, input int tail_count, input int tail_listen);
        if (head_count > 0) begin
            qspi_cs_n = 0;
            #(half_ps);
            qspi_nibbles_out(head, head_count);
            qspi_listen(head_listen);
        end

        @(posedge ctrl_clk) ctrl_rst <= 1;
        repeat (2) @(posedge ctrl_clk);
        {watch_writes, watch_reads, watch_driven} = '0;
        frame_watch = 1;
        if (head_count > 0) begin
            repeat (18) @(posedge ctrl_clk);
        end else begin
            repeat (18 - lead) @(posedge ctrl_clk);
            #1000 qspi_cs_n = 0;
            repeat (lead) @(posedge ctrl_clk);
        end
        ctrl_rst <= 0;

        #(half_ps);
        qspi_nibbles_out(tail, tail_count);
        qspi_listen(tail_listen);
        #(half_ps) qspi_cs_n = 1;
        #(2 * half_ps);
        frame_watch = 0;
    endtask

    // ========================================================================
    // Register map
    // ========================================================================

    localparam logic [7:0] IDENT = 8'h00, NODE = 8'h01, CONTROL = 8'h02, STATUS = 8'h03;
    localparam logic [7:0] ABORTS = 8'h04, START_REFUSED = 8'h05, TABLE_REFUSED = 8'h06;
    localparam logic [7:0] LOAD_DROPPED = 8'h07, BUS_ERRORS = 8'h08;
    localparam logic [7:0] CRC_FAIL_01 = 8'h09, CRC_FAIL_23 = 8'h0A, MONITOR_01 = 8'h0B, MONITOR_23 = 8'h0C;
    localparam logic [7:0] EPOCH_LOW = 8'h0D, EPOCH_HIGH = 8'h0E, LATENCY = 8'h0F;
    localparam logic [7:0] TABLE_ADDRESS = 8'h10, TABLE_DATA = 8'h11, TABLE_WRITES = 8'h12;
    localparam logic [7:0] EXPONENT_ERRORS = 8'h13;
    localparam logic [7:0] FLASH_ADDRESS = 8'h18, FLASH_COMMAND = 8'h19, FLASH_DATA = 8'h1A;
    localparam logic [7:0] FLASH_POSITION = 8'h1B, FLASH_ERRORS = 8'h1C;

    // ========================================================================
    // Helpers
    // ========================================================================

    task automatic pulse_start;
        start_in = 1;
        #40000 start_in = 0;
        #40000;
    endtask

    task automatic load_all;
        for (int l = 0; l < 4; l++) begin
            fill_plane(l);
            send_plane(l);
        end
        idle_cycles(40);
    endtask

    task automatic wait_done(input int limit_ns = 20000);
        int waited = 0;
        while (!seen_done && !seen_abort && waited < limit_ns) begin
            #1000 waited++;
        end
    endtask

    task automatic check_potential(input string name);
        int errors = 0;
        logic [17:0] expected;
        unload(0, 4 * SIZE);
        check({name, "_count"}, unloaded_count == 4 * SIZE, $sformatf("got %0d words", unloaded_count));
        for (int i = 0; i < unloaded_count; i++) begin
            expected = charges[i / SIZE][i % SIZE] ^ epoch[17:0];
            if (unloaded[i][17:0] !== expected || unloaded[i][25:18] !== exponents[i / SIZE] + 8'd3
                || unloaded[i][27:26] !== 2'(i / SIZE) || unloaded[i][35:28] !== 8'h00)
                errors++;
        end
        check({name, "_data"}, errors == 0, $sformatf("%0d words wrong", errors));
    endtask

    task automatic check_charges(input string name);
        int errors = 0;
        for (int l = 0; l < 4; l++) begin
            for (int a = 0; a < SIZE; a++)
                if (core.charge[l][a] !== charges[l][a]) errors++;
            if (charge_exp[l] !== exponents[l]) errors++;
        end
        check(name, errors == 0, $sformatf("%0d charges or exponents wrong", errors));
    endtask

    task automatic release_all;
        #100000;
        @(posedge ctrl_clk) begin
            ctrl_rst       <= 0;
            ctrl_power_rst <= 0;
        end
        @(posedge core_clk) core_rst <= 0;
        @(posedge bus_clk)  bus_rst  <= 0;
        #200000;
    endtask

    // ========================================================================
    // Scenarios
    // ========================================================================

    logic [31:0] value, value_high;
    int          release_edge;
    logic [31:0] words [];

    task automatic scenario_load;
        logic valid_after_three;
        for (int l = 0; l < 4; l++) begin
            fill_plane(l);
            send_plane(l);
            if (l == 2) begin
                idle_cycles(40);
                valid_after_three = charges_valid;
            end
        end
        idle_cycles(40);
        check("load_valid_after_three_planes_low", valid_after_three === 1'b0);
        check("load_valid_after_four_planes", charges_valid === 1'b1);
        check_charges("load_charges");
        check("load_capture_cycle", tag_errors == 0, $sformatf("%0d words off the budget cycle, offset %0d", tag_errors, capture_offset));
    endtask

    task automatic scenario_timestep;
        logic [39:0] epoch_read;
        load_all();
        pulse_start();
        wait_done();
        idle_cycles(10);
        check("timestep_done_pin", seen_done === 1'b1 && seen_abort === 1'b0);
        check("timestep_charges_invalid_after_start", charges_valid === 1'b0);
        check_potential("timestep_unload");
        qspi_read(LATENCY, value);
        check("timestep_latency", value == 32'(core.last_latency), $sformatf("read %0d, node core %0d", value, core.last_latency));
        qspi_read(EPOCH_LOW, value);
        qspi_read(EPOCH_HIGH, value_high);
        epoch_read = {value_high[7:0], value};
        check("timestep_epoch", epoch_read == epoch, $sformatf("read %h, node core %h", epoch_read, epoch));
        qspi_read(STATUS, value);
        qspi_read(EXPONENT_ERRORS, value_high);
        check("timestep_no_exponent_error", value[13] == 1'b0 && value_high == 0,
              $sformatf("status %h, count %0d", value, value_high));
    endtask

    task automatic scenario_exponent;
        logic [31:0] count_before;
        qspi_read(EXPONENT_ERRORS, count_before);

        // Timestep that the node core flags
        load_all();
        exponent_error = 1;
        pulse_start();
        wait_done();
        idle_cycles(10);
        check("exponent_timestep_done", seen_done === 1'b1 && seen_abort === 1'b0);
        qspi_read(STATUS, value);
        check("exponent_status_bit", value[13] == 1'b1 && value[3] == 1'b1, $sformatf("status %h", value));
        qspi_read(EXPONENT_ERRORS, value);
        check("exponent_counted", value == count_before + 1, $sformatf("count %0d", value));

        // An aborted timestep is neither flagged nor counted
        load_all();
        core.timer = 2000;
        pulse_start();
        abort_request = 1;
        #50000 abort_request = 0;
        wait_done();
        idle_cycles(10);
        qspi_read(STATUS, value);
        check("exponent_abort_not_flagged", value[13] == 1'b0 && value[2] == 1'b1, $sformatf("status %h", value));
        qspi_read(EXPONENT_ERRORS, value);
        check("exponent_abort_not_counted", value == count_before + 1, $sformatf("count %0d", value));

        // The next ordinary timestep clears the bit and keeps the count
        exponent_error = 0;
        load_all();
        pulse_start();
        wait_done(30000);
        idle_cycles(10);
        qspi_read(STATUS, value);
        check("exponent_status_cleared", value[13] == 1'b0 && value[3] == 1'b1, $sformatf("status %h", value));
        qspi_read(EXPONENT_ERRORS, value);
        check("exponent_count_held", value == count_before + 1, $sformatf("count %0d", value));
    endtask

    task automatic scenario_refusals;
        logic [31:0] table_value;
        int          dropped_before;

        // Start without reload
        load_all();
        pulse_start();
        wait_done();
        pulse_start();
        check("refuse_start_busy_never_set", busy === 1'b0);
        qspi_read(START_REFUSED, value);
        check("refuse_start_without_reload", value == 1, $sformatf("count %0d", value));

        // Start, load, unload and table write during busy
        load_all();
        qspi_write(TABLE_ADDRESS, 32'h0000_0100);
        qspi_write(TABLE_DATA, 32'h0005_2345);
        check("table_write_idle", core.table_mem[15'h0100] == 19'h52345 && core.table_writes == 1);
        core.timer = 3000;
        pulse_start();
        core.timer = 3000;
        check("refuse_busy_is_busy", busy === 1'b1);
        pulse_start();
        qspi_read(START_REFUSED, value);
        check("refuse_start_during_busy", value == 2, $sformatf("count %0d", value));
        qspi_write(NODE, 32'h4);
        #200000;
        check("node_id_held_during_busy", node_id == 4'd0, $sformatf("node_id %0d", node_id));
        qspi_read(LOAD_DROPPED, value);
        dropped_before = value[15:0];
        fill_plane(0);
        send_plane(0);
        idle_cycles(20);
        qspi_read(LOAD_DROPPED, value);
        check("refuse_load_during_busy", value[15:0] == dropped_before + SIZE && value[31:16] == 0,
              $sformatf("dropped %0d core, %0d bus", value[15:0], value[31:16]));
        check("refuse_load_never_written", core.load_violations == 0);
        qspi_write(TABLE_DATA, 32'h0000_0777);
        qspi_read(TABLE_REFUSED, table_value);
        check("refuse_table_during_busy", table_value[15:0] == 1 && core.table_writes == 1,
              $sformatf("refused %0d", table_value[15:0]));
        qspi_read(TABLE_ADDRESS, value);
        check("table_address_advances", value == 32'h102);

        // Unload during busy waits for done
        check("unload_busy_before", busy === 1'b1);
        unload(SIZE, SIZE, 100000);
        check("unload_during_busy_served_after_done", unloaded_count == SIZE && busy === 1'b0);
        check("node_id_applied_after_done", node_id == 4'd4, $sformatf("node_id %0d", node_id));
        check("unload_during_busy_value", unloaded[5][17:0] == (charges[1][5] ^ epoch[17:0]));
        check("refuse_charges_still_invalid", charges_valid === 1'b0);
    endtask

    task automatic scenario_abort;
        logic [31:0] refused_before, aborts_before;
        qspi_read(START_REFUSED, refused_before);
        qspi_read(ABORTS, aborts_before);
        load_all();
        core.timer = 2000;
        pulse_start();
        abort_request = 1;
        #50000 abort_request = 0;
        wait_done();
        idle_cycles(10);
        check("abort_pin", seen_abort === 1'b1 && seen_done === 1'b0);
        check("abort_charges_invalid", charges_valid === 1'b0);
        qspi_read(ABORTS, value);
        check("abort_counted", value == aborts_before + 1, $sformatf("count %0d", value));
        qspi_read(STATUS, value);
        check("abort_status_bit", value[2] == 1'b1 && value[0] == 1'b0);
        pulse_start();
        qspi_read(START_REFUSED, value);
        check("abort_next_start_refused", value == refused_before + 1, $sformatf("count %0d", value));
        load_all();
        pulse_start();
        wait_done(30000);
        idle_cycles(10);
        check("abort_recovers", seen_done === 1'b1 && seen_abort === 1'b0);

        // A start refused in the cycle of the aborted pulse leaves the flag
        load_all();
        qspi_read(START_REFUSED, refused_before);
        recover_armed = 1;
        pulse_start();
        recover_armed = 0;
        idle_cycles(40);
        check("abort_refused_start_keeps_flag", seen_abort === 1'b1 && seen_done === 1'b0,
              $sformatf("pb_abort %b pb_done %b", seen_abort, seen_done));
        qspi_read(STATUS, value);
        check("abort_refused_start_status", value[3:2] == 2'b01 && value[0] == 1'b0, $sformatf("status %h", value));
        qspi_read(START_REFUSED, value);
        check("abort_refused_start_counted", value == refused_before + 1, $sformatf("count %0d", value));
        #12000000;
        load_all();
        pulse_start();
        wait_done(30000);
        idle_cycles(10);
        check("abort_refused_start_recovers", seen_done === 1'b1 && seen_abort === 1'b0);
    endtask

    task automatic scenario_registers;
        qspi_read(IDENT, value);
        check("reg_identity", value == 32'h4750_0100, $sformatf("%h", value));
        qspi_write(NODE, 32'h3);
        qspi_write(NODE, 32'h5);
        qspi_read(NODE, value);
        #200000;
        check("reg_last_write_wins", value == 5 && node_id == 4'd5, $sformatf("read %0d, node_id %0d", value, node_id));
        qspi_write(CONTROL, 32'h0000_0A53);
        check("reg_soft_resets", soft_rst_core && soft_rst_bus && !soft_rst_ctrl && soft_rst_port_tx == 4'h5 && soft_rst_port_rx == 4'hA);
        qspi_write(CONTROL, 32'h0000_0004);
        check("reg_soft_reset_ctrl", soft_rst_ctrl && !soft_rst_core && !soft_rst_bus);
        qspi_write(CONTROL, 32'h0);
        qspi_read(CRC_FAIL_23, value);
        check("reg_crc_counts", value == 32'h0004_0003, $sformatf("%h", value));
        qspi_read(MONITOR_01, value);
        check("reg_monitor", value == 32'h2222_1111, $sformatf("%h", value));
        qspi_read(STATUS, value);
        check("reg_status_links", value[7:4] == 4'b1010, $sformatf("%h", value));
        words = new[3];
        words[0] = 1; words[1] = 2; words[2] = 9;
        qspi_write_words(NODE, words, 3);
        qspi_read_words(IDENT, words, 2);
        check("reg_burst", words[0] == 32'h4750_0100 && words[1] == 32'h4750_0100 && node_id == 4'd9);
    endtask

    task automatic scenario_flash;
        logic [31:0] page [];
        int errors = 0;

        page = new[64];
        foreach (page[i]) page[i] = $urandom;

        // Erase and program one page of the primary slot
        qspi_write(FLASH_ADDRESS, 32'h0000_0000);
        qspi_write(FLASH_COMMAND, 32'd3);
        #20000000;
        qspi_read(STATUS, value);
        check("flash_erase_done", value[8] == 1'b0 && flash.erases == 1);
        qspi_write(FLASH_ADDRESS, 32'h0000_0100);
        qspi_write(FLASH_COMMAND, 32'd2);
        qspi_write_words(FLASH_DATA, page, 64);
        #10000000;
        qspi_read(STATUS, value);
        check("flash_program_done", value[8] == 1'b0 && flash.programs == 1, $sformatf("status %h", value));
        for (int i = 0; i < 64; i++)
            if ({flash.memory[256 + 4*i], flash.memory[257 + 4*i], flash.memory[258 + 4*i], flash.memory[259 + 4*i]} !== page[i])
                errors++;
        check("flash_program_data", errors == 0, $sformatf("%0d words wrong", errors));

        // Read back through the bridge in two frames, so that the word
        // loaded ahead at the end of the first frame must not be consumed
        qspi_write(FLASH_COMMAND, 32'd1);
        #3000000;
        errors = 0;
        for (int half = 0; half < 2; half++) begin
            qspi_read_words(FLASH_DATA, words, 32);
            for (int i = 0; i < 32; i++) begin
                if (words[i] !== page[32 * half + i]) begin
                    errors++;
                    if (errors < 4) $display("flash word %0d read %h expected %h", 32 * half + i, words[i], page[32 * half + i]);
                end
            end
        end
        qspi_write(FLASH_COMMAND, 32'd4);
        check("flash_read_back", errors == 0, $sformatf("%0d words wrong", errors));

        // Last sector of the primary slot, then the first byte of the golden slot
        qspi_write(FLASH_ADDRESS, 32'h007F_0000);
        qspi_write(FLASH_COMMAND, 32'd3);
        #20000000;
        check("flash_primary_last_sector", flash.erases == 2 && flash.writes_golden == 0);
        qspi_write(FLASH_ADDRESS, 32'h0080_0000);
        qspi_write(FLASH_COMMAND, 32'd2);
        qspi_write_words(FLASH_DATA, page, 4);
        qspi_write(FLASH_COMMAND, 32'd4);
        #3000000;
        qspi_write(FLASH_COMMAND, 32'd3);
        #3000000;
        qspi_read(FLASH_ERRORS, value);
        check("flash_golden_refused_counted", value[15:0] == 2, $sformatf("%h", value));
        check("flash_golden_untouched", flash.writes_golden == 0 && flash.programs == 1 && flash.erases == 2,
              $sformatf("golden writes %0d at %h", flash.writes_golden, flash.last_golden));
        qspi_read(STATUS, value);
        check("flash_refused_status", value[12] == 1'b1);
    endtask

    task automatic scenario_flash_close;
        logic [23:0] read_address;
        logic [31:0] expected [2];
        int          close_delay, closes_before, rise_before, erases_before;
        int          command_errors = 0, read_errors = 0;

        closes_before = flash_closes;
        rise_before   = flash_closes_at_rise;
        erases_before = flash.erases;

        // Each trial erases the sector that the trial before read, so the
        // first erase needs an address of its own
        qspi_write(FLASH_ADDRESS, 32'h003F_0000);
        for (int trial = 0; trial < 24; trial++) begin
            // Close in the status poll, its CS_n falling 3.00 to 3.69 us
            // after CS_n of the erase frame rose
            close_delay = 3000000 + 30000 * trial;
`ifdef PLANT_LATE_CLOSE
            close_delay += 10000000;
`endif
            qspi_write(FLASH_COMMAND, 32'd3);
            #(close_delay - 2 * half_ps);
            qspi_write(FLASH_COMMAND, 32'd4);

            // Read two words once the erase is over
            read_address = 24'h010000 * 24'(trial + 1) + 24'h000240 + 24'(4 * trial);
            qspi_write(FLASH_ADDRESS, {8'h00, read_address});
            while (flash.in_progress) #1000;
            qspi_write(FLASH_COMMAND, 32'd1);
            #1500000;
            qspi_read_words(FLASH_DATA, words, 2);
            qspi_write(FLASH_COMMAND, 32'd4);

            if (flash.header_opcode !== 8'h03 || flash.header_address !== read_address) begin
                command_errors++;
                $display("flash_close trial %0d: flash took %h %h, expected 03 %h", trial,
                         flash.header_opcode, flash.header_address, read_address);
            end
            for (int w = 0; w < 2; w++) begin
                for (int b = 0; b < 4; b++) expected[w][31 - 8*b -: 8] = flash.read_byte(read_address + 24'(4*w + b));
                if (words[w] !== expected[w]) begin
                    read_errors++;
                    $display("flash_close trial %0d: word %0d read %h expected %h", trial, w, words[w], expected[w]);
                end
            end
        end

        $display("flash close sweep: %0d of %0d closes on an SCLK rise", flash_closes_at_rise - rise_before,
                 flash_closes - closes_before);
        check("flash_close_command", command_errors == 0, $sformatf("%0d of 24 trials wrong", command_errors));
        check("flash_close_read", read_errors == 0, $sformatf("%0d of 48 words wrong", read_errors));
        check("flash_close_met_sclk_rise", flash_closes_at_rise > rise_before,
              $sformatf("%0d of %0d closes on an SCLK rise, %0d erases",
                        flash_closes_at_rise - rise_before, flash_closes - closes_before, flash.erases - erases_before));
    endtask

    int sweep_resets, sweep_staged, sweep_driven;

    task automatic scenario_reset_bus;
        // Bus reset in mid-unload
        load_all();
        pulse_start();
        wait_done();
        fork
            unload(0, 4 * SIZE, 3000);
            begin
`ifdef PLANT_LATE_BUS_RESET
                #40000000;
`else
                #3000000;
`endif
                @(posedge bus_clk) bus_rst <= 1;
                repeat (20) @(posedge bus_clk);
                bus_rst <= 0;
            end
        join
        check("bus_reset_cut_unload", unloaded_count < 4 * SIZE && unloaded_count > 0,
              $sformatf("%0d words", unloaded_count));

        // The first word of a plane at the decode in the first cycle after
        // the reset ends. A word launched by the processor edge that follows
        // bus_clk edge k is decoded in the cycle after edge k + 3.
        fill_plane(0);
        @(posedge bus_clk) bus_rst <= 1;
        repeat (20) @(posedge bus_clk);
        release_edge = bus_cycle + 10;
        fork
            begin
                while (bus_cycle < release_edge - 1) @(negedge bus_clk);
                @(posedge bus_clk) bus_rst <= 0;
            end
`ifdef PLANT_EARLY_WORD
            send_plane_at(release_edge - 4);
`else
            send_plane_at(release_edge - 3);
`endif
        join
        for (int l = 1; l < 4; l++) begin
            fill_plane(l);
            send_plane(l);
        end
        idle_cycles(40);
        check("bus_reset_first_cycle_word", charges_valid === 1'b1 && core.charge[0][0] === charges[0][0]
              && charge_exp[0] === exponents[0]);
        check_charges("bus_reset_reload");
        pulse_start();
        wait_done();
        check_potential("bus_reset_unload");

        // Bus resets 0.3 to 3 us into an unload, so that several meet a word
        // in the fabric stage ahead of the pins
        {sweep_resets, sweep_staged, sweep_driven} = '0;
        for (int k = 0; k < 25; k++) begin
`ifdef PLANT_EARLY_SWEEP
            unload_cut_at(2 + k % 8);
`else
            unload_cut_at(30 + 11 * k);
`endif
        end
        $display("bus reset sweep: %0d of %0d resets met a staged word", sweep_staged, sweep_resets);
        check("bus_reset_sweep_released", sweep_driven == 0,
              $sformatf("pb_data or pb_valid driven in the first cycle of %0d of %0d resets", sweep_driven, sweep_resets));
        check("bus_reset_sweep_met_staged", sweep_staged > 0,
              $sformatf("%0d of %0d resets met a staged word", sweep_staged, sweep_resets));
        check_potential("bus_reset_sweep_unload");
    endtask

    // Unload of all four planes cut by a 20-cycle bus reset, raised offset
    // bus_clk cycles after the request
    task automatic unload_cut_at(input int offset);
        @(posedge processor_clk);
        drive(0, 1, 0, {6'h0, 14'(4 * SIZE - 1), 16'h0000}, 1);
        @(posedge processor_clk);
        drive(0, 0, 0, '0, 0);
        repeat (offset) @(posedge bus_clk);
        bus_rst <= 1;

        @(negedge bus_clk);
        if (dut.u_bus.valid_staged === 1'b1) sweep_staged++;
        @(negedge bus_clk);
        if (pb_valid !== 1'b0 || pb_data !== 36'bz) sweep_driven++;
        sweep_resets++;

        repeat (19) @(posedge bus_clk);
        bus_rst <= 0;
        idle_cycles(20);
    endtask

    task automatic send_plane_at(input int tag);
        while (tag_at_processor != tag - 1) @(negedge processor_clk);
        for (int a = 0; a < SIZE; a++) begin
            @(posedge processor_clk);
            if (a == 0) drive(1, 0, 1, {2'b00, exponents[0], 8'h00, charges[0][0]}, 1);
            else        drive(1, 0, 0, {18'h0, charges[0][a]}, 1);
        end
        idle_cycles(1);
    endtask

    task automatic scenario_reset_core;
        // Core reset in mid-unload, after a complete load
        load_all();
        check("core_reset_valid_before", charges_valid === 1'b1);
        fork
            unload(0, 4 * SIZE, 3000);
            begin
                #3000000;
                @(posedge core_clk) core_rst <= 1;
                repeat (20) @(posedge core_clk);
                core_rst <= 0;
            end
        join
        check("core_reset_cut_unload", unloaded_count < 4 * SIZE && unloaded_count > 0,
              $sformatf("%0d words", unloaded_count));
        idle_cycles(20);
        check("core_reset_charges_invalid", charges_valid === 1'b0);
        check("core_reset_abort_pin", seen_abort === 1'b1);

        // A start edge at the synchronizer output in the first cycle after
        // reset. The synchronizer has two stages, so start_in rises just
        // after the edge two cycles before the release.
        @(posedge core_clk) core_rst <= 1;
        repeat (20) @(posedge core_clk);
        #1000 start_in = 1;
`ifdef PLANT_EARLY_START
        repeat (3) @(posedge core_clk);
`else
        repeat (2) @(posedge core_clk);
`endif
        core_rst <= 0;
        #100000 start_in = 0;
        #100000;
        qspi_read(START_REFUSED, value);
        check("core_reset_first_cycle_start", value == 1, $sformatf("count %0d", value));

        load_all();
        check_charges("core_reset_reload");
        pulse_start();
        wait_done();
        check("core_reset_recovers", seen_done === 1'b1);
        check_potential("core_reset_unload");
    endtask

    task automatic scenario_reset_ctrl;
        // Ctrl reset in mid-frame. The reset covers the third and fourth
        // rising edges, so the rest of the frame reads as a whole write of
        // 0xC to NODE_ID, which the slave must ignore. NODE_ID keeps 7,
        // because only the power-up reset clears it.
        qspi_write(NODE, 32'h7);
        words = new[2];
        words[0] = 32'h0201_0000;
        words[1] = 32'h000C_0000;
        fork
            qspi_write_words(NODE, words, 2);
            begin
                #650000;
                @(posedge ctrl_clk) ctrl_rst <= 1;
                repeat (15) @(posedge ctrl_clk);
                ctrl_rst <= 0;
            end
        join
        qspi_read(NODE, value);
        check("ctrl_reset_cut_frame", value == 7, $sformatf("node %0d", value));

        // A frame whose CS_n is low at the synchronizer output in the first
        // cycle after reset
        @(posedge ctrl_clk) ctrl_rst <= 1;
        repeat (10) @(posedge ctrl_clk);
        fork
            begin
                #1000;
                qspi_write(NODE, 32'h6);
            end
            begin
`ifdef PLANT_EARLY_CS
                repeat (3) @(posedge ctrl_clk);
`else
                repeat (2) @(posedge ctrl_clk);
`endif
                ctrl_rst <= 0;
            end
        join
        qspi_read(NODE, value);
        check("ctrl_reset_first_cycle_frame", value == 6, $sformatf("node %0d", value));

        // Frames with CS_n already low before the reset, cut after the address
        // and in the answer. Each tail would read as a whole frame (a write
        // of 0xC to NODE_ID, a read of IDENTITY) to a slave that did not wait
        // for CS_n high.
        qspi_frame_across_reset(64'h0210, 4, 0, 0, 64'h0201_0000_000C, 12, 0);
        qspi_read(NODE, value);
        check("ctrl_reset_held_frame_write", watch_writes == 0 && value === 32'h6 && node_id === 4'd6,
              $sformatf("%0d strobes, read %h, node_id %h", watch_writes, value, node_id));
        qspi_frame_across_reset(64'h0B00, 4, 5, 0, 64'h0B00, 4, 10);
        check("ctrl_reset_held_frame_read", watch_reads == 0 && watch_driven == 0,
              $sformatf("%0d strobes, qspi_io driven in %0d cycles", watch_reads, watch_driven));
        qspi_write(NODE, 32'h9);
        qspi_read(NODE, value);
        qspi_read(IDENT, value_high);
        check("ctrl_reset_held_frame_next", value === 32'h9 && value_high === 32'h4750_0100,
              $sformatf("node %h, identity %h", value, value_high));

        // Frames whose CS_n falls while the reset is held, low at the
        // synchronizer output in the last cycle of the reset or well before
        qspi_frame_across_reset(0, 0, 0, 3, 64'h0201_0000_000C, 12, 0);
        qspi_read(NODE, value);
        check("ctrl_reset_late_fall_write", watch_writes == 0 && value === 32'h9 && node_id === 4'd9,
              $sformatf("%0d strobes, read %h, node_id %h", watch_writes, value, node_id));
        qspi_frame_across_reset(0, 0, 0, 3, 64'h0B00, 4, 10);
        check("ctrl_reset_late_fall_read", watch_reads == 0 && watch_driven == 0,
              $sformatf("%0d strobes, qspi_io driven in %0d cycles", watch_reads, watch_driven));
        qspi_frame_across_reset(0, 0, 0, 12, 64'h0201_0000_000C, 12, 0);
        qspi_read(NODE, value);
        check("ctrl_reset_early_fall_write", watch_writes == 0 && value === 32'h9 && node_id === 4'd9,
              $sformatf("%0d strobes, read %h, node_id %h", watch_writes, value, node_id));
        qspi_write(NODE, 32'hA);
        qspi_read(NODE, value);
        qspi_read(IDENT, value_high);
        check("ctrl_reset_fall_frame_next", value === 32'hA && value_high === 32'h4750_0100,
              $sformatf("node %h, identity %h", value, value_high));

        // Table writes and status still cross
        qspi_write(TABLE_ADDRESS, 32'h0000_0010);
        qspi_write(TABLE_DATA, 32'h0000_0ABC);
        check("ctrl_reset_table_write", core.table_mem[15'h0010] == 19'h00ABC);
        qspi_read(EPOCH_LOW, value);
        check("ctrl_reset_status_snapshot", value == epoch[31:0], $sformatf("read %h", value));

        // Soft reset through CONTROL [2], with the reset generator's timing
        qspi_write(NODE, 32'h5);
        #200000;
        fork
            qspi_write(CONTROL, 32'h0000_0004);
            begin
                @(posedge soft_rst_ctrl);
                repeat (3) @(posedge ctrl_clk);
                ctrl_rst <= 1;
                repeat (20) @(posedge ctrl_clk);
                ctrl_rst <= 0;
            end
        join
        #1000000;
        qspi_read(CONTROL, value);
        check("ctrl_soft_reset_clears_control", value == 0 && !soft_rst_ctrl, $sformatf("control %h", value));
        qspi_read(NODE, value);
        #200000;
        check("ctrl_soft_reset_keeps_node_id", value == 5 && node_id == 4'd5,
              $sformatf("read %0d, node_id %0d", value, node_id));

        // Power-up reset of the control domain
        @(posedge ctrl_clk) begin
            ctrl_rst       <= 1;
            ctrl_power_rst <= 1;
        end
        repeat (20) @(posedge ctrl_clk);
        ctrl_rst       <= 0;
        ctrl_power_rst <= 0;
        #1000000;
        qspi_read(NODE, value);
        #200000;
        check("ctrl_power_reset_clears_node_id", value == 0 && node_id == 4'd0,
              $sformatf("read %0d, node_id %0d", value, node_id));
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    string scenario;

    initial begin
        if (!$value$plusargs("SCENARIO=%s", scenario)) scenario = "all";

        // The device loads every register at configuration, before any clock
        #1;
        check("pb_data_floats_from_configuration", pb_data === 36'bz, $sformatf("%h", pb_data));

        release_all();
        idle_cycles(10);
        check("no_unknown_control_after_reset",
              (^{pb_clk, pb_valid, pb_done, pb_abort, flash_cs_n, flash_mosi, flash_sck,
                 start, charges_valid, load_valid, unload_req, table_valid, node_id,
                 soft_rst_core, soft_rst_bus, soft_rst_ctrl, soft_rst_port_tx, soft_rst_port_rx}) !== 1'bx);

        if (scenario == "all" || scenario == "load")       scenario_load();
        if (scenario == "all" || scenario == "timestep")   scenario_timestep();
        if (scenario == "all" || scenario == "refusals")   scenario_refusals();
        if (scenario == "all" || scenario == "abort")      scenario_abort();
        if (scenario == "all" || scenario == "exponent")   scenario_exponent();
        if (scenario == "all" || scenario == "registers")  scenario_registers();
        if (scenario == "all" || scenario == "flash")      scenario_flash();
        if (scenario == "all" || scenario == "flash_close") scenario_flash_close();
        if (scenario == "all" || scenario == "reset_bus")  scenario_reset_bus();
        if (scenario == "all" || scenario == "reset_core") scenario_reset_core();
        if (scenario == "all" || scenario == "reset_ctrl") scenario_reset_ctrl();

        check("capture_cycle_whole_run", tag_errors == 0, $sformatf("%0d words", tag_errors));
        check("unload_no_response_drop", response_drops == 0, $sformatf("%0d dropped", response_drops));
        check("no_load_while_busy_whole_run", core.load_violations == 0, $sformatf("%0d words", core.load_violations));
        check("pb_data_released_whole_run", pb_drive_errors == 0 && pb_cycles > 0,
              $sformatf("%0d of %0d cycles", pb_drive_errors, pb_cycles));
        check("flash_sck_low_at_select_whole_run", flash_selects_sck_high == 0,
              $sformatf("SCLK high at %0d of %0d selects", flash_selects_sck_high, flash_selects));
        $display("%s %s: %0d passed, %0d failed", scenario, corner, passes, failures);
        $finish;
    end

    initial begin
        #2000000000;
        $display("FAIL timeout");
        $display("%s %s: %0d passed, %0d failed", scenario, corner, passes, failures + 1);
        $finish;
    end

endmodule
