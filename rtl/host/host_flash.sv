// ============================================================================
// host_flash.sv  Configuration flash bridge with golden-slot guard
// ============================================================================

module host_flash #(
    parameter logic [23:0] PRIMARY_BASE = 24'h000000,
    parameter logic [23:0] PRIMARY_END  = 24'h7FFFFF
) (
    input  logic        clk,
    input  logic        rst,

    // Register side
    input  logic        command_strobe,
    input  logic [2:0]  command,
    input  logic [23:0] address,
    input  logic        data_strobe,
    input  logic [31:0] data,
    input  logic        take_strobe,
    output logic [31:0] read_word,
    output logic [23:0] position,
    output logic [4:0]  state_bits,
    output logic [15:0] refused,
    output logic [15:0] dropped,

    // Flash pins
    output logic        flash_sck,
    output logic        flash_cs_n,
    output logic        flash_mosi,
    input  logic        flash_miso
);

    localparam logic [2:0] READ    = 3'd1;
    localparam logic [2:0] PROGRAM = 3'd2;
    localparam logic [2:0] ERASE   = 3'd3;
    localparam logic [2:0] CLOSE   = 3'd4;

    typedef enum logic [3:0] {
        IDLE, WRITE_ENABLE, GAP, PROGRAM_HEADER, PROGRAM_OPEN, PROGRAM_WORD,
        ERASE_HEADER, FINISH, POLL_COMMAND, POLL_READ, READ_HEADER, READ_WORD,
        READ_OPEN
    } state_t;

    state_t      state, after_gap;
    logic [31:0] shift_out;
    logic [30:0] shift_in;
    logic [5:0]  bits;
    logic [2:0]  gap;
    logic        erasing;
    logic [31:0] pending;
    logic        pending_valid, word_ready, last_refused;
    logic        shifting, shift_done, in_primary;
    logic        program_phase, close_requested, closing;

    assign in_primary = address - PRIMARY_BASE <= PRIMARY_END - PRIMARY_BASE;
    assign shifting   = bits != 0;
    assign program_phase = state == PROGRAM_HEADER || state == PROGRAM_OPEN || state == PROGRAM_WORD
                        || (state == WRITE_ENABLE || state == GAP && after_gap == PROGRAM_HEADER) && !erasing;
    assign shift_done = bits == 6'd1 && flash_sck;
    // A close that ends a read or stops a poll at once, in any bit phase
    assign closing    = command_strobe && command == CLOSE
                     && (state == READ_OPEN || state == READ_WORD || state == READ_HEADER
                         || state == POLL_COMMAND || state == POLL_READ);
    assign flash_mosi = shift_out[31];

    function automatic logic [15:0] bump(input logic [15:0] count);
        return count != 16'hFFFF ? count + 1'b1 : count;
    endfunction

    // ========================================================================
    // Bit engine
    // ========================================================================

    // MISO is taken on the falling edge of the flash clock, a whole bit
    // after the flash launched it, because USRMCLK adds several nanoseconds
    // to the clock path. A close returns the clock low on the edge that
    // raises flash_cs_n, so the clock rests low between commands (mode 0).
    always_ff @(posedge clk) begin
        if (rst || closing) begin
            flash_sck <= 1'b0;
            shift_in  <= '0;
        end else if (shifting) begin
            flash_sck <= ~flash_sck;
            if (flash_sck) shift_in <= {shift_in[29:0], flash_miso};
        end
    end

    // ========================================================================
    // Sequencer
    // ========================================================================

    always_ff @(posedge clk) begin
        if (rst) begin
            state         <= IDLE;
            after_gap     <= IDLE;
            flash_cs_n    <= 1'b1;
            shift_out     <= '0;
            bits          <= '0;
            gap           <= '0;
            erasing       <= 1'b0;
            position      <= '0;
            pending       <= '0;
            pending_valid <= 1'b0;
            word_ready    <= 1'b0;
            read_word     <= '0;
            last_refused  <= 1'b0;
            close_requested <= 1'b0;
            refused       <= '0;
            dropped       <= '0;
        end else begin
            if (shifting && flash_sck) begin
                shift_out <= {shift_out[30:0], 1'b0};
                bits      <= bits - 1'b1;
            end

            case (state)
                WRITE_ENABLE: if (shift_done) begin
                    flash_cs_n <= 1'b1;
                    gap        <= 3'd4;
                    after_gap  <= state_t'(erasing ? ERASE_HEADER : PROGRAM_HEADER);
                    state      <= GAP;
                end
                GAP: begin
                    gap <= gap - 1'b1;
                    if (gap == 0) begin
                        flash_cs_n <= 1'b0;
                        bits       <= after_gap == POLL_COMMAND ? 6'd8 : 6'd32;
                        shift_out  <= after_gap == POLL_COMMAND ? {8'h05, 24'h0}
                                    : after_gap == ERASE_HEADER ? {8'hD8, position}
                                    : {8'h02, position};
                        state      <= after_gap;
                    end
                end
                PROGRAM_HEADER: if (shift_done) state <= PROGRAM_OPEN;
                PROGRAM_OPEN: if (pending_valid) begin
                    shift_out     <= pending;
                    bits          <= 6'd32;
                    pending_valid <= 1'b0;
                    state         <= PROGRAM_WORD;
                end else if (close_requested) begin
                    state <= FINISH;
                end
                PROGRAM_WORD: if (shift_done) begin
                    position <= position + 24'd4;
                    state    <= state_t'((position[7:0] == 8'hFC) ? FINISH : PROGRAM_OPEN);
                end
                ERASE_HEADER: if (shift_done) state <= FINISH;
                FINISH: begin
                    flash_cs_n      <= 1'b1;
                    pending_valid   <= 1'b0;
                    close_requested <= 1'b0;
                    gap           <= 3'd4;
                    after_gap     <= POLL_COMMAND;
                    state         <= GAP;
                end
                POLL_COMMAND: if (shift_done) begin
                    bits  <= 6'd8;
                    state <= POLL_READ;
                end
                POLL_READ: if (shift_done) begin
                    if (!flash_miso) begin
                        flash_cs_n <= 1'b1;
                        state      <= IDLE;
                    end else begin
                        bits <= 6'd8;
                    end
                end
                READ_HEADER: if (shift_done) begin
                    bits  <= 6'd32;
                    state <= READ_WORD;
                end
                READ_WORD: if (shift_done) begin
                    read_word  <= {shift_in[30:0], flash_miso};
                    word_ready <= 1'b1;
                    position   <= position + 24'd4;
                    state      <= READ_OPEN;
                end
                READ_OPEN: if (!word_ready || (take_strobe && word_ready)) begin
                    bits  <= 6'd32;
                    state <= READ_WORD;
                end
                default: ;
            endcase

            // Program data
            if (data_strobe) begin
                if (program_phase && !pending_valid && !close_requested) begin
                    pending       <= data;
                    pending_valid <= 1'b1;
                end else begin
                    dropped <= bump(dropped);
                end
            end

            // Read-back take
            if (take_strobe) begin
                if (word_ready) word_ready <= 1'b0;
                else            dropped    <= bump(dropped);
            end

            // Commands
            if (command_strobe) begin
                if (state == IDLE && (command == READ || command == PROGRAM || command == ERASE)) begin
                    position     <= {address[23:2], 2'b00};
                    last_refused <= 1'b0;
                    if (command == READ) begin
                        flash_cs_n <= 1'b0;
                        shift_out  <= {8'h03, address[23:2], 2'b00};
                        bits       <= 6'd32;
                        state      <= READ_HEADER;
                    end else if (!in_primary) begin
                        last_refused <= 1'b1;
                        refused      <= bump(refused);
                    end else begin
                        erasing    <= command == ERASE;
                        flash_cs_n <= 1'b0;
                        shift_out  <= {8'h06, 24'h000000};
                        bits       <= 6'd8;
                        state      <= WRITE_ENABLE;
                    end
                end else if (command == CLOSE && program_phase) begin
                    close_requested <= 1'b1;
                end else if (closing) begin
                    flash_cs_n <= 1'b1;
                    bits       <= '0;
                    word_ready <= 1'b0;
                    state      <= IDLE;
                end else begin
                    dropped <= bump(dropped);
                end
            end
        end
    end

`ifndef SYNTHESIS
    // The flash clock is low on every edge where flash_cs_n is high
    always_ff @(posedge clk)
        if (!rst && flash_cs_n)
            assert (!flash_sck) else $error("%m: flash_sck high while flash_cs_n is high");
`endif

    assign state_bits = {
        last_refused,
        word_ready,
        program_phase,
        state == READ_OPEN || state == READ_WORD || state == READ_HEADER,
        state != IDLE
    };

endmodule
