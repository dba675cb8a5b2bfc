// ============================================================================
// host_fifo.sv  Gray-pointer FIFO with two-sided reset
// ============================================================================

module host_fifo #(
    parameter int WIDTH      = 36,
    parameter int DEPTH_LOG2 = 4
) (
    input  logic                  w_clk,
    input  logic                  w_rst,
    input  logic                  w_valid,
    output logic                  w_ready,
    input  logic [WIDTH-1:0]      w_data,
    output logic [DEPTH_LOG2:0]   w_level,
    output logic                  w_hold,
    output logic                  w_held,

    input  logic                  r_clk,
    input  logic                  r_rst,
    output logic                  r_valid,
    input  logic                  r_ready,
    output logic [WIDTH-1:0]      r_data,
    output logic                  r_hold
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    logic [WIDTH-1:0]    memory [DEPTH];
    logic [DEPTH_LOG2:0] w_bin, w_gray, r_bin, r_gray;
    logic [DEPTH_LOG2:0] w_of_r_gray, r_of_w_gray, w_of_r_bin;
    logic                w_clear, r_clear;

    initial {w_bin, w_gray, r_bin, r_gray} = '0;

    host_reset_bridge u_bridge (
        .a_clk(w_clk), .a_rst(w_rst), .a_hold(w_hold), .a_held(w_held), .a_clear(w_clear),
        .b_clk(r_clk), .b_rst(r_rst), .b_hold(r_hold), .b_clear(r_clear)
    );

    function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] b);
        return b ^ (b >> 1);
    endfunction

    function automatic logic [DEPTH_LOG2:0] to_bin(input logic [DEPTH_LOG2:0] g);
        logic [DEPTH_LOG2:0] b;
        b[DEPTH_LOG2] = g[DEPTH_LOG2];
        for (int i = DEPTH_LOG2 - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
        return b;
    endfunction

    // Write side
    host_sync #(.WIDTH(DEPTH_LOG2+1)) u_w_sync (.clk(w_clk), .d(r_gray), .q(w_of_r_gray));

    assign w_of_r_bin = to_bin(w_of_r_gray);
    assign w_level    = w_bin - w_of_r_bin;
    assign w_ready    = ~w_hold && !w_level[DEPTH_LOG2];

    always_ff @(posedge w_clk) begin
        if (w_valid && w_ready) memory[w_bin[DEPTH_LOG2-1:0]] <= w_data;
    end

    always_ff @(posedge w_clk) begin
        if (w_clear) begin
            w_bin  <= '0;
            w_gray <= '0;
        end else if (w_valid && w_ready) begin
            w_bin  <= w_bin + 1'b1;
            w_gray <= to_gray(w_bin + 1'b1);
        end
    end

    // Read side
    host_sync #(.WIDTH(DEPTH_LOG2+1)) u_r_sync (.clk(r_clk), .d(w_gray), .q(r_of_w_gray));

    assign r_valid = ~r_hold && (r_gray != r_of_w_gray);
    assign r_data  = memory[r_bin[DEPTH_LOG2-1:0]];

    always_ff @(posedge r_clk) begin
        if (r_clear) begin
            r_bin  <= '0;
            r_gray <= '0;
        end else if (r_valid && r_ready) begin
            r_bin  <= r_bin + 1'b1;
            r_gray <= to_gray(r_bin + 1'b1);
        end
    end

endmodule
