// ============================================================================
// tb_lockout.sv  Port writer held off by the local writer
// ============================================================================

module tb_lockout;

    import core_pkg::*;

    localparam int DEPTH = 32;

    logic clk = 1'b0;
    logic rst = 1'b1;
    always #1 clk = ~clk;

    int cycle = 0;
    int errors = 0;
    string cases;

    // ========================================================================
    // Writers and port
    // ========================================================================

    store_entry_t [4:0] push_entry, head;
    logic [4:0][3:0]    next_bank, third_bank;
    logic [4:0]         push, full, ready, head_valid, next_valid, pop;
    logic [4:0][5:0]    peak, count;

    // The source stage that rx_path keeps for the writer FIFOs
    store_entry_t [4:0] staged_entry;
    logic [4:0]         staged_push;

    always_ff @(posedge clk) begin
        staged_push  <= rst ? '0 : push;
        staged_entry <= push_entry;
    end

    for (genvar w = 0; w < 5; w++) begin : writer
        store_fifo #(.WIDTH($bits(store_entry_t)), .DEPTH(DEPTH), .CLEAR_LSB(ENTRY_BANK_LSB),
                    .CLEAR_WIDTH(4), .SOURCE_STAGE(1'b1)) fifo (
            .clk         (clk),
            .rst         (rst),
            .flush       (1'b0),
            .push        (staged_push[w]),
            .push_data   (staged_entry[w]),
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
    logic [4:0][11:0] head_addr;
    logic [4:0][35:0] head_data;
    logic [0:0]       local_pop;
    logic [3:0]       bank_we, writer_valid;
    logic [3:0][11:0] bank_addr;
    logic [3:0][35:0] bank_wdata;
    logic [3:0][2:0]  writer_index;
    logic [0:0]       read_grant;

    always_comb
        for (int w = 0; w < 5; w++) begin
            head_bank[w] = head[w].bank;
            head_addr[w] = head[w].addr;
            head_data[w] = head[w].data;
        end

    // Each bank gives its own pops, and a source ORs the four
    logic [3:0][4:0] bank_pop;
    logic [3:0][0:0] bank_local_pop, bank_read_grant;

    assign pop        = bank_pop[0] | bank_pop[1] | bank_pop[2] | bank_pop[3];
    assign local_pop  = bank_local_pop[0] | bank_local_pop[1] | bank_local_pop[2] | bank_local_pop[3];
    assign read_grant = bank_read_grant[0] | bank_read_grant[1] | bank_read_grant[2] | bank_read_grant[3];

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
        .local_request        ('0),
        .local_next_request   ('0),
        .local_third_request  ('0),
        .local_addr           ('0),
        .local_we             ('0),
        .local_wdata          ('0),
        .local_pop            (bank_local_pop),
        .read_request         (4'b0000),
        .read_addr            ('0),
        .read_grant           (bank_read_grant),
        .bank_addr            (bank_addr),
        .bank_we              (bank_we),
        .bank_wdata           (bank_wdata),
        .bank_writer_valid    (writer_valid),
        .bank_writer_index    (writer_index)
    );

    // ========================================================================
    // Arrival pattern
    // ========================================================================

    // Each line of the case file is a run of points: writer, first cycle,
    // points, cycles between points. Point k of a writer goes to bank k mod 4,
    // the way a frame walks the quarters.
    localparam int RUNS = 16;

    int         run_writer [RUNS], run_first [RUNS], run_points [RUNS], run_interval [RUNS];
    int         runs = 0;
    logic [4:0] want;
    int         sent [5];

    function automatic bit offered(int w, int at);
        for (int r = 0; r < runs; r++)
            if (run_writer[r] == w && at >= run_first[r] && (at - run_first[r]) % run_interval[r] == 0
                && (at - run_first[r]) / run_interval[r] < run_points[r])
                return 1'b1;
        return 1'b0;
    endfunction

    assign push = want;

    // A point refused by a full FIFO is offered again, and later points queue
    // behind it
    int queued [5];

    always @(posedge clk) begin
        if (rst) begin
            want <= '0;
        end else begin
            cycle++;
            for (int w = 0; w < 5; w++) begin
                if (push[w] && !full[w])
                    sent[w]++;
                if (offered(w, cycle))
                    queued[w]++;
            end
            for (int w = 0; w < 5; w++) begin
                int k;
                k = sent[w];
                if (queued[w] > k) begin
                    want[w]                <= 1'b1;
                    push_entry[w].last     <= 1'b0;
                    push_entry[w].exponent <= '0;
                    push_entry[w].bank     <= 4'b0001 << (k % 4);
                    push_entry[w].addr     <= 12'(w * 512 + k / 4);
                    push_entry[w].data     <= {4'(w), 32'(k)};
                end else
                    want[w] <= 1'b0;
            end
        end
    end

    // A point that waits on a full writer FIFO fails, as the RUN check does
    int waited [5];

    always @(posedge clk)
        if (!rst)
            for (int w = 0; w < 5; w++)
                if (want[w] && full[w]) begin
                    waited[w]++;
                    if (waited[w] == 1)
                        $display("cycle %0d: writer %0d full with a point waiting", cycle, w);
                end

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        int file, fields;
        if (!$value$plusargs("case=%s", cases))
            $fatal(1, "FAIL: no +case file");
        file = $fopen(cases, "r");
        if (file == 0)
            $fatal(1, "FAIL: cannot open %s", cases);
        while (!$feof(file)) begin
            string line;
            int w, first, points, interval;
            void'($fgets(line, file));
            if (line.len() == 0 || line[0] == "#")
                continue;
            fields = $sscanf(line, "%d %d %d %d", w, first, points, interval);
            if (fields != 4 || w < 0 || w > 4 || interval < 1 || runs == RUNS)
                $fatal(1, "FAIL: bad line in %s: %s", cases, line);
            run_writer[runs]   = w;
            run_first[runs]    = first;
            run_points[runs]   = points;
            run_interval[runs] = interval;
            runs++;
        end
        $fclose(file);
        if (runs == 0)
            $fatal(1, "FAIL: no runs in %s", cases);
        for (int w = 0; w < 5; w++) begin
            sent[w]   = 0;
            queued[w] = 0;
            waited[w] = 0;
        end
        repeat (3) @(posedge clk);
        rst <= 1'b0;
        repeat (600) @(posedge clk);

        for (int w = 0; w < 5; w++) begin
            errors += waited[w];
            if (sent[w] != queued[w] || count[w] != 0) begin
                errors++;
                $display("writer %0d took %0d of %0d points, %0d left", w, sent[w], queued[w], count[w]);
            end
        end
        $display("writer peaks %0d %0d %0d %0d %0d, cycles waited %0d %0d %0d %0d %0d",
                 peak[0], peak[1], peak[2], peak[3], peak[4],
                 waited[0], waited[1], waited[2], waited[3], waited[4]);
        if (errors != 0)
            $fatal(1, "FAIL: %0d cycles with a point waiting on a full writer FIFO", errors);
        $display("PASS");
        $finish;
    end

endmodule
