// ============================================================================
// store_fifo.sv  Writer FIFO with two registered head words
// ============================================================================

module store_fifo #(
    parameter int WIDTH       = 36,
    parameter int DEPTH       = 16,
    parameter int CLEAR_LSB   = 0,
    parameter int CLEAR_WIDTH = 0,
    parameter bit SOURCE_STAGE = 1'b0,
    localparam int AW   = $clog2(DEPTH),
    localparam int CW   = $clog2(DEPTH + 1)
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   flush,

    input  logic                   push,
    input  logic [WIDTH-1:0]       push_data,
    output logic                   full,
    output logic                   ready,

    input  logic                   pop,
    output logic [WIDTH-1:0]       head,
    output logic                   head_valid,
    output logic [CLEAR_WIDTH-1:0] next_field,
    output logic                   next_valid,
    output logic [CLEAR_WIDTH-1:0] third_field,

    output logic [CW-1:0]          count,
    output logic [CW-1:0]          peak
);

    logic [WIDTH-1:0] mem [DEPTH];
    logic [AW-1:0]    write_ptr, fourth_ptr;
    logic             take, give;
    logic [WIDTH-1:0] take_data;

    // ------------------------------------------------------------------------
    // Count and flags
    // ------------------------------------------------------------------------

    // Every flag of the next cycle is decoded from the registered count and
    // selected by take and give, and the count steps between registered
    // successors, so no adder sits behind a pop.
    logic [CW-1:0] count_up, count_down;
    logic          empty, single, double, triple, full_now;
    // verilator lint_off UNUSEDSIGNAL
    logic          nearly_full;
    // verilator lint_on UNUSEDSIGNAL
    logic          empty_next, single_next, double_next, triple_next, full_next, nearly_next;

    always_comb begin
        case ({take, give})
            2'b10: begin
                empty_next  = 1'b0;
                single_next = (count == '0);
                double_next = (count == CW'(1));
                triple_next = (count == CW'(2));
                full_next   = (count == CW'(DEPTH - 1));
                nearly_next = (count >= CW'(DEPTH - 2));
            end
            2'b01: begin
                empty_next  = (count == CW'(1));
                single_next = (count == CW'(2));
                double_next = (count == CW'(3));
                triple_next = (count == CW'(4));
                full_next   = 1'b0;
                nearly_next = (count == CW'(DEPTH));
            end
            default: begin
                empty_next  = (count == '0);
                single_next = (count == CW'(1));
                double_next = (count == CW'(2));
                triple_next = (count == CW'(3));
                full_next   = (count == CW'(DEPTH));
                nearly_next = (count >= CW'(DEPTH - 1));
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst || flush) begin
            count       <= '0;
            count_up    <= CW'(1);
            count_down  <= '1;
            empty       <= 1'b1;
            single      <= 1'b0;
            double      <= 1'b0;
            triple      <= 1'b0;
            full_now    <= 1'b0;
            nearly_full <= 1'b0;
            ready       <= 1'b1;
            head_valid  <= 1'b0;
            next_valid  <= 1'b0;
            write_ptr   <= '0;
            fourth_ptr  <= AW'(3 % DEPTH);
        end else begin
            case ({take, give})
                2'b10: begin
                    count      <= count_up;
                    count_up   <= count_up + 1'b1;
                    count_down <= count;
                end
                2'b01: begin
                    count      <= count_down;
                    count_up   <= count;
                    count_down <= count_down - 1'b1;
                end
                default: ;
            endcase
            empty       <= empty_next;
            single      <= single_next;
            double      <= double_next;
            triple      <= triple_next;
            full_now    <= full_next;
            nearly_full <= SOURCE_STAGE ? nearly_next : full_next;
            ready       <= !(SOURCE_STAGE ? nearly_next : full_next);
            head_valid  <= !empty_next;
            next_valid  <= !empty_next && !single_next;

            if (take)
                write_ptr <= (write_ptr == AW'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
            if (give)
                fourth_ptr <= (fourth_ptr == AW'(DEPTH - 1)) ? '0 : fourth_ptr + 1'b1;
        end
    end

    assign give = pop && !empty;

    // ------------------------------------------------------------------------
    // Push stage
    // ------------------------------------------------------------------------

    // With SOURCE_STAGE the source registers its push and word beside
    // itself, and the FIFO takes the registered push, so that the source's
    // decision and the FIFO's count are in separate cycles and the FIFO's
    // flag reaches the source across the device once. full then rises one
    // word early, so that a push offered while the staged word is still on
    // its way always fits. The room register and a register of the flush
    // are joined with the push here: a push staged in a cycle of reset or
    // flush is not taken, as if the stage itself had been cleared. Until
    // the stage moved to the source, the FIFO staged the push itself, and
    // the source's decision crossed to it and the flag back within one
    // cycle (seed 4 of run 26, -1.02 ns).
    if (SOURCE_STAGE) begin : staged
        logic stage_room, flushed;

        always_ff @(posedge clk) begin
            flushed    <= rst || flush;
            stage_room <= ready;
        end

        assign take = push && stage_room && !flushed;
        assign full = nearly_full;
    end else begin : direct
        assign take = push && !full_now;
        assign full = full_now;
    end

    assign take_data = push_data;

    // ------------------------------------------------------------------------
    // Head word and next field
    // ------------------------------------------------------------------------

    // The head word is a register, loaded from the second oldest entry or
    // from the word being taken. Of the next two words only the CLEAR field
    // is kept, in registers loaded from a narrow copy of the field, because
    // that is all a requester shows of them. A field that belongs to no word
    // reads as zero, so that a bank field is the bank request itself.
    localparam int FW = (CLEAR_WIDTH > 0) ? CLEAR_WIDTH : 1;

    logic [FW-1:0]    field_mem [DEPTH];
    logic [AW-1:0]    second_ptr;
    logic [WIDTH-1:0] head_word;
    logic [FW-1:0]    head_field, take_field;

    assign take_field = FW'(take_data >> CLEAR_LSB);

    always_ff @(posedge clk)
        if (take) begin
            mem[write_ptr]       <= take_data;
            field_mem[write_ptr] <= take_field;
        end

    always_ff @(posedge clk)
        if (rst || flush)
            second_ptr <= AW'(1 % DEPTH);
        else if (give)
            second_ptr <= (second_ptr == AW'(DEPTH - 1)) ? '0 : second_ptr + 1'b1;

    always_ff @(posedge clk)
        if (give ? single : empty)
            head_word <= take_data;
        else if (give)
            head_word <= mem[second_ptr];

    always_ff @(posedge clk) begin
        if (rst || flush) begin
            head_field  <= '0;
            next_field  <= '0;
            third_field <= '0;
        end else if (give) begin
            if (!single)
                head_field <= next_field;
            else
                head_field <= take ? take_field : '0;
            if (!single && !double)
                next_field <= third_field;
            else if (double && take)
                next_field <= take_field;
            else
                next_field <= '0;
            if (!single && !double && !triple)
                third_field <= field_mem[fourth_ptr];
            else if (triple && take)
                third_field <= take_field;
            else
                third_field <= '0;
        end else begin
            if (empty)
                head_field <= take ? take_field : '0;
            if (single)
                next_field <= take ? take_field : '0;
            if (double)
                third_field <= take ? take_field : '0;
        end
    end

    if (CLEAR_WIDTH > 0) begin : field
        always_comb begin
            head = head_word;
            head[CLEAR_LSB +: FW] = head_field;
        end
    end else begin : no_field
        assign head = head_word;
    end

    // Peak survives a flush so that a testbench sees the whole run
    always_ff @(posedge clk)
        if (rst)
            peak <= '0;
        else if (count > peak)
            peak <= count;

`ifndef SYNTHESIS
    always_ff @(posedge clk)
        if (!rst && !flush) begin
            assert (!(take && full_now))
                else $error("%m: push into a full FIFO");
            assert (empty == (count == 0) && full_now == (count == CW'(DEPTH))
                    && single == (count == CW'(1)) && double == (count == CW'(2))
                    && triple == (count == CW'(3))
                    && count_up == count + 1'b1 && count_down == count - 1'b1
                    && head_valid == !empty && next_valid == (!empty && !single))
                else $error("%m: flags disagree with the count %0d", count);
        end
`endif

endmodule
