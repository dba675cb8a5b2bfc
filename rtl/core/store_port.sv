// ============================================================================
// store_port.sv  Port B arbiter of a four-bank store
// ============================================================================

module store_port #(
    parameter int W  = 5,
    parameter int L  = 4,
    parameter int R  = 5,
    parameter int AW = 12,
    parameter bit LOCAL_OWN_BANK = 1'b0,
    localparam int WIW = (W > 1) ? $clog2(W) : 1
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 flush,

    // Writer FIFO heads, the first three words, one-hot bank requests that
    // are zero where no word is present. Writer W-1 is the local share.
    input  logic [W-1:0][3:0]    writer_request,
    input  logic [W-1:0][3:0]    writer_next_request,
    input  logic [W-1:0][3:0]    writer_third_request,
    input  logic [W-1:0][AW-1:0] writer_addr,
    input  logic [W-1:0][35:0]   writer_data,
    output logic [3:0][W-1:0]    writer_pop,

    // Local requesters, in the same form
    input  logic [L-1:0][3:0]    local_request,
    input  logic [L-1:0][3:0]    local_next_request,
    input  logic [L-1:0][3:0]    local_third_request,
    input  logic [L-1:0][AW-1:0] local_addr,
    input  logic [L-1:0]         local_we,
    input  logic [L-1:0][35:0]   local_wdata,
    output logic [3:0][L-1:0]    local_pop,

    // Readers of any bank, one-hot requests. read_addr and the request must
    // hold until the grant, because the bank takes the address in that cycle.
    input  logic [R-1:0][3:0]    read_request,
    input  logic [R-1:0][AW-1:0] read_addr,
    output logic [3:0][R-1:0]    read_grant,

    // Bank port B
    output logic [3:0][AW-1:0]   bank_addr,
    output logic [3:0]           bank_we,
    output logic [3:0][35:0]     bank_wdata,

    // Writer whose word goes to each bank, in the cycle of its pop
    output logic [3:0]           bank_writer_valid,
    output logic [3:0][WIW-1:0]  bank_writer_index
);

    localparam int PW = W - 1;

    // ------------------------------------------------------------------------
    // Requests of this cycle
    // ------------------------------------------------------------------------

    // Every pop and read grant leaves from the register of the bank that
    // decided it, beside that bank's arbiter, and a source ORs the four. No
    // decision reads another bank's decision of the same cycle: a bank sees
    // the sources popped in the cycle before from the other banks' pick
    // registers. The ORs read kept copies of those registers, because the
    // OR of the pick registers themselves is each writer FIFO's pop, and
    // synthesis shared it: the banks then read their pops through a LUT
    // placed at the FIFO (core_stores alone, 155.59 MHz).
    logic [3:0][W-1:0] writer_chosen, writer_seen;
    logic [3:0][L-1:0] local_chosen, local_seen;
    logic [3:0][R-1:0] read_chosen;
    logic [W-1:0]      writer_popped;
    logic [L-1:0]      local_popped;

    always_comb begin
        writer_popped = '0;
        local_popped  = '0;
        for (int b = 0; b < 4; b++) begin
            writer_popped = writer_popped | writer_seen[b];
            local_popped  = local_popped | local_seen[b];
        end
    end

    // Writer and local requests
    // The writer FIFOs and local queues are placed apart from the port, so
    // each bank registers their requests for itself as two candidates
    // (request_pair), chosen between by the pick registers of the four
    // banks. A word pushed into an empty source reaches the decision a cycle
    // later. The writer candidates are cleared on a flush of the FIFOs,
    // which would otherwise leave them stale for a cycle.
    //
    // The readers wait on a registered flag of the bank, set where a writer
    // or local requester may ask for the bank in the next cycle. It is
    // exact but for a source whose first candidate asks for another bank
    // and whose second asks for this one: the flag is set although the
    // other bank may not pick it, which holds the readers back for that
    // cycle. The flag keeps the far readers' decision free of the pick
    // registers of the other banks.
    logic [3:0][W-1:0] writer_want, writer_first_next, writer_second_next;
    logic [3:0]        writer_busy, read_blocked;
    logic [3:0][L-1:0] local_want, local_first_next, local_second_next;
    logic [3:0][R-1:0] read_want;

    for (genvar b = 0; b < 4; b++) begin : want
        for (genvar k = 0; k < W; k++) begin : writer
            request_pair candidates (
                .clk           (clk),
                .clear         (rst || flush),
                .popped        (writer_popped[k]),
                .request       (writer_request[k][b]),
                .next_request  (writer_next_request[k][b]),
                .third_request (writer_third_request[k][b]),
                .want          (writer_want[b][k]),
                .first_next    (writer_first_next[b][k]),
                .second_next   (writer_second_next[b][k])
            );
        end

        // The local requesters of the bank wait on any writer
        assign writer_busy[b] = |writer_want[b];

        // With LOCAL_OWN_BANK local requester k writes bank k only, which
        // leaves one local source in each bank multiplexer, and only this
        // bank pops it. The other banks see it as never asking.
        for (genvar k = 0; k < L; k++) begin : requester
            if (LOCAL_OWN_BANK && k != b) begin : other
                assign local_want[b][k]         = 1'b0;
                assign local_first_next[b][k]   = 1'b0;
                assign local_second_next[b][k]  = 1'b0;
            end else begin : asks
                request_pair candidates (
                    .clk           (clk),
                    .clear         (rst),
                    .popped        (LOCAL_OWN_BANK ? local_seen[b][k] : local_popped[k]),
                    .request       (local_request[k][b]),
                    .next_request  (local_next_request[k][b]),
                    .third_request (local_third_request[k][b]),
                    .want          (local_want[b][k]),
                    .first_next    (local_first_next[b][k]),
                    .second_next   (local_second_next[b][k])
                );
            end
        end

        // A reader holds its request until it sees its grant, so it is
        // masked in that cycle by the grant of this bank alone
        for (genvar k = 0; k < R; k++) begin : reader
            assign read_want[b][k] = read_request[k][b] && !read_chosen[b][k];
        end
    end

    // ------------------------------------------------------------------------
    // Decisions
    // ------------------------------------------------------------------------

    logic [3:0][W-1:0] writer_pick;
    logic [3:0][L-1:0] local_pick;
    logic [3:0][R-1:0] read_pick;
    logic [3:0]        read_take;
    logic [3:0][L-1:0] local_granted;
    logic [3:0][R-1:0] read_taken;
    logic [3:0][R-1:0] read_served;

    for (genvar b = 0; b < 4; b++) begin : bank
        logic          port_any, local_any, read_any;
        logic [PW-1:0] port_pick;
        // verilator lint_off UNUSEDSIGNAL
        logic [((PW > 1) ? $clog2(PW) : 1)-1:0]  port_index;
        // verilator lint_on UNUSEDSIGNAL

        // The port writers go before the local share. With the two least
        // recently granted together, a local share that walks the quarters
        // in step with a port writer won every later quarter and filled the
        // port's FIFO.
        lrg_arbiter #(.N(PW)) writer_arbiter (
            .clk         (clk),
            .rst         (rst),
            .request     (writer_want[b][PW-1:0]),
            .advance     (1'b1),
            .grant_valid (port_any),
            .grant       (port_pick),
            .grant_index (port_index)
        );

        assign writer_pick[b] = port_any ? {1'b0, port_pick} : {writer_want[b][PW], {PW{1'b0}}};

        always_comb begin
            local_pick[b] = '0;
            for (int k = L - 1; k >= 0; k--)
                if (local_want[b][k])
                    local_pick[b] = L'(1) << k;
        end

        assign local_any = |local_want[b];

        // The reader order follows the registered pick, which keeps the
        // writer and local requests out of the order registers. A reader
        // picked in the cycle before is masked by its grant.
        lrs_arbiter #(.N(R)) read_arbiter (
            .clk         (clk),
            .rst         (rst),
            .request     (read_want[b]),
            .served      (read_served[b]),
            .grant_valid (read_any),
            .grant       (read_pick[b])
        );

        assign read_take[b]     = read_any && !read_blocked[b];
        assign local_granted[b] = writer_busy[b] ? '0 : local_pick[b];
        assign read_taken[b]    = read_take[b] ? read_pick[b] : '0;

        // Registered picks, the grants. Kept, as are the copies below,
        // because yosys merges a flop that is not kept into a kept one of the
        // same function.
        (* keep *)
        always_ff @(posedge clk)
            if (rst) begin
                writer_chosen[b] <= '0;
                local_chosen[b]  <= '0;
                read_chosen[b]   <= '0;
            end else begin
                writer_chosen[b] <= writer_pick[b];
                local_chosen[b]  <= local_granted[b];
                read_chosen[b]   <= read_taken[b];
            end

        // Reader flag of the next cycle. A source picked here asks with its
        // second candidate. One that this bank did not pick asks with its
        // first, if that is for this bank, since no other bank can take it,
        // and otherwise perhaps with its second. A local requester of its
        // own bank is popped by this bank alone.
        logic [W-1:0] writer_may;
        logic [L-1:0] local_may;
        logic         blocked_next;

        assign writer_may = writer_second_next[b] | ~writer_pick[b] & writer_first_next[b];
        assign local_may  = LOCAL_OWN_BANK
                          ? (local_granted[b] & local_second_next[b] | ~local_granted[b] & local_first_next[b])
                          : (local_second_next[b] | ~local_granted[b] & local_first_next[b]);

        assign blocked_next = |writer_may || |local_may;

        // Not cleared on a flush, which clears the writer candidates alone
        always_ff @(posedge clk)
            if (rst)
                read_blocked[b] <= 1'b0;
            else
                read_blocked[b] <= blocked_next;

