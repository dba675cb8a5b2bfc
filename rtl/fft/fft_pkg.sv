// ============================================================================
// fft_pkg.sv  Widths, shifts and latencies of the FFT core
// ============================================================================

package fft_pkg;

  // ==========================================================================
  // Width plan
  // ==========================================================================

  function automatic int pairs_of(input int n);
    return $clog2(n) / 2;
  endfunction

  // Width entering stage pair p
  function automatic int pair_width(input int mul_w, input int p);
    int w;
    w = 18;
    for (int k = 0; k < p; k++) begin
      w = w + 2;
      if (w > mul_w)
        w = mul_w;
      w = w + 1;
    end
    return w;
  endfunction

  // Width of a value after rounding to the multiplier width
  function automatic int narrow_width(input int w, input int mul_w);
    return (w > mul_w) ? mul_w : w;
  endfunction

  function automatic int core_width(input int n, input int mul_w);
    return pair_width(mul_w, pairs_of(n) - 1) + 2;
  endfunction

  // verilator lint_off UNUSEDLOOP
  function automatic int core_shift(input int n, input int mul_w);
    int w;
    int c;
    w = 18;
    c = 0;
    for (int p = 0; p < pairs_of(n) - 1; p++) begin
      w = w + 2;
      if (w > mul_w) begin
        c = c + w - mul_w;
        w = mul_w;
      end
      w = w + 1;
    end
    return c;
  endfunction
  // verilator lint_on UNUSEDLOOP

  // ==========================================================================
  // Latencies
  // ==========================================================================

  localparam int TWIDDLE_LATENCY = 5;

  // Cycles from a point on the core input to the same line position on the
  // core output, with the core advancing every cycle.
  function automatic int core_latency(input int n);
    return n + 2 * pairs_of(n) + TWIDDLE_LATENCY * (pairs_of(n) - 1) + 1;
  endfunction

  // Cycles from the last input point of a block to its first output point
  // verilator lint_off UNUSEDPARAM
  localparam int NORM_LATENCY = 8;
  // verilator lint_on UNUSEDPARAM

  // Count up by one without a carry chain. nextpnr gives every CCU2C chain
  // a feed-in and a feed-out cell, which cost more than these LUTs for a
  // count of up to seven bits.
  function automatic logic [6:0] count_up(input logic [6:0] x);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 7; i++) begin
      count_up[i] = x[i] ^ carry;
      carry       = carry & x[i];
    end
  endfunction

  // Alignment shift from a target minus a point exponent, at most 19. A
  // negative difference cannot occur for a true maximum and is taken as 0.
  function automatic logic [4:0] clamp_shift(input logic signed [8:0] d);
    if (d < 0)
      return 5'd0;
    if (d > 19)
      return 5'd19;
    return 5'(d);
  endfunction

  // Mask of the bits below the one that fft_align keeps for rounding, for a
  // shift of s: bits s-2 down to 0 of the 18-bit input. The engines register
  // it beside the shift, so that the sticky bit starts from a flip-flop.
  function automatic logic [17:0] align_below(input logic [4:0] shift);
    return 18'(~(19'h7ffff << shift) >> 1);
  endfunction

  // An exponent sum kept in 10 bits that an 8-bit exponent cannot hold
  function automatic logic exp_out_of_range(input logic [9:0] e);
    return $signed(e) > 10'sd127 || $signed(e) < -10'sd128;
  endfunction

endpackage
