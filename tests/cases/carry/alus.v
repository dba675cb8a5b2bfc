// ============================================================================
// alus.v  Adders, subtractors and compares of odd and even widths
// ============================================================================

module alus (
    input         [6:0] a7,
    input         [6:0] b7,
    input         [7:0] a8,
    input         [7:0] b8,
    input  signed [8:0] s9a,
    input  signed [8:0] s9b,
    input               ci,
    output        [6:0] sum7,
    output        [7:0] sum8,
    output        [7:0] diff8,
    output              lt7,
    output              lt8,
    output              slt9,
    output              ge8,
    output        [7:0] sumc8,
    output        [9:0] wide,
    output        [8:0] count
);

    assign sum7  = a7 + b7;
    assign sum8  = a8 + b8;
    assign diff8 = a8 - b8;
    assign lt7   = a7 < b7;
    assign lt8   = a8 < b8;
    assign slt9  = s9a < s9b;
    assign ge8   = a8 >= b8;
    assign sumc8 = a8 + b8 + ci;
    assign wide  = a8 + b8 + 10'd3;
    assign count = s9a + 9'd1;

endmodule
