// ============================================================================
// host_bus.sv  Particle bus pins, capture and framing
// ============================================================================

module host_bus (
    input  logic              clk,
    input  logic              forward_clk,
    input  logic              rst,

    // Pins
    output logic              pb_clk,
    inout  wire  [35:0]       pb_data,
    input  logic              pb_write,
    input  logic              pb_read,
    input  logic              pb_first,
    output logic              pb_valid,
    output logic              pb_done,
    output logic              pb_abort,

    // Load words toward the core
    output logic              load_word_valid,
    input  logic              load_word_ready,
    output logic [28:0]       load_word,

    // Unload commands toward the core
    output logic              command_valid,
    input  logic              command_ready,
    output logic [27:0]       command,

    // Unload responses from the core
    input  logic              response_valid,
    output logic              response_ready,
    input  logic [27:0]       response,
    input  logic              response_hold,

    // Core flags, core_clk levels
    input  logic              done_flag,
    input  logic              abort_flag,

    // Counters
    output logic [31:0]       status
);

    // ========================================================================
    // Forwarded clock
    // ========================================================================

    // The clock leaves inverted, so that the processor samples pb_data and
    // pb_valid half a cycle after they change. forward_clk leads clk by the
    // bus's phase, which moves the processor's edges earlier than the pin
    // registers' own. Only constants enter this register, so no data crosses
    // between the two clocks.
    ODDRX1F u_clock_out (
        .D0   (1'b0),
        .D1   (1'b1),
        .SCLK (forward_clk),
        .RST  (1'b0),
        .Q    (pb_clk)
    );

    // ========================================================================
    // Inbound capture
    // ========================================================================

    logic [35:0] pin_data, capture_data, bus_data;
    logic        capture_write, capture_read, capture_first;
    logic        bus_write, bus_read, bus_first;

    // Every capture register goes into its pin's I/O logic, which fixes t_in
    // of the bus budget, so it may have no enable or reset. keep holds the
    // registers of the reserved bits [15:14] too, so that every pin has one.
    (* syn_useioff, keep *)
    always_ff @(posedge clk) begin
        capture_data  <= pin_data;
        capture_write <= pb_write;
        capture_read  <= pb_read;
        capture_first <= pb_first;
    end

    always_ff @(posedge clk) begin
        bus_data  <= capture_data;
        bus_write <= capture_write;
        bus_read  <= capture_read;
        bus_first <= capture_first;
    end

    // ========================================================================
    // Request decode
    // ========================================================================

    // Writes and reads are ignored while an unload is outstanding, because
    // the processor may be driving pb_data against the responses.
    logic [14:0] outstanding;
    logic [15:0] dropped_loads, protocol_errors;
    logic        conflict, dropped;

    assign conflict        = !rst && (bus_write || bus_read) && (outstanding != 0 || (bus_write && bus_read));
    assign load_word_valid = !rst && bus_write && !conflict;
    assign load_word       = {bus_first, bus_data[35:26], bus_data[17:0]};
    assign command_valid   = !rst && bus_read && !conflict;
    assign command         = {bus_data[29:16], bus_data[13:0]};

    function automatic logic [15:0] bump(input logic [15:0] count, input logic event_seen);
        return (event_seen && count != 16'hFFFF) ? count + 1'b1 : count;
    endfunction

    // ========================================================================
    // Responses
    // ========================================================================

    logic [35:0] out_word;
    logic        respond, float_next;

    assign response_ready = 1'b1;
    assign respond        = response_valid && outstanding != 0;
    assign out_word       = {8'h00, response};
    assign float_next     = rst || !respond;

    always_ff @(posedge clk) begin
        if (rst) begin
            outstanding     <= '0;
            dropped         <= 1'b0;
            dropped_loads   <= '0;
            protocol_errors <= '0;
        end else begin
            // Counted a cycle late from a register, because the readies
            // come from the FIFOs' gray compares (bus_clk at 8.11 ns on
            // seed 2 of run 24)
            dropped         <= (load_word_valid && !load_word_ready) || (command_valid && !command_ready);
            dropped_loads   <= bump(dropped_loads, dropped);
            protocol_errors <= bump(protocol_errors, conflict);

            if (command_valid && command_ready) outstanding <= 15'(bus_data[29:16]) + 1'b1;
            if (respond) outstanding <= outstanding - 1'b1;
            if (response_hold) outstanding <= '0;
        end
    end

    // Fabric stage ahead of the pins
    // The FIFO's read data and compares would otherwise run across the
    // device into the pins' I/O logic in one cycle (bus_clk placer estimates
    // of 65 to 90 MHz in runs/pnr-full, run 41), so every response output
    // leaves one cycle later than the FIFO offers it.
    logic [35:0] word_staged;
    logic        valid_staged;
    /* verilator lint_off PROCASSINIT */
    logic        float_staged = 1'b1;
    /* verilator lint_on PROCASSINIT */

    // valid_staged and float_staged take complementary inputs, so the stage
    // drives exactly when it is valid, in a reset too.
    always_ff @(posedge clk) begin
        word_staged  <= out_word;
        float_staged <= float_next;
        valid_staged <= !float_next;
    end

    // Pin registers
    // Each pb_data pin's data and enable registers share its I/O logic with
    // the capture register, which fixes t_out. The enable is low-true and
    // drives the buffer's tristate input with no gate between, and keep stops
    // synthesis from merging the 36 copies. The data register loads every
    // cycle, which the pin shows only while driven. The enable starts set,
    // so the pins float from configuration until the first bus_clk edge. The
    // enable takes the reset on the same edge as pb_valid, so the pins float
    // in every cycle in which pb_valid is low, the first of a reset too.
    for (genvar bit_index = 0; bit_index < 36; bit_index++) begin : pin
        logic data_out;
        /* verilator lint_off PROCASSINIT */
        logic float_out = 1'b1;
        /* verilator lint_on PROCASSINIT */

        (* syn_useioff, keep *)
        always_ff @(posedge clk) begin
            data_out  <= word_staged[bit_index];
            float_out <= float_staged || rst;
        end

        BB pad (
            .I (data_out),
            .T (float_out),
            .O (pin_data[bit_index]),
            .B (pb_data[bit_index])
        );
    end

    // Output register in the pin's I/O logic
    (* syn_useioff, keep *)
    always_ff @(posedge clk) begin
        if (rst) pb_valid <= 1'b0;
        else     pb_valid <= valid_staged;
    end

`ifndef SYNTHESIS
    // Every pin floats in each cycle in which pb_valid is low and is driven
    // in each cycle in which it is high
    for (genvar bit_index = 0; bit_index < 36; bit_index++) begin : drive_check
        always_ff @(posedge clk)
            if (!$isunknown(pb_valid))
                assert (pin[bit_index].float_out == !pb_valid)
                    else $error("%m: pb_data[%0d] enable %0b with pb_valid %0b", bit_index,
                                !pin[bit_index].float_out, pb_valid);
    end
`endif

    // ========================================================================
    // Done and abort
    // ========================================================================

    logic done_sync, abort_sync;

    host_sync u_done  (.clk(clk), .d(done_flag),  .q(done_sync));
    host_sync u_abort (.clk(clk), .d(abort_flag), .q(abort_sync));

    // Output registers in the pins' I/O logic
    (* syn_useioff, keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            pb_done  <= 1'b0;
            pb_abort <= 1'b0;
        end else begin
            pb_done  <= done_sync;
            pb_abort <= abort_sync;
        end
    end

    assign status = {protocol_errors, dropped_loads};

endmodule
