// ============================================================================
// xy_engine.sv  Row-column 2D FFT engine with corner turn
// ============================================================================

module xy_engine
  import fft_pkg::*;
#(
  parameter int N     = 64,
  parameter int T     = 4,
  parameter int MUL_W = 25
) (
  input  logic        clk,
  input  logic        rst,

  output logic [11:0] bank_addr,
  output logic        bank_we,
  output logic [35:0] bank_wdata,
  input  logic [35:0] bank_rdata,

  input  logic [1:0]  node_x,
  input  logic [1:0]  node_y,

  input  logic        fwd_start,
  input  logic [7:0]  charge_exp,
  output logic        line_done,
  output logic [5:0]  line_kx,
  output logic [7:0]  line_exp,

  input  logic        line_ready,
  input  logic [5:0]  line_ready_kx,
  output logic [8:0]  fexp_addr,
  input  logic [7:0]  fexp_rdata,
  output logic        inv_done,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [5:0]  rexp_addr,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  rexp_rdata,
  output logic [7:0]  potential_exp,
  output logic        exponent_error,

  // verilator lint_off SYMRSVDWORD
  input  logic        abort
  // verilator lint_on SYMRSVDWORD
);

  localparam int B       = $clog2(N);
  localparam int WOUT    = core_width(N, MUL_W);
  localparam int C       = core_shift(N, MUL_W);
  localparam int K       = 4;
  localparam int FRAMES  = N / 8;
  localparam int TAG_W   = 6 + 8;

  // Reads are issued from counters eight cycles before the core takes the
  // point: address register, two cycles of memory, the input register of
  // the bank word, the source choice, two alignment stages.
  localparam int LAUNCH_POSITION = N - 8;

  typedef enum logic [2:0] {IDLE, ROW, COL, KY, KX} pass_t;

  pass_t pass;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  // Every input is registered here, so the engine acts a cycle after the
  // node core. Each part of the engine gets its own copy of abort. The
  // control registers are kept, because the four engines see the same abort,
  // fwd_start and line_ready nets in some netlists and opt_merge would
  // otherwise fold their registers into one.
  logic        abort_core, abort_read, abort_pass;
  logic        fwd_start_q;
  logic [7:0]  charge_exp_q;
  logic        line_ready_q;
  logic [5:0]  line_ready_kx_q;
  logic [35:0] bank_rdata_q;
  logic [7:0]  fexp_rdata_q;

  (* keep *)
  always_ff @(posedge clk)
    abort_core <= abort;

  (* keep *)
  always_ff @(posedge clk)
    abort_read <= abort;

  (* keep *)
  always_ff @(posedge clk)
    abort_pass <= abort;

  (* keep *)
  always_ff @(posedge clk) begin
    fwd_start_q     <= fwd_start;
    line_ready_q    <= line_ready;
    line_ready_kx_q <= line_ready_kx;
  end

  always_ff @(posedge clk) begin
    charge_exp_q    <= charge_exp;
    bank_rdata_q    <= bank_rdata;
    fexp_rdata_q    <= fexp_rdata;
  end

  // ==========================================================================
  // Column-pass kx order
  // ==========================================================================

  function automatic logic [5:0] kx_of(input logic [5:0] m, input logic [1:0] tx,
                                       input logic [1:0] ty);
    logic [3:0] d;
    logic [1:0] r;
    logic [1:0] dx, dy;
    logic [1:0] x, y;
    logic [3:0] dest;
    if (T == 4) begin
      d = m[3:0];
      r = m[5:4];
      // Displacements modulo 4, so -1 is written as 3
      case (d)
        4'd0:  {dx, dy} = {2'd1, 2'd0};
        4'd1:  {dx, dy} = {2'd0, 2'd1};
        4'd2:  {dx, dy} = {2'd3, 2'd0};
        4'd3:  {dx, dy} = {2'd0, 2'd3};
        4'd4:  {dx, dy} = {2'd1, 2'd1};
        4'd5:  {dx, dy} = {2'd3, 2'd3};
        4'd6:  {dx, dy} = {2'd1, 2'd3};
        4'd7:  {dx, dy} = {2'd3, 2'd1};
        4'd8:  {dx, dy} = {2'd2, 2'd0};
        4'd9:  {dx, dy} = {2'd0, 2'd2};
        4'd10: {dx, dy} = {2'd2, 2'd2};
        4'd11: {dx, dy} = {2'd2, 2'd1};
        4'd12: {dx, dy} = {2'd2, 2'd3};
        4'd13: {dx, dy} = {2'd1, 2'd2};
        4'd14: {dx, dy} = {2'd3, 2'd2};
        default: {dx, dy} = {2'd0, 2'd0};
      endcase
      x = tx + dx;
      y = ty + dy;
      dest = {y, x};
    end else begin
      d = {2'b00, m[1:0]};
      r = m[3:2];
      case (d[1:0])
        2'd0:    {dx, dy} = {2'd1, 2'd0};
        2'd1:    {dx, dy} = {2'd0, 2'd1};
        2'd2:    {dx, dy} = {2'd1, 2'd1};
        default: {dx, dy} = {2'd0, 2'd0};
      endcase
      x = (tx + dx) & 2'd1;
      y = (ty + dy) & 2'd1;
      dest = {2'b00, y[0], x[0]};
    end
    return 6'(K * int'(dest) + int'(r));
  endfunction

  // ==========================================================================
  // FFT core and normalizer
  // ==========================================================================

  logic                   core_valid;
  logic [TAG_W-1:0]       core_tag;
  logic signed [17:0]     core_re, core_im;
  logic [B-1:0]           core_position;
  logic                   core_out_valid;

  // Outputs left unused
  // verilator lint_off UNUSEDSIGNAL
  logic                   core_out_inverse;
  logic [B-1:0]           core_out_index;
  logic [4:0]             core_out_shift;
  logic                   norm_ahead_valid;
  logic [B-1:0]           norm_ahead_index;
  // verilator lint_on UNUSEDSIGNAL
  logic [TAG_W-1:0]       core_out_tag;
  logic signed [WOUT-1:0] core_out_re, core_out_im;
  logic                   core_inverse;

  assign core_inverse = pass == KY || pass == KX;

  fft_core #(.N(N), .MUL_W(MUL_W), .TAG_W(TAG_W)) core (
    .clk         (clk),
    .rst         (rst),
    .clear       (abort_core),
    .in_valid    (core_valid),
    .in_flush    (!core_valid),
    .in_inverse  (core_inverse),
    .in_tag      (core_tag),
    .in_re       (core_re),
    .in_im       (core_im),
    .in_position (core_position),
    .out_valid   (core_out_valid),
    .out_index   (core_out_index),
    .out_inverse (core_out_inverse),
    .out_tag     (core_out_tag),
    .out_re      (core_out_re),
    .out_im      (core_out_im),
    .out_shift   (core_out_shift)
  );

  logic                   norm_valid;
  logic [B-1:0]           norm_index;
  logic [TAG_W-1:0]       norm_tag;
  logic signed [5:0]      norm_shift;
  logic signed [17:0]     norm_re, norm_im;
  // verilator lint_off UNUSEDSIGNAL
  logic [TAG_W-1:0]       norm_ahead_tag;
  // verilator lint_on UNUSEDSIGNAL

  fft_normalizer #(.N(N), .W(WOUT), .TAG_W(TAG_W), .READ_DELAY(0)) normalizer (
    .clk       (clk),
    .rst       (rst),
    .clear     (abort_core),
    .in_valid  (core_out_valid),
    .in_tag    (core_out_tag),
    .in_re     (core_out_re),
    .in_im     (core_out_im),
    .ahead_valid (norm_ahead_valid),
    .ahead_index (norm_ahead_index),
    .ahead_tag   (norm_ahead_tag),
    .out_valid (norm_valid),
    .out_index (norm_index),
    .out_tag   (norm_tag),
    .out_shift (norm_shift),
    .out_re    (norm_re),
    .out_im    (norm_im)
  );

  // ==========================================================================
  // Corner turn and exponent tables
  // ==========================================================================

  // Written and read in different passes, never in one cycle. The buffer is
  // split by the top address bit into two halves that each map to EBR
  // without a read multiplexer, and the half is chosen after a fabric
  // register, so that no logic follows the EBR clock-to-output time.
  (* no_rw_check *)
  logic [35:0]    corner_low  [0:N*N/2-1];
  (* no_rw_check *)
  logic [35:0]    corner_high [0:N*N/2-1];
  logic           ct_we;
  logic [2*B-1:0] ct_waddr, ct_raddr;
  logic [35:0]    ct_wdata, ct_low_q, ct_high_q, ct_low_q2, ct_high_q2, ct_q3;
  logic           ct_half, ct_half_q;

  always_ff @(posedge clk) begin
    if (ct_we && !ct_waddr[2*B-1])
      corner_low[ct_waddr[2*B-2:0]] <= ct_wdata;
    if (ct_we && ct_waddr[2*B-1])
      corner_high[ct_waddr[2*B-2:0]] <= ct_wdata;
    ct_low_q   <= corner_low[ct_raddr[2*B-2:0]];
    ct_high_q  <= corner_high[ct_raddr[2*B-2:0]];
    ct_half    <= ct_raddr[2*B-1];
    ct_low_q2  <= ct_low_q;
    ct_high_q2 <= ct_high_q;
    ct_half_q  <= ct_half;
    ct_q3      <= ct_half_q ? ct_high_q2 : ct_low_q2;
  end

  // Row exponents: Er in the forward pass, Eo in the inverse pass
  logic [7:0]   row_exp [0:N-1];
  logic         row_exp_we, line_exp_we;
  logic [B-1:0] row_exp_waddr, line_exp_waddr;
  logic [7:0]   exp_wdata;
  logic [7:0]   rexp_q;

  always_ff @(posedge clk) begin
    if (row_exp_we)
      row_exp[row_exp_waddr] <= exp_wdata;
    rexp_q     <= row_exp[rexp_addr[B-1:0]];
    rexp_rdata <= rexp_q;
  end

  // Point exponents of the column and kx passes
  // Row exponents in the lower half and line exponents in the upper half
  // of one EBR, which replaces two distributed copies. The two are never
  // written in one cycle, and a pass reads one of them. The read is issued
  // from the next read position, a cycle early, so that the EBR output
  // passes a fabric register. A read that meets a write is never used.
  (* ram_style = "block", no_rw_check *)
  logic [7:0]   exp_table [0:2*N-1];
  logic [B-1:0] table_raddr;
  logic         table_upper;
  logic [7:0]   exp_table_q, table_exp_q;

  always_ff @(posedge clk) begin
    if (row_exp_we || line_exp_we)
      exp_table[{line_exp_we, line_exp_we ? line_exp_waddr : row_exp_waddr}] <= exp_wdata;
    exp_table_q <= exp_table[{table_upper, table_raddr}];
    table_exp_q <= exp_table_q;
  end

  // ==========================================================================
  // Inverse ky queue and frame exponent fetch
  // ==========================================================================

  logic [5:0]   ready_fifo [0:N-1];
  logic [B:0]   ready_write, ready_read;
  logic         ready_empty;
  logic         fetch_start;

  assign ready_empty = ready_write == ready_read;

  always_ff @(posedge clk) begin
    if (line_ready_q && pass != IDLE)
      ready_fifo[ready_write[B-1:0]] <= line_ready_kx_q;
    if (rst || abort_read || fwd_start_q) begin
      ready_write <= '0;
      ready_read  <= '0;
    end else begin
      if (line_ready_q && pass != IDLE)
        ready_write <= ready_write + 1'b1;
      if (fetch_start)
        ready_read <= ready_read + 1'b1;
    end
  end

  logic                  fetching;
  logic [$clog2(FRAMES):0] fetch_count;
  logic [3:0]            fetch_pipe;
  logic [$clog2(FRAMES):0] fetch_slot;
  logic [5:0]            fetch_kx;
  logic                  pending;
  logic [5:0]            pending_kx;
  logic [7:0]            pending_emax;
  logic [7:0]            pending_frame [0:FRAMES-1];
  logic                  take_pending;

  assign fetch_start = pass == KY && !ready_empty && !fetching && !pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_kx    <= '0;
      fetch_count <= '0;
    end
    if (rst || abort_read || pass == IDLE) begin
      fetching   <= 1'b0;
      pending    <= 1'b0;
      fetch_pipe <= '0;
    end else begin
      fetch_pipe <= {fetch_pipe[2:0], fetching && fetch_count != ($clog2(FRAMES) + 1)'(FRAMES)};
      if (fetch_start) begin
        fetching    <= 1'b1;
        fetch_count <= '0;
        fetch_slot  <= '0;
        fetch_kx    <= ready_fifo[ready_read[B-1:0]];
      end else if (fetching) begin
        if (fetch_count != ($clog2(FRAMES) + 1)'(FRAMES))
          fetch_count <= fetch_count + 1'b1;
        if (fetch_pipe[3]) begin
          pending_frame[fetch_slot[$clog2(FRAMES)-1:0]] <= fexp_rdata_q;
          if (fetch_slot == '0 || $signed(fexp_rdata_q) > $signed(pending_emax))
            pending_emax <= fexp_rdata_q;
          fetch_slot <= fetch_slot + 1'b1;
          if (fetch_slot == ($clog2(FRAMES) + 1)'(FRAMES - 1)) begin
            fetching   <= 1'b0;
            pending    <= 1'b1;
            pending_kx <= fetch_kx;
          end
        end
      end
      if (take_pending)
        pending <= 1'b0;
    end
    fexp_addr <= {fetch_kx, 3'(fetch_count)};
  end

  // ==========================================================================
  // Reader
  // ==========================================================================

  logic           go;
  logic           launch;
  logic           reading;
  logic           read_single;
  logic [B-1:0]   read_line, read_point;
  logic [5:0]     read_kx;
  logic [7:0]     read_exp;
  logic [7:0]     active_frame [0:FRAMES-1];
  logic [7:0]     row_max, line_max, out_max;
  logic [7:0]     charge_level;

  // The core's position counts on every cycle outside reset, since its flush
  // input is the inverse of its valid, so the launch position is decoded a
  // cycle ahead into at_launch. The decode of the position register led the
  // path into the exponent table's read address (runs/pnr-full, run 44,
  // seed 3).
  logic           at_launch;

  always_ff @(posedge clk)
    if (rst) at_launch <= 1'b0;
    else     at_launch <= core_position == B'(LAUNCH_POSITION - 1);

  assign launch       = at_launch &&
                        ((go && pass != KY) || (pass == KY && pending));
  assign take_pending = launch && pass == KY;

  always_ff @(posedge clk) begin
    if (rst || abort_read) begin
      reading    <= 1'b0;
      read_line  <= '0;
      read_point <= '0;
      read_kx    <= '0;
    end else if (launch) begin
      reading     <= 1'b1;
      read_single <= pass == KY;
      read_line   <= '0;
      read_point  <= '0;
      if (pass == KY) begin
        read_kx  <= pending_kx;
        read_exp <= pending_emax;
        for (int b = 0; b < FRAMES; b++)
          active_frame[b] <= pending_frame[b];
      end else begin
        read_exp <= pass == ROW ? charge_level : pass == COL ? row_max : line_max;
      end
    end else if (reading) begin
      read_point <= B'(count_up(7'(read_point)));
      if (read_point == B'(N - 1)) begin
        read_line <= B'(count_up(7'(read_line)));
        if (read_single || read_line == B'(N - 1))
          reading <= 1'b0;
      end
    end
  end

  // Stage 0: addresses and the line tag
  logic [5:0]     s0_index;
  logic [2*B-1:0] s0_bank_addr;
  logic [7:0]     s0_frame_exp;

  always_comb begin
    s0_index = 6'(read_line);
    case (pass)
      COL:     s0_index = kx_of(6'(read_line), node_x, node_y);
      KY:      s0_index = read_kx;
      default: s0_index = 6'(read_line);
    endcase
    s0_bank_addr = (pass == KY) ? {read_kx[B-1:0], read_point} : {read_line, read_point};
    s0_frame_exp = active_frame[$clog2(FRAMES)'(read_point >> 3)];
  end

  assign table_raddr = launch ? '0 : B'(count_up(7'(read_point)));
  assign table_upper = pass == KX;

  always_ff @(posedge clk)
    ct_raddr <= (pass == COL) ? {read_point, s0_index[B-1:0]} : {read_line, read_point};

  // Stage 1: point exponent
  // The pass is decoded at stage 0 and travels with the point, so no stage
  // reads the pass register itself.
  logic               s1_valid, s2_valid, s3_valid, s4_valid, s5_valid, s6_valid, core_valid_q;
  logic [TAG_W-1:0]   s1_tag, s2_tag, s3_tag, s4_tag, s5_tag, s6_tag, core_tag_q;
  logic [7:0]         s1_frame_exp;
  logic [7:0]         s1_point_exp;
  logic signed [8:0]  s2_difference;
  logic [4:0]         s3_shift, s4_shift;
  logic               s1_real, s2_real, s3_real, s4_real;
  logic               s1_from_bank, s2_from_bank, s3_from_bank, s4_from_bank;
  logic               s1_from_table, s1_from_frame;

  always_ff @(posedge clk) begin
    s1_valid      <= reading && !(rst || abort_read);
    s1_tag        <= {s0_index, read_exp};
    s1_frame_exp  <= s0_frame_exp;
    s1_real       <= pass == ROW;
    s1_from_bank  <= pass == ROW || pass == KY;
    s1_from_table <= pass == COL || pass == KX;
    s1_from_frame <= pass == KY;
    s2_valid      <= s1_valid && !(rst || abort_read);
    s2_tag        <= s1_tag;
    s2_difference <= $signed({s1_tag[7], s1_tag[7:0]}) - $signed({s1_point_exp[7], s1_point_exp});
    s2_real       <= s1_real;
    s2_from_bank  <= s1_from_bank;
    s3_valid      <= s2_valid && !(rst || abort_read);
    s3_tag        <= s2_tag;
    s3_shift      <= clamp_shift(s2_difference);
    s3_real       <= s2_real;
    s3_from_bank  <= s2_from_bank;
    s4_valid      <= s3_valid && !(rst || abort_read);
    s4_tag        <= s3_tag;
    s4_shift      <= s3_shift;
    s4_real       <= s3_real;
    s4_from_bank  <= s3_from_bank;
    s5_valid      <= s4_valid && !(rst || abort_read);
    s5_tag        <= s4_tag;
    s6_valid      <= s5_valid && !(rst || abort_read);
    s6_tag        <= s5_tag;
    core_valid_q  <= s6_valid && !(rst || abort_read);
    core_tag_q    <= s6_tag;
  end

  assign s1_point_exp = s1_from_table ? table_exp_q : s1_from_frame ? s1_frame_exp : s1_tag[7:0];

  // Stage 4: data from the bank or the corner turn, chosen into a register
  // of its own, so that the alignment's shift and sticky bit start from a
  // flip-flop (the choice in front of them was the worst core_clk path of
  // seed 3 in release run 13). Stage 5: alignment, two cycles.
  logic signed [17:0] s5_re, s5_im;
  logic [4:0]         s5_shift;
  logic [17:0]        s5_below;

  always_ff @(posedge clk) begin
    s5_re    <= s4_from_bank ? $signed(bank_rdata_q[35:18]) : $signed(ct_q3[35:18]);
    s5_im    <= s4_real ? 18'sd0 : s4_from_bank ? $signed(bank_rdata_q[17:0]) : $signed(ct_q3[17:0]);
    s5_shift <= s4_shift;
    s5_below <= align_below(s4_shift);
  end

  fft_align align_re (.clk(clk), .in(s5_re), .shift(s5_shift), .below(s5_below), .out(core_re));
  fft_align align_im (.clk(clk), .in(s5_im), .shift(s5_shift), .below(s5_below), .out(core_im));

  assign core_valid = core_valid_q;
  assign core_tag   = core_tag_q;

  // ==========================================================================
  // Writer
  // ==========================================================================

  logic [5:0]       norm_line;
  logic [7:0]       norm_exp;
  logic             norm_last;
  logic             write_bank;
  logic [B:0]       lines_done;

  assign norm_line = norm_tag[13:8];
  assign norm_exp  = norm_tag[7:0] + 8'(C) + 8'(norm_shift);

  // The 8-bit exponent wraps, so every line whose exponent left the range
  // is reported, once, in the cycle after its last point.
  logic [9:0] norm_exp_full;

  assign norm_exp_full = 10'($signed(norm_tag[7:0])) + 10'(C) + 10'(norm_shift);
  assign norm_last = norm_valid && norm_index == B'(N - 1);

  logic write_next;

  assign write_next = norm_valid && (pass == COL || pass == KX) && !(rst || abort_pass);

  always_ff @(posedge clk) begin
    ct_we      <= norm_valid && (pass == ROW || pass == KY) && !(rst || abort_pass);
    ct_waddr   <= (pass == ROW) ? {norm_line[B-1:0], norm_index} : {norm_index, norm_line[B-1:0]};
    ct_wdata   <= {norm_re, norm_im};
    write_bank <= write_next;
    bank_wdata <= {norm_re, (pass == KX) ? 18'd0 : norm_im};
    bank_addr  <= 12'(write_next ? {norm_line[B-1:0], norm_index} : s0_bank_addr);
  end

  assign bank_we = write_bank;

  // Line and row exponents, a cycle after the line's last point
  logic       last_q;
  logic [5:0] line_q;
  logic [7:0] exp_q;

  always_ff @(posedge clk) begin
    last_q <= norm_last && !(rst || abort_pass);
    line_q <= norm_line;
    exp_q  <= norm_exp;

    exponent_error <= norm_last && !(rst || abort_pass) && exp_out_of_range(norm_exp_full);
  end

  // Running maximum compare
  // The exponent is constant over a line and the maximum changes only at a
  // line's end, so the compare is registered a cycle ahead, from the line's
  // second-last point, which keeps the carry chain out of the update. The
  // maximum of the pass is registered before it, a further cycle ahead.
  logic [7:0] pass_max, pass_max_q;
  logic       exp_above;

  assign pass_max = (pass == ROW) ? row_max : (pass == KY) ? line_max : out_max;

  always_ff @(posedge clk) begin
    pass_max_q <= pass_max;
    exp_above  <= $signed(exp_q) > $signed(pass_max_q);
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (last_q && !(rst || abort_pass) && lines_done != '0 &&
        exp_above != ($signed(exp_q) > $signed(pass_max)))
      $fatal(1, "xy_engine: line exponent changed within the line");
`endif

  assign exp_wdata      = exp_q;
  assign row_exp_we     = last_q && (pass == ROW || pass == KX);
  assign row_exp_waddr  = line_q[B-1:0];
  assign line_exp_we    = last_q && pass == KY;
  assign line_exp_waddr = line_q[B-1:0];

  // ==========================================================================
  // Pass sequencing
  // ==========================================================================

  always_ff @(posedge clk) begin
    line_done <= 1'b0;
    inv_done  <= 1'b0;
    if (rst) begin
      line_kx       <= '0;
      line_exp      <= '0;
      potential_exp <= '0;
    end
    if (rst || abort_pass) begin
      pass       <= IDLE;
      go         <= 1'b0;
      lines_done <= '0;
    end else begin
      if (launch && pass != KY)
        go <= 1'b0;

      // The line_done pulse follows the line's last bank write by one cycle
      if (last_q) begin
        lines_done <= (B+1)'(count_up(7'(lines_done)));
        case (pass)
          ROW: row_max  <= (lines_done == '0 || exp_above) ? exp_q : row_max;
          KY:  line_max <= (lines_done == '0 || exp_above) ? exp_q : line_max;
          KX:  out_max  <= (lines_done == '0 || exp_above) ? exp_q : out_max;
          default: ;
        endcase
        if (pass == COL) begin
          line_done <= 1'b1;
          line_kx   <= line_q;
          line_exp  <= exp_q;
        end
      end

      if (lines_done == (B+1)'(N)) begin
        lines_done <= '0;
        case (pass)
          ROW: begin
            pass <= COL;
            go   <= 1'b1;
          end
          COL: pass <= KY;
          KY: begin
            pass <= KX;
            go   <= 1'b1;
          end
          KX: begin
            pass          <= IDLE;
            inv_done      <= 1'b1;
            potential_exp <= out_max;
          end
          default: ;
        endcase
      end

      if (pass == IDLE && fwd_start_q) begin
        pass         <= ROW;
        go           <= 1'b1;
        charge_level <= charge_exp_q;
        lines_done   <= '0;
      end
    end
  end

`ifndef SYNTHESIS
  // at_launch is the decode of the position that it replaces
  always_ff @(posedge clk)
    if (!rst)
      assert (at_launch == (core_position == B'(LAUNCH_POSITION)))
        else $error("%m: at_launch %0b at position %0d", at_launch, core_position);
`endif

endmodule
