// ============================================================================
// host_regs.sv  Control register file and flash bridge
// ============================================================================

// Synthesis defines the build identifier, and 0 stands for a simulation
`ifndef GORGET_IMAGE_ID
`define GORGET_IMAGE_ID 32'h0000_0000
`endif

module host_regs #(
    parameter logic [31:0] IDENTITY = 32'h4750_0100,
    parameter logic [31:0] IMAGE_ID = `GORGET_IMAGE_ID
) (
    input  logic              clk,
    input  logic              rst,
    input  logic              power_rst,

    // QSPI side
    input  logic              write_strobe,
    input  logic              read_strobe,
    input  logic              read_commit,
    input  logic [7:0]        address,
    input  logic [31:0]       write_data,
    output logic [31:0]       read_data,
    input  logic [15:0]       bad_frames,

    // Snapshots from the other domains
    input  logic [160:0]      core_status,
    input  logic [31:0]       bus_status,

    // Port status
    input  logic [3:0][15:0]  monitor_status,
    input  logic [3:0][15:0]  crc_fail_count,

    // Outputs
    output logic [3:0]        node_id,
    output logic              soft_rst_core,
    output logic              soft_rst_bus,
    output logic              soft_rst_ctrl,
    output logic [3:0]        soft_rst_port_tx,
    output logic [3:0]        soft_rst_port_rx,

    output logic              table_word_valid,
    input  logic              table_word_ready,
    output logic [33:0]       table_word,

    // Transmit phase steppers, right side first, and PRBS test per port
    output logic [1:0]        tx_phase_write,
    output logic [4:0]        tx_phase_value,
    input  logic [1:0][15:0]  tx_phase_status,
    output logic [3:0][4:0]   prbs_control,
    input  logic [3:0][48:0]  prbs_errors,

    // Flash pins
    output logic              flash_sck,
    output logic              flash_cs_n,
    output logic              flash_mosi,
    input  logic              flash_miso
);

    // ========================================================================
    // Register addresses
    // ========================================================================

    localparam logic [7:0] IDENT           = 8'h00;
    localparam logic [7:0] NODE            = 8'h01;
    localparam logic [7:0] CONTROL         = 8'h02;
    localparam logic [7:0] STATUS          = 8'h03;
    localparam logic [7:0] ABORTS          = 8'h04;
    localparam logic [7:0] START_REFUSED   = 8'h05;
    localparam logic [7:0] TABLE_REFUSED   = 8'h06;
    localparam logic [7:0] LOAD_DROPPED    = 8'h07;
    localparam logic [7:0] BUS_ERRORS      = 8'h08;
    localparam logic [7:0] CRC_FAIL_01     = 8'h09;
    localparam logic [7:0] CRC_FAIL_23     = 8'h0A;
    localparam logic [7:0] MONITOR_01      = 8'h0B;
    localparam logic [7:0] MONITOR_23      = 8'h0C;
    localparam logic [7:0] EPOCH_LOW       = 8'h0D;
    localparam logic [7:0] EPOCH_HIGH      = 8'h0E;
    localparam logic [7:0] LATENCY         = 8'h0F;
    localparam logic [7:0] TABLE_ADDRESS   = 8'h10;
    localparam logic [7:0] TABLE_DATA      = 8'h11;
    localparam logic [7:0] TABLE_WRITES    = 8'h12;
    localparam logic [7:0] EXPONENT_ERRORS = 8'h13;
    localparam logic [7:0] FLASH_ADDRESS   = 8'h18;
    localparam logic [7:0] FLASH_COMMAND   = 8'h19;
    localparam logic [7:0] FLASH_DATA      = 8'h1A;
    localparam logic [7:0] FLASH_POSITION  = 8'h1B;
    localparam logic [7:0] FLASH_ERRORS    = 8'h1C;
    localparam logic [7:0] IMAGE           = 8'h1D;
    localparam logic [7:0] IMAGE_SLOT      = 8'h1E;
    localparam logic [7:0] TX_PHASE_RIGHT  = 8'h20;
    localparam logic [7:0] TX_PHASE_LEFT   = 8'h21;
    localparam logic [7:0] PRBS_CONTROL    = 8'h22;
    localparam logic [7:0] PRBS_ERRORS_0A  = 8'h28;
    localparam logic [7:0] PRBS_ERRORS_0B  = 8'h29;
    localparam logic [7:0] PRBS_ERRORS_1A  = 8'h2A;
    localparam logic [7:0] PRBS_ERRORS_1B  = 8'h2B;
    localparam logic [7:0] PRBS_ERRORS_2A  = 8'h2C;
    localparam logic [7:0] PRBS_ERRORS_2B  = 8'h2D;
    localparam logic [7:0] PRBS_ERRORS_3A  = 8'h2E;
    localparam logic [7:0] PRBS_ERRORS_3B  = 8'h2F;

    // ========================================================================
    // Core snapshot fields
    // ========================================================================

    logic [15:0] refused_loads, refused_tables, refused_starts, aborts, exponent_errors;
    logic [31:0] latency;
    logic [39:0] epoch;
    logic [7:0]  core_flags;
    logic        exponent_flag;

    assign {exponent_flag, exponent_errors} = core_status[160:144];
    assign {refused_loads, refused_tables, refused_starts, aborts} = core_status[143:80];
    assign latency    = core_status[79:48];
    assign epoch      = core_status[47:8];
    assign core_flags = core_status[7:0];

    // ========================================================================
    // Writable registers
    // ========================================================================

    logic [14:0] table_address;
    logic [15:0] table_writes, table_crossing_refused;
    logic [23:0] flash_address;
    logic [7:0]  epoch_high, epoch_high_read;
    logic [11:0] control;

    function automatic logic [15:0] bump(input logic [15:0] count);
        return count != 16'hFFFF ? count + 1'b1 : count;
    endfunction

    assign table_word_valid = write_strobe && address == TABLE_DATA;
    assign table_word       = {table_address, write_data[18:0]};

    always_ff @(posedge clk) begin
        if (rst) begin
            control                <= '0;
            table_address          <= '0;
            table_writes           <= '0;
            table_crossing_refused <= '0;
            flash_address          <= '0;
            epoch_high             <= '0;
            epoch_high_read        <= '0;
        end else begin
            if (write_strobe) begin
                case (address)
                    CONTROL:       control       <= write_data[11:0];
                    TABLE_ADDRESS: table_address <= write_data[14:0];
                    FLASH_ADDRESS: flash_address <= write_data[23:0];
                    TABLE_DATA: begin
                        table_address <= table_address + 1'b1;
                        if (table_word_ready) table_writes           <= bump(table_writes);
                        else                  table_crossing_refused <= bump(table_crossing_refused);
                    end
                    default: ;
                endcase
            end

            // The high byte is taken beside each low word that the slave
            // loads, and reaches EPOCH_HIGH only when the master clocks that
            // word, because the last load of a frame is never clocked.
            if (read_strobe && address == EPOCH_LOW) epoch_high <= epoch[39:32];
            if (read_commit && address == EPOCH_LOW) epoch_high_read <= epoch_high;
        end
    end

    // The node number is cleared only at power-up, so that a soft reset of
    // the control registers leaves a node with its links up routing as itself.
    always_ff @(posedge clk) begin
        if (power_rst)
            node_id <= '0;
        else if (write_strobe && address == NODE && !rst)
            node_id <= write_data[3:0];
    end

    // ========================================================================
    // Transmit phase and PRBS test
    // ========================================================================

    // The phase targets live in the stepper of each transmit PLL, outside
    // this reset, so a write is only passed on
    assign tx_phase_write = {write_strobe && address == TX_PHASE_LEFT,
                             write_strobe && address == TX_PHASE_RIGHT};
    assign tx_phase_value = write_data[4:0];

    // A write with bit 3 of a port's byte set clears that port's error
    // counts once, carried as a count so that the port sees each clear
    logic [3:0][2:0] prbs_mode;
    logic [3:0][1:0] prbs_clears;

    always_ff @(posedge clk)
        if (rst) begin
            prbs_mode   <= '0;
            prbs_clears <= '0;
        end else if (write_strobe && address == PRBS_CONTROL) begin
            for (int p = 0; p < 4; p++) begin
                prbs_mode[p] <= write_data[8*p +: 3];
                if (write_data[8*p + 3]) prbs_clears[p] <= prbs_clears[p] + 2'd1;
            end
        end

    always_comb
        for (int p = 0; p < 4; p++)
            prbs_control[p] = {prbs_clears[p], prbs_mode[p]};

    assign soft_rst_core    = control[0];
    assign soft_rst_bus     = control[1];
    assign soft_rst_ctrl    = control[2];
    assign soft_rst_port_tx = control[7:4];
    assign soft_rst_port_rx = control[11:8];

    // ========================================================================
    // Flash bridge
    // ========================================================================

    logic [31:0] flash_word;
    logic [23:0] flash_position;
    logic [4:0]  flash_state;
    logic [15:0] flash_refused, flash_dropped;

    host_flash u_flash (
        .clk            (clk),
        .rst            (rst),
        .command_strobe (write_strobe && address == FLASH_COMMAND),
        .command        (write_data[2:0]),
        .address        (flash_address),
        .data_strobe    (write_strobe && address == FLASH_DATA),
        .data           (write_data),
        .take_strobe    (read_commit && address == FLASH_DATA),
        .read_word      (flash_word),
        .position       (flash_position),
        .state_bits     (flash_state),
        .refused        (flash_refused),
        .dropped        (flash_dropped),
        .flash_sck      (flash_sck),
        .flash_cs_n     (flash_cs_n),
        .flash_mosi     (flash_mosi),
        .flash_miso     (flash_miso)
    );

    // ========================================================================
    // Image slot marker
    // ========================================================================

    // The golden image is packed from the routed configuration of the
    // primary with this LUT's INIT rewritten to all ones (slot_marker.py), so
    // the two images differ in these 16 bits only. The LUT is kept with
    // constant inputs so that no tool folds it into a constant.
    logic golden_slot;

