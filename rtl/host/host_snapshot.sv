// ============================================================================
// host_snapshot.sv  Continuous copy of a word across domains
// ============================================================================

// A two-entry FIFO pushed whenever it has room and drained every cycle, so
// the destination always holds a whole, recent copy of the source word.
module host_snapshot #(
    parameter int WIDTH = 8
) (
    input  logic             src_clk,
    input  logic             src_rst,
    input  logic [WIDTH-1:0] src_data,
    input  logic             dst_clk,
    input  logic             dst_rst,
    output logic [WIDTH-1:0] dst_data
);

    logic             r_valid;
    logic [WIDTH-1:0] r_data;

    /* verilator lint_off PINCONNECTEMPTY */
    host_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(1)) u_fifo (
        .w_clk(src_clk), .w_rst(src_rst), .w_valid(1'b1), .w_ready(),
        .w_data(src_data), .w_level(), .w_hold(), .w_held(),
        .r_clk(dst_clk), .r_rst(dst_rst), .r_valid(r_valid), .r_ready(1'b1),
        .r_data(r_data), .r_hold()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always_ff @(posedge dst_clk) begin
        if (dst_rst)      dst_data <= '0;
        else if (r_valid) dst_data <= r_data;
    end

endmodule
