// ============================================================================
// node_core.sv  Node core: stores, engines, router, exchange sequencer
// ============================================================================

module node_core
    import core_pkg::*;
#(
    parameter int N = 64,
    parameter int T = 4
) (
    input  logic                  clk,
    input  logic                  rst,

    // ========================================================================
    // Frame streams, indexed by port
    // ========================================================================
    output logic [3:0][35:0]      tx_data,
    output logic [3:0]            tx_valid,
    output logic [3:0]            tx_first,
    output logic [3:0]            tx_last,
    input  logic [3:0]            tx_ready,

    input  logic [3:0][35:0]      rx_data,
    input  logic [3:0]            rx_valid,
    input  logic [3:0]            rx_first,
    input  logic [3:0]            rx_last,
    output logic [3:0]            rx_ready,

    // ========================================================================
    // Port status, indexed by port
    // ========================================================================
    input  logic [3:0]            link_up,
    input  logic [3:0]            link_down_event,
    input  logic [3:0]            abort_in,
    output logic [3:0]            abort_out,
    output logic [3:0][39:0]      epoch_local,
    output logic [3:0]            epoch_aborted,
    output logic [3:0]            node_ready,
    input  logic [3:0][39:0]      epoch_remote,
    input  logic [3:0]            epoch_remote_valid,

    // Tied low where a stand-in link keeps no replay buffer
    input  logic [3:0]            tx_unacked = '0,
    input  logic [3:0]            tx_credit = '0,

    // ========================================================================
    // Host side
    // ========================================================================
    input  logic [3:0]            node_id,
    input  logic                  start,
    input  logic                  charges_valid,
    output logic                  busy,
    output logic                  done,
    output logic                  aborted,
    output logic                  start_refused,
    output logic [39:0]           epoch,

    input  logic                  load_valid,
    output logic                  load_ready,
    input  logic [1:0]            load_plane,
    input  logic [11:0]           load_addr,
    input  logic [17:0]           load_data,
    input  logic [3:0][7:0]       charge_exp,

    input  logic                  unload_req,
    output logic                  unload_ready,
    input  logic [1:0]            unload_plane,
    input  logic [11:0]           unload_addr,
    output logic                  unload_valid,
    output logic [17:0]           unload_data,
    output logic [3:0][7:0]       potential_exp,

    input  logic                  table_valid,
    output logic                  table_ready,
    input  logic [14:0]           table_addr,
    input  logic [18:0]           table_data,
    output logic                  table_refused,
    output logic                  exponent_error
);

    // ========================================================================
    // Sizes
    // ========================================================================

    localparam int P  = T * T;
    localparam int K  = N / P;
    localparam int LN = $clog2(N);
    localparam int QC = K * N / 4;             // columns per quarter


    // ========================================================================
    // Node number copies
    // ========================================================================

    // host_core holds the node number at the bus side of the device, and the
    // scheduler, injectors, receive paths and xy engines read it across the
    // die. Each takes a registered copy of its own. The number changes only
    // while the node is idle and never in the cycle of a start pulse, so every
    // copy has settled by the cycle after the start, before its first use.
    localparam int ID_USERS = 15;              // scheduler, 5 injectors, 5 paths, 4 xy

    logic [ID_USERS-1:0][3:0] node_id_copy;

    for (genvar k = 0; k < ID_USERS; k++) begin : node_id_register
        (* keep *)
        always_ff @(posedge clk)
            node_id_copy[k] <= node_id;
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk)
        if (!rst && busy)
            for (int k = 0; k < ID_USERS; k++)
                assert (node_id_copy[k] == node_id)
                    else $error("%m: node number copy %0d reads %0d while busy, node number %0d",
                                k, node_id_copy[k], node_id);
