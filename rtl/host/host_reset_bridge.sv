// ============================================================================
// host_reset_bridge.sv  Request and acknowledge reset across a crossing
// ============================================================================

// A reset on either side becomes a four-phase request to the other side.
// The requester freezes its pointer until the other side reports that it
// holds with its own pointer cleared, and only then clears its own, so
// neither side ever samples a pointer jump while it runs. Control crosses
// on three flops and pointers on two, so a pointer is never seen later than
// the control change made in the same source cycle.
module host_reset_bridge (
    input  logic a_clk,
    input  logic a_rst,
    output logic a_hold,
    output logic a_held,
    output logic a_clear,
    input  logic b_clk,
    input  logic b_rst,
    output logic b_hold,
    output logic b_clear
);

    logic a_req, a_done, a_pending, a_ack;
    logic b_req, b_done, b_pending, b_ack;
    logic a_echo, a_seen, b_echo, b_seen;

    // Power-up values, because the requests are set by the resets
    // themselves and nothing clears them before the first handshake
    initial begin
        {a_req, a_done, a_pending, a_ack} = '0;
        {b_req, b_done, b_pending, b_ack} = '0;
    end

    // A side
    host_sync #(.STAGES(3)) u_a_echo (.clk(a_clk), .d(b_req), .q(a_echo));
    host_sync #(.STAGES(3)) u_a_seen (.clk(a_clk), .d(b_ack), .q(a_seen));

    always_ff @(posedge a_clk) begin
        a_ack <= a_echo;
        if (a_req) begin
            if (a_seen) a_done <= 1'b1;
            if (a_done && !a_rst) begin
                a_req  <= 1'b0;
                a_done <= 1'b0;
            end
        end else if (a_rst || a_pending) begin
            if (!a_seen) begin
                a_req     <= 1'b1;
                a_pending <= 1'b0;
            end else begin
                a_pending <= 1'b1;
            end
        end
    end

    assign a_clear = (a_req & a_seen & ~a_done) | a_echo;
    // a_held is the hold without the side's own reset, from registers only,
    // for logic that the same reset clears in the same cycle.
    assign a_held  = (a_req & ~a_done) | a_pending | a_echo;
    assign a_hold  = a_rst | a_held;

    // B side
    host_sync #(.STAGES(3)) u_b_echo (.clk(b_clk), .d(a_req), .q(b_echo));
    host_sync #(.STAGES(3)) u_b_seen (.clk(b_clk), .d(a_ack), .q(b_seen));

    always_ff @(posedge b_clk) begin
        b_ack <= b_echo;
        if (b_req) begin
            if (b_seen) b_done <= 1'b1;
            if (b_done && !b_rst) begin
                b_req  <= 1'b0;
                b_done <= 1'b0;
            end
        end else if (b_rst || b_pending) begin
            if (!b_seen) begin
                b_req     <= 1'b1;
                b_pending <= 1'b0;
            end else begin
                b_pending <= 1'b1;
            end
        end
    end

    assign b_clear = (b_req & b_seen & ~b_done) | b_echo;
    assign b_hold  = b_rst | (b_req & ~b_done) | b_pending | b_echo;

endmodule
