// ============================================================================
// tb_rates.sv  Store requesters at their sustained rates
// ============================================================================

module tb_rates;

    import core_pkg::*;

    localparam int N     = 64;
    localparam int T     = 4;
    localparam int WORDS = 4 * N * N;

    logic clk = 1'b0;
    logic rst = 1'b1;
    always #1 clk = ~clk;

    int  errors = 0;
    bit  corrupt = 0;
    int  cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // ========================================================================
    // Stores
    // ========================================================================

    logic               busy, run;
    store_entry_t [4:0] column_push_entry, plane_push_entry;
    // verilator lint_off UNUSEDSIGNAL
    store_entry_t [4:0] column_head, plane_head;
    store_entry_t       column_commit_entry, plane_commit_entry;
    logic [4:0]         column_full, plane_full;
    logic [3:0]         column_writer_valid, plane_writer_valid;
    logic [3:0][2:0]    column_writer_index, plane_writer_index;
    logic               column_commit, plane_commit, table_ready, table_refused;
    logic [3:0][35:0]   xy_bank_rdata, z_col_rdata;
    logic [3:0][18:0]   z_g_rdata;
    logic [3:0][7:0]    dispatch_eg;
    logic [3:0][5:0]    xy_rexp_addr;
    // verilator lint_on UNUSEDSIGNAL
    logic [4:0][3:0]    column_read_request, plane_read_request;
    logic [4:0][11:0]   column_read_addr, plane_read_addr;
    logic [3:0][4:0]    column_read_grant, plane_read_grant;
    logic [4:0]         column_grant;

    // Each bank gives its own read grants, and a reader ORs the four
    assign column_grant = column_read_grant[0] | column_read_grant[1] | column_read_grant[2] | column_read_grant[3];
    logic [3:0][35:0]   column_b_rdata, plane_b_rdata;
    logic [3:0]         z_out_valid, z_out_ready;
    logic [3:0][35:0]   z_out_data;
    logic [3:0][11:0]   z_out_addr;
    logic               load_valid, load_ready, unload_req, unload_ready, unload_valid;
    logic [1:0]         load_plane, unload_plane;
    logic [11:0]        load_addr, unload_addr;
    logic [17:0]        load_data, unload_data;

    assign column_push_entry = '0;
    assign plane_push_entry  = '0;
    assign plane_read_request = '0;
    assign plane_read_addr    = '0;

    core_stores #(.N(N), .T(T)) dut (
        .clk                 (clk),
        .rst                 (rst),
        .busy                (busy),
        .start               (1'b0),
        .run                 (run),
        .recover             (1'b0),
        .column_push         (5'b0),
        .column_push_entry   (column_push_entry),
        .column_full         (column_full),
        .column_head         (column_head),
        .column_writer_valid (column_writer_valid),
        .column_writer_index (column_writer_index),
        .plane_push          (5'b0),
        .plane_push_entry    (plane_push_entry),
        .plane_full          (plane_full),
        .plane_head          (plane_head),
        .plane_writer_valid  (plane_writer_valid),
        .plane_writer_index  (plane_writer_index),
        .column_commit       (column_commit),
        .column_commit_entry (column_commit_entry),
        .plane_commit        (plane_commit),
        .plane_commit_entry  (plane_commit_entry),
        .column_read_request (column_read_request),
        .column_read_addr    (column_read_addr),
        .column_read_grant   (column_read_grant),
        .column_b_rdata      (column_b_rdata),
        .plane_read_request  (plane_read_request),
        .plane_read_addr     (plane_read_addr),
        .plane_read_grant    (plane_read_grant),
        .plane_b_rdata       (plane_b_rdata),
        .xy_bank_addr        ('0),
        .xy_bank_we          (4'b0),
        .xy_bank_wdata       ('0),
        .xy_bank_rdata       (xy_bank_rdata),
        .z_col_addr          ('0),
        .z_col_rdata         (z_col_rdata),
        .z_g_addr            ('0),
        .z_g_rdata           (z_g_rdata),
        .z_out_valid         (z_out_valid),
        .z_out_ready         (z_out_ready),
        .z_out_data          (z_out_data),
        .z_out_addr          (z_out_addr),
        .dispatch_index      ('0),
        .dispatch_eg         (dispatch_eg),
        .load_valid          (load_valid),
        .load_ready          (load_ready),
        .load_plane          (load_plane),
        .load_addr           (load_addr),
        .load_data           (load_data),
        .unload_req          (unload_req),
        .unload_ready        (unload_ready),
        .unload_plane        (unload_plane),
        .unload_addr         (unload_addr),
        .unload_valid        (unload_valid),
        .unload_data         (unload_data),
        .xy_rexp_addr        (xy_rexp_addr),
        .xy_rexp_rdata       ({4{8'd3}}),
        .xy_potential_exp    ({4{8'd3}}),
        .table_valid         (1'b0),
        .table_ready         (table_ready),
        .table_addr          ('0),
        .table_data          ('0),
        .table_refused       (table_refused)
    );

    function automatic logic [17:0] charge(int index);
        return 18'(index * 2654435761 >> 7);
    endfunction

    function automatic logic [35:0] column_word(int quarter, int index);
        return {4'(quarter), 32'(index * 40503 + 17)};
    endfunction

    // ========================================================================
    // Charge load at 100 Mwords/s
    // ========================================================================

    // The bus delivers five words in every six core cycles into a crossing
    // of 16 words that cannot refuse them. Stimulus state changes with
    // nonblocking assignments, as the registers of the stores do.
    logic [31:0] crossing [32];
    int          crossing_head = 0;
    int          crossing_tail = 0;
    int          crossing_peak = 0;
    int          loaded = 0;
    bit          loading = 0;

    always @(posedge clk) begin
        int fill;
        fill = crossing_tail - crossing_head;
        if (load_valid && load_ready) begin
            crossing_head <= crossing_head + 1;
            loaded        <= loaded + 1;
            fill--;
        end
        if (loading && crossing_tail < WORDS && cycle % 6 != 0) begin
            crossing[crossing_tail % 32] <= {2'(crossing_tail / (N * N)), 12'(crossing_tail % (N * N)),
                                             charge(crossing_tail)};
            crossing_tail <= crossing_tail + 1;
            fill++;
        end
        if (fill > crossing_peak)
            crossing_peak <= fill;
        if (fill > 16) begin
            errors++;
            $display("crossing overflow at cycle %0d", cycle);
        end
    end

    assign load_valid = crossing_tail != crossing_head;
    assign {load_plane, load_addr, load_data} = crossing[crossing_head % 32];

    // ========================================================================
    // Potential unload, one request per cycle
    // ========================================================================

    int requested = 0;
    int unloaded = 0;
    int unload_first = -1;
    int unload_last = -1;
    bit unloading = 0;

    assign unload_req   = unloading && requested < WORDS;
    assign unload_plane = 2'(requested / (N * N));
    assign unload_addr  = 12'(requested % (N * N));

    always @(posedge clk) begin
        if (unload_req && unload_ready) begin
            if (unload_first < 0)
                unload_first <= cycle;
            unload_last <= cycle;
            requested   <= requested + 1;
        end
        if (unload_valid) begin
            logic [17:0] want;
            want = charge(unloaded);
            if (corrupt && unloaded == 1000)
                want = want ^ 18'h1;
            if (unload_data !== want) begin
                errors++;
                if (errors < 8)
                    $display("unload word %0d: %h, expected %h", unloaded, unload_data, want);
            end
            unloaded++;
        end
    end

    // ========================================================================
    // z write-back, one word per cycle from every engine
    // ========================================================================

    int written [4];
    int writeback_first [4];
    int writeback_last [4];
    bit writing = 0;

    for (genvar e = 0; e < 4; e++) begin : engine
        assign z_out_valid[e] = writing && written[e] < N * N;
        assign z_out_addr[e]  = 12'(written[e]);
        assign z_out_data[e]  = column_word(e, written[e]);

        always @(posedge clk)
            if (z_out_valid[e] && z_out_ready[e]) begin
                if (writeback_first[e] < 0)
                    writeback_first[e] <= cycle;
                writeback_last[e] <= cycle;
                written[e]        <= written[e] + 1;
            end
    end

    // ========================================================================
    // Injector reads, each reader at most one word per two cycles
    // ========================================================================

    // Reader r reads quarter r, and reader 4 shares quarter 0 with reader 0
    int read_count [5];
    int read_first [5];
    int read_last [5];
    int reads_checked = 0;
    bit reading = 0;

    localparam int READS = 2048;

    for (genvar r = 0; r < 5; r++) begin : reader
        localparam int Q = r % 4;

        assign column_read_request[r] = (reading && read_count[r] < READS) ? 4'(1 << Q) : 4'b0;
        assign column_read_addr[r]    = 12'(read_count[r] * 2 + r / 4);

        logic [3:0]       stage_valid;
        logic [3:0][11:0] stage_addr;

        always @(posedge clk) begin
            stage_valid <= {stage_valid[2:0], column_grant[r]};
            stage_addr  <= {stage_addr[2:0], column_read_addr[r]};
            if (column_grant[r]) begin
                if (read_first[r] < 0)
                    read_first[r] <= cycle;
                read_last[r]  <= cycle;
                read_count[r] <= read_count[r] + 1;
            end
            if (stage_valid[2]) begin
                if (column_b_rdata[Q] !== column_word(Q, int'(stage_addr[2]))) begin
                    errors++;
                    if (errors < 8)
                        $display("reader %0d word %0d: %h, expected %h", r, stage_addr[2],
                                 column_b_rdata[Q], column_word(Q, int'(stage_addr[2])));
                end
                reads_checked++;
            end
        end
    end

    // ========================================================================
    // Sequence
    // ========================================================================

    task automatic rate(string name, int first, int last, int count, real least);
        real measured;
        measured = (count > 1) ? real'(count - 1) / real'(last - first) : 0.0;
        $display("%s: %0d words in %0d cycles, %.3f words per cycle", name, count, last - first + 1,
                 measured);
        if (measured < least) begin
            errors++;
            $display("%s below %.3f words per cycle", name, least);
        end
    endtask

    initial begin
        corrupt = $test$plusargs("corrupt");
        busy    = 1'b0;
        run     = 1'b0;
        for (int e = 0; e < 4; e++) begin
            written[e]         = 0;
            writeback_first[e] = -1;
            writeback_last[e]  = -1;
        end
        for (int r = 0; r < 5; r++) begin
            read_count[r] = 0;
            read_first[r] = -1;
            read_last[r]  = -1;
        end
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        repeat (4) @(posedge clk);

        // Charge load
        loading = 1;
        while (loaded < WORDS && cycle < 100000)
            @(posedge clk);
        loading = 0;
        repeat (8) @(posedge clk);
        $display("charge load: %0d words, crossing peak %0d of 16", loaded, crossing_peak);
        if (loaded != WORDS) begin
            errors++;
            $display("charge load stopped at %0d words", loaded);
        end

        // Unload
        unloading = 1;
        while (unloaded < WORDS && cycle < 200000)
            @(posedge clk);
        unloading = 0;
        rate("unload", unload_first, unload_last, requested, 0.999);

        // Write-back, then the reads, in RUN
        busy = 1'b1;
        run  = 1'b1;
        writing = 1;
        while ((written[0] + written[1] + written[2] + written[3]) < 4 * N * N && cycle < 300000)
            @(posedge clk);
        writing = 0;
        for (int e = 0; e < 4; e++)
            rate($sformatf("z write-back %0d", e), writeback_first[e], writeback_last[e], written[e], 0.999);

        repeat (8) @(posedge clk);
        reading = 1;
        while ((read_count[0] + read_count[1] + read_count[2] + read_count[3] + read_count[4]) < 5 * READS
               && cycle < 400000)
            @(posedge clk);
        repeat (8) @(posedge clk);
        for (int r = 0; r < 5; r++)
            rate($sformatf("injector read %0d", r), read_first[r], read_last[r], read_count[r], 0.499);
        if (reads_checked != 5 * READS) begin
            errors++;
            $display("%0d of %0d reads checked", reads_checked, 5 * READS);
        end

        if (errors != 0)
            $fatal(1, "FAIL: %0d errors", errors);
        $display("PASS");
        $finish;
    end

endmodule
