// ============================================================================
// particle_bus_bfm.sv  Particle processor side of the particle bus
// ============================================================================

`timescale 1ps/1ps

module particle_bus_bfm #(
  parameter int N = 16
) (
  input  logic        pb_clk,
  inout  wire  [35:0] pb_data,
  output logic        pb_write,
  output logic        pb_read,
  output logic        pb_first,
  input  logic        pb_valid,
  input  logic        pb_done,
  input  logic        pb_abort,
  input  logic [35:0] pb_data_released
);

  // ==========================================================================
  // Board and processor delays
  // ==========================================================================

  // Mid-range figures of the interface budget: clock-to-output 6 ns and 1 ns
  // of board flight each way
  realtime t_flight = 1000.0;
  realtime t_co     = 6000.0;

  int stall_percent = 0;      // idle cycles between load words
  int seed          = 1;

  logic        proc_clk;
  logic [35:0] drive_data;
  logic        drive_enable;
  int          stalls;
  int          cycles;

  lane_wire u_clock_flight (.in(pb_clk), .out(proc_clk));

  assign pb_data = drive_enable ? drive_data : 36'bz;

  initial begin
    u_clock_flight.delay_ps = t_flight;
    drive_enable = 1'b0;
    drive_data = '0;
    pb_write = 1'b0;
    pb_read = 1'b0;
    pb_first = 1'b0;
    stalls = 0;
    cycles = 0;
  end

  always @(posedge proc_clk) cycles++;

  // One processor cycle: outputs reach the node pins t_co + t_flight after
  // the processor's clock edge
  task automatic cycle(logic write, logic read, logic first, logic [35:0] data, logic drive);
    @(posedge proc_clk);
    #(t_co + t_flight);
    pb_write = write;
    pb_read = read;
    pb_first = first;
    drive_data = data;
    drive_enable = drive;
  endtask

  task automatic idle();
    cycle(1'b0, 1'b0, 1'b0, 36'h0, 1'b0);
  endtask

  function automatic bit stall_now();
    return stall_percent > 0 && ($urandom % 100) < stall_percent;
  endfunction

  // ==========================================================================
  // Load
  // ==========================================================================

  task automatic load_plane(int plane, int exponent, logic [17:0] charge[]);
    for (int a = 0; a < N * N; a++) begin
      while (stall_now()) begin
        idle();
        stalls++;
      end
      if (a == 0) cycle(1'b1, 1'b0, 1'b1, {2'(plane), 8'(exponent), 8'h00, charge[0]}, 1'b1);
      else        cycle(1'b1, 1'b0, 1'b0, {18'h0, charge[a]}, 1'b1);
    end
    idle();
  endtask

  // ==========================================================================
  // Unload
  // ==========================================================================

  logic [35:0] response[$];
  int          response_timeouts;

  initial response_timeouts = 0;

  // Unload timing in processor cycles, the request being cycle 0 and a word
  // sampled at the end of its cycle
  realtime first_sample, last_sample, last_edge, period;
  int      first_response_cycle, last_response_cycle;

  // Responses are sampled at the processor's clock edge as the pins were
  // one flight time earlier, which is well inside the data eye
  always @(posedge proc_clk) if (pb_valid === 1'b1 && unloading) begin
    if (response.size() == 0) first_sample = $realtime;
    last_sample = $realtime;
    response.push_back(pb_data);
  end

  bit unloading = 0;

  always @(posedge proc_clk) begin
    period = $realtime - last_edge;
    last_edge = $realtime;
  end

  task automatic unload(int start, int count, ref logic [35:0] words[$], input realtime limit);
    realtime t0, request_edge;
    response.delete();
    unloading = 1;
    cycle(1'b0, 1'b1, 1'b0, {6'h0, 14'(count - 1), 2'b00, 14'(start)}, 1'b1);
    request_edge = $realtime - t_co - t_flight;
    idle();
    t0 = $realtime;
    while (response.size() < count && $realtime - t0 < limit && pb_abort !== 1'b1) @(posedge proc_clk);
    @(posedge proc_clk);
    unloading = 0;
    if (response.size() < count) response_timeouts++;
    if (response.size() > 0) begin
      first_response_cycle = int'((first_sample - request_edge) / period) - 1;
      last_response_cycle  = int'((last_sample - request_edge) / period) - 1;
      $display("[pb] unload of %0d words: first response in cycle %0d, last in cycle %0d",
               response.size(), first_response_cycle, last_response_cycle);
    end
    words = response;
  endtask

  // ==========================================================================
  // Pin rule
  // ==========================================================================

  // A tristate net's drivers are resolved by Verilator only in the scope
  // that declares the net, so a compare with z on the inout port here sees
  // this model's own driver alone. The parent compares each pin with z there
  // and passes the result in on pb_data_released.
  int driven_invalid;     // pb_valid low, pb_data not released
  int released_valid;     // pb_valid high, pb_data not fully driven
  int valid_cycles;
  int quiet_cycles;

  initial begin
    driven_invalid = 0;
    released_valid = 0;
    valid_cycles   = 0;
    quiet_cycles   = 0;
  end

  // Sampled on the rising edge of pb_clk at the node's pins. pb_clk is
  // bus_forward_clk inverted, so this edge comes 4.375 ns after the bus_clk
  // edge on which pb_valid and the pb_data enables leave their I/O registers,
  // and 5.625 ns before the next. This model's own drive changes
  // t_co + 2 t_flight (8 ns) after the sample.
  always @(posedge pb_clk) begin
    if (pb_valid === 1'b1) begin
      valid_cycles++;
      if (pb_data_released !== 36'h0) begin
        if (released_valid < 4)
          $display("[pb] ERROR %0t %m: pb_valid high with pb_data bits %09h released", $realtime,
                   pb_data_released);
        released_valid++;
      end
    end else if (pb_valid === 1'b0 && !drive_enable) begin
      quiet_cycles++;
      if (pb_data_released !== '1) begin
        if (driven_invalid < 4)
          $display("[pb] ERROR %0t %m: pb_valid low with pb_data bits %09h driven", $realtime,
                   ~pb_data_released);
        driven_invalid++;
      end
    end
  end

  // End-of-run report of the pin rule
  function automatic string pin_summary();
    return $sformatf("pb_data driven in %0d of %0d quiet cycles with pb_valid low, released in %0d of %0d cycles with pb_valid high",
                     driven_invalid, quiet_cycles, released_valid, valid_cycles);
  endfunction

  function automatic bit pin_rule_broken();
    return driven_invalid > 0 || released_valid > 0;
  endfunction

  function automatic string pin_fault();
    return $sformatf("pb_data driven with pb_valid low in %0d cycles, released with it high in %0d (External Interface Datasheet, section 3.3)",
                     driven_invalid, released_valid);
  endfunction

endmodule
