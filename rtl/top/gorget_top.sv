// ============================================================================
// gorget_top.sv  Reciprocal-space FFT node, device top level
// ============================================================================

module gorget_top #(
    parameter int N             = 64,
    parameter int T             = 4,
    parameter int FORWARD_LEAD_PS = 625
) (
    input  logic        ref_clk,
    input  logic        reset_n,
    input  logic        start_in,

    // Torus links, P side of each LVDS pair
    output logic [3:0]  link_tx_clk,
    output logic [11:0] link_tx_data,
    input  logic [3:0]  link_rx_clk,
    input  logic [11:0] link_rx_data,

    // Particle bus
    output logic        pb_clk,
    inout  wire  [35:0] pb_data,
    input  logic        pb_write,
    input  logic        pb_read,
    input  logic        pb_first,
    output logic        pb_valid,
    output logic        pb_done,
    output logic        pb_abort,

    // Board controller
    input  logic        qspi_sclk,
    input  logic        qspi_cs_n,
    inout  wire  [3:0]  qspi_io,

    // Configuration flash
    output logic        flash_cs_n,
    output logic        flash_mosi,
    input  logic        flash_miso
);

    // ========================================================================
    // Clocks
    // ========================================================================

    logic core_clk;
    logic bus_clk;
    logic ctrl_clk;
    logic bus_forward_clk;
    logic core_lock;
    logic tx_eclk_r;
    logic tx_clk_r;
    logic tx_lock_r;
    logic tx_eclk_l;
    logic tx_clk_l;
    logic tx_lock_l;

    // Transmit phase registers, ctrl_clk
    logic [1:0]       tx_phase_write;
    logic [4:0]       tx_phase_value;
    logic [1:0][15:0] tx_phase_status;

    clock_gen #(
        .FORWARD_LEAD_PS (FORWARD_LEAD_PS)
    ) clocks (
        .ref_clk           (ref_clk),
        .reset_n           (reset_n),
        .core_clk          (core_clk),
        .bus_clk           (bus_clk),
        .ctrl_clk          (ctrl_clk),
        .bus_forward_clk   (bus_forward_clk),
        .core_lock         (core_lock),
        .tx_eclk_r         (tx_eclk_r),
        .tx_clk_r          (tx_clk_r),
        .tx_lock_r         (tx_lock_r),
        .tx_eclk_l         (tx_eclk_l),
        .tx_clk_l          (tx_clk_l),
        .tx_lock_l         (tx_lock_l),
        .tx_phase_write    (tx_phase_write),
        .tx_phase_value    (tx_phase_value),
        .tx_phase_status_r (tx_phase_status[0]),
        .tx_phase_status_l (tx_phase_status[1])
    );

    // Ports 0 and 1 sit on the right side, 2 and 3 on the left
    logic [3:0] port_tx_eclk;
    logic [3:0] port_tx_clk;
    logic [3:0] port_tx_lock;

    assign port_tx_eclk = {tx_eclk_l, tx_eclk_l, tx_eclk_r, tx_eclk_r};
    assign port_tx_clk  = {tx_clk_l,  tx_clk_l,  tx_clk_r,  tx_clk_r};
    assign port_tx_lock = {tx_lock_l, tx_lock_l, tx_lock_r, tx_lock_r};

    // ========================================================================
    // Resets
    // ========================================================================

    logic       soft_rst_core;
    logic       soft_rst_bus;
    logic       soft_rst_ctrl;
    logic [3:0] soft_rst_port_tx;
    logic [3:0] soft_rst_port_rx;

    // Every domain reset is released on its own clock edge, so the blocks
    // may take it as a synchronous or an asynchronous reset.
    /* verilator lint_off SYNCASYNCNET */
    logic       core_domain_arst;
    logic       core_reset_local;
    logic       core_rst;
    logic       bus_rst;
    logic       ctrl_rst;
    logic       ctrl_power_rst;
    logic [3:0] tx_rst;
    logic [3:0] rx_rst_req;
    /* verilator lint_on SYNCASYNCNET */

    assign core_domain_arst = !reset_n || !core_lock;

    reset_gen core_reset (
        .clk       (core_clk),
        .async_rst (core_domain_arst),
        .soft_req  (soft_rst_core),
        .rst       (core_reset_local)
    );

    // The core reset fans out to most of the chip, and in fabric routing it
    // held the worst core_clk path, so it is carried on a global network.
    DCCA core_reset_buffer (
        .CLKI (core_reset_local),
        .CE   (1'b1),
        .CLKO (core_rst)
    );

    reset_gen bus_reset (
        .clk       (bus_clk),
        .async_rst (core_domain_arst),
        .soft_req  (soft_rst_bus),
        .rst       (bus_rst)
    );

    // The soft request is a register that this reset clears, so a soft reset
    // of the control domain lasts the synchronizer and the release hold
    reset_gen ctrl_reset (
        .clk       (ctrl_clk),
        .async_rst (core_domain_arst),
        .soft_req  (soft_rst_ctrl),
        .rst       (ctrl_rst)
    );

    // Receive reset requests follow the pin and lock only, so that the links
    // stay up through a soft reset of the control domain
    reset_gen ctrl_power_reset (
        .clk       (ctrl_clk),
        .async_rst (core_domain_arst),
        .soft_req  (1'b0),
        .rst       (ctrl_power_rst)
    );

    // Each port has its own transmit reset although the two ports of a side
    // share a clock, so that a soft reset of one port leaves its neighbour up.
    for (genvar p = 0; p < 4; p++) begin : port_reset
        reset_gen tx_reset (
            .clk       (port_tx_clk[p]),
            .async_rst (!reset_n || !port_tx_lock[p]),
            .soft_req  (soft_rst_port_tx[p]),
            .rst       (tx_rst[p])
        );

        // The receive clock lives inside the port, which synchronizes this
        // registered level itself.
        always_ff @(posedge ctrl_clk or posedge ctrl_power_rst)
            if (ctrl_power_rst)
                rx_rst_req[p] <= 1'b1;
            else
                rx_rst_req[p] <= soft_rst_port_rx[p];
    end

    // ========================================================================
    // Torus ports
    // ========================================================================

    logic [3:0][35:0] rx_data;
    logic [3:0]       rx_valid;
    logic [3:0]       rx_first;
    logic [3:0]       rx_last;
    logic [3:0]       rx_ready;
    logic [3:0][35:0] tx_data;
    logic [3:0]       tx_valid;
    logic [3:0]       tx_first;
    logic [3:0]       tx_last;
    logic [3:0]       tx_ready;

    logic [3:0][35:0] port_rx_data;
    logic [3:0]       port_rx_valid;
    logic [3:0]       port_rx_first;
    logic [3:0]       port_rx_last;
    logic [3:0]       port_rx_reset;
    logic [3:0]       port_rx_credit;
    logic [3:0]       port_rx_credit_reset;
    logic [3:0][35:0] port_tx_data;
    logic [3:0]       port_tx_valid;
    logic [3:0]       port_tx_first;
    logic [3:0]       port_tx_last;
    logic [3:0]       port_tx_reset;
    logic [3:0]       port_tx_credit;
    logic [3:0]       port_tx_credit_reset;

    logic [3:0]       link_up;
    logic [3:0]       link_down_event;
    logic [3:0]       abort_in;
    logic [3:0]       abort_out;
    logic [3:0][39:0] epoch_local;
    logic [3:0]       epoch_aborted, node_ready;
    logic [3:0][39:0] epoch_remote;
    logic [3:0]       epoch_remote_valid;
    logic [3:0]       port_abort_out;
    logic [3:0][39:0] port_epoch_local;
    logic [3:0]       port_epoch_aborted, port_node_ready;
    logic [3:0][15:0] monitor_status;
    logic [3:0][15:0] crc_fail_count;
    logic [3:0][4:0]  prbs_control;
    logic [3:0][48:0] prbs_status;

    // Port diagnostics that neither node_core nor host_if takes yet
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0][2:0]  link_down_cause;
    logic [3:0][7:0]  protocol_errors;
    /* verilator lint_on UNUSEDSIGNAL */

    logic [3:0]       drained;

    for (genvar p = 0; p < 4; p++) begin : port
        torus_port #(
            .PORT (p)
        ) link (
            .tx_clk_pin         (link_tx_clk[p]),
            .tx_data_pin        (link_tx_data[3*p +: 3]),
            .rx_clk_pin         (link_rx_clk[p]),
            .rx_data_pin        (link_rx_data[3*p +: 3]),
            .tx_eclk            (port_tx_eclk[p]),
            .tx_clk             (port_tx_clk[p]),
            .core_clk           (core_clk),
            .ctrl_clk           (ctrl_clk),
            .tx_rst             (tx_rst[p]),
            .rx_rst_req         (rx_rst_req[p]),
            .core_rst           (core_rst),
            .ctrl_rst           (ctrl_rst),
            .rx_data            (port_rx_data[p]),
            .rx_valid           (port_rx_valid[p]),
            .rx_first           (port_rx_first[p]),
            .rx_last            (port_rx_last[p]),
            .rx_reset           (port_rx_reset[p]),
            .rx_credit          (port_rx_credit[p]),
            .rx_credit_reset    (port_rx_credit_reset[p]),
            .tx_data            (port_tx_data[p]),
            .tx_valid           (port_tx_valid[p]),
            .tx_first           (port_tx_first[p]),
            .tx_last            (port_tx_last[p]),
            .tx_reset           (port_tx_reset[p]),
            .tx_credit          (port_tx_credit[p]),
            .tx_credit_reset    (port_tx_credit_reset[p]),
            .link_up            (link_up[p]),
            .link_down_event    (link_down_event[p]),
            .abort_in           (abort_in[p]),
            .abort_out          (port_abort_out[p]),
            .epoch_local        (port_epoch_local[p]),
            .epoch_aborted      (port_epoch_aborted[p]),
            .node_ready         (port_node_ready[p]),
            .epoch_remote       (epoch_remote[p]),
            .epoch_remote_valid (epoch_remote_valid[p]),
            .monitor_status     (monitor_status[p]),
            .crc_fail_count     (crc_fail_count[p]),
            .link_down_cause    (link_down_cause[p]),
            .drained            (drained[p]),
            .protocol_errors    (protocol_errors[p]),
            .prbs_control       (prbs_control[p]),
            .prbs_status        (prbs_status[p])
        );
    end

    // ========================================================================
    // Port status stages
    // ========================================================================

    // Status and epoch cross half the device between a port at its bank and
    // the sequencer, so the status takes a register near each end and the
    // epoch and abort one more near the port. The abort window of the
    // sequencer counts these cycles. keep is put on the block, not on the
    // variables, because only a kept cell stops yosys from merging the four
    // ports' identical epoch and abort copies into one.
    //
    // A port's drained and link_up come out of one crossing bundle into
    // core_clk and pass the same number of stages here, so tx_unacked reads
    // both from the same moment of the port.
    logic [3:0]       core_link_up, core_link_down_event, core_abort_in, core_epoch_remote_valid;
    logic [3:0]       core_tx_unacked, core_tx_credit;
    logic [3:0][39:0] core_epoch_remote;

    for (genvar p = 0; p < 4; p++) begin : status
        logic [1:0]       up, down, abort, remote_valid, credit;
        logic             drained_near, unacked;
        logic [1:0][39:0] remote;
        logic             abort_send, aborted_send, ready_send;
        logic [39:0]      epoch_send;

        (* keep *)
        always_ff @(posedge core_clk)
            if (core_rst) begin
                up           <= '0;
                down         <= '0;
                abort        <= '0;
                remote_valid <= '0;
                remote       <= '0;
                credit       <= '0;
                drained_near <= 1'b1;
                unacked      <= 1'b0;
                abort_send   <= 1'b0;
                aborted_send <= 1'b1;
                ready_send   <= 1'b0;
                epoch_send   <= '0;
            end else begin
                up           <= {up[0], link_up[p]};
                down         <= {down[0], link_down_event[p]};
                abort        <= {abort[0], abort_in[p]};
                remote_valid <= {remote_valid[0], epoch_remote_valid[p]};
                remote       <= {remote[0], epoch_remote[p]};
                credit       <= {credit[0], port_tx_credit[p]};
                drained_near <= drained[p];
                unacked      <= up[0] && !drained_near;
                abort_send   <= abort_out[p];
                aborted_send <= epoch_aborted[p];
                ready_send   <= node_ready[p];
                epoch_send   <= epoch_local[p];
            end

        assign core_link_up[p]            = up[1];
        assign core_link_down_event[p]    = down[1];
        assign core_abort_in[p]           = abort[1];
        assign core_epoch_remote_valid[p] = remote_valid[1];
        assign core_epoch_remote[p]       = remote[1];
        assign core_tx_unacked[p]         = unacked;
        assign core_tx_credit[p]          = credit[1];
        assign port_abort_out[p]          = abort_send;
        assign port_epoch_local[p]        = epoch_send;
        assign port_epoch_aborted[p]      = aborted_send;
        assign port_node_ready[p]         = ready_send;
    end

    // ========================================================================
    // Core ends of the port streams
    // ========================================================================

    // Ports sit at the left and right edges and the core in the middle, so
    // every stream crosses half the device between its two ends
    for (genvar p = 0; p < 4; p++) begin : stream
        port_streams ends (
            .core_clk             (core_clk),
            .core_rst             (core_rst),
            .tx_data              (tx_data[p]),
            .tx_valid             (tx_valid[p]),
            .tx_first             (tx_first[p]),
            .tx_last              (tx_last[p]),
            .tx_ready             (tx_ready[p]),
            .rx_data              (rx_data[p]),
            .rx_valid             (rx_valid[p]),
            .rx_first             (rx_first[p]),
            .rx_last              (rx_last[p]),
            .rx_ready             (rx_ready[p]),
            .epoch_byte           (epoch_local[p][7:0]),
            .port_tx_data         (port_tx_data[p]),
            .port_tx_valid        (port_tx_valid[p]),
            .port_tx_first        (port_tx_first[p]),
            .port_tx_last         (port_tx_last[p]),
            .port_tx_reset        (port_tx_reset[p]),
            .port_tx_credit       (port_tx_credit[p]),
            .port_tx_credit_reset (port_tx_credit_reset[p]),
            .port_rx_data         (port_rx_data[p]),
            .port_rx_valid        (port_rx_valid[p]),
            .port_rx_first        (port_rx_first[p]),
            .port_rx_last         (port_rx_last[p]),
            .port_rx_reset        (port_rx_reset[p]),
            .port_rx_credit       (port_rx_credit[p]),
            .port_rx_credit_reset (port_rx_credit_reset[p])
        );