`endif

    // ========================================================================
    // Exchange sequencer
    // ========================================================================

    sequence_t        sequence_state;
    logic [5:0]       run_clear;
    logic             state_run, fwd_start, engine_abort;
    logic             all_injected, injectors_idle;
    logic [3:0]       port_drained;
    logic [31:0]      timestep_cycle;
    logic [4:0][7:0]  inject_epoch, sink_epoch;
    logic [4:0]       inject_recover, sink_live;

    logic [3:0]       xy_line_done, xy_inv_done;
    logic [3:0]       z_col_start, z_col_done, z_col_ready;
    logic             line_ready_pulse;

    core_sequencer sequencer (
        .clk                (clk),
        .rst                (rst),
        .start              (start),
        .charges_valid      (charges_valid),
        .link_up            (link_up),
        .link_down_event    (link_down_event),
        .abort_in           (abort_in),
        .epoch_remote       (epoch_remote),
        .epoch_remote_valid (epoch_remote_valid),
        .all_injected       (all_injected),
        .injectors_idle     (injectors_idle),
        .port_drained       (port_drained),
        .inverse_done       (xy_inv_done),
        .sequence_state     (sequence_state),
        .run_clear          (run_clear),
        .busy               (busy),
        .done               (done),
        .aborted            (aborted),
        .start_refused      (start_refused),
        .epoch              (epoch),
        .fwd_start          (fwd_start),
        .engine_abort       (engine_abort),
        .timestep_cycle     (timestep_cycle),
        .abort_out          (abort_out),
        .epoch_local        (epoch_local),
        .epoch_aborted      (epoch_aborted),
        .node_ready         (node_ready),
        .state_run          (state_run),
        .inject_epoch       (inject_epoch),
        .inject_recover     (inject_recover),
        .sink_epoch         (sink_epoch),
        .sink_live          (sink_live)
    );

    // Exponent range error of the running timestep
    logic [3:0] xy_exponent_error, z_col_done_error;

    always_ff @(posedge clk)
        exponent_error <= !(rst || run_clear[0])
                          && (exponent_error || (|xy_exponent_error) || (|(z_col_done & z_col_done_error)));

    // ========================================================================
    // Stores
    // ========================================================================

    logic [3:0][11:0]   xy_bank_addr;
    logic [3:0]         xy_bank_we;
    logic [3:0][35:0]   xy_bank_wdata, xy_bank_rdata;
    logic [3:0][11:0]   z_col_addr, z_g_addr;
    logic [3:0][35:0]   z_col_rdata;
    logic [3:0][18:0]   z_g_rdata;
    logic [3:0][5:0]    dispatch_index;
    logic [3:0][7:0]    dispatch_eg;

    store_entry_t [4:0] column_push_entry, column_head;
    store_entry_t [4:0] plane_push_entry, plane_head;
    logic [4:0]         column_push, column_full;
    logic [4:0]         plane_push, plane_full;
    logic [3:0]         column_writer_valid, plane_writer_valid;
    logic [3:0][2:0]    column_writer_index, plane_writer_index;

    // Requesters: injectors 0-4 read, z engine e writes back into quarter e
    logic [3:0][4:0]    column_read_grant, plane_read_grant;
    logic [4:0][3:0]    column_read_request, plane_read_request;
    logic [4:0][11:0]   column_read_addr, plane_read_addr;
    logic [3:0][35:0]   column_b_rdata, plane_b_rdata;
    logic [3:0]         z_out_valid, z_out_ready;
    logic [3:0][35:0]   z_out_data;
    logic [3:0][11:0]   z_out_addr;

    // verilator lint_off UNUSEDSIGNAL
    store_entry_t       column_commit_entry, plane_commit_entry;
    // verilator lint_on UNUSEDSIGNAL
    logic               column_commit, plane_commit;

    logic [3:0][5:0]    xy_rexp_addr;
    logic [3:0][7:0]    xy_rexp_rdata, xy_potential_exp;

    assign potential_exp = xy_potential_exp;

    core_stores #(.N(N), .T(T)) stores (
        .clk                 (clk),
        .rst                 (rst),
        .busy                (busy),
        .start               (start),
        .run                 (sequence_state == RUN),
        .recover             (sequence_state == RECOVER),
        .column_push         (column_push),
        .column_push_entry   (column_push_entry),
        .column_full         (column_full),
        .column_head         (column_head),
        .column_writer_valid (column_writer_valid),
        .column_writer_index (column_writer_index),
        .plane_push          (plane_push),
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
        .xy_bank_addr        (xy_bank_addr),
        .xy_bank_we          (xy_bank_we),
        .xy_bank_wdata       (xy_bank_wdata),
        .xy_bank_rdata       (xy_bank_rdata),
        .z_col_addr          (z_col_addr),
        .z_col_rdata         (z_col_rdata),
        .z_g_addr            (z_g_addr),
        .z_g_rdata           (z_g_rdata),
        .z_out_valid         (z_out_valid),
        .z_out_ready         (z_out_ready),
        .z_out_data          (z_out_data),
        .z_out_addr          (z_out_addr),
        .dispatch_index      (dispatch_index),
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
        .xy_rexp_rdata       (xy_rexp_rdata),
        .xy_potential_exp    (xy_potential_exp),
        .table_valid         (table_valid),
        .table_ready         (table_ready),
        .table_addr          (table_addr),
        .table_data          (table_data),
        .table_refused       (table_refused)
    );

    // ========================================================================
    // Column completion and z engine dispatch
    // ========================================================================

    logic [3:0][5:0] z_col_index;
    logic [3:0][7:0] z_col_emax, z_col_eg;
    logic [3:0][7:0] z_lexp_addr;
    logic [3:0][7:0] z_lexp_rdata;

    column_tracker #(.N(N), .T(T)) column_tracker (
        .clk                 (clk),
        .rst                 (rst),
        .run_clear           (run_clear[1]),
        .state_run           (state_run),
        .commit_in           (column_commit),
        .commit_entry_in     (column_commit_entry),
        .z_col_start         (z_col_start),
        .z_col_ready         (z_col_ready),
        .z_col_index         (z_col_index),
        .z_col_emax          (z_col_emax),
        .dispatch_index      (dispatch_index),
        .z_lexp_addr         (z_lexp_addr),
        .z_lexp_rdata        (z_lexp_rdata)
    );

    assign z_col_eg = dispatch_eg;

    // ========================================================================
    // Column write-back and exchange-2 block readiness
    // ========================================================================

    logic [3:0][5:0]  z_col_done_index;
    logic [3:0][7:0]  z_col_done_exp;
    logic [K*N/8-1:0] block_ready;

    block_tracker #(.N(N), .T(T)) block_tracker (
        .clk              (clk),
        .rst              (rst),
        .run_clear        (run_clear[2]),
        .state_run        (state_run),
        .z_col_done       (z_col_done),
        .z_col_done_index (z_col_done_index),
        .block_ready      (block_ready)
    );

    // ========================================================================
    // Line completion at the plane owner
    // ========================================================================

    logic [5:0]      line_ready_kx;
    logic [3:0][8:0] xy_fexp_addr;
    logic [3:0][7:0] xy_fexp_rdata;

    line_tracker #(.N(N)) line_tracker (
        .clk                (clk),
        .rst                (rst),
        .run_clear          (run_clear[3]),
        .commit_in          (plane_commit),
        .commit_entry_in    (plane_commit_entry),
        .line_ready_pulse   (line_ready_pulse),
        .line_ready_kx      (line_ready_kx),
        .xy_fexp_addr       (xy_fexp_addr),
        .xy_fexp_rdata      (xy_fexp_rdata)
    );

    // ========================================================================
    // Own lines
    // ========================================================================

    logic [3:0][5:0] xy_line_kx;
    logic [3:0][7:0] xy_line_exp;
    logic [4*N-1:0]  line_finished;

    own_line_tracker #(.N(N)) own_line_tracker (
        .clk           (clk),
        .rst           (rst),
        .run_clear     (run_clear[4]),
        .state_run     (state_run),
        .xy_line_done  (xy_line_done),
        .xy_line_kx    (xy_line_kx),
        .line_finished (line_finished)
    );

    // ========================================================================
    // Injection streams
    // ========================================================================

    // Injector i serves port i; injector 4 feeds the node's own stores
    logic [4:0]        inject_valid, inject_ready, inject_idle;
    logic [4:0]        inject_exchange_2;
    logic [4:0][3:0]   inject_destination;
    logic [4:0][1:0]   inject_round, inject_plane;
    logic [4:0][3:0]   inject_half;
    logic [4:0][2:0]   inject_block;

    stream_scheduler #(.N(N), .T(T)) scheduler (
        .clk                (clk),
        .rst                (rst),
        .run_clear          (run_clear[5]),
        .state_run          (state_run),
        .node_id            (node_id_copy[0]),
        .line_finished      (line_finished),
        .block_ready        (block_ready),
        .inject_valid       (inject_valid),
        .inject_ready       (inject_ready),
        .inject_exchange_2  (inject_exchange_2),
        .inject_destination (inject_destination),
        .inject_round       (inject_round),
        .inject_plane       (inject_plane),
        .inject_half        (inject_half),
        .inject_block       (inject_block),
        .inject_idle        (inject_idle),
        .all_injected       (all_injected),
        .injectors_idle     (injectors_idle)
    );

    // ========================================================================
    // Header server
    // ========================================================================

    logic [4:0]      header_request, header_grant;
    logic [7:0]      header_exponent;
    logic [7:0][4:0] header_shift;

    header_server #(.N(N), .T(T)) header_server (
        .clk                (clk),
        .rst                (rst),
        .inject_valid       (inject_valid),
        .inject_ready       (inject_ready),
        .inject_exchange_2  (inject_exchange_2),
        .inject_destination (inject_destination),
        .inject_round       (inject_round),
        .inject_plane       (inject_plane),
        .inject_block       (inject_block),
        .z_col_done         (z_col_done),
        .z_col_done_index   (z_col_done_index),
        .z_col_done_exp     (z_col_done_exp),
        .xy_line_done       (xy_line_done),
        .xy_line_kx         (xy_line_kx),
        .xy_line_exp        (xy_line_exp),
        .header_request     (header_request),
        .header_grant       (header_grant),
        .header_exponent    (header_exponent),
        .header_shift       (header_shift)
    );

    // ========================================================================
    // Injectors
    // ========================================================================

    logic [4:0]        read_valid, read_column, read_grant;
    logic [4:0][3:0]   read_select;
    logic [4:0][11:0]  read_addr;
    logic [4:0][35:0]  inject_data;
    logic [4:0]        inject_out_valid, inject_out_first, inject_out_last, inject_out_ready;
    // verilator lint_off UNUSEDSIGNAL
    logic [4:0][15:0]  frames_injected;
    // verilator lint_on UNUSEDSIGNAL


    for (genvar i = 0; i < 5; i++) begin : inject
        injector #(.N(N)) frame_source (
            .clk               (clk),
            .rst               (rst),
            .node_id           (node_id_copy[1 + i]),
            .epoch8            (inject_epoch[i]),
            .recover           (inject_recover[i]),
            .frame_valid       (inject_valid[i]),
            .frame_ready       (inject_ready[i]),
            .frame_exchange_2  (inject_exchange_2[i]),
            .frame_destination (inject_destination[i]),
            .frame_round       (inject_round[i]),
            .frame_plane       (inject_plane[i]),
            .frame_half        (inject_half[i]),
            .frame_block       (inject_block[i]),
            .header_request    (header_request[i]),
            .header_grant      (header_grant[i]),
            .header_exponent   (header_exponent),
            .header_shift      (header_shift),
            .read_valid        (read_valid[i]),
            .read_column       (read_column[i]),
            .read_select       (read_select[i]),
            .read_addr         (read_addr[i]),
            .read_grant        (read_grant[i]),
            .plane_rdata       (plane_b_rdata),
            .column_rdata      (column_b_rdata),
            .out_data          (inject_data[i]),
            .out_valid         (inject_out_valid[i]),
            .out_first         (inject_out_first[i]),
            .out_last          (inject_out_last[i]),
            .out_ready         (inject_out_ready[i]),
            .idle              (inject_idle[i]),
            .frames_sent       (frames_injected[i])
        );

        assign column_read_request[i] = read_select[i] & {4{read_valid[i] && read_column[i]}};
        assign column_read_addr[i]  = read_addr[i];
        assign plane_read_request[i]  = read_select[i] & {4{read_valid[i] && !read_column[i]}};
        assign plane_read_addr[i]   = read_addr[i];

        // A reader asks one bank of one store at a time, so the grants,
        // each from the pick register of its bank, never meet
        assign read_grant[i] = column_read_grant[0][i] | column_read_grant[1][i]
                               | column_read_grant[2][i] | column_read_grant[3][i]
                               | plane_read_grant[0][i] | plane_read_grant[1][i]
                               | plane_read_grant[2][i] | plane_read_grant[3][i];
    end


    // ========================================================================
    // Receive paths
    // ========================================================================

    logic [4:0][35:0] sink_data;
    logic [4:0]       sink_valid, sink_first, sink_last, sink_ready;
    logic [3:0]       transit_valid, transit_first, transit_last, transit_ready;
    logic [3:0][3:0]  transit_port;
    logic [3:0][35:0] transit_data;
    // verilator lint_off UNUSEDSIGNAL
    logic [4:0][15:0] frames_received, frames_forwarded, frames_dropped;
    // verilator lint_on UNUSEDSIGNAL

    logic [4:0]       writer_stall;

    assign sink_data  = {inject_data[4], rx_data};
    assign sink_valid = {inject_out_valid[4], rx_valid};
    assign sink_first = {inject_out_first[4], rx_first};
    assign sink_last  = {inject_out_last[4], rx_last};
    assign rx_ready            = sink_ready[3:0];
    assign inject_out_ready[4] = sink_ready[4];

    for (genvar w = 0; w < 5; w++) begin : sink
        // verilator lint_off UNUSEDSIGNAL
        logic        valid, first, last;
        logic [3:0]  port_want;
        logic [35:0] data;
        // verilator lint_on UNUSEDSIGNAL
        logic        ready;

        rx_path #(.N(N), .T(T), .TRANSIT(w < 4)) path (
            .clk             (clk),
            .rst             (rst),
            .node_id         (node_id_copy[6 + w]),
            .epoch8          (sink_epoch[w]),
            .accept_local    (state_run),
            .accept_transit  (sink_live[w]),
            .in_data         (sink_data[w]),
            .in_valid        (sink_valid[w]),
            .in_first        (sink_first[w]),
            .in_last         (sink_last[w]),
            .in_ready        (sink_ready[w]),
            .column_push     (column_push[w]),
            .column_entry    (column_push_entry[w]),
            .column_full     (column_full[w]),
            .plane_push      (plane_push[w]),
            .plane_entry     (plane_push_entry[w]),
            .plane_full      (plane_full[w]),
            .transit_want    (port_want),
            .transit_data    (data),
            .transit_valid   (valid),
            .transit_first   (first),
            .transit_last    (last),
            .transit_ready   (ready),
            .local_stall     (writer_stall[w]),
            .frames_local    (frames_received[w]),
            .frames_transit  (frames_forwarded[w]),
            .frames_dropped  (frames_dropped[w])
        );

        if (w < 4) begin : to_port
            assign transit_data[w]  = data;
            assign transit_valid[w] = valid;
            assign transit_first[w] = first;
            assign transit_last[w]  = last;
            assign transit_port[w]  = port_want;
            assign ready            = transit_ready[w];
        end else begin : local_only
            assign ready = 1'b0;
        end
    end

    // ========================================================================
    // Transmit multiplexers
    // ========================================================================

    transmit_mux transmit (
        .clk           (clk),
        .rst           (rst),
        .transit_data  (transit_data),
        .transit_valid (transit_valid),
        .transit_first (transit_first),
        .transit_last  (transit_last),
        .transit_port  (transit_port),
        .transit_ready (transit_ready),
        .inject_data   (inject_data[3:0]),
        .inject_valid  (inject_out_valid[3:0]),
        .inject_first  (inject_out_first[3:0]),
        .inject_last   (inject_out_last[3:0]),
        .inject_idle   (inject_idle[3:0]),
        .inject_ready  (inject_out_ready[3:0]),
        .tx_data       (tx_data),
        .tx_valid      (tx_valid),
        .tx_first      (tx_first),
        .tx_last       (tx_last),
        .tx_ready      (tx_ready)
    );

    // ========================================================================
    // Port drain watch
    // ========================================================================

    // A port is drained once its replay buffer is empty and nothing has gone
    // towards it for DRAIN_QUIET cycles: no injector busy, no word offered
    // and no credit back from its transmit queue. A frame reaches the replay
    // buffer a few cycles after its last credit and shows in tx_unacked some
    // 20 cycles later, through the port's crossings of its stored count and
    // of drained, and the quiet time covers both. A port that is down is not
    // waited for.
    localparam int DRAIN_QUIET = 64;

    logic [3:0]                           port_active;
    logic [3:0][$clog2(DRAIN_QUIET)-1:0] quiet_count;

    always_ff @(posedge clk)
        if (rst) begin
            port_active  <= '1;
            quiet_count  <= '0;
            port_drained <= '0;
        end else
            for (int p = 0; p < 4; p++) begin
                port_active[p]  <= tx_unacked[p] || tx_credit[p] || tx_valid[p] || !inject_idle[p];
                quiet_count[p]  <= port_active[p] ? '0
                                 : quiet_count[p] == '1 ? quiet_count[p] : quiet_count[p] + 1'b1;
                port_drained[p] <= !link_up[p] || quiet_count[p] == '1;
            end

    // ========================================================================
    // Engines
    // ========================================================================

    // The sequencer's abort and fwd_start registers would otherwise each drive
    // every engine across the device. Each engine takes them from its own
    // copy, a cycle later, which can be placed beside it. Every copy is a
    // single-bit register with keep on its always block, because opt_merge
    // folds identical bits of one register or of a kept signal into one
    // flip-flop.
    for (genvar l = 0; l < 4; l++) begin : xy
        logic abort_copy, fwd_start_copy;

        (* keep *)
        always_ff @(posedge clk)
            abort_copy <= engine_abort;

        (* keep *)
        always_ff @(posedge clk)
            fwd_start_copy <= fwd_start;

        xy_engine #(.N(N), .T(T), .MUL_W(25)) engine (
            .clk           (clk),
            .rst           (rst),
            .bank_addr     (xy_bank_addr[l]),
            .bank_we       (xy_bank_we[l]),
            .bank_wdata    (xy_bank_wdata[l]),
            .bank_rdata    (xy_bank_rdata[l]),
            .node_x        (2'(int'(node_id_copy[11 + l]) % T)),
            .node_y        (2'(int'(node_id_copy[11 + l]) / T)),
            .fwd_start     (fwd_start_copy),
            .charge_exp    (charge_exp[l]),
            .line_done     (xy_line_done[l]),
            .line_kx       (xy_line_kx[l]),
            .line_exp      (xy_line_exp[l]),
            .line_ready    (line_ready_pulse),
            .line_ready_kx (line_ready_kx),
            .fexp_addr     (xy_fexp_addr[l]),
            .fexp_rdata    (xy_fexp_rdata[l]),
            .inv_done      (xy_inv_done[l]),
            .rexp_addr     (xy_rexp_addr[l]),
            .rexp_rdata    (xy_rexp_rdata[l]),
            .potential_exp (xy_potential_exp[l]),
            .exponent_error (xy_exponent_error[l]),
            .abort         (abort_copy)
        );
    end

    for (genvar e = 0; e < 4; e++) begin : z
        logic abort_copy;

        (* keep *)
        always_ff @(posedge clk)
            abort_copy <= engine_abort;

        z_engine #(.N(N), .MUL_W(25)) engine (
            .clk            (clk),
            .rst            (rst),
            .col_start      (z_col_start[e]),
            .col_index      (z_col_index[e]),
            .col_emax       (z_col_emax[e]),
            .col_eg         (z_col_eg[e]),
            .col_ready      (z_col_ready[e]),
            .col_addr       (z_col_addr[e]),
            .col_rdata      (z_col_rdata[e]),
            .lexp_addr      (z_lexp_addr[e]),
            .lexp_rdata     (z_lexp_rdata[e]),
            .g_addr         (z_g_addr[e]),
            .g_rdata        (z_g_rdata[e]),
            .out_valid      (z_out_valid[e]),
            .out_ready      (z_out_ready[e]),
            .out_data       (z_out_data[e]),
            .out_addr       (z_out_addr[e]),
            .col_done       (z_col_done[e]),
            .col_done_index (z_col_done_index[e]),
            .col_done_exp   (z_col_done_exp[e]),
            .col_done_error (z_col_done_error[e]),
            .abort          (abort_copy)
        );
    end

    // ========================================================================
    // Progress and observation points
    // ========================================================================

    // verilator lint_off UNUSEDSIGNAL
    logic [3:0][31:0] first_tx_cycle, first_rx_cycle;
    // verilator lint_on UNUSEDSIGNAL

    logic [3:0]       first_tx_seen, first_rx_seen;
    logic [3:0][31:0] z_writeback_stall_cycles;

    always_ff @(posedge clk) begin
        if (rst || run_clear[0]) begin
            first_tx_seen <= '0;
            first_rx_seen <= '0;
            first_tx_cycle <= '0;
            first_rx_cycle <= '0;
        end else
            for (int p = 0; p < 4; p++) begin
                if (tx_valid[p] && tx_ready[p] && tx_first[p] && !first_tx_seen[p]) begin
                    first_tx_seen[p]  <= 1'b1;
                    first_tx_cycle[p] <= timestep_cycle;
                end
                if (rx_valid[p] && rx_ready[p] && rx_first[p] && !first_rx_seen[p]) begin
                    first_rx_seen[p]  <= 1'b1;
                    first_rx_cycle[p] <= timestep_cycle;
                end
            end
    end

    always_ff @(posedge clk)
        if (rst)
            z_writeback_stall_cycles <= '0;
        else
            for (int e = 0; e < 4; e++)
                if (z_out_valid[e] && !z_out_ready[e])
                    z_writeback_stall_cycles[e] <= z_writeback_stall_cycles[e] + 1'b1;

`ifndef SYNTHESIS
    // ========================================================================
    // Simulation checks
    // ========================================================================

    // A local word that meets a full writer FIFO means the sizing failed
    always_ff @(posedge clk)
        if (!rst && sequence_state == RUN)
            for (int w = 0; w < 5; w++)
                assert (!writer_stall[w])
                    else $error("%m: writer FIFO %0d full with a word waiting", w);

    // A z engine reads only complete columns, so no writer may touch a
    // column after its dispatch.
    logic [4*QC-1:0] column_dispatched;
    always_ff @(posedge clk)
        if (rst || run_clear[0])
            column_dispatched <= '0;
        else begin
            for (int e = 0; e < 4; e++) begin
                if (z_col_start[e] && z_col_ready[e])
                    column_dispatched[e * QC + int'(z_col_index[e]) % QC] <= 1'b1;
                if (sequence_state == RUN && column_writer_valid[e])
                    assert (!column_dispatched[e * QC + (int'(column_head[column_writer_index[e]].addr) >> LN) % QC])
                        else $error("%m: write into column %0d of quarter %0d after dispatch",
                                    column_head[column_writer_index[e]].addr >> LN, e);
                if (e != 3 && column_writer_valid[e] && column_head[column_writer_index[e]].last)
                    $error("%m: exchange-1 frame ending outside quarter 3");
                if (e != 3 && plane_writer_valid[e] && plane_head[plane_writer_index[e]].last)
                    $error("%m: exchange-2 frame ending outside bank 3");
            end
        end
`endif

endmodule
