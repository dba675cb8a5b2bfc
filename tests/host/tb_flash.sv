// ============================================================================
// tb_flash.sv  SPI configuration flash model for the bridge tests
// ============================================================================
`timescale 1ps/1ps

module tb_flash #(
    parameter int PROGRAM_NS = 3000,
    parameter int ERASE_NS   = 8000,
    parameter logic [23:0] GOLDEN_BASE = 24'h800000
) (
    input  logic sck,
    input  logic cs_n,
    input  logic mosi,
    output logic miso
);

    // Only the first 64 KiB hold data. Programs and erases at or above the
    // golden slot base are counted, so that a test can see whether the
    // golden slot was touched.
    logic [7:0]  memory [65536];
    logic [7:0]  opcode, in_byte;
    logic [23:0] address;
    int          bit_count, byte_count;
    logic [7:0]  out_byte;
    logic        write_enable, in_progress;
    int          writes_golden, writes_without_enable, programs, erases;
    logic [23:0] last_golden;

    // Opcode and address of the last frame that reached its fourth byte
    int          headers;
    logic [7:0]  header_opcode;
    logic [23:0] header_address;

    initial begin
        for (int i = 0; i < 65536; i++) memory[i] = 8'hFF;
        write_enable          = 1'b0;
        in_progress           = 1'b0;
        writes_golden         = 0;
        writes_without_enable = 0;
        programs              = 0;
        erases                = 0;
        headers               = 0;
        miso                  = 1'b0;
    end

    function automatic logic [7:0] read_byte(input logic [23:0] a);
`ifdef PLANT_FLASH_READ
        if (a == 24'h000108) return memory[a[15:0]] ^ 8'h01;
`endif
        return a < 24'h010000 ? memory[a[15:0]] : (8'hA5 ^ a[7:0]);
    endfunction

    always @(negedge cs_n) begin
        bit_count  = 0;
        byte_count = 0;
        opcode     = 8'h00;
    end

    // Receive on the rising edge
    always @(posedge sck) if (!cs_n) begin
        in_byte = {in_byte[6:0], mosi};
        bit_count++;
        if (bit_count == 8) begin
            bit_count = 0;
            if (byte_count == 0) begin
                opcode = in_byte;
                if (opcode == 8'h06 && !in_progress) write_enable = 1'b1;
                if (opcode == 8'h04) write_enable = 1'b0;
            end else if (byte_count <= 3) begin
                address = {address[15:0], in_byte};
                if (byte_count == 3) begin
                    headers++;
                    header_opcode  = opcode;
                    header_address = address;
                end
            end else if (opcode == 8'h02 && write_enable && !in_progress) begin
                if (address < 24'h010000) memory[address[15:0]] = memory[address[15:0]] & in_byte;
                address[7:0] = address[7:0] + 1'b1;
            end
            byte_count++;
        end
    end

    // Send on the falling edge, after the output delay of the part
    always @(negedge sck) if (!cs_n) begin
        if (bit_count == 0) begin
            if (opcode == 8'h05 && byte_count >= 1)
                out_byte = {7'b0, in_progress} | {6'b0, write_enable, 1'b0};
            else if (opcode == 8'h03 && byte_count >= 4)
                out_byte = read_byte(address + 24'(byte_count - 4));
            else
                out_byte = 8'h00;
        end
        miso <= #6000 out_byte[7 - bit_count];
    end

    // Program and erase start when CS_n rises
    always @(posedge cs_n) begin
        if ((opcode == 8'h02 && byte_count > 4) || (opcode == 8'hD8 && byte_count == 4)) begin
            if (!write_enable) writes_without_enable++;
            else begin
                if (address >= GOLDEN_BASE) begin
                    writes_golden++;
                    last_golden = address;
                end
                if (opcode == 8'hD8) begin
                    erases++;
                    if (address < 24'h010000)
                        for (int i = 0; i < 65536; i++) memory[i] = 8'hFF;
                end else begin
                    programs++;
                end
                write_enable = 1'b0;
                in_progress  = 1'b1;
                #((opcode == 8'hD8 ? ERASE_NS : PROGRAM_NS) * 1000) in_progress = 1'b0;
            end
        end
    end

endmodule
