// ============================================================================
// tb_store.sv  Column store with five writers and random stalls
// ============================================================================

module tb_store;

    import core_pkg::*;

    localparam int WORDS = 4096;
    localparam int DEPTH = 32;
    localparam int PER   = 2048;       // words per writer, 4 writers x 2048 + reads

    logic clk = 1'b0;
    logic rst = 1'b1;
    always #1 clk = ~clk;

    int unsigned seed = 1;
    int          push_percent = 45;
    int          errors = 0;
    bit          corrupt = 0;

    // ========================================================================
    // Writers, port, banks
    // ========================================================================

    store_entry_t [4:0] push_entry, head;
    logic [4:0][3:0]    next_bank, third_bank;
    logic [4:0]         push, full, ready, head_valid, next_valid, pop;
    logic [4:0][5:0]    peak, count;

    for (genvar w = 0; w < 5; w++) begin : writer
        store_fifo #(.WIDTH($bits(store_entry_t)), .DEPTH(DEPTH),
                    .CLEAR_LSB(ENTRY_BANK_LSB), .CLEAR_WIDTH(4)) fifo (
            .clk         (clk),
            .rst         (rst),
            .flush       (1'b0),
            .push        (push[w]),
            .push_data   (push_entry[w]),
            .full        (full[w]),
            .ready       (ready[w]),
            .pop         (pop[w]),
            .head        (head[w]),
            .head_valid  (head_valid[w]),
            .next_field  (next_bank[w]),
            .next_valid  (next_valid[w]),
            .third_field (third_bank[w]),
            .count       (count[w]),
            .peak        (peak[w])
        );
    end

    logic [4:0][3:0]  head_bank;
    logic [3:0]       read_request;
    logic [4:0][11:0] head_addr;
    logic [4:0][35:0] head_data;

    always_comb
        for (int w = 0; w < 5; w++) begin
            head_bank[w] = head[w].bank;
            head_addr[w] = head[w].addr;
            head_data[w] = head[w].data;
        end

    logic [1:0]       request_valid, request_we, request_grant;
    logic [1:0][1:0]  request_bank;
    logic [1:0][11:0] request_addr;
    logic [1:0][35:0] request_wdata;
    logic [3:0][11:0] bank_addr;
    logic [3:0]       bank_we;
    logic [3:0][35:0] bank_wdata, bank_rdata, unused_rdata;
    logic [3:0]       writer_valid;
    logic [3:0][2:0]  writer_index;

    // Requester 0 reads any bank. Requester 1 writes through the local port
    // of its bank from a queue of four, as the z write-back and host do.
    typedef struct packed {
        logic [3:0]  bank;
        logic [11:0] addr;
        logic [35:0] data;
    } local_entry_t;

    local_entry_t local_push_entry, local_head;
    logic [3:0]   local_next_bank;
    // verilator lint_off UNUSEDSIGNAL
    logic [3:0]   local_third_bank;
    // verilator lint_on UNUSEDSIGNAL
    logic         local_ready, local_pop, local_head_valid;
    // verilator lint_off UNUSEDSIGNAL
    logic         local_full, local_next_valid;
    logic [2:0]   local_count, local_peak;
    // verilator lint_on UNUSEDSIGNAL

    assign local_push_entry = '{bank: 4'b0001 << request_bank[1], addr: request_addr[1],
                                data: request_wdata[1]};
    assign request_grant[1] = local_ready;

    store_fifo #(.WIDTH($bits(local_entry_t)), .DEPTH(4), .CLEAR_LSB(48), .CLEAR_WIDTH(4)) local_queue (
        .clk         (clk),
        .rst         (rst),
        .flush       (1'b0),
        .push        (request_valid[1]),
        .push_data   (local_push_entry),
        .full        (local_full),
        .ready       (local_ready),
        .pop         (local_pop),
        .head        (local_head),
        .head_valid  (local_head_valid),
        .next_field  (local_next_bank),
        .next_valid  (local_next_valid),
        .third_field (local_third_bank),
        .count       (local_count),
        .peak        (local_peak)
    );

    assign read_request = request_valid[0] ? 4'b0001 << request_bank[0] : 4'b0000;

    // An empty writer FIFO must show no bank request
    always @(posedge clk)
        if (!rst)
            for (int w = 0; w < 5; w++)
                if ((!head_valid[w] && head_bank[w] !== '0) || (!next_valid[w] && next_bank[w] !== '0)
                    || (count[w] < 3 && third_bank[w] !== '0)) begin
                    errors++;
                    $display("writer %0d requests bank %b while empty", w, head_bank[w]);
                end

    // Each bank gives its own pops and grants, and a source ORs the four
    logic [3:0][4:0] bank_pop;
    logic [3:0][0:0] bank_local_pop, bank_read_grant;

    assign pop              = bank_pop[0] | bank_pop[1] | bank_pop[2] | bank_pop[3];
    assign local_pop        = |{bank_local_pop[0], bank_local_pop[1], bank_local_pop[2], bank_local_pop[3]};
    assign request_grant[0] = |{bank_read_grant[0], bank_read_grant[1], bank_read_grant[2], bank_read_grant[3]};

    store_port #(.W(5), .L(1), .R(1), .AW(12)) port (
        .clk                  (clk),
        .rst                  (rst),
        .flush                (1'b0),
        .writer_request       (head_bank),
        .writer_next_request  (next_bank),
        .writer_third_request (third_bank),
        .writer_addr          (head_addr),
        .writer_data          (head_data),
        .writer_pop           (bank_pop),
        .local_request        (local_head.bank),
        .local_next_request   (local_next_bank),
        .local_third_request  (local_third_bank),
        .local_addr           (local_head.addr),
        .local_we             (1'b1),
        .local_wdata          (local_head.data),
        .local_pop            (bank_local_pop),
        .read_request         (read_request),
        .read_addr            (request_addr[0]),
        .read_grant           (bank_read_grant),
        .bank_addr            (bank_addr),
        .bank_we              (bank_we),
        .bank_wdata           (bank_wdata),
        .bank_writer_valid    (writer_valid),
        .bank_writer_index    (writer_index)
    );

    for (genvar b = 0; b < 4; b++) begin : bank
        core_ram #(.WIDTH(36), .DEPTH(WORDS)) ram (
            .clk     (clk),
            .a_addr  ('0),
            .a_we    (1'b0),
            .a_wdata ('0),
            .a_rdata (unused_rdata[b]),
            .b_addr  (bank_addr[b]),
            .b_we    (bank_we[b]),
            .b_wdata (bank_wdata[b]),
            .b_rdata (bank_rdata[b])
        );
    end

    // ========================================================================
    // Stimulus
    // ========================================================================

    // Writer w sends point i to bank i mod 4 at word (w * 512 + i / 4) with
    // data {w, i}, the way a frame stream walks the quarters. Writer 4 sends
    // half as many words. Requester 0 reads back finished words, requester 1
    // writes its own region, as the z write-back does.
    int          sent [5];
    int          written [5];
    int unsigned state [6];
    logic [35:0] model [4][WORDS];
    bit          model_set [4][WORDS];

    function automatic int unsigned roll(int k);
        state[k] = state[k] * 1103515245 + 12345;
        return (state[k] >> 8) % 100;
    endfunction

    function automatic int limit(int w);
        return (w == 4) ? PER / 2 : PER;
    endfunction

    logic [4:0] want;

    assign push = want & ~full;

    always @(posedge clk) begin
        if (rst)
            want <= '0;
        else
            for (int w = 0; w < 5; w++) begin
                int taken;
                taken = sent[w] + int'(push[w]);
                sent[w] = taken;
                if (!want[w] || push[w]) begin
                    if (taken < limit(w) && roll(w) < push_percent) begin
                        want[w]                <= 1'b1;
                        push_entry[w].last     <= 1'b0;
                        push_entry[w].exponent <= '0;
                        push_entry[w].bank     <= 4'b0001 << (taken % 4);
                        push_entry[w].addr     <= 12'(w * 512 + taken / 4);
                        push_entry[w].data     <= {4'(w), 32'(taken)};
                    end else
                        want[w] <= 1'b0;
                end
            end
    end

    // Every writer's words reach each bank in the order they were pushed
    int last_index [5][4];

    always @(posedge clk)
        if (!rst)
            for (int b = 0; b < 4; b++)
                if (writer_valid[b]) begin
                    int w, i;
                    w = int'(writer_index[b]);
                    i = int'(head[w].data[31:0]);
                    if (!pop[w] || !head[w].bank[b]) begin
                        errors++;
                        $display("bank %0d wrote for writer %0d without its pop", b, w);
                    end
                    if (i <= last_index[w][b]) begin
                        errors++;
                        $display("writer %0d bank %0d out of order: %0d after %0d", w, b, i,
                                 last_index[w][b]);
                    end
                    last_index[w][b] = i;
                    written[w]++;
                    model[b][head[w].addr]     = head[w].data;
                    model_set[b][head[w].addr] = 1'b1;
                end

    // The read grant comes in the cycle of the writer's pop
    always @(posedge clk) begin
        if (!rst && request_valid[0] && request_grant[0] && writer_valid[request_bank[0]]) begin
            errors++;
            $display("bank %0d granted to a reader and a writer", request_bank[0]);
        end
    end

    // Requesters
    logic [2:0] read_stage_valid;
    logic [2:0][1:0]  read_stage_bank;
    logic [2:0][11:0] read_stage_addr;
    int reads_checked = 0;
    int requester_writes = 0;

    always @(posedge clk) begin
        if (rst) begin
            request_valid    <= '0;
            read_stage_valid <= '0;
        end else begin
            read_stage_valid[2] <= read_stage_valid[1];
            read_stage_bank[2]  <= read_stage_bank[1];
            read_stage_addr[2]  <= read_stage_addr[1];
            read_stage_valid[1] <= read_stage_valid[0];
            read_stage_bank[1]  <= read_stage_bank[0];
            read_stage_addr[1]  <= read_stage_addr[0];
            read_stage_valid[0] <= request_valid[0] && request_grant[0];
            read_stage_bank[0]  <= request_bank[0];
            read_stage_addr[0]  <= request_addr[0];

            if (read_stage_valid[2]) begin
                logic [35:0] want;
                want = model[read_stage_bank[2]][read_stage_addr[2]];
                if (corrupt && reads_checked == 100)
                    want = want ^ 36'h1;
                if (bank_rdata[read_stage_bank[2]] !== want) begin
                    errors++;
                    $display("read bank %0d word %0d: %h, expected %h", read_stage_bank[2],
                             read_stage_addr[2], bank_rdata[read_stage_bank[2]], want);
                end
                reads_checked++;
            end

            if (local_pop) begin
                int b;
                b = 0;
                for (int k = 0; k < 4; k++)
                    if (local_head.bank[k])
                        b = k;
                if (!local_head_valid || $countones(local_head.bank) != 1) begin
                    errors++;
                    $display("local pop without a word");
                end
                model[b][local_head.addr]     = local_head.data;
                model_set[b][local_head.addr] = 1'b1;
                requester_writes++;
            end

            // Read only words that no writer will touch again
            if (!request_valid[0] || request_grant[0]) begin
                int b, a;
                b = int'(roll(5)) % 4;
                a = int'(roll(5)) * 41 % 2048;
                request_valid[0] <= model_set[b][a] && (written[a / 512] == limit(a / 512));
                request_bank[0]  <= 2'(b);
                request_addr[0]  <= 12'(a);
                request_we[0]    <= 1'b0;
            end
            if (!request_valid[1] || request_grant[1]) begin
                int b, a;
                b = int'(roll(5)) % 4;
                a = 3072 + int'(roll(5)) * 7 % 1024;
                request_valid[1] <= 1'b1;
                request_bank[1]  <= 2'(b);
                request_addr[1]  <= 12'(a);
                request_we[1]    <= 1'b1;
                request_wdata[1] <= {4'hF, 32'(a * 3 + b)};
            end
        end
    end

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("push=%d", push_percent));
        corrupt = $test$plusargs("corrupt");
        for (int k = 0; k < 6; k++)
            state[k] = seed * 7 + k;
        for (int w = 0; w < 5; w++) begin
            sent[w]    = 0;
            written[w] = 0;
            for (int b = 0; b < 4; b++)
                last_index[w][b] = -1;
        end
        request_valid = '0;

        repeat (5) @(posedge clk);
        rst <= 1'b0;

        while (written[0] + written[1] + written[2] + written[3] + written[4] < 4 * PER + PER / 2)
            @(posedge clk);
        // One read every two cycles at most, so the tail is long enough for 1,000
        repeat (4000) @(posedge clk);

        for (int w = 0; w < 5; w++)
            if (written[w] != limit(w)) begin
                errors++;
                $display("writer %0d wrote %0d of %0d", w, written[w], limit(w));
            end
        if (reads_checked < 1000) begin
            errors++;
            $display("only %0d reads checked", reads_checked);
        end

        $display("writer peaks %0d %0d %0d %0d %0d, %0d reads checked, %0d requester writes",
                 peak[0], peak[1], peak[2], peak[3], peak[4], reads_checked, requester_writes);
        if (errors != 0)
            $fatal(1, "FAIL: %0d errors", errors);
        $display("PASS");
        $finish;
    end

    initial begin
        #2000000;
        $fatal(1, "FAIL: simulation time limit");
    end

endmodule
