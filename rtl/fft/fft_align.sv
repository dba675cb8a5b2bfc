// ============================================================================
// fft_align.sv  Mantissa alignment to a larger exponent
// ============================================================================

module fft_align
  import fft_pkg::*;
(
  input  logic               clk,
  input  logic signed [17:0] in,
  input  logic [4:0]         shift,
  // align_below(shift), registered by the engine beside the shift
  input  logic [17:0]        below,
  output logic signed [17:0] out
);

  // Ties round to even. The first stage shifts 2x by s, which keeps one bit
  // below the result, and ORs the bits below that one. A shift of 0 leaves
  // 2x with no sticky bit, which rounds back to x.
  logic signed [18:0] part;
  logic               sticky;

  // The mask of the bits below the kept one comes in registered. Decoded
  // here from the shift, it led the sticky bit's path, the -6 ps core_clk
  // path of a z engine on seed 2 of run 15.
  always_ff @(posedge clk) begin
    part   <= (19'(in) <<< 1) >>> shift;
    sticky <= |(in & below);
  end

  logic signed [17:0] floor_part;
  logic               up;

  assign floor_part = 18'(part >>> 1);
  assign up         = part[0] && (sticky || floor_part[0]);

  always_ff @(posedge clk)
    out <= floor_part + 18'(up);

`ifndef SYNTHESIS
  // A shift not yet loaded (unknown in four-state simulation) is passed over
  always_ff @(posedge clk)
    if (^shift !== 1'bx)
      assert (below === align_below(shift))
        else $error("%m: mask %h for shift %0d, expected %h", below, shift, align_below(shift));
`endif

endmodule
