// ============================================================================
// io_cells.v  ECP5 pin buffers that cells_bb.v does not declare
// ============================================================================

(* blackbox *)
module BB (
    input  I,
    input  T,
    output O,
    inout  B
);
endmodule
