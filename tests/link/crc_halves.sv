// ============================================================================
// crc_halves.sv  Whole-word CRC step against two half-word steps
// ============================================================================

module crc_halves #(
    parameter bit SWAPPED = 1'b0
) (
    input  logic [31:0] crc,
    input  logic [35:0] word,
    output logic        same
);

    import link_pkg::*;

    logic [31:0] whole, halves;

    // SWAPPED takes the low half first, a bad input on which the proof must fail
    assign whole  = crc32_step(crc, word);
    assign halves = SWAPPED ? crc32_half(crc32_half(crc, word[17:0]), word[35:18])
                            : crc32_half(crc32_half(crc, word[35:18]), word[17:0]);
    assign same   = whole == halves;

endmodule
