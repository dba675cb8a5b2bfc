// ============================================================================
// adder.v  Carry chains with read and unread carry outputs
// ============================================================================

module adder (
    input            clk,
    input      [7:0] a,
    input      [7:0] b,
    output reg [7:0] sum,
    output reg       less
);

    always @(posedge clk) begin
        sum  <= a + b;
        less <= a < b;
    end

endmodule
