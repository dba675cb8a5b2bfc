// ============================================================================
// link_reset_bridge.sv  Two-sided reset handshake of a clock crossing
// ============================================================================

module link_reset_bridge (
    input  logic clk_a,
    input  logic rst_a,
    input  logic busy_a,
    output logic pending_a,
    output logic flush_a,

    input  logic clk_b,
    input  logic rst_b,
    input  logic busy_b,
    output logic pending_b,
    output logic flush_b
);

    // A side in reset raises its request and holds it until the other side
    // acknowledges. The other side acknowledges once it is not busy, which
    // lets it finish a frame already offered on a router stream, and from
    // then on stays flushed until the request falls. The requester stays
    // flushed until the acknowledge falls, so both sides leave the flush
    // with their crossing state at its reset value.
    // Power-up values equal to the reset values, which the device loads at
    // configuration, because a side whose clock has not run yet never sees
    // its reset edge in simulation
    /* verilator lint_off PROCASSINIT */
    logic request_a = 1'b1, request_b = 1'b1;
    logic ack_a     = 1'b0, ack_b     = 1'b0;
    /* verilator lint_on PROCASSINIT */
    logic request_a_seen, ack_a_seen, request_b_seen, ack_b_seen;

    link_sync a_req_sync (.clk(clk_b), .in(request_a), .out(request_a_seen));
    link_sync a_ack_sync (.clk(clk_b), .in(ack_a),     .out(ack_a_seen));
    link_sync b_req_sync (.clk(clk_a), .in(request_b), .out(request_b_seen));
    link_sync b_ack_sync (.clk(clk_a), .in(ack_b),     .out(ack_b_seen));

    always_ff @(posedge clk_a or posedge rst_a)
        if (rst_a) begin
            request_a <= 1'b1;
            ack_a     <= 1'b0;
        end else begin
            request_a <= request_a & ~ack_b_seen;
            ack_a     <= request_b_seen & (ack_a | ~busy_a);
        end

    always_ff @(posedge clk_b or posedge rst_b)
        if (rst_b) begin
            request_b <= 1'b1;
            ack_b     <= 1'b0;
        end else begin
            request_b <= request_b & ~ack_a_seen;
            ack_b     <= request_a_seen & (ack_b | ~busy_b);
        end

    assign pending_a = request_b_seen & ~ack_a;
    assign pending_b = request_a_seen & ~ack_b;

    assign flush_a = rst_a | request_a | ack_a | ack_b_seen;
    assign flush_b = rst_b | request_b | ack_b | ack_a_seen;

endmodule
