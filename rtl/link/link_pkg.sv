// ============================================================================
// link_pkg.sv  Link word classes, frame types and CRC-32 step
// ============================================================================

package link_pkg;

    // ========================================================================
    // Word classes
    // ========================================================================

    localparam logic [35:0] IDLE_WORD = 36'h8_0001_5A5A;

    // Codes 3, 5 and 6 for not aligned, aligned and partner seen aligned
    function automatic logic [35:0] train_word(input logic [1:0] state);
        logic [3:0] code;
        code = state == 2'd0 ? 4'h3 : state == 2'd1 ? 4'h5 : 4'h6;
        return {12'hFFF, 12'h000, {3{code}}};
    endfunction

    function automatic logic is_train_word(input logic [35:0] word);
        return word[35:12] == 24'hFFF_000
            && word[11:8] == word[7:4] && word[11:8] == word[3:0]
            && (word[3:0] == 4'h3 || word[3:0] == 4'h5 || word[3:0] == 4'h6);
    endfunction

    function automatic logic [1:0] train_state(input logic [3:0] code);
        return code == 4'h3 ? 2'd0 : code == 4'h5 ? 2'd1 : 2'd2;
    endfunction

    // ========================================================================
    // Frame types
    // ========================================================================

    localparam logic [3:0] TYPE_EXCHANGE1 = 4'd1;
    localparam logic [3:0] TYPE_EXCHANGE2 = 4'd2;
    localparam logic [3:0] TYPE_ABORT     = 4'd3;
    localparam logic [3:0] TYPE_EPOCH     = 4'd4;
    localparam logic [3:0] TYPE_CONTROL   = 4'd5;

    // ========================================================================
    // CRC-32, polynomial 0x04C11DB7, MSB first
    // ========================================================================

    // Reference step over a whole word
    function automatic logic [31:0] crc32_step(input logic [31:0] crc, input logic [35:0] word);
        logic [31:0] value;
        value = crc;
        for (int i = 35; i >= 0; i--)
            value = {value[30:0], 1'b0} ^ ((value[31] ^ word[i]) ? 32'h04C11DB7 : 32'h0);
        return value;
    endfunction

    // The links step the CRC by half a word a cycle, high half first, which
    // gives crc32_step(c, w) = crc32_half(crc32_half(c, w[35:18]), w[17:0])
    function automatic logic [31:0] crc32_half(input logic [31:0] crc, input logic [17:0] half);
        logic [31:0] value;
        value = crc;
        for (int i = 17; i >= 0; i--)
            value = {value[30:0], 1'b0} ^ ((value[31] ^ half[i]) ? 32'h04C11DB7 : 32'h0);
        return value;
    endfunction

endpackage
