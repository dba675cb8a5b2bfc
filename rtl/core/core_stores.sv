// ============================================================================
// core_stores.sv  Plane, column and influence stores with ports
// ============================================================================

module core_stores
    import core_pkg::*;
#(
    parameter int N = 64,
    parameter int T = 4
) (
    input  logic                  clk,
    input  logic                  rst,

    // ========================================================================
    // Node state
    // ========================================================================
    input  logic                  busy,
    input  logic                  start,
    input  logic                  run,
    input  logic                  recover,

    // ========================================================================
    // Writer FIFOs, 0 to 3 ports, 4 local share
    // ========================================================================
    input  logic [4:0]            column_push,
    input  store_entry_t [4:0]    column_push_entry,
    output logic [4:0]            column_full,
    output store_entry_t [4:0]    column_head,
    output logic [3:0]            column_writer_valid,
    output logic [3:0][2:0]       column_writer_index,

    input  logic [4:0]            plane_push,
    input  store_entry_t [4:0]    plane_push_entry,
    output logic [4:0]            plane_full,
    output store_entry_t [4:0]    plane_head,
    output logic [3:0]            plane_writer_valid,
    output logic [3:0][2:0]       plane_writer_index,

    output logic                  column_commit,
    output store_entry_t          column_commit_entry,
    output logic                  plane_commit,
    output store_entry_t          plane_commit_entry,

    // ========================================================================
    // Injector reads
    // ========================================================================
    input  logic [4:0][3:0]       column_read_request,
    input  logic [4:0][11:0]      column_read_addr,
    output logic [3:0][4:0]       column_read_grant,
    output logic [3:0][35:0]      column_b_rdata,

    input  logic [4:0][3:0]       plane_read_request,
    input  logic [4:0][11:0]      plane_read_addr,
    output logic [3:0][4:0]       plane_read_grant,
    output logic [3:0][35:0]      plane_b_rdata,

    // ========================================================================
    // Engines
    // ========================================================================
    input  logic [3:0][11:0]      xy_bank_addr,
    input  logic [3:0]            xy_bank_we,
    input  logic [3:0][35:0]      xy_bank_wdata,
    output logic [3:0][35:0]      xy_bank_rdata,

    input  logic [3:0][11:0]      z_col_addr,
    output logic [3:0][35:0]      z_col_rdata,
    input  logic [3:0][11:0]      z_g_addr,
    output logic [3:0][18:0]      z_g_rdata,

    input  logic [3:0]            z_out_valid,
    output logic [3:0]            z_out_ready,
    input  logic [3:0][35:0]      z_out_data,
    input  logic [3:0][11:0]      z_out_addr,

    input  logic [3:0][5:0]       dispatch_index,
    output logic [3:0][7:0]       dispatch_eg,

    // ========================================================================
    // Host
    // ========================================================================
    input  logic                  load_valid,
    output logic                  load_ready,
    input  logic [1:0]            load_plane,
    input  logic [11:0]           load_addr,
    input  logic [17:0]           load_data,

    input  logic                  unload_req,
    output logic                  unload_ready,
    input  logic [1:0]            unload_plane,
    input  logic [11:0]           unload_addr,
    output logic                  unload_valid,
    output logic [17:0]           unload_data,
    output logic [3:0][5:0]       xy_rexp_addr,
    input  logic [3:0][7:0]       xy_rexp_rdata,
    input  logic [3:0][7:0]       xy_potential_exp,

    input  logic                  table_valid,
    output logic                  table_ready,
    input  logic [14:0]           table_addr,
    input  logic [18:0]           table_data,
    output logic                  table_refused
);

    // ========================================================================
    // Sizes
    // ========================================================================

    localparam int P  = T * T;
    localparam int K  = N / P;
    localparam int LN = $clog2(N);
    localparam int QC = K * N / 4;             // columns per quarter
    localparam int QW = $clog2(QC * N);

    localparam int WRITER_DEPTH = 32;
    localparam int HEAD_DEPTH   = 4;

    // ========================================================================
    // Plane store
    // ========================================================================

    logic [3:0][11:0] plane_b_addr;
    logic [3:0]       plane_b_we;
    logic [3:0][35:0] plane_b_wdata;

    for (genvar l = 0; l < 4; l++) begin : plane_bank
        core_ram #(.WIDTH(36), .DEPTH(N * N)) ram (
            .clk     (clk),
            .a_addr  (xy_bank_addr[l][2*LN-1:0]),
            .a_we    (xy_bank_we[l]),
            .a_wdata (xy_bank_wdata[l]),
            .a_rdata (xy_bank_rdata[l]),
            .b_addr  (plane_b_addr[l][2*LN-1:0]),
            .b_we    (plane_b_we[l]),
            .b_wdata (plane_b_wdata[l]),
            .b_rdata (plane_b_rdata[l])
        );
    end

    // ========================================================================
    // Column store
    // ========================================================================

    logic [3:0][11:0] column_b_addr;
    logic [3:0]       column_b_we;
    logic [3:0][35:0] column_b_wdata;

    for (genvar e = 0; e < 4; e++) begin : column_quarter
        core_ram #(.WIDTH(36), .DEPTH(QC * N)) ram (
            .clk     (clk),
            .a_addr  (z_col_addr[e][QW-1:0]),
            .a_we    (1'b0),
            .a_wdata (36'd0),
            .a_rdata (z_col_rdata[e]),
            .b_addr  (column_b_addr[e][QW-1:0]),
            .b_we    (column_b_we[e]),
            .b_wdata (column_b_wdata[e]),
            .b_rdata (column_b_rdata[e])
        );
    end

    // ========================================================================
    // Influence table and column exponents Eg
    // ========================================================================

    // Entry ((kx-4n)*N + ky)*N + kz, exponent (kx-4n)*N + ky. Writes are
    // registered on their way to the tables, and table_ready stays high.
    logic        table_write, table_is_exponent;
    logic [1:0]  table_quarter;
    logic [11:0] table_word;
    // verilator lint_off UNUSEDSIGNAL
    logic [11:0] table_column;
    // verilator lint_on UNUSEDSIGNAL
    logic [18:0] table_value;

    assign table_ready = 1'b1;

    always_ff @(posedge clk) begin
        logic [13:0] index, line;
        logic [11:0] column;
        index  = table_addr[13:0];
        line   = table_addr[14] ? index : (index >> LN);
        column = 12'((int'(line) >> LN) * (N / 4) + (int'(line[LN-1:0]) >> 2));
        if (rst) begin
            table_write   <= 1'b0;
            table_refused <= 1'b0;
        end else begin
            table_write   <= table_valid && !busy;
            table_refused <= table_valid && busy;
        end
        table_is_exponent <= table_addr[14];
        table_quarter     <= line[1:0];
        table_column      <= column;
        table_word        <= 12'((int'(column) << LN) + int'(index[LN-1:0]));
        table_value       <= table_data;
    end

    for (genvar e = 0; e < 4; e++) begin : influence_quarter
        // verilator lint_off UNUSEDSIGNAL
        logic [18:0] unused_read;
        // verilator lint_on UNUSEDSIGNAL

        core_ram #(.WIDTH(19), .DEPTH(QC * N)) ram (
            .clk     (clk),
            .a_addr  (z_g_addr[e][QW-1:0]),
            .a_we    (1'b0),
            .a_wdata (19'd0),
            .a_rdata (z_g_rdata[e]),
            .b_addr  (table_word[QW-1:0]),
            .b_we    (table_write && !table_is_exponent && table_quarter == 2'(e)),
            .b_wdata (table_value),
            .b_rdata (unused_read)
        );

        // Read without a clock by the dispatcher, which presents the column
        // in the cycle of its start. This is the one store output that does
        // not leave from a flip-flop.
        logic [7:0] exponent_table [QC];

        always_ff @(posedge clk)
            if (table_write && table_is_exponent && table_quarter == 2'(e))
                exponent_table[table_column[$clog2(QC)-1:0]] <= table_value[7:0];

        assign dispatch_eg[e] = exponent_table[dispatch_index[e][$clog2(QC)-1:0]];
    end

    // ========================================================================
    // Recovery flush copies
    // ========================================================================

    // Each writer FIFO and store port takes the flush from a register of its
    // own, a cycle behind RECOVER, so that the state decode drives twelve
    // flip-flops instead of every pointer of the store side. A word pushed in
    // the first RECOVER cycle is flushed in the next, and none is pushed in
    // the first READY cycle, because the receive paths take local frames
    // only in RUN.
    localparam int FLUSH_COPIES = 12;

    logic [FLUSH_COPIES-1:0] flush_copy;

    for (genvar k = 0; k < FLUSH_COPIES; k++) begin : flush_register
        (* keep *)
        always_ff @(posedge clk)
            flush_copy[k] <= recover;
    end

    // ========================================================================
    // Writer FIFOs
    // ========================================================================

    logic [4:0][3:0]    column_next_bank, plane_next_bank;
    logic [4:0][3:0]    column_third_bank, plane_third_bank;
    logic [4:0]         column_pop, plane_pop;
    logic [3:0][4:0]    column_bank_pop, plane_bank_pop;

    // A pop comes from the pick register of the bank that took the word
    assign column_pop = column_bank_pop[0] | column_bank_pop[1] | column_bank_pop[2] | column_bank_pop[3];
    assign plane_pop  = plane_bank_pop[0] | plane_bank_pop[1] | plane_bank_pop[2] | plane_bank_pop[3];

    for (genvar w = 0; w < 5; w++) begin : column_writer
        // verilator lint_off UNUSEDSIGNAL
        logic [$clog2(WRITER_DEPTH+1)-1:0] count, peak;
        logic                              ready, head_valid, next_valid;
        // verilator lint_on UNUSEDSIGNAL

        store_fifo #(.WIDTH($bits(store_entry_t)), .DEPTH(WRITER_DEPTH),
                    .CLEAR_LSB(ENTRY_BANK_LSB), .CLEAR_WIDTH(4), .SOURCE_STAGE(1'b1)) fifo (
            .clk         (clk),
            .rst         (rst),
            .flush       (flush_copy[w]),
            .push        (column_push[w]),
            .push_data   (column_push_entry[w]),
            .full        (column_full[w]),
            .ready       (ready),
            .pop         (column_pop[w]),
            .head        (column_head[w]),
            .head_valid  (head_valid),
            .next_field  (column_next_bank[w]),
            .next_valid  (next_valid),
            .third_field (column_third_bank[w]),
            .count       (count),
            .peak        (peak)
        );
    end

    for (genvar w = 0; w < 5; w++) begin : plane_writer
        // verilator lint_off UNUSEDSIGNAL
        logic [$clog2(WRITER_DEPTH+1)-1:0] count, peak;
        logic                              ready, head_valid, next_valid;
        // verilator lint_on UNUSEDSIGNAL

        store_fifo #(.WIDTH($bits(store_entry_t)), .DEPTH(WRITER_DEPTH),
                    .CLEAR_LSB(ENTRY_BANK_LSB), .CLEAR_WIDTH(4), .SOURCE_STAGE(1'b1)) fifo (
            .clk         (clk),
            .rst         (rst),
            .flush       (flush_copy[5 + w]),
            .push        (plane_push[w]),
            .push_data   (plane_push_entry[w]),
            .full        (plane_full[w]),
            .ready       (ready),
            .pop         (plane_pop[w]),
            .head        (plane_head[w]),
            .head_valid  (head_valid),
            .next_field  (plane_next_bank[w]),
            .next_valid  (next_valid),
            .third_field (plane_third_bank[w]),
            .count       (count),
            .peak        (peak)
        );
    end

    logic [4:0][3:0]  column_head_bank, plane_head_bank;
    logic [4:0][11:0] column_head_addr, plane_head_addr;
    logic [4:0][35:0] column_head_data, plane_head_data;

    always_comb
        for (int w = 0; w < 5; w++) begin
            column_head_bank[w] = column_head[w].bank;
            column_head_addr[w] = column_head[w].addr;
            column_head_data[w] = column_head[w].data;
            plane_head_bank[w]  = plane_head[w].bank;
            plane_head_addr[w]  = plane_head[w].addr;
            plane_head_data[w]  = plane_head[w].data;
        end

    // ========================================================================
    // z write-back heads
    // ========================================================================

    // Entry: bank [51:48], address [47:36], word [35:0]
    logic [3:0][51:0]       writeback_head;
    logic [3:0]             writeback_pop;
    logic [3:0][3:0]        writeback_bank_pop;
    logic [3:0][3:0]        writeback_bank, writeback_next_bank, writeback_third_bank;
    logic [3:0][11:0]       writeback_addr;
    logic [3:0][35:0]       writeback_data;

    for (genvar e = 0; e < 4; e++) begin : writeback_queue
        // verilator lint_off UNUSEDSIGNAL
        logic [$clog2(HEAD_DEPTH+1)-1:0] count, peak;
        logic                            full, head_valid, next_valid;
        // verilator lint_on UNUSEDSIGNAL

        store_fifo #(.WIDTH(52), .DEPTH(HEAD_DEPTH),
                    .CLEAR_LSB(48), .CLEAR_WIDTH(4)) fifo (
            .clk         (clk),
            .rst         (rst),
            .flush       (1'b0),
            .push        (z_out_valid[e] && z_out_ready[e]),
            .push_data   ({4'(1 << e), z_out_addr[e], z_out_data[e]}),
            .full        (full),
            .ready       (z_out_ready[e]),
            .pop         (writeback_pop[e]),
            .head        (writeback_head[e]),
            .head_valid  (head_valid),
            .next_field  (writeback_next_bank[e]),
            .next_valid  (next_valid),
            .third_field (writeback_third_bank[e]),
            .count       (count),
            .peak        (peak)
        );

        // Queue e writes bank e alone
        assign writeback_pop[e]       = writeback_bank_pop[e][e];
        assign writeback_bank[e]      = writeback_head[e][51:48];
        assign writeback_addr[e]      = writeback_head[e][47:36];
        assign writeback_data[e]      = writeback_head[e][35:0];
    end

    // ========================================================================
    // Host load and unload heads
    // ========================================================================

    typedef struct packed {
        logic [3:0]  bank;
        logic [11:0] addr;
        logic [17:0] data;
    } host_entry_t;

    host_entry_t [1:0]  host_head;
    logic [1:0][3:0]    host_next_bank, host_third_bank;
    logic [1:0]         host_pop, host_push;
    logic [3:0][1:0]    host_bank_pop;

    assign host_pop = host_bank_pop[0] | host_bank_pop[1] | host_bank_pop[2] | host_bank_pop[3];
    logic [1:0][2:0]    host_count;
    logic [1:0]         host_ready;

    assign host_push    = {unload_req && unload_ready, load_valid && load_ready};
    assign load_ready   = host_ready[0];
    assign unload_ready = host_ready[1];

    for (genvar h = 0; h < 2; h++) begin : host_queue
        host_entry_t entry;
        // verilator lint_off UNUSEDSIGNAL
        logic [2:0]  peak;
        logic        full, ready, head_valid, next_valid;
        // verilator lint_on UNUSEDSIGNAL

        if (h == 0) begin : load
            assign entry = {4'b0001 << load_plane, load_addr, load_data};
        end else begin : unload
            assign entry = {4'b0001 << unload_plane, unload_addr, 18'd0};
        end

        store_fifo #(.WIDTH($bits(host_entry_t)), .DEPTH(HEAD_DEPTH),
                    .CLEAR_LSB(30), .CLEAR_WIDTH(4)) fifo (
            .clk         (clk),
            .rst         (rst),
            .flush       (1'b0),
            .push        (host_push[h]),
            .push_data   (entry),
            .full        (full),
            .ready       (ready),
            .pop         (host_pop[h]),
            .head        (host_head[h]),
            .head_valid  (head_valid),
            .next_field  (host_next_bank[h]),
            .next_valid  (next_valid),
            .third_field (host_third_bank[h]),
            .count       (host_count[h]),
            .peak        (peak)
        );

        // The host is served only outside START and RUN. busy rises the cycle
        // after a start, so a start also closes the queue.
        always_ff @(posedge clk)
            if (rst)
                host_ready[h] <= 1'b0;
            else
                host_ready[h] <= !busy && !start
                                 && (int'(host_count[h]) + int'(host_push[h]) - int'(host_pop[h]) < HEAD_DEPTH);
    end

    // ========================================================================
    // Store ports
    // ========================================================================

    // Writers go first, the four ports ahead of the local share, then the
    // local requesters, then the injectors' reads
    store_port #(.W(5), .L(4), .R(5), .AW(12), .LOCAL_OWN_BANK(1'b1)) column_port (
        .clk                  (clk),
        .rst                  (rst),
        .flush                (flush_copy[10]),
        .writer_request       (column_head_bank),
        .writer_next_request  (column_next_bank),
        .writer_third_request (column_third_bank),
        .writer_addr          (column_head_addr),
        .writer_data          (column_head_data),
        .writer_pop           (column_bank_pop),
        .local_request        (writeback_bank),
        .local_next_request   (writeback_next_bank),
        .local_third_request  (writeback_third_bank),
        .local_addr           (writeback_addr),
        .local_we             (4'hF),
        .local_wdata          (writeback_data),
        .local_pop            (writeback_bank_pop),
        .read_request         (column_read_request),
        .read_addr            (column_read_addr),
        .read_grant           (column_read_grant),
        .bank_addr            (column_b_addr),
        .bank_we              (column_b_we),
        .bank_wdata           (column_b_wdata),
        .bank_writer_valid    (column_writer_valid),
        .bank_writer_index    (column_writer_index)
    );

    store_port #(.W(5), .L(2), .R(5), .AW(12)) plane_port (
        .clk                  (clk),
        .rst                  (rst),
        .flush                (flush_copy[11]),
        .writer_request       (plane_head_bank),
        .writer_next_request  (plane_next_bank),
        .writer_third_request (plane_third_bank),
        .writer_addr          (plane_head_addr),
        .writer_data          (plane_head_data),
        .writer_pop           (plane_bank_pop),
        .local_request        ({host_head[1].bank, host_head[0].bank}),
        .local_next_request   (host_next_bank),
        .local_third_request  (host_third_bank),
        .local_addr           ({host_head[1].addr, host_head[0].addr}),
        .local_we             (2'b01),
        .local_wdata          ({36'd0, host_head[0].data, 18'd0}),
        .local_pop            (host_bank_pop),
        .read_request         (plane_read_request),
        .read_addr            (plane_read_addr),
        .read_grant           (plane_read_grant),
        .bank_addr            (plane_b_addr),
        .bank_we              (plane_b_we),
        .bank_wdata           (plane_b_wdata),
        .bank_writer_valid    (plane_writer_valid),
        .bank_writer_index    (plane_writer_index)
    );

    // ========================================================================
    // Commit entries
    // ========================================================================

    // Last points of every frame sit in bank 3, so at most one frame of
    // each store completes per cycle. The entry is taken from the writer's
    // head in the cycle of its pop and registered twice, because the writer
    // heads and the trackers are placed far apart. A completion popped after
    // RUN has ended is dropped.
    logic         column_done, plane_done;
    store_entry_t column_done_entry, plane_done_entry;

    always_ff @(posedge clk) begin
        if (rst) begin
            column_done   <= 1'b0;
            plane_done    <= 1'b0;
            column_commit <= 1'b0;
            plane_commit  <= 1'b0;
        end else begin
            column_done   <= column_writer_valid[3] && column_head[column_writer_index[3]].last && run;
            plane_done    <= plane_writer_valid[3] && plane_head[plane_writer_index[3]].last && run;
            column_commit <= column_done;
            plane_commit  <= plane_done;
        end
        column_done_entry   <= column_head[column_writer_index[3]];
        plane_done_entry    <= plane_head[plane_writer_index[3]];
        column_commit_entry <= column_done_entry;
        plane_commit_entry  <= plane_done_entry;
    end

    // ========================================================================
    // Unload pipeline
    // ========================================================================

    // The row exponent and the bank word both arrive three cycles after the
    // pop. The exponents are selected, subtracted and clamped in stages of
    // their own, and the word is shifted in two steps and rounded.
    logic [8:1]        unload_stage;
    logic [1:0]        unload_plane1, unload_plane2, unload_plane3;
    logic [7:0]        unload_row_exp, unload_plane_exp;
    logic signed [8:0] unload_difference;
    logic [4:0]        unload_shift;
    logic [1:0]        unload_fine_shift;
    logic [21:0]       unload_coarse;
    logic [19:0]       unload_shifted;
    // verilator lint_off UNUSEDSIGNAL
    logic [35:0]       unload_word, unload_word_late, unload_word_later;
    // verilator lint_on UNUSEDSIGNAL

    always_ff @(posedge clk) begin
        if (rst) begin
            unload_stage <= '0;
            unload_valid <= 1'b0;
            xy_rexp_addr <= '0;
        end else begin
            unload_stage <= {unload_stage[7:1], host_pop[1]};
            unload_valid <= unload_stage[8];
            if (host_pop[1])
                xy_rexp_addr <= {4{6'(host_head[1].addr >> LN)}};
        end
        unload_plane1     <= {host_head[1].bank[2] | host_head[1].bank[3], host_head[1].bank[1] | host_head[1].bank[3]};
        unload_plane2     <= unload_plane1;
        unload_plane3     <= unload_plane2;
        unload_plane_exp  <= xy_potential_exp[unload_plane3];
        unload_row_exp    <= xy_rexp_rdata[unload_plane3];
        unload_word       <= plane_b_rdata[unload_plane3];
        unload_difference <= $signed({unload_plane_exp[7], unload_plane_exp})
                             - $signed({unload_row_exp[7], unload_row_exp});
        unload_word_late  <= unload_word;
        if (unload_difference <= 0)
            unload_shift <= 5'd0;
        else if (unload_difference >= 19)
            unload_shift <= 5'd19;
        else
            unload_shift <= unload_difference[4:0];
        unload_word_later <= unload_word_late;
        unload_coarse     <= align18_coarse(unload_word_later[35:18], unload_shift[4:2]);
        unload_fine_shift <= unload_shift[1:0];
        unload_shifted    <= align18_fine(unload_coarse, unload_fine_shift);
        unload_data       <= align18_round(unload_shifted);
    end

endmodule
