// ============================================================================
// transmit_mux.sv  Per-port transmit multiplexers with output registers
// ============================================================================

module transmit_mux (
    input  logic             clk,
    input  logic             rst,

    // Transit registers of the receive paths, each with its one-hot port
    input  logic [3:0][35:0] transit_data,
    input  logic [3:0]       transit_valid,
    input  logic [3:0]       transit_first,
    input  logic [3:0]       transit_last,
    input  logic [3:0][3:0]  transit_port,
    output logic [3:0]       transit_ready,

    // Frames of the port injectors
    input  logic [3:0][35:0] inject_data,
    input  logic [3:0]       inject_valid,
    input  logic [3:0]       inject_first,
    input  logic [3:0]       inject_last,
    input  logic [3:0]       inject_idle,
    output logic [3:0]       inject_ready,

    output logic [3:0][35:0] tx_data,
    output logic [3:0]       tx_valid,
    output logic [3:0]       tx_first,
    output logic [3:0]       tx_last,
    input  logic [3:0]       tx_ready
);

    // ========================================================================
    // Multiplexers
    // ========================================================================

    // A frame that is passing through goes ahead of the port's own injector.
    // The source of each port is one-hot (transit paths 0 to 3, injector 4)
    // and zero while the port is idle. A port bound to an injector that then
    // dropped its frame on abort is released once the injector is idle,
    // because transit frames of the aborted epoch would otherwise wait
    // behind it until the next timestep. Each port ends in a two-word output
    // register, so that the port's ready reaches no source in the same
    // cycle, and a slice behind it, so that the port's ready reaches no
    // register here but the slice's own. The ready of every source is
    // registered from the next source and the next spare state.
    logic [3:0][4:0] tx_from;
    logic [3:0][3:0] transit_grant;

    for (genvar q = 0; q < 4; q++) begin : port
        logic [3:0]  want, pick;
        logic        pick_valid, idle;
        // verilator lint_off UNUSEDSIGNAL
        logic [1:0]  pick_index;
        // verilator lint_on UNUSEDSIGNAL
        logic [4:0]  from_next;
        logic        in_valid, in_first, in_last, take, spare_next;
        logic [35:0] in_data;
        logic        spare_valid, spare_first, spare_last, out_free;
        logic [35:0] spare_data;
        logic        mux_valid, mux_first, mux_last, mux_ready;
        logic [35:0] mux_data;

        assign want = {transit_port[3][q], transit_port[2][q], transit_port[1][q], transit_port[0][q]};
        assign idle = (tx_from[q] == '0);

        lrg_arbiter #(.N(4)) transit_arbiter (
            .clk         (clk),
            .rst         (rst),
            .request     (want),
            .advance     (idle),
            .grant_valid (pick_valid),
            .grant       (pick),
            .grant_index (pick_index)
        );

        always_comb begin
            in_data  = {36{tx_from[q][4]}} & inject_data[q];
            in_valid = tx_from[q][4] && inject_valid[q];
            in_first = tx_from[q][4] && inject_first[q];
            in_last  = tx_from[q][4] && inject_last[q];
            for (int p = 0; p < 4; p++) begin
                in_data  = in_data | ({36{tx_from[q][p]}} & transit_data[p]);
                in_valid = in_valid || (tx_from[q][p] && transit_valid[p]);
                in_first = in_first || (tx_from[q][p] && transit_first[p]);
                in_last  = in_last || (tx_from[q][p] && transit_last[p]);
            end
        end

        assign take          = in_valid && !spare_valid;
        assign out_free      = !mux_valid || mux_ready;
        assign spare_next    = out_free ? 1'b0 : (spare_valid || take);
        assign transit_grant[q] = from_next[3:0] & {4{!spare_next}};

        always_comb begin
            from_next = tx_from[q];
            if (idle) begin
                if (pick_valid)
                    from_next = {1'b0, pick};
                else if (inject_valid[q] && inject_first[q])
                    from_next = 5'b10000;
            end else if ((take && in_last) || (tx_from[q][4] && inject_idle[q]))
                from_next = '0;
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                tx_from[q]      <= '0;
                inject_ready[q] <= 1'b0;
                spare_valid     <= 1'b0;
                mux_valid       <= 1'b0;
                mux_first       <= 1'b0;
                mux_last        <= 1'b0;
            end else begin
                tx_from[q]      <= from_next;
                inject_ready[q] <= from_next[4] && !spare_next;
                spare_valid     <= spare_next;
                if (out_free) begin
                    mux_valid <= spare_valid || take;
                    mux_first <= spare_valid ? spare_first : (take && in_first);
                    mux_last  <= spare_valid ? spare_last : (take && in_last);
                end
            end

            if (out_free)
                mux_data <= spare_valid ? spare_data : in_data;
            if (!out_free && take) begin
                spare_data  <= in_data;
                spare_first <= in_first;
                spare_last  <= in_last;
            end
        end

        // The port's stream end takes the words through a slice, so that
        // its ready reaches only the slice and the binding and grants above
        // follow a ready that leaves a flip-flop here
        stream_skid #(.WIDTH(38)) output_slice (
            .clk       (clk),
            .rst       (rst),
            .in_data   ({mux_first, mux_last, mux_data}),
            .in_valid  (mux_valid),
            .in_ready  (mux_ready),
            .out_data  ({tx_first[q], tx_last[q], tx_data[q]}),
            .out_valid (tx_valid[q]),
            .out_ready (tx_ready[q])
        );
    end

    // Transit path p is only ever the source of its own route's port
    always_ff @(posedge clk)
        if (rst)
            transit_ready <= '0;
        else
            transit_ready <= transit_grant[0] | transit_grant[1] | transit_grant[2] | transit_grant[3];

endmodule