`ifdef SYNTHESIS
    (* keep *) LUT4 #(.INIT(16'h0000)) image_slot_marker (
        .A (1'b0),
        .B (1'b0),
        .C (1'b0),
        .D (1'b0),
        .Z (golden_slot)
    );
`else
    assign golden_slot = 1'b0;
`endif

    // ========================================================================
    // Read multiplexer
    // ========================================================================

    always_comb begin
        case (address)
            IDENT:          read_data = IDENTITY;
            NODE:           read_data = {28'h0, node_id};
            CONTROL:        read_data = {20'h0, control};
            STATUS: begin
                read_data     = {18'h0, exponent_flag, flash_state, core_flags};
                read_data[14] = golden_slot;
            end
            ABORTS:         read_data = {16'h0, aborts};
            START_REFUSED:  read_data = {16'h0, refused_starts};
            TABLE_REFUSED:  read_data = {table_crossing_refused, refused_tables};
            LOAD_DROPPED:   read_data = {bus_status[15:0], refused_loads};
            BUS_ERRORS:     read_data = {bad_frames, bus_status[31:16]};
            CRC_FAIL_01:    read_data = {crc_fail_count[1], crc_fail_count[0]};
            CRC_FAIL_23:    read_data = {crc_fail_count[3], crc_fail_count[2]};
            MONITOR_01:     read_data = {monitor_status[1], monitor_status[0]};
            MONITOR_23:     read_data = {monitor_status[3], monitor_status[2]};
            EPOCH_LOW:      read_data = epoch[31:0];
            EPOCH_HIGH:     read_data = {24'h0, epoch_high_read};
            LATENCY:        read_data = latency;
            TABLE_ADDRESS:  read_data = {17'h0, table_address};
            TABLE_WRITES:   read_data = {16'h0, table_writes};
            EXPONENT_ERRORS: read_data = {16'h0, exponent_errors};
            FLASH_ADDRESS:  read_data = {8'h0, flash_address};
            FLASH_DATA:     read_data = flash_word;
            FLASH_POSITION: read_data = {8'h0, flash_position};
            FLASH_ERRORS:   read_data = {flash_dropped, flash_refused};
            IMAGE:          read_data = IMAGE_ID;
            IMAGE_SLOT:     read_data = {31'h0, golden_slot};

            TX_PHASE_RIGHT: read_data = {16'h0, tx_phase_status[0]};
            TX_PHASE_LEFT:  read_data = {16'h0, tx_phase_status[1]};
            PRBS_CONTROL:   read_data = {5'h0, prbs_mode[3], 5'h0, prbs_mode[2], 5'h0, prbs_mode[1], 5'h0, prbs_mode[0]};
            PRBS_ERRORS_0A: read_data = prbs_errors[0][31:0];
            PRBS_ERRORS_0B: read_data = {15'h0, prbs_errors[0][48:32]};
            PRBS_ERRORS_1A: read_data = prbs_errors[1][31:0];
            PRBS_ERRORS_1B: read_data = {15'h0, prbs_errors[1][48:32]};
            PRBS_ERRORS_2A: read_data = prbs_errors[2][31:0];
            PRBS_ERRORS_2B: read_data = {15'h0, prbs_errors[2][48:32]};
            PRBS_ERRORS_3A: read_data = prbs_errors[3][31:0];
            PRBS_ERRORS_3B: read_data = {15'h0, prbs_errors[3][48:32]};
            default:        read_data = 32'h0;
        endcase
    end

endmodule

`ifdef SYNTHESIS
// Black box for read_slang, replaced by the LUT4 of synth_ecp5
(* blackbox *)
module LUT4 #(
    parameter logic [15:0] INIT = 16'h0000
) (
    input  logic A,
    input  logic B,
    input  logic C,
    input  logic D,
    output logic Z
);
endmodule
`endif
