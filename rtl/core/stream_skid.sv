// ============================================================================
// stream_skid.sv  Two-entry register slice with a registered ready
// ============================================================================

// Takes a valid and ready stream into two registers, head and spare. The
// source sees a ready that leaves a flip-flop, and the sink's ready only
// moves words between the two registers, so no path runs from one side's
// handshake to the other's within a cycle. A word passes in one cycle, and
// the slice moves one word per cycle while the sink takes them. in_ready is
// high during reset, so the slice must share its source's reset.
module stream_skid #(
    parameter int WIDTH = 38
) (
    input  logic             clk,
    input  logic             rst,

    input  logic [WIDTH-1:0] in_data,
    input  logic             in_valid,
    output logic             in_ready,

    output logic [WIDTH-1:0] out_data,
    output logic             out_valid,
    input  logic             out_ready
);

    logic [WIDTH-1:0] spare;
    logic             accept, consume;

    // The spare's state is kept as in_ready itself, so that the ready
    // leaves the flip-flop without an inverter
    assign accept  = in_valid && in_ready;
    assign consume = out_valid && out_ready;

    always_ff @(posedge clk)
        if (rst) begin
            out_valid <= 1'b0;
            in_ready  <= 1'b1;
        end else if (!out_valid || consume) begin
            out_valid <= !in_ready || accept;
            in_ready  <= 1'b1;
        end else if (accept)
            in_ready <= 1'b0;

    always_ff @(posedge clk) begin
        if (!out_valid || consume)
            out_data <= in_ready ? in_data : spare;
        if (accept && out_valid && !consume)
            spare <= in_data;
    end

`ifndef SYNTHESIS
    // The spare holds a word only while the head does
    always_ff @(posedge clk)
        if (!rst)
            assert (in_ready || out_valid)
                else $error("%m: spare word held without a head word");
`endif

endmodule
