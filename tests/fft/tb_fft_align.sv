// ============================================================================
// tb_fft_align.sv  Alignment shifter against model vectors
// ============================================================================

`timescale 1ns / 1ps

module tb_fft_align;

  parameter int N = 16;

  localparam int MAX_CASES = 4096;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic signed [17:0] in, out;
  logic [4:0]         shift;
  logic [17:0]        below;

  // The engines register the mask beside the shift; here both change at
  // the same negative edge. +bad_mask plants a wrong mask for shift 7,
  // which the alignment's assertion must refuse.
  assign below = $test$plusargs("bad_mask") && shift == 5'd7 ? fft_pkg::align_below(5'd6)
                                                            : fft_pkg::align_below(shift);

  fft_align dut (.*);

  integer cases, unused_a, unused_b;
  integer value  [0:MAX_CASES-1];
  integer amount [0:MAX_CASES-1];
  integer expect_out [0:MAX_CASES-1];
  string  dir;

  task load();
    integer fd, code, a, b, c;
    if (!$value$plusargs("vectors=%s", dir))
      $fatal(1, "tb_fft_align FAIL N %0d: no +vectors= folder", N);
    fd = $fopen({dir, "/header.txt"}, "r");
    if (fd == 0)
      $fatal(1, "tb_fft_align FAIL N %0d: cannot open header.txt", N);
    code = $fscanf(fd, "%d %d %d", cases, unused_a, unused_b);
    $fclose(fd);
    if (code != 3 || cases > MAX_CASES)
      $fatal(1, "tb_fft_align FAIL N %0d: bad header", N);
    fd = $fopen({dir, "/align.txt"}, "r");
    if (fd == 0)
      $fatal(1, "tb_fft_align FAIL N %0d: cannot open align.txt", N);
    for (int i = 0; i < cases; i++) begin
      code = $fscanf(fd, "%d %d %d", a, b, c);
      value[i] = a;
      amount[i] = b;
      expect_out[i] = c;
    end
    $fclose(fd);
    if (code != 3)
      $fatal(1, "tb_fft_align FAIL N %0d: short align.txt", N);
  endtask

  integer errors = 0;
  integer checked = 0;

  // The result of a case is checked two edges after it is driven
  initial begin
    load();
    in = '0;
    shift = '0;
    @(negedge clk);
    for (int i = 0; i < cases + 2; i++) begin
      if (i >= 2) begin
        if ((^out === 1'bx) || int'(out) != expect_out[i-2]) begin
          errors = errors + 1;
          if (errors < 10)
            $display("tb_fft_align: rnde(%0d, %0d) got %0d expected %0d", value[i-2],
                     amount[i-2], out, expect_out[i-2]);
        end
        checked = checked + 1;
      end
      if (i < cases) begin
        in    = 18'(value[i]);
        shift = 5'(amount[i]);
      end
      @(negedge clk);
    end
    if (errors == 0 && checked == cases) begin
      $display("tb_fft_align PASS N %0d cases %0d", N, cases);
      $finish;
    end else begin
      $fatal(1, "tb_fft_align FAIL N %0d errors %0d checked %0d of %0d", N, errors, checked, cases);
    end
  end

endmodule