`ifndef SYNTHESIS
        // A reader is never taken while a writer or local requester asks
        always_ff @(posedge clk)
            if (!rst)
                assert (read_blocked[b] || !(writer_busy[b] || local_any))
                    else $error("%m: bank %0d: writer or local request with the readers' flag clear", b);
`endif

        // Copies of the picks for the other banks' requests
        (* keep *)
        always_ff @(posedge clk)
            if (rst) begin
                writer_seen[b] <= '0;
                local_seen[b]  <= '0;
            end else begin
                writer_seen[b] <= writer_pick[b];
                local_seen[b]  <= local_granted[b];
            end

        // Order copy of the read pick, without reset, which keeps it apart
        // from the grant register that the readers take
        always_ff @(posedge clk)
            read_served[b] <= read_taken[b];

        // Bank port registers
        // Every source's head or held address is selected by the one-hot
        // registered pick in one AND-OR level, shared by writers, local
        // requesters and readers.
        logic [AW-1:0] addr_pick;
        logic [35:0]   data_pick;
        logic          write_pick;

        always_comb begin
            addr_pick  = '0;
            data_pick  = '0;
            write_pick = |writer_chosen[b];
            for (int k = 0; k < W; k++) begin
                addr_pick = addr_pick | ({AW{writer_chosen[b][k]}} & writer_addr[k]);
                data_pick = data_pick | ({36{writer_chosen[b][k]}} & writer_data[k]);
            end
            for (int k = 0; k < L; k++) begin
                addr_pick  = addr_pick | ({AW{local_chosen[b][k]}} & local_addr[k]);
                data_pick  = data_pick | ({36{local_chosen[b][k]}} & local_wdata[k]);
                write_pick = write_pick | (local_chosen[b][k] && local_we[k]);
            end
            for (int k = 0; k < R; k++)
                addr_pick = addr_pick | ({AW{read_chosen[b][k]}} & read_addr[k]);
        end

        always_ff @(posedge clk) begin
            if (rst)
                bank_we[b] <= 1'b0;
            else
                bank_we[b] <= write_pick;
            bank_addr[b]  <= addr_pick;
            bank_wdata[b] <= data_pick;
        end

