// ============================================================================
// tb_crc.sv  Link CRC functions against the reference vectors
// ============================================================================
`timescale 1ps/1ps

module tb_crc;

    import link_pkg::*;

    logic [35:0] vectors [0:4095];
    string       path;

    initial begin
        int          index, frames, errors, length;
        logic [31:0] direct, split;

        if (!$value$plusargs("vectors=%s", path)) begin
            $display("FAIL tb_crc: no +vectors file");
            $finish;
        end
        $readmemh(path, vectors);

        index  = 0;
        frames = 0;
        errors = 0;
        while (vectors[index] != 36'h0) begin
            length = int'(vectors[index]);
            index++;
            direct = '1;
            split  = '1;
            for (int i = 0; i < length; i++) begin
                direct = crc32_step(direct, vectors[index + i]);
                split  = crc32_half(crc32_half(split, vectors[index + i][35:18]), vectors[index + i][17:0]);
            end
            if ({4'h0, direct} !== vectors[index + length] || {4'h0, split} !== vectors[index + length]) begin
                errors++;
                $display("frame %0d: step %h split %h, expected %h", frames, direct, split, vectors[index + length]);
            end
            index += length + 1;
            frames++;
        end

        if (frames == 0)       $display("FAIL tb_crc: no frames read");
        else if (errors == 0)  $display("PASS tb_crc %0d frames", frames);
        else                   $display("FAIL tb_crc errors=%0d", errors);
        $finish;
    end

endmodule
