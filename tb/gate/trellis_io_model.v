// ============================================================================
// trellis_io_model.v  TRELLIS_IO model for the full netlist run
// ============================================================================

// The library's TRELLIS_IO compares T with 1'bz, which Verilator refuses once
// a register drives T (pb_data's enables in the pins' I/O logic). T always
// has a driver in the netlist, so the test is left out.
module TRELLIS_IO #(
    parameter DIR = "INPUT"
) (
    inout  B,
    input  I,
    input  T,
    output O
);

    generate
        if (DIR == "INPUT") begin : input_pin
            assign B = 1'bz;
            assign O = B;
        end else if (DIR == "OUTPUT") begin : output_pin
            assign B = T ? 1'bz : I;
            assign O = 1'bx;
        end else if (DIR == "BIDIR") begin : bidirectional_pin
            assign B = T ? 1'bz : I;
            assign O = B;
        end else begin : unknown_mode
            initial $fatal(1, "TRELLIS_IO: unknown DIR %s", DIR);
        end
    endgenerate

endmodule
