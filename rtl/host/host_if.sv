// ============================================================================
// host_if.sv  Particle bus, QSPI registers, start sync, flash bridge
// ============================================================================

module host_if #(
    parameter int N = 64
) (
    // Clocks
    input  logic              core_clk,
    input  logic              bus_clk,
    input  logic              bus_forward_clk,
    input  logic              ctrl_clk,

    // Synchronized resets, one per domain
    input  logic              core_rst,
    input  logic              bus_rst,
    input  logic              ctrl_rst,
    input  logic              ctrl_power_rst,

    // Particle bus pins
    output logic              pb_clk,
    inout  wire  [35:0]       pb_data,
    input  logic              pb_write,
    input  logic              pb_read,
    input  logic              pb_first,
    output logic              pb_valid,
    output logic              pb_done,
    output logic              pb_abort,

    // QSPI pins
    input  logic              qspi_sclk,
    input  logic              qspi_cs_n,
    inout  wire  [3:0]        qspi_io,

    // Timestep start pin, asynchronous
    input  logic              start_in,

    // Configuration flash pins, clock through USRMCLK
    output logic              flash_cs_n,
    output logic              flash_mosi,
    input  logic              flash_miso,

    // Node core, core_clk
    output logic [3:0]        node_id,
    output logic              start,
    output logic              charges_valid,
    input  logic              busy,
    input  logic              done,
    input  logic              aborted,
    input  logic              start_refused,
    input  logic [39:0]       epoch,

    output logic              load_valid,
    input  logic              load_ready,
    output logic [1:0]        load_plane,
    output logic [11:0]       load_addr,
    output logic [17:0]       load_data,
    output logic [3:0][7:0]   charge_exp,

    output logic              unload_req,
    input  logic              unload_ready,
    output logic [1:0]        unload_plane,
    output logic [11:0]       unload_addr,
    input  logic              unload_valid,
    input  logic [17:0]       unload_data,
    input  logic [3:0][7:0]   potential_exp,

    output logic              table_valid,
    input  logic              table_ready,
    output logic [14:0]       table_addr,
    output logic [18:0]       table_data,
    input  logic              table_refused,
    input  logic              exponent_error,

    // Port status, link_up in core_clk, the rest in ctrl_clk
    input  logic [3:0]        link_up,
    input  logic [3:0][15:0]  monitor_status,
    input  logic [3:0][15:0]  crc_fail_count,

    // Soft reset requests, ctrl_clk, level
    output logic              soft_rst_core,
    output logic              soft_rst_bus,
    output logic              soft_rst_ctrl,
    output logic [3:0]        soft_rst_port_tx,
    output logic [3:0]        soft_rst_port_rx,

    // Transmit phase steppers and PRBS test, ctrl_clk
    output logic [1:0]        tx_phase_write,
    output logic [4:0]        tx_phase_value,
    input  logic [1:0][15:0]  tx_phase_status,
    output logic [3:0][4:0]   prbs_control,
    input  logic [3:0][48:0]  prbs_errors
);

    // ========================================================================
    // Particle bus, bus_clk
    // ========================================================================

    logic        load_word_valid_bus, load_word_ready_bus;
    logic [28:0] load_word_bus;
    logic        command_valid_bus, command_ready_bus;
    logic [27:0] command_bus;
    logic        response_valid_bus, response_ready_bus, response_hold_bus;
    logic [27:0] response_bus;
    logic        done_flag, abort_flag;
    logic [31:0] bus_status;

    host_bus u_bus (
        .clk             (bus_clk),
        .forward_clk     (bus_forward_clk),
        .rst             (bus_rst),
        .pb_clk          (pb_clk),
        .pb_data         (pb_data),
        .pb_write        (pb_write),
        .pb_read         (pb_read),
        .pb_first        (pb_first),
        .pb_valid        (pb_valid),
        .pb_done         (pb_done),
        .pb_abort        (pb_abort),
        .load_word_valid (load_word_valid_bus),
        .load_word_ready (load_word_ready_bus),
        .load_word       (load_word_bus),
        .command_valid   (command_valid_bus),
        .command_ready   (command_ready_bus),
        .command         (command_bus),
        .response_valid  (response_valid_bus),
        .response_ready  (response_ready_bus),
        .response        (response_bus),
        .response_hold   (response_hold_bus),
        .done_flag       (done_flag),
        .abort_flag      (abort_flag),
        .status          (bus_status)
    );

    // ========================================================================
    // Crossings between bus_clk and core_clk
    // ========================================================================

    logic        load_word_valid_core, load_word_ready_core;
    logic [28:0] load_word_core;
    logic        command_valid_core, command_ready_core;
    logic [27:0] command_core;
    logic        response_valid_core, response_held_core;
    logic [27:0] response_core;
    logic [4:0]  response_level_core;

    /* verilator lint_off PINCONNECTEMPTY */
    host_fifo #(.WIDTH(29), .DEPTH_LOG2(4)) u_load_fifo (
        .w_clk(bus_clk),  .w_rst(bus_rst),  .w_valid(load_word_valid_bus), .w_ready(load_word_ready_bus),
        .w_data(load_word_bus), .w_level(), .w_hold(), .w_held(),
        .r_clk(core_clk), .r_rst(core_rst), .r_valid(load_word_valid_core), .r_ready(load_word_ready_core),
        .r_data(load_word_core), .r_hold()
    );

    host_fifo #(.WIDTH(28), .DEPTH_LOG2(1)) u_command_fifo (
        .w_clk(bus_clk),  .w_rst(bus_rst),  .w_valid(command_valid_bus), .w_ready(command_ready_bus),
        .w_data(command_bus), .w_level(), .w_hold(), .w_held(),
        .r_clk(core_clk), .r_rst(core_rst), .r_valid(command_valid_core), .r_ready(command_ready_core),
        .r_data(command_core), .r_hold()
    );

    host_fifo #(.WIDTH(28), .DEPTH_LOG2(4)) u_response_fifo (
        .w_clk(core_clk), .w_rst(core_rst), .w_valid(response_valid_core), .w_ready(),
        .w_data(response_core), .w_level(response_level_core), .w_hold(), .w_held(response_held_core),
        .r_clk(bus_clk),  .r_rst(bus_rst),  .r_valid(response_valid_bus), .r_ready(response_ready_bus),
        .r_data(response_bus), .r_hold(response_hold_bus)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ========================================================================
    // Node core side, core_clk
    // ========================================================================

    logic         table_word_valid_core, table_word_ready_core;
    logic [33:0]  table_word_core;
    logic [3:0]   node_id_request;
    logic [160:0] core_status;

    host_core #(.N(N)) u_core (
        .clk              (core_clk),
        .rst              (core_rst),
        .start_in         (start_in),
        .node_id          (node_id),
        .core_start       (start),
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
        .load_word_valid  (load_word_valid_core),
        .load_word_ready  (load_word_ready_core),
        .load_word        (load_word_core),
        .command_valid    (command_valid_core),
        .command_ready    (command_ready_core),
        .command          (command_core),
        .response_valid   (response_valid_core),
        .response         (response_core),
        .response_level   (response_level_core),
        .response_hold    (response_held_core),
        .table_word_valid (table_word_valid_core),
        .table_word_ready (table_word_ready_core),
        .table_word       (table_word_core),
        .node_id_request  (node_id_request),
        .done_flag        (done_flag),
        .abort_flag       (abort_flag),
        .status           (core_status)
    );

    // ========================================================================
    // Crossings to and from ctrl_clk
    // ========================================================================

    logic         table_word_valid_ctrl, table_word_ready_ctrl;
    logic [33:0]  table_word_ctrl;
    logic [3:0]   node_id_ctrl;
    logic [160:0] core_status_ctrl;
    logic [31:0]  bus_status_ctrl;

    /* verilator lint_off PINCONNECTEMPTY */
    host_fifo #(.WIDTH(34), .DEPTH_LOG2(2)) u_table_fifo (
        .w_clk(ctrl_clk), .w_rst(ctrl_rst), .w_valid(table_word_valid_ctrl), .w_ready(table_word_ready_ctrl),
        .w_data(table_word_ctrl), .w_level(), .w_hold(), .w_held(),
        .r_clk(core_clk), .r_rst(core_rst), .r_valid(table_word_valid_core), .r_ready(table_word_ready_core),
        .r_data(table_word_core), .r_hold()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    host_snapshot #(.WIDTH(161)) u_core_status (
        .src_clk(core_clk), .src_rst(core_rst), .src_data(core_status),
        .dst_clk(ctrl_clk), .dst_rst(ctrl_rst), .dst_data(core_status_ctrl)
    );

    host_snapshot #(.WIDTH(32)) u_bus_status (
        .src_clk(bus_clk),  .src_rst(bus_rst),  .src_data(bus_status),
        .dst_clk(ctrl_clk), .dst_rst(ctrl_rst), .dst_data(bus_status_ctrl)
    );

    host_snapshot #(.WIDTH(4)) u_node_id (
        .src_clk(ctrl_clk), .src_rst(ctrl_rst), .src_data(node_id_ctrl),
        .dst_clk(core_clk), .dst_rst(core_rst), .dst_data(node_id_request)
    );

    // ========================================================================
    // QSPI and registers, ctrl_clk
    // ========================================================================

    logic        write_strobe, read_strobe, read_commit;
    logic [7:0]  register_address;
    logic [31:0] write_data, read_data;
    logic [15:0] bad_frames;
    logic        flash_sck;

    host_qspi u_qspi (
        .clk          (ctrl_clk),
        .rst          (ctrl_rst),
        .qspi_sclk    (qspi_sclk),
        .qspi_cs_n    (qspi_cs_n),
        .qspi_io      (qspi_io),
        .write_strobe (write_strobe),
        .read_strobe  (read_strobe),
        .read_commit  (read_commit),
        .address      (register_address),
        .write_data   (write_data),
        .read_data    (read_data),
        .bad_frames   (bad_frames)
    );

    host_regs u_regs (
        .clk              (ctrl_clk),
        .rst              (ctrl_rst),
        .power_rst        (ctrl_power_rst),
        .write_strobe     (write_strobe),
        .read_strobe      (read_strobe),
        .read_commit      (read_commit),
        .address          (register_address),
        .write_data       (write_data),
        .read_data        (read_data),
        .bad_frames       (bad_frames),
        .core_status      (core_status_ctrl),
        .bus_status       (bus_status_ctrl),
        .monitor_status   (monitor_status),
        .crc_fail_count   (crc_fail_count),
        .node_id          (node_id_ctrl),
        .soft_rst_core    (soft_rst_core),
        .soft_rst_bus     (soft_rst_bus),
        .soft_rst_ctrl    (soft_rst_ctrl),
        .soft_rst_port_tx (soft_rst_port_tx),
        .soft_rst_port_rx (soft_rst_port_rx),
        .table_word_valid (table_word_valid_ctrl),
        .table_word_ready (table_word_ready_ctrl),
        .table_word       (table_word_ctrl),
        .tx_phase_write   (tx_phase_write),
        .tx_phase_value   (tx_phase_value),
        .tx_phase_status  (tx_phase_status),
        .prbs_control     (prbs_control),
        .prbs_errors      (prbs_errors),
        .flash_sck        (flash_sck),
        .flash_cs_n       (flash_cs_n),
        .flash_mosi       (flash_mosi),
        .flash_miso       (flash_miso)
    );

    // The configuration flash clock pin is reached only through USRMCLK
    // once the device is configured.
    USRMCLK u_flash_clock (
        .USRMCLKI  (flash_sck),
        .USRMCLKTS (1'b0)
    );

endmodule
