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
    logic             spare_valid, accept, consume;

    assign in_ready = !spare_valid;
    assign accept   = in_valid && !spare_valid;
    assign consume  = out_valid && out_ready;

    always_ff @(posedge clk)
        if (rst) begin
            out_valid   <= 1'b0;
            spare_valid <= 1'b0;
        end else if (!out_valid || consume) begin
            out_valid   <= spare_valid || accept;
            spare_valid <= 1'b0;
        end else if (accept)
            spare_valid <= 1'b1;

    always_ff @(posedge clk) begin
        if (!out_valid || consume)
            out_data <= spare_valid ? spare : in_data;
        if (accept && out_valid && !consume)
            spare <= in_data;
    end

`ifndef SYNTHESIS
    // The spare holds a word only while the head does
    always_ff @(posedge clk)
        if (!rst)
            assert (!spare_valid || out_valid)
                else $error("%m: spare word held without a head word");
`endif

endmodule
