// ============================================================================
// tb_epoch_read.sv  EPOCH_LOW then EPOCH_HIGH across an epoch change
// ============================================================================
`timescale 1ps/1ps

module tb_epoch_read;

    localparam logic [39:0] EPOCH_BEFORE = 40'h01_FFFF_FFFF;
    localparam logic [39:0] EPOCH_AFTER  = 40'h02_0000_0000;

    // Rising edges of a one-word read frame, and steps of the change moment
    // after each edge (ctrl_clk is 20.02 ns, SCLK 200 ns)
    localparam int FRAME_EDGES = 14;
    localparam int STEP_PS     = 20000;
    localparam int STEPS       = 10;

    localparam logic [7:0] EPOCH_LOW = 8'h0D, EPOCH_HIGH = 8'h0E;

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
    logic        flash_cs_n, flash_mosi;
    logic [39:0] epoch = EPOCH_BEFORE;

    assign pb_data = 'z;

    logic [3:0]        node_id;
    logic              start, charges_valid;
    logic              load_valid, unload_req, table_valid;
    logic [1:0]        load_plane, unload_plane;
    logic [11:0]       load_addr, unload_addr;
    logic [17:0]       load_data;
    logic [3:0][7:0]   charge_exp;
    logic [14:0]       table_addr;
    logic [18:0]       table_data;
    logic              soft_rst_core, soft_rst_bus, soft_rst_ctrl;
    logic [3:0]        soft_rst_port_tx, soft_rst_port_rx;
    logic [1:0]        tx_phase_write;
    logic [4:0]        tx_phase_value;
    logic [3:0][4:0]   prbs_control;

    host_if #(.N(16)) dut (
        .core_clk, .bus_clk, .bus_forward_clk, .ctrl_clk,
        .core_rst, .bus_rst, .ctrl_rst, .ctrl_power_rst,
        .pb_clk, .pb_data, .pb_write(1'b0), .pb_read(1'b0), .pb_first(1'b0),
        .pb_valid, .pb_done, .pb_abort,
        .qspi_sclk, .qspi_cs_n, .qspi_io,
        .start_in(1'b0),
        .flash_cs_n, .flash_mosi, .flash_miso(1'b1),
        .node_id, .start, .charges_valid,
        .busy(1'b0), .done(1'b0), .aborted(1'b0), .start_refused(1'b0), .epoch,
        .load_valid, .load_ready(1'b1), .load_plane, .load_addr, .load_data, .charge_exp,
        .unload_req, .unload_ready(1'b0), .unload_plane, .unload_addr, .unload_valid(1'b0),
        .unload_data('0), .potential_exp('0),
        .table_valid, .table_ready(1'b1), .table_addr, .table_data, .table_refused(1'b0),
        .exponent_error(1'b0),
        .link_up(4'h0), .monitor_status('0), .crc_fail_count('0),
        .soft_rst_core, .soft_rst_bus, .soft_rst_ctrl, .soft_rst_port_tx, .soft_rst_port_rx,
        .tx_phase_write, .tx_phase_value, .tx_phase_status('0),
        .prbs_control, .prbs_errors('0)
    );

    qspi_master_bfm controller (.qspi_sclk, .qspi_cs_n, .qspi_io);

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
    // Epoch change
    // ========================================================================

    // Moves the count from EPOCH_BEFORE to EPOCH_AFTER at a core_clk edge,
    // delay_ps after rising SCLK edge number edge of the next frame, where
    // edge 0 is the fall of CS_n
    task automatic change_in_frame(input int edge_number, input int delay_ps);
        @(negedge qspi_cs_n);
        repeat (edge_number) @(posedge qspi_sclk);
        #(delay_ps);
        @(posedge core_clk) epoch <= EPOCH_AFTER;
    endtask

    // One EPOCH_LOW frame with the change placed in it, or before it
    // (edge_number < 0) or after it (edge_number > FRAME_EDGES), then one
    // EPOCH_HIGH frame. Returns the count read.
    task automatic read_pair(input int edge_number, input int delay_ps, output logic [39:0] count,
                             output logic [31:0] high_word);
        logic [31:0] low_word;

        @(posedge core_clk) epoch <= EPOCH_BEFORE;
        #1000000;

        if (edge_number < 0) begin
            @(posedge core_clk) epoch <= EPOCH_AFTER;
            #1000000;
            controller.read(EPOCH_LOW, low_word);
        end else if (edge_number > FRAME_EDGES) begin
            controller.read(EPOCH_LOW, low_word);
            @(posedge core_clk) epoch <= EPOCH_AFTER;
            #1000000;
        end else begin
            fork
                change_in_frame(edge_number, delay_ps);
                controller.read(EPOCH_LOW, low_word);
            join
        end

        controller.read(EPOCH_HIGH, high_word);
        count = {high_word[7:0], low_word};
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        logic [39:0] count;
        logic [31:0] high_word;
        logic        held;
        int          torn = 0, last_torn = -1;
        string       torn_edges = "";

        #100000;
        @(posedge ctrl_clk) begin
            ctrl_rst       <= 0;
            ctrl_power_rst <= 0;
        end
        @(posedge core_clk) core_rst <= 0;
        @(posedge bus_clk)  bus_rst  <= 0;
        #2000000;

        // Changes well clear of the frame
        read_pair(-1, 0, count, high_word);
        check("epoch_read_change_before", count === EPOCH_AFTER && high_word[31:8] === '0,
              $sformatf("read %h, expected %h", count, EPOCH_AFTER));
        read_pair(FRAME_EDGES + 1, 0, count, high_word);
        check("epoch_read_change_after", count === EPOCH_BEFORE && high_word[31:8] === '0,
              $sformatf("read %h, expected %h", count, EPOCH_BEFORE));

        // Every SCLK edge of the EPOCH_LOW frame, in ctrl_clk steps
        for (int edge_number = 0; edge_number <= FRAME_EDGES; edge_number++)
            for (int step = 0; step < STEPS; step++) begin
                read_pair(edge_number, step * STEP_PS, count, high_word);
                held = (count === EPOCH_BEFORE || count === EPOCH_AFTER) && high_word[31:8] === '0;
                if (!held) begin
                    torn++;
                    if (edge_number != last_torn) torn_edges = {torn_edges, $sformatf(" %0d", edge_number)};
                    last_torn = edge_number;
                end
                check("epoch_read_consistent", held,
                      $sformatf("change %0d ns after SCLK edge %0d: read %h, held %h then %h",
                                step * STEP_PS / 1000, edge_number, count, EPOCH_BEFORE, EPOCH_AFTER));
            end

        if (torn != 0)
            $display("torn reads %0d of %0d, after SCLK edges%s", torn, (FRAME_EDGES + 1) * STEPS, torn_edges);
        $display("epoch_read: %0d passed, %0d failed", passes, failures);
        $finish;
    end

    initial begin
        #20000000000;
        $display("FAIL timeout");
        $display("epoch_read: %0d passed, %0d failed", passes, failures + 1);
        $finish;
    end

endmodule
