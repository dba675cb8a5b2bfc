// ============================================================================
// header_server.sv  Frame exponents and alignment shifts for the injectors
// ============================================================================

module header_server
    import core_pkg::*;
#(
    parameter int N = 64,
    parameter int T = 4
) (
    input  logic             clk,
    input  logic             rst,

    // Frames taken by the injectors
    input  logic [4:0]       inject_valid,
    input  logic [4:0]       inject_ready,
    input  logic [4:0]       inject_exchange_2,
    input  logic [4:0][3:0]  inject_destination,
    input  logic [4:0][1:0]  inject_round,
    input  logic [4:0][1:0]  inject_plane,
    input  logic [4:0][2:0]  inject_block,

    // Column exponents of finished columns
    input  logic [3:0]       z_col_done,
    input  logic [3:0][5:0]  z_col_done_index,
    input  logic [3:0][7:0]  z_col_done_exp,

    // Line exponents of the own column pass
    input  logic [3:0]       xy_line_done,
    input  logic [3:0][5:0]  xy_line_kx,
    input  logic [3:0][7:0]  xy_line_exp,

    input  logic [4:0]       header_request,
    output logic [4:0]       header_grant,
    output logic [7:0]       header_exponent,
    output logic [7:0][4:0]  header_shift
);

    localparam int P  = T * T;
    localparam int K  = N / P;
    localparam int LN = $clog2(N);
    localparam int QC = K * N / 4;

    // ========================================================================
    // Exponent tables
    // ========================================================================

    // verilator lint_off UNUSEDSIGNAL
    logic [11:0]     header_column;
    logic [5:0]      header_kx;
    // verilator lint_on UNUSEDSIGNAL

    logic [3:0][7:0] header_exp_even, header_exp_odd, header_line_exp;

    // Ecol of each quarter, two columns of a block per read
    for (genvar e = 0; e < 4; e++) begin : column_exponent
        logic [7:0] exponent_even [QC/2];
        logic [7:0] exponent_odd [QC/2];

        always_ff @(posedge clk)
            if (z_col_done[e] && !z_col_done_index[e][0])
                exponent_even[z_col_done_index[e][$clog2(QC)-1:1]] <= z_col_done_exp[e];

        always_ff @(posedge clk)
            if (z_col_done[e] && z_col_done_index[e][0])
                exponent_odd[z_col_done_index[e][$clog2(QC)-1:1]] <= z_col_done_exp[e];

        assign header_exp_even[e] = exponent_even[header_column[$clog2(QC)-1:1]];
        assign header_exp_odd[e]  = exponent_odd[header_column[$clog2(QC)-1:1]];
    end

    // Own line exponents
    // Each table is read into a register of its own and the plane is chosen
    // a cycle later, because the four tables sit with their engines and the
    // read and choice in one cycle missed core_clk on seed 2 of run 15.
    for (genvar l = 0; l < 4; l++) begin : line_exponent
        logic [7:0] exponent_table [N];
        logic [7:0] exponent_read;

        always_ff @(posedge clk)
            if (xy_line_done[l])
                exponent_table[xy_line_kx[l][LN-1:0]] <= xy_line_exp[l];

        always_ff @(posedge clk)
            exponent_read <= exponent_table[header_kx[LN-1:0]];

        assign header_line_exp[l] = exponent_read;
    end

    // ========================================================================
    // Requests
    // ========================================================================

    logic [4:0]       held_exchange_2;
    logic [4:0][3:0]  held_destination;
    logic [4:0][1:0]  held_round, held_plane;
    logic [4:0][2:0]  held_block;

    always_ff @(posedge clk)
        for (int i = 0; i < 5; i++)
            if (inject_valid[i] && inject_ready[i]) begin
                held_exchange_2[i]  <= inject_exchange_2[i];
                held_destination[i] <= inject_destination[i];
                held_round[i]       <= inject_round[i];
                held_plane[i]       <= inject_plane[i];
                held_block[i]       <= inject_block[i];
            end

    // Requests are registered, and a granted request is dropped at once so
    // that the next pick cannot see it
    logic       header_pick_valid, header_busy;
    logic [2:0] header_pick, header_index, header_step;
    logic [4:0] header_waiting, header_pick_select;

    always_ff @(posedge clk)
        if (rst)
            header_waiting <= '0;
        else
            header_waiting <= header_request & ~header_grant;

    lrg_arbiter #(.N(5)) header_arbiter (
        .clk         (clk),
        .rst         (rst),
        .request     (header_busy ? 5'd0 : header_waiting),
        .advance     (1'b1),
        .grant_valid (header_pick_valid),
        .grant       (header_pick_select),
        .grant_index (header_pick)
    );

    // Table addresses of the picked frame, registered with the pick
    logic [5:0]  pick_kx;
    logic [11:0] pick_column;
    logic [1:0]  pick_plane, header_plane;
    logic        pick_second, header_pick_second;

    always_comb begin
        pick_kx     = '0;
        pick_column = '0;
        pick_plane  = '0;
        pick_second = 1'b0;
        for (int i = 0; i < 5; i++)
            if (header_pick_select[i]) begin
                pick_kx     = pick_kx | 6'(int'(held_destination[i]) * K + int'(held_round[i]));
                pick_column = pick_column | 12'(int'(held_round[i]) * (N / 4) + int'(held_block[i]) * 2);
                pick_plane  = pick_plane | held_plane[i];
                pick_second = pick_second | held_exchange_2[i];
            end
    end

    // ========================================================================
    // Exponent pipeline
    // ========================================================================

    // A request takes seven cycles: table read, three levels of the largest
    // exponent, differences, shifts, grant. The shifts and the grant leave
    // from registers.
    logic [7:0][7:0] header_column_exp;
    logic [7:0][8:0] header_difference;
    logic [3:0][7:0] header_max4;
    logic [1:0][7:0] header_max2;
    logic [7:0]      header_line_exp_q, header_frame_max;
    logic            header_second;

    always_ff @(posedge clk) begin
        if (rst) begin
            header_busy  <= 1'b0;
            header_step  <= '0;
            header_grant <= '0;
        end else begin
            header_grant <= '0;
            if (!header_busy) begin
                if (header_pick_valid) begin
                    header_busy        <= 1'b1;
                    header_index       <= header_pick;
                    header_step        <= '0;
                    header_kx          <= pick_kx;
                    header_column      <= pick_column;
                    header_plane       <= pick_plane;
                    header_pick_second <= pick_second;
                end
            end else begin
                header_step <= header_step + 1'b1;
                if (header_step == 3'd5)
                    header_grant[header_index] <= 1'b1;
                if (header_step == 3'd6)
                    header_busy <= 1'b0;
            end
        end

        // Step 0: tables
        for (int j = 0; j < 4; j++) begin
            header_column_exp[j]     <= header_exp_even[j];
            header_column_exp[j + 4] <= header_exp_odd[j];
        end
        header_second     <= header_pick_second;

        // Step 1: line exponent of the plane
        header_line_exp_q <= header_line_exp[header_plane];

        // Steps 1 to 3: largest column exponent of the block, as a tree
        for (int j = 0; j < 4; j++)
            header_max4[j] <= exp_max(header_column_exp[2 * j], header_column_exp[2 * j + 1]);
        for (int j = 0; j < 2; j++)
            header_max2[j] <= exp_max(header_max4[2 * j], header_max4[2 * j + 1]);
        header_frame_max <= exp_max(header_max2[0], header_max2[1]);

        header_exponent <= header_second ? header_frame_max : header_line_exp_q;
    end

    // Steps 4 and 5: differences, then shifts clamped to 0 to 19 as
    // align_shift gives them
    for (genvar j = 0; j < 8; j++) begin : column_shift
        logic [7:0]        column_exp;
        logic signed [8:0] difference;

        assign column_exp = header_column_exp[j];
        assign difference = header_difference[j];

        always_ff @(posedge clk) begin
            header_difference[j] <= 9'($signed({header_frame_max[7], header_frame_max})
                                       - $signed({column_exp[7], column_exp}));
            if (difference <= 0)
                header_shift[j] <= 5'd0;
            else if (difference >= 19)
                header_shift[j] <= 5'd19;
            else
                header_shift[j] <= difference[4:0];
        end
    end

endmodule
