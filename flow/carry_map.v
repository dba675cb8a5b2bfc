// ============================================================================
// carry_map.v  Adders whose carry in enters their first slice
// ============================================================================

// nextpnr starts every chain with a CCU2C of its own that turns the carry
// in into a chain carry, because the first slice takes its carry from the
// slice below. Here the first half of the chain does that job: its LUT4 is 0
// for the tied inputs, which blocks the carry from below, and its LUT2
// generates A0, the carry in. The bits follow one half up. A chain of odd
// width then fills its last slice, and one of even width ends with a half
// whose sum is the final carry, so neither needs a feed cell. The first CIN
// is left undefined, and flow/drop_carry_outs.py leaves it unconnected.

(* techmap_celltype = "$alu" *)
module _80_gorget_alu (A, B, CI, BI, X, Y, CO);

    parameter A_SIGNED = 0;
    parameter B_SIGNED = 0;
    parameter A_WIDTH  = 1;
    parameter B_WIDTH  = 1;
    parameter Y_WIDTH  = 1;

    (* force_downto *)
    input  [A_WIDTH-1:0] A;
    (* force_downto *)
    input  [B_WIDTH-1:0] B;
    (* force_downto *)
    output [Y_WIDTH-1:0] X, Y;
    input                CI, BI;
    (* force_downto *)
    output [Y_WIDTH-1:0] CO;

    // Narrow adders stay in LUTs
    wire _TECHMAP_FAIL_ = Y_WIDTH <= 4;

    // Operands at the result width
    (* force_downto *)
    wire [Y_WIDTH-1:0] a_wide, b_wide;

    \$pos #(.A_SIGNED(A_SIGNED), .A_WIDTH(A_WIDTH), .Y_WIDTH(Y_WIDTH)) a_extend (.A(A), .Y(a_wide));
    \$pos #(.A_SIGNED(B_SIGNED), .A_WIDTH(B_WIDTH), .Y_WIDTH(Y_WIDTH)) b_extend (.A(B), .Y(b_wide));

    (* force_downto *)
    wire [Y_WIDTH-1:0] b_used = BI ? ~b_wide : b_wide;

    // Halves: the carry start, one per bit, and on even widths the final
    // carry's own half
    localparam HALVES = Y_WIDTH + 1 + (Y_WIDTH % 2 == 0 ? 1 : 0);
    localparam CELLS  = HALVES / 2;

    // Half k + 1 holds bit k
    (* force_downto *)
    wire [HALVES-1:0] half_a, half_b, half_c, half_sum;
    (* force_downto *)
    wire [CELLS:0]    cell_carry;

    assign cell_carry[0] = 1'bx;

    genvar i;
    generate
        for (i = 0; i < HALVES; i = i + 1) begin : half
            if (i == 0) begin : start
                assign half_a[i] = CI;
                assign half_b[i] = 1'b1;
                assign half_c[i] = 1'b1;
            end else if (i <= Y_WIDTH) begin : sum
                assign half_a[i] = a_wide[i-1];
                assign half_b[i] = b_wide[i-1];
                assign half_c[i] = BI;
            end else begin : final_carry
                assign half_a[i] = 1'b1;
                assign half_b[i] = 1'b1;
                assign half_c[i] = 1'b1;
            end
        end

        for (i = 0; i < CELLS; i = i + 1) begin : slice
            // Carry start 000A: LUT4 0 for B, C and D at 1, LUT2 passes A.
            // Bit 96AA: propagate A ^ B ^ C with D at 1, generate A. Final
            // carry 0000: the sum is the carry in.
            localparam [15:0] INIT_LOW  = (i == 0) ? 16'h000A : 16'h96AA;
            localparam [15:0] INIT_HIGH = (2 * i + 1 <= Y_WIDTH) ? 16'h96AA : 16'h0000;

            CCU2C #(
                .INIT0     (INIT_LOW),
                .INIT1     (INIT_HIGH),
                .INJECT1_0 ("NO"),
                .INJECT1_1 ("NO")
            ) carry_cell (
                .CIN  (cell_carry[i]),
                .A0   (half_a[2*i]),   .B0 (half_b[2*i]),   .C0 (half_c[2*i]),   .D0 (1'b1),
                .A1   (half_a[2*i+1]), .B1 (half_b[2*i+1]), .C1 (half_c[2*i+1]), .D1 (1'b1),
                .S0   (half_sum[2*i]),
                .S1   (half_sum[2*i+1]),
                .COUT (cell_carry[i+1])
            );
        end

        // Carry out of bit k: a slice's COUT where bit k ends a slice, the
        // final carry's half on an even width, otherwise from the carry into
        // the bit's half, as yosys's own map does
        for (i = 0; i < Y_WIDTH; i = i + 1) begin : bit
            assign Y[i] = half_sum[i+1];
            if ((i + 1) % 2 == 1) begin : slice_end
                assign CO[i] = cell_carry[(i + 1) / 2 + 1];
            end else if (i == Y_WIDTH - 1) begin : final_half
                assign CO[i] = half_sum[i+2];
            end else begin : inside
                assign CO[i] = (a_wide[i] && b_used[i]) || (cell_carry[(i + 1) / 2] && (a_wide[i] || b_used[i]));
            end
        end
    endgenerate

    assign X = a_wide ^ b_used;

endmodule