`ifndef SYNTHESIS
        // A reader holds its address from the decision to the bank register
        logic [AW-1:0] read_addr_taken;

        always_ff @(posedge clk) begin
            read_addr_taken <= '0;
            for (int k = 0; k < R; k++)
                if (read_taken[b][k])
                    read_addr_taken <= read_addr[k];
            if (!rst)
                for (int k = 0; k < R; k++)
                    if (read_chosen[b][k])
                        assert (read_addr[k] == read_addr_taken)
                            else $error("%m: reader %0d changed its address before its read reached the bank", k);
        end
`endif

        // Writer of the word in the bank register's input
        always_ff @(posedge clk) begin
            if (rst)
                bank_writer_valid[b] <= 1'b0;
            else
                bank_writer_valid[b] <= |writer_pick[b];
            bank_writer_index[b] <= '0;
            for (int k = 0; k < W; k++)
                if (writer_pick[b][k])
                    bank_writer_index[b] <= WIW'(k);
        end
    end

    // ------------------------------------------------------------------------
    // Grants back to the sources
    // ------------------------------------------------------------------------

    // The pick registers are the grants, a cycle after the decision, in the
    // cycle in which the bank register takes the word
    assign writer_pop = writer_chosen;
    assign local_pop  = local_chosen;
    assign read_grant = read_chosen;

`ifndef SYNTHESIS
    // A source is never picked on two banks in one cycle
    always_ff @(posedge clk)
        if (!rst)
            for (int b = 0; b < 4; b++)
                for (int c = b + 1; c < 4; c++)
                    assert ((writer_chosen[b] & writer_chosen[c]) == '0
                            && (local_chosen[b] & local_chosen[c]) == '0
                            && (read_chosen[b] & read_chosen[c]) == '0)
                        else $error("%m: one source picked on banks %0d and %0d", b, c);
`endif

endmodule
