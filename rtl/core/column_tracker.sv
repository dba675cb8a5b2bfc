// ============================================================================
// column_tracker.sv  Column group completion and z engine dispatch
// ============================================================================

module column_tracker
    import core_pkg::*;
#(
    parameter int N = 64,
    parameter int T = 4
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             run_clear,
    input  logic             state_run,

    input  logic             commit_in,
    // verilator lint_off UNUSEDSIGNAL
    input  store_entry_t     commit_entry_in,
    // verilator lint_on UNUSEDSIGNAL

    output logic [3:0]       z_col_start,
    input  logic [3:0]       z_col_ready,
    output logic [3:0][5:0]  z_col_index,
    output logic [3:0][7:0]  z_col_emax,
    output logic [3:0][5:0]  dispatch_index,

    input  logic [3:0][7:0]  z_lexp_addr,
    output logic [3:0][7:0]  z_lexp_rdata
);

    localparam int P  = T * T;
    localparam int K  = N / P;
    localparam int LN = $clog2(N);
    localparam int F  = (N < 32) ? N : 32;
    localparam int HN = N / F;
    localparam int G  = K * HN;
    localparam int GW = $clog2(G);

    // ========================================================================
    // Group counts
    // ========================================================================

    // The completion is registered on entry, because it comes from the
    // store side across the device. This register and each RAM copy's
    // write register carry keep on their always blocks, because yosys
    // merges identical flip-flops when keep is only on the variables.
    logic        column_commit;
    logic [11:0] commit_addr;
    logic [7:0]  commit_exponent;

    (* keep *)
    always_ff @(posedge clk) begin
        column_commit   <= !rst && commit_in;
        commit_addr     <= commit_entry_in.addr;
        commit_exponent <= commit_entry_in.exponent;
    end

    logic [$clog2(N+1)-1:0] group_count [G];
    logic [7:0]             column_emax [K];
    logic [GW-1:0]          group_list [G];
    logic [7:0]             emax_list [G];
    logic [$clog2(G+1)-1:0] group_list_count;

    // verilator lint_off UNUSEDSIGNAL
    logic [11:0]            commit_column;
    // verilator lint_on UNUSEDSIGNAL

    logic [1:0]             commit_kx;
    logic [GW-1:0]          commit_group;

    assign commit_column   = 12'(commit_addr >> LN);
    assign commit_kx       = 2'(commit_column >> (LN - 2));
    assign commit_group    = GW'(int'(commit_kx) * HN + int'(commit_column[LN-3:0]) / (F / 4));

    // A group enters the list two cycles after its last frame, when the
    // exponent of that frame has reached column_emax. Ec(kx) is final by
    // then, because both halves of a line carry the same exponent, so the
    // list keeps it beside the group and the dispatch does not index
    // column_emax behind the list read.
    logic [G-1:0]  group_hit, group_full;
    logic [GW-1:0] group_done_index, group_last_index;
    logic          group_done, group_enter;
    logic [7:0]    entry_emax;

    assign entry_emax = column_emax[int'(group_last_index) / HN];

    always_comb
        for (int g = 0; g < G; g++) begin
            group_hit[g]  = column_commit && (commit_group == GW'(g));
            group_full[g] = (int'(group_count[g]) == N - 1);
        end


    // Exponent maximum in two stages
    // The compare is registered and column_emax takes the exponent a cycle
    // later. A commit to the same kx in the cycle before compares against
    // that commit's exponent, which is the maximum by then if it won.
    logic       emax_commit, emax_greater;
    logic [1:0] emax_kx;
    logic [7:0] emax_value;
    logic       emax_pending;

    assign emax_pending = emax_commit && emax_greater && emax_kx == commit_kx;

    // The exponent is compared with every kx's maximum at once, and kx only
    // picks a result, so that the kx decode does not sit ahead of the carry
    // chains
    logic [K-1:0] above_kx;
    logic         above_pending;

    always_comb begin
        for (int k = 0; k < K; k++)
            above_kx[k] = $signed(commit_exponent) > $signed(column_emax[k]);
        above_pending = $signed(commit_exponent) > $signed(emax_value);
    end

    always_ff @(posedge clk) begin
        if (rst || run_clear)
            emax_commit <= 1'b0;
        else
            emax_commit <= column_commit;
        emax_kx      <= commit_kx;
        emax_value   <= commit_exponent;
        emax_greater <= emax_pending ? above_pending : above_kx[commit_kx];
    end

    always_ff @(posedge clk) begin
        if (rst || run_clear) begin
            for (int g = 0; g < G; g++)
                group_count[g] <= '0;
            for (int k = 0; k < K; k++)
                column_emax[k] <= 8'h80;
            group_done       <= 1'b0;
            group_enter      <= 1'b0;
            group_list_count <= '0;
        end else begin
            for (int g = 0; g < G; g++)
                if (group_hit[g])
                    group_count[g] <= group_count[g] + 1'b1;
            group_done  <= (group_hit & group_full) != '0;
            group_enter <= group_done;
            for (int k = 0; k < K; k++)
                if (emax_commit && emax_greater && emax_kx == 2'(k))
                    column_emax[k] <= emax_value;
            if (group_enter) begin
                group_list[group_list_count[GW-1:0]] <= group_last_index;
                emax_list[group_list_count[GW-1:0]]  <= entry_emax;
                group_list_count <= group_list_count + 1'b1;
            end
        end
        group_done_index <= commit_group;
        group_last_index <= group_done_index;
    end

    // ========================================================================
    // Dispatch
    // ========================================================================

    // Each engine's offer, column and exponent are registered from the
    // next values of its list pointer and the list, so that the z engine
    // sees them straight from flip-flops in the same cycle as before. The
    // offer follows the registered RUN flag, a cycle late at the end of RUN,
    // when the engine abort keeps the engine from taking it.
    logic [3:0] pending;

    assign z_col_start = pending;

    // The list count and its successor are registered for the compares
    logic [$clog2(G+1)-1:0] list_count_plus;

    always_ff @(posedge clk)
        if (rst || run_clear)
            list_count_plus <= 1;
        else if (group_enter)
            list_count_plus <= list_count_plus + 1'b1;

    for (genvar e = 0; e < 4; e++) begin : dispatch
        logic [$clog2(G+1)-1:0]   list_read, list_read_plus, list_advanced, list_count_next;
        logic [$clog2(F/4+1)-1:0] step, step_advanced;
        logic                     step_last;
        logic [GW-1:0]            group_held, group_advanced, group_kept;
        logic [7:0]               emax_held, emax_advanced, emax_kept;
        logic                     taken, held_enter, advanced_enter;
        // verilator lint_off UNUSEDSIGNAL
        logic [11:0]              index_held, index_advanced;
        // verilator lint_on UNUSEDSIGNAL

        // Both next positions are worked out from registers, and the engine's
        // ready only picks one of them, because it comes late from the engine
        assign taken = pending[e] && z_col_ready[e];

        always_comb begin
            list_advanced   = step_last ? list_read_plus : list_read;
            step_advanced   = step_last ? '0 : step + 1'b1;
            list_count_next = group_enter ? list_count_plus : group_list_count;

            held_enter     = group_enter && list_read[GW-1:0] == group_list_count[GW-1:0];
            advanced_enter = group_enter && list_advanced[GW-1:0] == group_list_count[GW-1:0];

            if (held_enter) begin
                group_held = group_last_index;
                emax_held  = entry_emax;
            end else begin
                group_held = group_kept;
                emax_held  = emax_kept;
            end
            if (advanced_enter) begin
                group_advanced = group_last_index;
                emax_advanced  = entry_emax;
            end else begin
                group_advanced = group_list[list_advanced[GW-1:0]];
                emax_advanced  = emax_list[list_advanced[GW-1:0]];
            end

            // Column (g / HN) * N/4 + (g % HN) * F/4 + step is g * F/4 + step
            index_held     = 12'((int'(group_held) << $clog2(F / 4)) | int'(step));
            index_advanced = 12'((int'(group_advanced) << $clog2(F / 4)) | int'(step_advanced));
        end

        always_ff @(posedge clk)
            if (rst || run_clear) begin
                list_read      <= '0;
                list_read_plus <= 1;
                step           <= '0;
                step_last      <= (F / 4 == 1);
                pending[e]     <= 1'b0;
            end else if (taken) begin
                list_read      <= list_advanced;
                list_read_plus <= step_last ? list_read_plus + 1'b1 : list_read_plus;
                step           <= step_advanced;
                step_last      <= (int'(step_advanced) == F / 4 - 1);
                pending[e]     <= (list_advanced != list_count_next) && state_run;
            end else
                pending[e] <= (list_read != list_count_next) && state_run;

        // The list entry at the read pointer is held in registers, loaded
        // with the advanced entry when the engine takes a column and with a
        // group entering at the pointer. The list is then read once, at the
        // advanced pointer, which comes from registers. With a read for each
        // choice, yosys's resource sharing had made them one read whose
        // address the engine's late ready selected (-183 ps on seed 4 of
        // run 20).
        always_ff @(posedge clk)
            if (taken) begin
                group_kept <= group_advanced;
                emax_kept  <= emax_advanced;
            end else if (held_enter) begin
                group_kept <= group_last_index;
                emax_kept  <= entry_emax;
            end

`ifndef SYNTHESIS
        // The held entry equals the list once the pointer's entry is written
        always_ff @(posedge clk)
            if (!rst && !run_clear && list_read != group_list_count)
                assert (group_kept == group_list[list_read[GW-1:0]] && emax_kept == emax_list[list_read[GW-1:0]])
                    else $error("%m: held entry %0d/%0d differs from list entry %0d", group_kept, emax_kept, list_read);
`endif

        always_ff @(posedge clk)
            if (taken) begin
                z_col_index[e]    <= index_advanced[5:0];
                dispatch_index[e] <= index_advanced[5:0];
                z_col_emax[e]     <= emax_advanced;
            end else begin
                z_col_index[e]    <= index_held[5:0];
                dispatch_index[e] <= index_held[5:0];
                z_col_emax[e]     <= emax_held;
            end

        // Each copy has its own write register, placed beside its block RAM
        logic       write;
        logic [7:0] write_addr, write_data;

        (* keep *)
        always_ff @(posedge clk) begin
            write      <= !rst && commit_in;
            write_addr <= {2'(commit_entry_in.addr >> (2 * LN - 2)), 6'(commit_entry_in.addr & 12'(N - 1))};
            write_data <= commit_entry_in.exponent;
        end

        logic [7:0] unused_read;
        core_ram #(.WIDTH(8), .DEPTH(256)) lexp_ram (
            .clk     (clk),
            .a_addr  (z_lexp_addr[e]),
            .a_we    (1'b0),
            .a_wdata (8'd0),
            .a_rdata (z_lexp_rdata[e]),
            .b_addr  (write_addr),
            .b_we    (write),
            .b_wdata (write_data),
            .b_rdata (unused_read)
        );
    end

endmodule
