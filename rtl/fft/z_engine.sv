// ============================================================================
// z_engine.sv  z column transform, influence multiply and inverse
// ============================================================================

module z_engine
  import fft_pkg::*;
#(
  parameter int N     = 64,
  parameter int MUL_W = 25
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        col_start,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [5:0]  col_index,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]  col_emax,
  input  logic [7:0]  col_eg,
  output logic        col_ready,

  output logic [11:0] col_addr,
  input  logic [35:0] col_rdata,
  output logic [7:0]  lexp_addr,
  input  logic [7:0]  lexp_rdata,
  output logic [11:0] g_addr,
  input  logic [18:0] g_rdata,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [35:0] out_data,
  output logic [11:0] out_addr,
  output logic        col_done,
  output logic [5:0]  col_done_index,
  output logic [7:0]  col_done_exp,
  output logic        col_done_error,

  // verilator lint_off SYMRSVDWORD
  input  logic        abort
  // verilator lint_on SYMRSVDWORD
);

  localparam int B       = $clog2(N);
  localparam int WOUT    = core_width(N, MUL_W);
  localparam int C       = core_shift(N, MUL_W);
  localparam int LATENCY = core_latency(N);
  localparam int TAG_W   = 6 + 8 + 8;

  // Forward lines take even slots of N cycles and inverse lines odd ones, so
  // the core puts out at most one line per slot and one normalizer serves
  // both. It reads each block as soon as it is complete. The product
  // normalizer, fed every 2N cycles, holds the column for the whole read
  // delay that brings it back to the core exactly at an odd slot, which
  // takes its second bank beyond N cycles. The registered multipliers of
  // the influence product add one cycle to the path.
  localparam int INVERSE_PATH = LATENCY + 2 * N + 2 * NORM_LATENCY + 1;
  localparam int SLOTS        = (INVERSE_PATH + N - 1) / N;
  localparam int ODD_SLOTS    = (SLOTS % 2 == 1) ? SLOTS : SLOTS + 1;
  localparam int READ_DELAY   = ODD_SLOTS * N - INVERSE_PATH;

  // Reads are issued eight cycles before the core takes the point: address
  // register, two cycles of memory, two exponent stages, two alignment stages.
  localparam int LAUNCH_POSITION = N - 8;

  localparam int DEPTH = 8 * N;
  localparam int D_W   = $clog2(DEPTH);

  generate
    if (READ_DELAY > 2 * N - 3) begin : bad_schedule
      // The product normalizer cannot hold a column that long.
      z_engine_schedule_does_not_fit missing ();
    end
  endgenerate

  // ==========================================================================
  // Input registers
  // ==========================================================================

  // Every control input is registered here, so the engine acts a cycle
  // after the node core. Each part of the engine gets its own copy of abort,
  // kept so that opt_merge does not fold the copies of the four engines
  // into one flip-flop.
  logic         abort_read, abort_core, abort_product, abort_buffer;
  logic         col_start_q, col_ready_q;
  logic [B-1:0] col_index_q;
  logic [7:0]   col_emax_q, col_eg_q;

  (* keep *)
  always_ff @(posedge clk)
    abort_read <= abort;

  (* keep *)
  always_ff @(posedge clk)
    abort_core <= abort;

  (* keep *)
  always_ff @(posedge clk)
    abort_product <= abort;

  (* keep *)
  always_ff @(posedge clk)
    abort_buffer <= abort;

  always_ff @(posedge clk) begin
    col_start_q <= col_start;
    col_ready_q <= col_ready;
    col_index_q <= col_index[B-1:0];
    col_emax_q  <= col_emax;
    col_eg_q    <= col_eg;
  end

  logic clear_read, clear_product, clear_buffer;

  assign clear_read    = rst || abort_read;
  assign clear_product = rst || abort_product;
  assign clear_buffer  = rst || abort_buffer;

  // ==========================================================================
  // Column acceptance and output credit
  // ==========================================================================

  logic           pending;
  logic [B-1:0]   pending_index;
  logic [7:0]     pending_emax, pending_eg;
  logic [D_W:0]   reserved;
  logic           accept, launch;
  logic           pop;
  logic           slot_odd;
  logic [B-1:0]   core_position;

  // A column is taken when col_start and col_ready are both high, and the
  // engine accepts it a cycle later from the input register. col_ready
  // therefore stays low for the two cycles before pending and reserved show
  // the column, so that a col_start held high is taken once.
  always_ff @(posedge clk)
    col_ready <= !rst && !(col_start && col_ready) && !accept && !pending
                 && reserved <= (D_W+1)'(DEPTH - N);

  assign accept = col_start_q && col_ready_q;
  assign launch = pending && slot_odd && core_position == B'(LAUNCH_POSITION);

  always_ff @(posedge clk)
    if (clear_read) begin
      pending  <= 1'b0;
      reserved <= '0;
    end else begin
      if (accept) begin
        pending       <= 1'b1;
        pending_index <= col_index_q;
        pending_emax  <= col_emax_q;
        pending_eg    <= col_eg_q;
      end else if (launch) begin
        pending <= 1'b0;
      end
      reserved <= reserved + (accept ? (D_W+1)'(N) : '0) - (pop ? (D_W+1)'(1) : '0);
    end

  always_ff @(posedge clk)
    if (rst)
      slot_odd <= 1'b0;
    else if (core_position == B'(N - 1))
      slot_odd <= ~slot_odd;

  // ==========================================================================
  // Forward reads and alignment
  // ==========================================================================

  logic           reading;
  logic [B-1:0]   read_z;
  logic [B-1:0]   read_index;
  logic [7:0]     read_emax, read_eg;

  always_ff @(posedge clk)
    if (clear_read) begin
      reading    <= 1'b0;
      read_z     <= '0;
      read_index <= '0;
    end else if (launch) begin
      reading    <= 1'b1;
      read_z     <= '0;
      read_index <= pending_index;
      read_emax  <= pending_emax;
      read_eg    <= pending_eg;
    end else if (reading) begin
      read_z <= B'(count_up(7'(read_z)));
      if (read_z == B'(N - 1))
        reading <= 1'b0;
    end

  always_ff @(posedge clk) begin
    col_addr  <= 12'({read_index, read_z});
    lexp_addr <= {read_index[B-1:B-2], 6'(read_z)};
  end

  logic [6:0]         fwd_valid;
  logic [TAG_W-1:0]   fwd_tag [0:6];
  logic signed [17:0] fwd_re, fwd_im, fwd_re_q, fwd_im_q;
  logic signed [8:0]  fwd_difference;
  logic [4:0]         fwd_shift;
  logic [17:0]        fwd_below;

  always_ff @(posedge clk) begin
    fwd_valid  <= clear_read ? '0 : {fwd_valid[5:0], reading};
    fwd_tag[0] <= {6'(read_index), read_emax, read_eg};
    for (int stage = 1; stage < 7; stage++)
      fwd_tag[stage] <= fwd_tag[stage-1];
    fwd_re         <= $signed(col_rdata[35:18]);
    fwd_im         <= $signed(col_rdata[17:0]);
    fwd_difference <= $signed({fwd_tag[2][15], fwd_tag[2][15:8]}) - $signed({lexp_rdata[7], lexp_rdata});
    fwd_re_q       <= fwd_re;
    fwd_im_q       <= fwd_im;
    fwd_shift      <= clamp_shift(fwd_difference);
    fwd_below      <= align_below(clamp_shift(fwd_difference));
  end

  logic signed [17:0] aligned_re, aligned_im;

  fft_align align_re (.clk(clk), .in(fwd_re_q), .shift(fwd_shift), .below(fwd_below), .out(aligned_re));
  fft_align align_im (.clk(clk), .in(fwd_im_q), .shift(fwd_shift), .below(fwd_below), .out(aligned_im));

  // ==========================================================================
  // FFT core, shared by forward and inverse lines
  // ==========================================================================

  logic                   inv_valid;
  logic [TAG_W-1:0]       inv_tag;
  logic signed [17:0]     inv_re, inv_im;
  logic                   core_valid;
  logic                   core_out_valid, core_out_inverse;

  // Outputs left unused
  // verilator lint_off UNUSEDSIGNAL
  logic [B-1:0]           core_out_index;
  logic [4:0]             core_out_shift;
  logic                   pn_ahead_valid;
  logic [B-1:0]           pn_ahead_index, pn_index;
  logic [TAG_W-1:0]       pn_tag, pn_ahead_tag;
  logic [TAG_W:0]         norm_tag, norm_ahead_tag;
  // verilator lint_on UNUSEDSIGNAL
  logic [TAG_W-1:0]       core_out_tag;
  logic signed [WOUT-1:0] core_out_re, core_out_im;

  assign core_valid = fwd_valid[6] || inv_valid;

  // Inverse lines leave the core with re and im exchanged. The normalizer
  // treats both parts alike, and the write-back path, which takes inverse
  // lines only, swaps them back in its wiring.
  fft_core #(.N(N), .MUL_W(MUL_W), .TAG_W(TAG_W), .SWAP_BACK(1'b0)) core (
    .clk         (clk),
    .rst         (rst),
    .clear       (abort_core),
    .in_valid    (core_valid),
    .in_flush    (!core_valid),
    .in_inverse  (inv_valid),
    .in_tag      (inv_valid ? inv_tag : fwd_tag[6]),
    .in_re       (inv_valid ? inv_re : aligned_re),
    .in_im       (inv_valid ? inv_im : aligned_im),
    .in_position (core_position),
    .out_valid   (core_out_valid),
    .out_index   (core_out_index),
    .out_inverse (core_out_inverse),
    .out_tag     (core_out_tag),
    .out_re      (core_out_re),
    .out_im      (core_out_im),
    .out_shift   (core_out_shift)
  );

  // ==========================================================================
  // Shared normalizer and influence lookup
  // ==========================================================================

  logic               norm_ahead_valid;
  logic [B-1:0]       norm_ahead_index;
  logic               norm_valid;
  logic [B-1:0]       norm_index;
  logic signed [5:0]  norm_shift;
  logic signed [17:0] norm_re, norm_im;

  fft_normalizer #(.N(N), .W(WOUT), .TAG_W(TAG_W + 1), .READ_DELAY(0)) norm (
    .clk         (clk),
    .rst         (rst),
    .clear       (abort_core),
    .in_valid    (core_out_valid),
    .in_tag      ({core_out_inverse, core_out_tag}),
    .in_re       (core_out_re),
    .in_im       (core_out_im),
    .ahead_valid (norm_ahead_valid),
    .ahead_index (norm_ahead_index),
    .ahead_tag   (norm_ahead_tag),
    .out_valid   (norm_valid),
    .out_index   (norm_index),
    .out_tag     (norm_tag),
    .out_shift   (norm_shift),
    .out_re      (norm_re),
    .out_im      (norm_im)
  );

  logic               fn_ahead_valid;
  logic [B-1:0]       fn_ahead_index;
  logic               fn_valid;
  logic [TAG_W-1:0]   fn_tag;
  logic signed [5:0]  fn_shift;
  logic signed [17:0] fn_re, fn_im;

  assign fn_ahead_valid = norm_ahead_valid && !norm_ahead_tag[TAG_W];
  assign fn_ahead_index = norm_ahead_index;
  assign fn_valid       = norm_valid && !norm_tag[TAG_W];
  assign fn_tag         = norm_tag[TAG_W-1:0];
  assign fn_shift       = norm_shift;
  assign fn_re          = norm_re;
  assign fn_im          = norm_im;

  // Columns in the forward normalizer, in launch order. The influence table
  // is read from the normalizer's ahead index, four cycles ahead of its
  // output, so that the entry and the point meet without a wait.
  logic [B-1:0] forward_cols [0:3];
  logic [1:0]   forward_write, forward_read;
  logic [18:0]  g_q;

  always_ff @(posedge clk) begin
    if (launch)
      forward_cols[forward_write] <= pending_index;
    if (clear_product) begin
      forward_write <= '0;
      forward_read  <= '0;
    end else begin
      if (launch)
        forward_write <= forward_write + 1'b1;
      if (fn_ahead_valid && fn_ahead_index == B'(N - 1))
        forward_read <= forward_read + 1'b1;
    end
    g_addr <= 12'({fn_ahead_valid ? forward_cols[forward_read] : B'(0), fn_ahead_index});
    g_q    <= g_rdata;
  end

  // ==========================================================================
  // Exact influence products
  // ==========================================================================

  // One MULT18X18D per part takes the upper 18 bits of the entry as an
  // unsigned operand, with its input and output registers, and the lowest
  // bit is added in the fabric.
  logic signed [35:0] upper_re, upper_im;
  logic signed [17:0] lowest_re, lowest_im, lowest_re_q, lowest_im_q;
  logic [1:0]         upper_valid;
  logic [TAG_W-1:0]   upper_tag [0:1];

  // Exponent sums in 10 bits. The low byte of the product tag, free after
  // the forward pass, carries the upper bits of Ec + c + s1 + Eg and the
  // range error of the column to the write-back.
  logic [9:0]         forward_exp, product_base;

  assign forward_exp  = 10'($signed(fn_tag[15:8])) + 10'(C) + 10'(fn_shift);
  assign product_base = forward_exp + 10'($signed(fn_tag[7:0]));
  logic               product_valid;
  logic [TAG_W-1:0]   product_tag;
  logic signed [36:0] product_re, product_im;

  fft_mult18 #(.B_SIGNED(1'b0)) upper_mult_re (
    .clk(clk), .enable(1'b1), .a(fn_re), .b(g_q[18:1]), .p(upper_re)
  );
  fft_mult18 #(.B_SIGNED(1'b0)) upper_mult_im (
    .clk(clk), .enable(1'b1), .a(fn_im), .b(g_q[18:1]), .p(upper_im)
  );

  always_ff @(posedge clk) begin
    upper_valid  <= clear_product ? '0 : {upper_valid[0], fn_valid};
    upper_tag[0] <= {fn_tag[21:16], product_base[7:0], 5'd0, exp_out_of_range(forward_exp), product_base[9:8]};
    upper_tag[1] <= upper_tag[0];
    lowest_re    <= g_q[0] ? fn_re : '0;
    lowest_im    <= g_q[0] ? fn_im : '0;
    lowest_re_q  <= lowest_re;
    lowest_im_q  <= lowest_im;

    product_valid <= upper_valid[1] && !clear_product;
    product_re    <= (37'(upper_re) <<< 1) + 37'(lowest_re_q);
    product_im    <= (37'(upper_im) <<< 1) + 37'(lowest_im_q);
    product_tag   <= upper_tag[1];
  end

  // Product normalizer, natural order: exponent Ec + c + s1 + Eg + s2
  logic               pn_valid;
  logic signed [5:0]  pn_shift;

  fft_normalizer #(.N(N), .W(37), .TAG_W(TAG_W), .READ_DELAY(READ_DELAY), .REORDER(1'b0)) product_norm (
    .clk         (clk),
    .rst         (rst),
    .clear       (abort_product),
    .in_valid    (product_valid),
    .in_tag      (product_tag),
    .in_re       (product_re),
    .in_im       (product_im),
    .ahead_valid (pn_ahead_valid),
    .ahead_index (pn_ahead_index),
    .ahead_tag   (pn_ahead_tag),
    .out_valid   (pn_valid),
    .out_index   (pn_index),
    .out_tag     (pn_tag),
    .out_shift   (pn_shift),
    .out_re      (inv_re),
    .out_im      (inv_im)
  );

  logic [9:0] product_exp;

  assign product_exp = {pn_tag[1:0], pn_tag[15:8]} + 10'(pn_shift);
  assign inv_valid   = pn_valid;
  assign inv_tag     = {pn_tag[21:16], product_exp[7:0], 7'd0, pn_tag[2] | exp_out_of_range(product_exp)};

  // ==========================================================================
  // Write-back buffer
  // ==========================================================================

  logic               in_valid_i;
  logic [B-1:0]       in_index;
  logic [13:0]        in_column;
  logic [9:0]         in_exp;
  logic               in_error;
  logic signed [5:0]  in_shift;
  logic signed [17:0] in_re, in_im;

  assign in_valid_i = norm_valid && norm_tag[TAG_W];
  assign in_index   = norm_index;
  assign in_column  = norm_tag[21:8];
  assign in_shift   = norm_shift;
  assign in_exp     = 10'($signed(in_column[7:0])) + 10'(C) + 10'(in_shift);
  assign in_error   = norm_tag[0] | exp_out_of_range(in_exp);
  assign in_re      = norm_im;
  assign in_im      = norm_re;

  // Point buffer: FIFO of DEPTH words, read one cycle after a word lands.
  // The next read address and out_valid are chosen between precomputed
  // values, so out_ready reaches the EBR address through one multiplexer.
  // A word is never read in the cycle it is written, so the collision
  // behavior is free and the buffer fits one PDPW16KD.
  (* no_rw_check *)
  logic [35:0]  buffer [0:DEPTH-1];
  logic [D_W:0] write_pointer, read_pointer, read_following;
  // verilator lint_off UNUSEDSIGNAL
  logic [D_W:0] next_read;
  // verilator lint_on UNUSEDSIGNAL
  logic [35:0]  buffer_q;
  logic         valid_q;

  assign next_read = pop ? read_following : read_pointer;

  always_ff @(posedge clk) begin
    if (in_valid_i && !clear_buffer)
      buffer[write_pointer[D_W-1:0]] <= {in_re, in_im};
    buffer_q <= buffer[next_read[D_W-1:0]];
    if (clear_buffer) begin
      write_pointer  <= '0;
      read_pointer   <= '0;
      read_following <= (D_W+1)'(1);
      valid_q        <= 1'b0;
    end else begin
      if (in_valid_i)
        write_pointer <= write_pointer + 1'b1;
      if (pop) begin
        read_pointer   <= read_following;
        read_following <= read_following + 1'b1;
      end
      valid_q <= pop ? write_pointer != read_following : write_pointer != read_pointer;
    end
  end

  // Column numbers and exponents, one entry per column in the buffer
  localparam int COLS = DEPTH / N;

  logic [14:0]              info [0:COLS-1];
  logic [$clog2(COLS):0]    info_write, info_read;
  logic [B-1:0]             out_z;

  always_ff @(posedge clk) begin
    if (in_valid_i && in_index == '0 && !clear_buffer)
      info[info_write[$clog2(COLS)-1:0]] <= {in_error, in_column[13:8], in_exp[7:0]};
    col_done <= 1'b0;
    if (clear_buffer) begin
      info_write <= '0;
      info_read  <= '0;
      out_z      <= '0;
    end else begin
      if (in_valid_i && in_index == '0)
        info_write <= info_write + 1'b1;
      if (pop) begin
        out_z <= B'(count_up(7'(out_z)));
        if (out_z == B'(N - 1)) begin
          info_read      <= info_read + 1'b1;
          col_done       <= 1'b1;
          col_done_index <= info[info_read[$clog2(COLS)-1:0]][13:8];
          col_done_exp   <= info[info_read[$clog2(COLS)-1:0]][7:0];
          col_done_error <= info[info_read[$clog2(COLS)-1:0]][14];
        end
      end
    end
  end

  // The column of the next word is read a cycle ahead into a register, so
  // that out_addr leaves from flip-flops. An entry is written with the first
  // word of its column, two cycles before that word can be popped.
  logic [$clog2(COLS)-1:0] info_next;
  logic [B-1:0]            out_column;

  assign info_next = info_read[$clog2(COLS)-1:0] + $clog2(COLS)'(pop && out_z == B'(N - 1));

  always_ff @(posedge clk)
    out_column <= clear_buffer ? '0 : info[info_next][8 +: B];

  assign out_valid = valid_q;
  assign pop       = out_valid && out_ready;
  assign out_data  = buffer_q;
  assign out_addr  = 12'({out_column, out_z});

endmodule