`ifndef SYNTHESIS
        // The drain watch must not let done pass a frame still held by the
        // port: every frame stored in the replay buffer released by an
        // acknowledge, and no word in the stream or the port's queue
        always_ff @(posedge core_clk)
            if (!core_rst && core.sequencer.done && link_up[p])
                assert (port[p].link.stored == port[p].link.released_core && port[p].link.transmit_link.drained
                        && port[p].link.tx_receive.used == 0 && ends.tx_forward.carried == 0
                        && !ends.tx_send.out_valid)
                    else $error("%m: done with port %0d holding frames", p);

        // Credit conservation of both streams
        credit_ledger #(.DEPTH(credit_pkg::TRANSMIT_DEPTH), .NAME("transmit")) tx_ledger (
            .clk               (core_clk),
            .rst               (core_rst),
            .credits           (int'(ends.tx_send.credits)),
            .words_in_flight   (int'(ends.tx_send.out_valid) + ends.tx_forward.carried
                                + int'(port[p].link.tx_receive.arrival_valid)),
            .occupancy         (int'(port[p].link.tx_receive.used)),
            .credits_in_flight (int'(port[p].link.tx_receive.credit) + ends.tx_return.carried
                                + int'(ends.tx_send.credit_seen)),
            .settled           (ends.tx_send.running && !ends.tx_send.reset_seen && !ends.tx_send.receiver_resetting
                                && !ends.tx_send.out_reset && !ends.tx_forward.level && !ends.tx_return.level
                                && !port[p].link.tx_receive.resetting && !port[p].link.tx_receive.reset_seen)
        );

        credit_ledger #(.DEPTH(credit_pkg::RECEIVE_DEPTH), .NAME("receive")) rx_ledger (
            .clk               (core_clk),
            .rst               (core_rst),
            .credits           (int'(port[p].link.rx_send.credits)),
            .words_in_flight   (int'(port[p].link.rx_send.out_valid) + ends.rx_forward.carried
                                + int'(ends.rx_receive.arrival_valid)),
            .occupancy         (int'(ends.rx_receive.used)),
            .credits_in_flight (int'(ends.rx_receive.credit) + ends.rx_return.carried
                                + int'(port[p].link.rx_send.credit_seen)),
            .settled           (port[p].link.rx_send.running && !port[p].link.rx_send.reset_seen
                                && !port[p].link.rx_send.receiver_resetting && !port[p].link.rx_send.out_reset
                                && !ends.rx_forward.level && !ends.rx_return.level
                                && !ends.rx_receive.resetting && !ends.rx_receive.reset_seen)
        );
`endif
    end

    // ========================================================================
    // Node core
    // ========================================================================

    logic [3:0]       node_id;
    logic             start;
    logic             charges_valid;
    logic             busy;
    logic             done;
    logic             aborted;
    logic             start_refused;
    logic [39:0]      epoch;

    logic             load_valid;
    logic             load_ready;
    logic [1:0]       load_plane;
    logic [11:0]      load_addr;
    logic [17:0]      load_data;
    logic [3:0][7:0]  charge_exp;

    logic             unload_req;
    logic             unload_ready;
    logic [1:0]       unload_plane;
    logic [11:0]      unload_addr;
    logic             unload_valid;
    logic [17:0]      unload_data;
    logic [3:0][7:0]  potential_exp;

    logic             table_valid;
    logic             table_ready;
    logic [14:0]      table_addr;
    logic [18:0]      table_data;
    logic             table_refused;
    logic             exponent_error;

    node_core #(
        .N (N),
        .T (T)
    ) core (
        .clk                (core_clk),
        .rst                (core_rst),
        .tx_data            (tx_data),
        .tx_valid           (tx_valid),
        .tx_first           (tx_first),
        .tx_last            (tx_last),
        .tx_ready           (tx_ready),
        .rx_data            (rx_data),
        .rx_valid           (rx_valid),
        .rx_first           (rx_first),
        .rx_last            (rx_last),
        .rx_ready           (rx_ready),
        .link_up            (core_link_up),
        .link_down_event    (core_link_down_event),
        .abort_in           (core_abort_in),
        .abort_out          (abort_out),
        .epoch_local        (epoch_local),
        .epoch_aborted      (epoch_aborted),
        .node_ready         (node_ready),
        .epoch_remote       (core_epoch_remote),
        .epoch_remote_valid (core_epoch_remote_valid),
        .tx_unacked         (core_tx_unacked),
        .tx_credit          (core_tx_credit),
        .node_id            (node_id),
        .start              (start),
        .charges_valid      (charges_valid),
        .busy               (busy),
        .done               (done),
        .aborted            (aborted),
        .start_refused      (start_refused),
        .epoch              (epoch),
        .load_valid         (load_valid),
        .load_ready         (load_ready),
        .load_plane         (load_plane),
        .load_addr          (load_addr),
        .load_data          (load_data),
        .charge_exp         (charge_exp),
        .unload_req         (unload_req),
        .unload_ready       (unload_ready),
        .unload_plane       (unload_plane),
        .unload_addr        (unload_addr),
        .unload_valid       (unload_valid),
        .unload_data        (unload_data),
        .potential_exp      (potential_exp),
        .table_valid        (table_valid),
        .table_ready        (table_ready),
        .table_addr         (table_addr),
        .table_data         (table_data),
        .table_refused      (table_refused),
        .exponent_error     (exponent_error)
    );

    // ========================================================================
    // Particle bus, registers and flash
    // ========================================================================

    host_if #(
        .N (N)
    ) host (
        .core_clk         (core_clk),
        .bus_clk          (bus_clk),
        .bus_forward_clk  (bus_forward_clk),
        .ctrl_clk         (ctrl_clk),
        .core_rst         (core_rst),
        .bus_rst          (bus_rst),
        .ctrl_rst         (ctrl_rst),
        .ctrl_power_rst   (ctrl_power_rst),
        .pb_clk           (pb_clk),
        .pb_data          (pb_data),
        .pb_write         (pb_write),
        .pb_read          (pb_read),
        .pb_first         (pb_first),
        .pb_valid         (pb_valid),
        .pb_done          (pb_done),
        .pb_abort         (pb_abort),
        .qspi_sclk        (qspi_sclk),
        .qspi_cs_n        (qspi_cs_n),
        .qspi_io          (qspi_io),
        .start_in         (start_in),
        .flash_cs_n       (flash_cs_n),
        .flash_mosi       (flash_mosi),
        .flash_miso       (flash_miso),
        .node_id          (node_id),
        .start            (start),
        .charges_valid    (charges_valid),
        .busy             (busy),
        .done             (done),
        .aborted          (aborted),
        .start_refused    (start_refused),
        .epoch            (epoch),
        .load_valid       (load_valid),
        .load_ready       (load_ready),
        .load_plane       (load_plane),
        .load_addr        (load_addr),
        .load_data        (load_data),
        .charge_exp       (charge_exp),
        .unload_req       (unload_req),
        .unload_ready     (unload_ready),
        .unload_plane     (unload_plane),
        .unload_addr      (unload_addr),
        .unload_valid     (unload_valid),
        .unload_data      (unload_data),
        .potential_exp    (potential_exp),
        .table_valid      (table_valid),
        .table_ready      (table_ready),
        .table_addr       (table_addr),
        .table_data       (table_data),
        .table_refused    (table_refused),
        .exponent_error   (exponent_error),
        .link_up          (link_up),
        .monitor_status   (monitor_status),
        .crc_fail_count   (crc_fail_count),
        .soft_rst_core    (soft_rst_core),
        .soft_rst_bus     (soft_rst_bus),
        .soft_rst_ctrl    (soft_rst_ctrl),
        .soft_rst_port_tx (soft_rst_port_tx),
        .soft_rst_port_rx (soft_rst_port_rx),
        .tx_phase_write   (tx_phase_write),
        .tx_phase_value   (tx_phase_value),
        .tx_phase_status  (tx_phase_status),
        .prbs_control     (prbs_control),
        .prbs_errors      (prbs_status)
    );

endmodule
