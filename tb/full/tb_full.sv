// ============================================================================
// tb_full.sv  One node among fifteen modeled at frame level
// ============================================================================

`timescale 1ps/1fs

module tb_full;

  import tb_pkg::*;
  import vector_file::*;

  parameter int N    = 64;
  parameter int T    = 4;
  parameter int NODE = 5;

  localparam int P = T * T;
  localparam int K = N / P;

  // The DUT's node number, NODE unless +node gives another
  int dut_node = NODE;

  event sample_ports;
  event clear_stats;
  event flush_ports;
  event inject_fault;

  logic [39:0] epoch_now = '0;
  bit          exchange_open = 0;
  bit          frames_held = 0;
  bit          checking_frames = 0;
  int          sent_to_dut [4];
  int          own_frames [4];
  int          transit_frames [4];
  int          entered_port [int];
  int          frame_errors = 0;

  // Per port, as sampled at sample_ports
  realtime     link_first [4];
  real         link_words_total [4];
  longint      link_point_words [4], link_data_words [4], link_link_words [4];
  int          neighbor_dropped [4];
  int          neighbor_trainings [4];
  int          neighbor_aborts_in [4];
  int          neighbor_idle_in_training [4];
  int          neighbor_crc_fails [4];
  int          neighbor_protocol_errors [4];
  int          neighbor_sweeps [4];
  int          neighbor_sweeps_failed [4];

  // Start of the latest epoch, from which frames of earlier epochs are late
  realtime     late_from = -1.0;
  int          late_frames = 0;

  // Fault case
  string       fault_kind = "";
  int          fault_port = 1;
  realtime     fault_time = -1.0;
  realtime     down_time = 1750.0e6;

  // Recovery is timed from the fault, or from the link's return when the
  // link stays down
  realtime     recovery_from = -1.0;
  string       recovery_event = "the fault";

  // ==========================================================================
  // DUT
  // ==========================================================================

  logic        ref_clk;
  logic        reset_n;
  logic        start_in;
  logic [3:0]  link_tx_clk;
  logic [11:0] link_tx_data;
  logic [3:0]  link_rx_clk;
  logic [11:0] link_rx_data;
  logic        pb_clk;
  wire  [35:0] pb_data;
  logic [35:0] pb_data_released;
  logic        pb_write, pb_read, pb_first;
  logic        pb_valid, pb_done, pb_abort;
  logic        qspi_sclk, qspi_cs_n;
  wire  [3:0]  qspi_io;
  logic        flash_cs_n, flash_mosi;

  ref_clock u_osc (.clk(ref_clk));

`ifdef GATE
  gorget_top dut (
`else
  gorget_top #(.N(N), .T(T)) dut (
`endif
    .ref_clk      (ref_clk),
    .reset_n      (reset_n),
    .start_in     (start_in),
    .link_tx_clk  (link_tx_clk),
    .link_tx_data (link_tx_data),
    .link_rx_clk  (link_rx_clk),
    .link_rx_data (link_rx_data),
    .pb_clk       (pb_clk),
    .pb_data      (pb_data),
    .pb_write     (pb_write),
    .pb_read      (pb_read),
    .pb_first     (pb_first),
    .pb_valid     (pb_valid),
    .pb_done      (pb_done),
    .pb_abort     (pb_abort),
    .qspi_sclk    (qspi_sclk),
    .qspi_cs_n    (qspi_cs_n),
    .qspi_io      (qspi_io),
    .flash_cs_n   (flash_cs_n),
    .flash_mosi   (flash_mosi),
    .flash_miso   (1'b1)
  );

  // Released pins, compared where the net is declared
  for (genvar b = 0; b < 36; b++) begin : pin
    assign pb_data_released[b] = pb_data[b] === 1'bz;
  end

  particle_bus_bfm #(.N(N)) u_pb (
    .pb_clk           (pb_clk),
    .pb_data          (pb_data),
    .pb_write         (pb_write),
    .pb_read          (pb_read),
    .pb_first         (pb_first),
    .pb_valid         (pb_valid),
    .pb_done          (pb_done),
    .pb_abort         (pb_abort),
    .pb_data_released (pb_data_released)
  );

  qspi_master_bfm u_qspi (
    .qspi_sclk (qspi_sclk),
    .qspi_cs_n (qspi_cs_n),
    .qspi_io   (qspi_io)
  );

  // ==========================================================================
  // Adjacent neighbors at the pins
  // ==========================================================================

  logic [3:0]  ep_tx_clk;
  logic [11:0] ep_tx_data;

  for (genvar p = 0; p < 4; p++) begin : nb
    logic       rx_clk;
    logic [2:0] rx_data;
    int         dropped_base = 0;

    // DUT port p to the neighbor, with the cable's lane skew
    torus_cable u_cable (
      .clk_in   (link_tx_clk[p]),
      .data_in  (link_tx_data[3*p +: 3]),
      .clk_out  (rx_clk),
      .data_out (rx_data)
    );

    // The neighbor's own lane skew is set in the endpoint
    link_endpoint #(.NAME($sformatf("nb%0d", p))) ep (
      .tx_clk_pin  (link_rx_clk[p]),
      .tx_data_pin (link_rx_data[3*p +: 3]),
      .rx_clk_pin  (rx_clk),
      .rx_data_pin (rx_data)
    );

    // Frames of the network toward the DUT, transit before injection
    initial forever begin
      logic [35:0] body[$];
      int id;
      #(20000);
      while (exchange_open && !frames_held && ep.can_send() && net.frame_toward_dut(p)) begin
        id = net.pull_toward_dut(p, longint'($realtime));
        net.frame_body(id, int'(epoch_now[7:0]), body);
        ep.push_frame(body);
        sent_to_dut[p]++;
        entered_port[id] = p;
      end
    end

    // Frames from the DUT, checked and passed on into the network. Frames
    // that arrive after the machine gave up a timestep are discarded.
    initial forever begin
      logic [35:0] body[$];
      realtime when;
      #(20000);
      while (ep.pop_frame(body, when)) if (checking_frames) from_dut_frame(p, body, when);
    end

    always @(clear_stats) begin
      ep.clear_stats();
      dropped_base = ep.data_dropped;
    end

    always @(ep.data_dropped)
      if (checking_frames)
        $display("[full] %0t port %0d: neighbor dropped data frame H0 %09h (epoch byte %0d, neighbor at %0d)",
                 $realtime, p, ep.dropped_h0, h0_epoch(ep.dropped_h0), int'(ep.epoch[7:0]));

    // The node is drained before it reports READY, so no data frame of an
    // ended epoch may begin to leave it after the next start pulse
    always @(ep.data_dropped)
      if (late_from >= 0.0 && ep.dropped_start_time >= late_from && h0_epoch(ep.dropped_h0) != int'(epoch_now[7:0])) begin
        late_frames++;
        fail($sformatf("port %0d: frame H0 %09h of epoch byte %0d left the node %0.2f us after the start of epoch %0d",
                       p, ep.dropped_h0, h0_epoch(ep.dropped_h0), (ep.dropped_start_time - late_from) / 1.0e6, epoch_now));
      end

    always @(flush_ports) begin
      logic [35:0] body[$];
      realtime when;
      ep.flush_send();
      while (ep.pop_frame(body, when)) ;
    end

    // Lost forwarded clock, or a burst of failed checks at the DUT's receiver
    always @(inject_fault)
      if (p == fault_port) begin
        if (fault_kind == "clock") ep.stop_clock(1.5e6);
        else if (fault_kind == "down") ep.stop_clock(down_time);
        else if (fault_kind == "crc") begin
          ep.corrupt_every = 1;
          ep.corrupt_budget = 3;
        end
      end

    // Link statistics of the DUT's transmit side
    always @(sample_ports) begin
      realtime span;
      span = ep.rx_last_data_time - ep.rx_first_data_time;
      link_words_total[p] = span / 20000.0;
      link_point_words[p] = ep.rx_point_words;
      link_data_words[p] = ep.rx_data_words;
      link_link_words[p] = ep.rx_link_words;
      link_first[p] = ep.rx_first_data_time;
      neighbor_dropped[p] = ep.data_dropped - dropped_base;
      neighbor_trainings[p] = ep.trainings;
      neighbor_aborts_in[p] = ep.abort_in_count;
      neighbor_idle_in_training[p] = ep.idle_words_in_training;
      neighbor_crc_fails[p] = ep.crc_fail_count;
      neighbor_protocol_errors[p] = ep.protocol_errors;
      neighbor_sweeps[p] = ep.sweeps;
      neighbor_sweeps_failed[p] = ep.sweeps_failed;
    end
  end

  frame_network #(.N(N), .T(T), .DUT_NODE(NODE)) net ();

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors = 0;

  function automatic void fail(string what);
    $display("[full] ERROR %0t %s", $realtime, what);
    errors++;
  endfunction

  // The netlist has no hierarchy, so a gate run sees the DUT's link state
  // only through STATUS [7:4]
  function automatic bit all_up();
`ifdef GATE
    return nb[0].ep.link_up && nb[1].ep.link_up && nb[2].ep.link_up && nb[3].ep.link_up;
`else
    return nb[0].ep.link_up && nb[1].ep.link_up && nb[2].ep.link_up && nb[3].ep.link_up &&
           dut.link_up === 4'hF;
`endif
  endfunction

  task automatic wait_links_up(realtime limit, string what);
    realtime t0;
    t0 = $realtime;
    while (!all_up() && $realtime - t0 < limit) #(1.0e6);
    if (!all_up())
      fail($sformatf("%s: links not up after %0.0f us (neighbors %0d%0d%0d%0d)", what,
                     limit / 1.0e6, nb[0].ep.link_up, nb[1].ep.link_up, nb[2].ep.link_up, nb[3].ep.link_up));
    else
      $display("[full] %s: links up %0.1f us after %0.1f us", what, ($realtime - t0) / 1.0e6,
               t0 / 1.0e6);
  endtask

  task automatic sample_neighbors();
    -> sample_ports;
    #1;
  endtask

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Neighbor clocks against the DUT's, in ppm
  real nb_ppm[4] = '{40.0, -35.0, 25.0, -50.0};

  task automatic set_skew(realtime lane_skew);
    realtime s[3];
    s = '{0.0, lane_skew / 2.0, lane_skew};
    nb[0].u_cable.set_delays(1000.0, 700.0 + s[0], 700.0 + s[1], 700.0 + s[2]);
    nb[1].u_cable.set_delays(1000.0, 700.0 + s[2], 700.0 + s[0], 700.0 + s[1]);
    nb[2].u_cable.set_delays(1000.0, 700.0 + s[1], 700.0 + s[2], 700.0 + s[0]);
    nb[3].u_cable.set_delays(1000.0, 700.0 + s[2], 700.0 + s[1], 700.0 + s[0]);
    nb[0].ep.lane_skew = '{s[2], s[0], s[1]};
    nb[1].ep.lane_skew = '{s[0], s[2], s[1]};
    nb[2].ep.lane_skew = '{s[1], s[0], s[2]};
    nb[3].ep.lane_skew = '{s[0], s[1], s[2]};
  endtask

  // With +port_training every neighbor trains with the port's own sweep and
  // timing (Torus Link Protocol, section 3)
  bit port_training;

  function automatic realtime nb_up_time(int p);
    case (p)
      0: return nb[0].ep.rx_up_time;
      1: return nb[1].ep.rx_up_time;
      2: return nb[2].ep.rx_up_time;
      default: return nb[3].ep.rx_up_time;
    endcase
  endfunction

  task automatic setup_neighbors();
    nb[0].ep.node = neighbor(T, dut_node, 0); nb[0].ep.partner = dut_node; nb[0].ep.ppm = nb_ppm[0];
    nb[1].ep.node = neighbor(T, dut_node, 1); nb[1].ep.partner = dut_node; nb[1].ep.ppm = nb_ppm[1];
    nb[2].ep.node = neighbor(T, dut_node, 2); nb[2].ep.partner = dut_node; nb[2].ep.ppm = nb_ppm[2];
    nb[3].ep.node = neighbor(T, dut_node, 3); nb[3].ep.partner = dut_node; nb[3].ep.ppm = nb_ppm[3];
    nb[0].ep.wander_ps = 300.0;
    nb[2].ep.wander_ps = 500.0;
    nb[0].ep.verbose = $test$plusargs("verbose");
    nb[1].ep.verbose = $test$plusargs("verbose");
    nb[2].ep.verbose = $test$plusargs("verbose");
    nb[3].ep.verbose = $test$plusargs("verbose");
    nb[0].ep.port_training = port_training;
    nb[1].ep.port_training = port_training;
    nb[2].ep.port_training = port_training;
    nb[3].ep.port_training = port_training;
    nb[0].ep.enable = 1;
    nb[1].ep.enable = 1;
    nb[2].ep.enable = 1;
    nb[3].ep.enable = 1;
  endtask

  // ==========================================================================
  // Frames from the DUT
  // ==========================================================================

  // Model's transit list of this node: key to in and out port
  int          transit_in [longint];
  int          transit_out [longint];
  int          transit_seen [longint];
  int          own_port [longint];
  int          own_seen [longint];

  int own_bad [3];
  int transit_bad [3];

  // Up to 10 messages for each kind of frame, own or transit
  int printed [string];

  function automatic void frame_error(string what);
    string category;
    category = what.substr(0, 20);
    if (!printed.exists(category)) printed[category] = 0;
    if (printed[category] < 10) $display("[full] ERROR %0t %s", $realtime, what);
    printed[category]++;
    frame_errors++;
  endfunction

  function automatic void from_dut_frame(int p, logic [35:0] body[$], realtime when);
    int id, kind, src, dst, addr, npts, bad_before;
    longint key;
    kind = h0_type(body[0]);
    src  = h0_source(body[0]);
    dst  = h0_dest(body[0]);
    addr = h1_address(body[1]);
    npts = h1_points(body[1]);
    key  = net.frame_key(kind, src, dst, addr);
    id   = net.find_frame(kind, src, dst, addr);
    if (id < 0) begin
      frame_error($sformatf("port %0d: frame H0 %09h H1 %09h is not in the model", p, body[0], body[1]));
      return;
    end
    bad_before = frame_errors;
    if ($isunknown(body[1]) || npts != net.f_npts[id] || body.size() != npts + 2)
      frame_error($sformatf("port %0d: frame %0d->%0d addr %03h has %0d points, model %0d", p, src, dst, addr,
                            npts, net.f_npts[id]));
    if ($isunknown(body[0]) || h0_exponent(body[0]) != net.f_exp[id])
      frame_error($sformatf("port %0d: exchange-%0d frame %0d->%0d addr %03h exponent %0d, model %0d", p, kind, src, dst, addr,
                            h0_exponent(body[0]), net.f_exp[id]));
    for (int i = 0; i < npts && i < net.f_npts[id]; i++)
      if (body[i + 2] !== net.frame_point(id, i)) begin
        frame_error($sformatf("port %0d: exchange-%0d frame %0d->%0d addr %03h point %0d is %09h, model %09h", p, kind,
                              src, dst, addr, i, body[i + 2], net.frame_point(id, i)));
        break;
      end
    if (frame_errors > bad_before && kind >= 1 && kind <= 2) begin
      if (src == dut_node) own_bad[kind]++;
      else transit_bad[kind]++;
    end
    if (src == dut_node) begin
      own_frames[p]++;
      if (!own_port.exists(key)) frame_error($sformatf("port %0d: frame %0d->%0d addr %03h not sent in the model", p, src, dst, addr));
      else begin
        if (own_port[key] != p) frame_error($sformatf("frame %0d->%0d addr %03h left on port %0d, model port %0d",
                                                      src, dst, addr, p, own_port[key]));
        own_seen[key]++;
        if (own_seen[key] > 1) frame_error($sformatf("frame %0d->%0d addr %03h sent twice", src, dst, addr));
      end
    end else begin
      transit_frames[p]++;
      if (!transit_out.exists(key)) frame_error($sformatf("port %0d: frame %0d->%0d addr %03h is no transit of the model", p, src, dst, addr));
      else begin
        if (transit_out[key] != p) frame_error($sformatf("transit %0d->%0d addr %03h left on port %0d, model port %0d",
                                                         src, dst, addr, p, transit_out[key]));
        if (!entered_port.exists(id) || entered_port[id] != transit_in[key])
          frame_error($sformatf("transit %0d->%0d addr %03h entered on port %0d, model port %0d", src, dst, addr,
                                entered_port.exists(id) ? entered_port[id] : -1, transit_in[key]));
        transit_seen[key]++;
        if (transit_seen[key] > 1) frame_error($sformatf("transit %0d->%0d addr %03h forwarded twice", src, dst, addr));
      end
    end
    net.from_dut(p, id, longint'(when));
  endfunction

  // Every frame of every node of one timestep into the network, and this
  // node's lists. The timestep's folder is node<n> followed by step.
  task automatic load_frames(string folder, string step);
    frame_entry_t frames[$];
    logic [35:0] words[$], points[$];
    int count;
    net.clear_frames();
    own_port.delete();
    own_seen.delete();
    transit_in.delete();
    transit_out.delete();
    transit_seen.delete();
    entered_port.delete();
    own_bad = '{0, 0, 0};
    transit_bad = '{0, 0, 0};
    for (int p = 0; p < 4; p++) begin
      own_frames[p] = 0;
      transit_frames[p] = 0;
      sent_to_dut[p] = 0;
    end
    for (int n = 0; n < P; n++) begin
      count = read_frames($sformatf("%s/node%0d%s/frames_tx.txt", folder, n, step), frames, words);
      if (count < 0) begin
        fail("frames_tx.txt unreadable");
        return;
      end
      foreach (frames[i]) begin
        logic [35:0] h0, h1;
        h0 = words[frames[i].first];
        h1 = words[frames[i].first + 1];
        points.delete();
        for (int k = 2; k < frames[i].count; k++) points.push_back(words[frames[i].first + k]);
        void'(net.add_frame(h0_type(h0), h0_source(h0), h0_dest(h0), h1_address(h1), h0_exponent(h0), points));
        if (n == dut_node) own_port[net.frame_key(h0_type(h0), h0_source(h0), h0_dest(h0), h1_address(h1))] = frames[i].port;
      end
    end
    count = read_frames($sformatf("%s/node%0d%s/transit.txt", folder, dut_node, step), frames, words);
    if (count < 0) begin
      fail("transit.txt unreadable");
      return;
    end
    foreach (frames[i]) begin
      longint key;
      logic [35:0] h0, h1;
      h0 = words[frames[i].first];
      h1 = words[frames[i].first + 1];
      key = net.frame_key(h0_type(h0), h0_source(h0), h0_dest(h0), h1_address(h1));
      transit_in[key] = frames[i].port_in;
      transit_out[key] = frames[i].port;
    end
    $display("[full] %0d frames in the network, %0d sent by node %0d, %0d transit", net.f_kind.size(),
             own_port.num(), dut_node, transit_out.num());
  endtask

  // ==========================================================================
  // Host operations
  // ==========================================================================

  localparam logic [7:0] REG_IDENTITY      = 8'h00;
  localparam logic [7:0] REG_NODE_ID       = 8'h01;
  localparam logic [7:0] REG_CONTROL       = 8'h02;
  localparam logic [7:0] REG_STATUS        = 8'h03;
  localparam logic [7:0] REG_ABORTS        = 8'h04;
  localparam logic [7:0] REG_START_REFUSED = 8'h05;
  localparam logic [7:0] REG_TABLE_REFUSED = 8'h06;
  localparam logic [7:0] REG_EPOCH_LOW     = 8'h0D;
  localparam logic [7:0] REG_LATENCY       = 8'h0F;
  localparam logic [7:0] REG_TABLE_ADDRESS = 8'h10;
  localparam logic [7:0] REG_TABLE_DATA    = 8'h11;
  localparam logic [7:0] REG_TABLE_WRITES  = 8'h12;
  localparam int         QSPI_TABLE_WORDS  = 12;

  logic [31:0] reg_value;

  task automatic identify();
    realtime t0;
    t0 = $realtime;
    reg_value = '0;
    while (reg_value !== 32'h4750_0100 && $realtime - t0 < 50.0e6) u_qspi.read(REG_IDENTITY, reg_value);
    if (reg_value !== 32'h4750_0100) fail($sformatf("IDENTITY %08h", reg_value));
    u_qspi.write(REG_NODE_ID, dut_node);
    u_qspi.read(REG_NODE_ID, reg_value);
    if (reg_value !== 32'(dut_node)) fail($sformatf("NODE_ID reads %08h", reg_value));
  endtask

  logic        force_valid;
  logic [14:0] force_addr;
  logic [18:0] force_data;

  // The first words over QSPI, the rest through the node core's table port,
  // because 16,640 words at 5 MHz would take 27 ms of simulated time. The
  // netlist has no such port to force, so a gate run past the smoke form
  // sends every word over QSPI, the exponents after the entries.
  task automatic load_table(string folder);
    logic [35:0] entries[$], exps[$];
    logic [31:0] words[$];
    int          qspi_words;
    if (read_hex({folder, "/influence.hex"}, entries) != K * N * N ||
        read_hex({folder, "/influence_exp.hex"}, exps) != K * N) begin
      fail($sformatf("influence files missing or short in %s", folder));
      return;
    end
    qspi_words = QSPI_TABLE_WORDS;
`ifdef GATE
    if (!$test$plusargs("smoke")) qspi_words = K * N * N + K * N;
`endif
    u_qspi.write(REG_TABLE_ADDRESS, 32'h0);
    for (int i = 0; i < qspi_words; i++)
      words.push_back(i < K * N * N ? 32'(entries[i]) : 32'(exps[i - K * N * N][7:0]));
    u_qspi.write_words(REG_TABLE_DATA, words);
`ifndef GATE
    force_valid = 1'b0;
    force dut.table_valid = force_valid;
    force dut.table_addr = force_addr;
    force dut.table_data = force_data;
    for (int i = QSPI_TABLE_WORDS; i < K * N * N + K * N; i++) begin
      @(negedge dut.core_clk);
      force_valid = 1'b1;
      force_addr = (i < K * N * N) ? 15'(i) : 15'(16'h4000 + i - K * N * N);
      force_data = (i < K * N * N) ? 19'(entries[i]) : 19'(exps[i - K * N * N][7:0]);
      @(posedge dut.core_clk);
      while (dut.table_ready !== 1'b1) @(posedge dut.core_clk);
    end
    @(negedge dut.core_clk);
    force_valid = 1'b0;
    @(negedge dut.core_clk);
    release dut.table_valid;
    release dut.table_addr;
    release dut.table_data;
`endif
    u_qspi.read(REG_TABLE_WRITES, reg_value);
    if (reg_value[15:0] !== 16'(qspi_words)) fail($sformatf("TABLE_WRITES %0d", reg_value[15:0]));
  endtask

  // A reload during recovery makes no register access, so STATUS is read
  // only when asked
  task automatic load_charges(string folder, bit read_status);
    logic [35:0] words[$], exps[$];
    logic [17:0] charge[];
    if (read_hex({folder, "/charge_exp.hex"}, exps) != K) begin
      fail("charge_exp.hex missing or short");
      return;
    end
    charge = new[N * N];
    for (int l = 0; l < K; l++) begin
      if (read_hex($sformatf("%s/charge_l%0d.hex", folder, l), words) != N * N) begin
        fail($sformatf("charge_l%0d.hex missing or short", l));
        return;
      end
      foreach (charge[a]) charge[a] = words[a][35:18];
      u_pb.load_plane(l, int'($signed(exps[l][7:0])), charge);
    end
    if (!read_status) return;
    u_qspi.read(REG_STATUS, reg_value);
    if (reg_value[1] !== 1'b1) fail($sformatf("charges_valid low after the load, STATUS %08h", reg_value));
  endtask

  task automatic unload_compare(string folder, string label);
    logic [35:0] words[$], expect_mant[$], exps[$];
    int bad;
    bad = 0;
    if (read_hex({folder, "/potential_exp.hex"}, exps) != K) begin
      fail("potential_exp.hex missing");
      return;
    end
    u_pb.unload(0, K * N * N, words, 1000.0e6);
    if (words.size() != K * N * N) begin
      fail($sformatf("%s: unload returned %0d of %0d words", label, words.size(), K * N * N));
      return;
    end
    for (int l = 0; l < K; l++) begin
      if (read_hex($sformatf("%s/potential_l%0d.hex", folder, l), expect_mant) != N * N) begin
        fail($sformatf("potential_l%0d.hex missing", l));
        return;
      end
      for (int a = 0; a < N * N; a++) begin
        logic [35:0] w, e;
        w = words[l * N * N + a];
        e = {8'h0, 2'(l), exps[l][7:0], expect_mant[a][17:0]};
        if (w !== e) begin
          if (bad < 8) $display("[full] ERROR %s plane %0d address %0d: unloaded %09h, model %09h", label, l, a, w, e);
          bad++;
        end
      end
    end
    $display("[full] %s potential: %0d of %0d words differ from the model", label, bad, K * N * N);
    if (bad > 0) fail($sformatf("%s: potential differs from the model", label));
  endtask

  // ==========================================================================
  // Column store and z engines (design review R5)
  // ==========================================================================

  int z_stall_cycles [4];
  int writer_overflows;
  int column_peak [5];
  int plane_peak [5];

  // A z engine that is never held keeps one latency from col_start to
  // col_done for every column. Write-back waits are counted for the record.
  int z_latency_min [4];
  int z_latency_max [4];
  int z_columns [4];
  int z_gap_max [4];
  int z_lost_slots [4];

`ifndef GATE
  for (genvar e = 0; e < 4; e++) begin : z_watch
    longint cycle = 0;
    longint started [64];
    longint last_start = -1;
    bit     waiting = 0;
    bit     held_1 = 0, held_2 = 0;
    initial begin
      z_latency_min[e] = 1 << 30;
      z_latency_max[e] = 0;
      z_columns[e] = 0;
      z_gap_max[e] = 0;
      z_lost_slots[e] = 0;
    end

    // The engine launches a column at one phase of every 2N cycles. A launch
    // slot that passes with the engine empty, while the core has held a
    // complete column for it over the two cycles before, is a lost slot. The
    // start interval alone can reach 2N + 1 without one, when a column is
    // taken in the launch cycle itself and the next must wait for its launch.
    always @(posedge dut.core_clk) begin
      if (dut.core.z[e].engine.slot_odd && dut.core.z[e].engine.core_position == $bits(dut.core.z[e].engine.core_position)'(N - 8) &&
          !dut.core.z[e].engine.pending && held_2)
        z_lost_slots[e]++;
      held_2 = held_1 && dut.core.column_tracker.pending[e];
      held_1 = dut.core.column_tracker.pending[e];
    end
    // With a complete column waiting since the previous start, the next
    // start may come no later than 2N cycles after it
    always @(posedge dut.core_clk) begin
      int latency;
      cycle++;
      if (dut.core.z_out_valid[e] && !dut.core.z_out_ready[e]) z_stall_cycles[e]++;
      if (dut.core.z_col_start[e] && dut.core.z_col_ready[e]) begin
        if (waiting && last_start >= 0 && int'(cycle - last_start) > z_gap_max[e])
          z_gap_max[e] = int'(cycle - last_start);
        last_start = cycle;
        waiting = 1;
      end else if (!dut.core.column_tracker.pending[e]) waiting = 0;
      if (dut.core.z_col_start[e] && dut.core.z_col_ready[e]) started[dut.core.z_col_index[e]] = cycle;
      if (dut.core.z_col_done[e]) begin
        latency = int'(cycle - started[dut.core.z_col_done_index[e]]);
        if (latency < z_latency_min[e]) z_latency_min[e] = latency;
        if (latency > z_latency_max[e]) z_latency_max[e] = latency;
        z_columns[e]++;
      end
    end
  end

  for (genvar w = 0; w < 5; w++) begin : writer_watch
    always @(posedge dut.core_clk) begin
      if (dut.core.column_push[w] && dut.core.column_full[w]) writer_overflows++;
      if (dut.core.plane_push[w] && dut.core.plane_full[w]) writer_overflows++;
      if (int'(dut.core.stores.column_writer[w].count) > column_peak[w]) column_peak[w] = int'(dut.core.stores.column_writer[w].count);
      if (int'(dut.core.stores.plane_writer[w].count) > plane_peak[w]) plane_peak[w] = int'(dut.core.stores.plane_writer[w].count);
    end
  end
`endif

  // ==========================================================================
  // Sequence
  // ==========================================================================

  realtime skew_ps;
  string   vectors;
  realtime start_time, end_time;
  int      timesteps;
  int      table_write_step;
  bit      refused_start;
  bit      ctrl_reset;
  bit      planted_z_hold;
  bit      planted_table;
  bit      planted_reload;
  bit      planted_no_reset;
  bit      planted_node_clear;
  bit      planted_bind;
  bit      planted_quiet;
  bit      planted_slow;
  realtime fault_after;
  realtime step_limit;
  logic [39:0] dut_epoch;

  // Timestep folders: node<n> alone for vectors of one timestep, node<n>/ts<i>
  // for vectors of several
  bit ts_folders;

  function automatic string step_folder(int index);
    return ts_folders ? $sformatf("/ts%0d", index) : "";
  endfunction

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  initial begin
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("skew_ps=%f", skew_ps)) skew_ps = 0.0;
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "build/tb/vectors/full";
    if (!$value$plusargs("node=%d", dut_node)) dut_node = NODE;
    if (!$value$plusargs("timesteps=%d", timesteps)) timesteps = 1;
    if (!$value$plusargs("table_write_ts=%d", table_write_step)) table_write_step = -1;
    if (!$value$plusargs("fault=%s", fault_kind)) fault_kind = "";
    if (!$value$plusargs("fault_port=%d", fault_port)) fault_port = 1;
    if (!$value$plusargs("fault_us=%f", fault_after)) fault_after = 50.0;
    // Hang time-out of a timestep, not its latency bar
    if (!$value$plusargs("timestep_us=%f", step_limit)) step_limit = 1200.0;
    if ($value$plusargs("down_us=%f", down_time)) down_time = down_time * 1.0e6;
    port_training = $test$plusargs("port_training");
    refused_start = $test$plusargs("refused_start");
    ctrl_reset = $test$plusargs("ctrl_reset");
    planted_table = $test$plusargs("planted_table");
    planted_reload = $test$plusargs("planted_reload");
    planted_no_reset = $test$plusargs("planted_no_reset");
    planted_node_clear = $test$plusargs("planted_node_clear");
    planted_z_hold = $test$plusargs("planted_z_hold");
    planted_bind = $test$plusargs("planted_bind");
    planted_quiet = $test$plusargs("planted_quiet");
    planted_slow = $test$plusargs("planted_slow");
    ts_folders = file_exists($sformatf("%s/node%0d/ts0/charge_exp.hex", vectors, dut_node));
    if (fault_kind != "" && !ts_folders) fail("a fault case needs vectors of two timesteps");
    $display("[full] node %0d, %0d timesteps, lane skew %0.1f ns, vectors %s", dut_node, timesteps,
             skew_ps / 1000.0, vectors);

    u_osc.running = 1;
    set_skew(skew_ps);
    reset_n = 1'b0;
    start_in = 1'b0;
    #(2.0e6);
    reset_n = 1'b1;
    net.dut_node = dut_node;

    // Neighbors recover like the DUT after its reset: epoch 0, aborted
    set_neighbors_epoch('0, 1, 0);
    setup_neighbors();
    identify();
    wait_links_up(600.0e6, "training after reset");
    u_qspi.read(REG_STATUS, reg_value);
    if (reg_value[7:4] !== 4'hF) fail($sformatf("STATUS %08h: not every port up", reg_value));
    set_neighbors_epoch('0, 1, 1);
    load_table($sformatf("%s/node%0d", vectors, dut_node));

    if ($test$plusargs("smoke")) begin
      load_charges($sformatf("%s/node%0d%s", vectors, dut_node, step_folder(0)), 1);
      report();
      $finish;
    end

    // Every start pulse counts one epoch, refused or not. A fault that was
    // not flagged leaves nothing to recover from, so the case ends there.
    dut_epoch = '0;
    if (fault_kind != "") begin
      bit flagged;
      load_charges($sformatf("%s/node%0d%s", vectors, dut_node, step_folder(0)), 1);
      dut_epoch = 1;
      run_faulted_timestep(dut_epoch, flagged);
      if (flagged && fault_kind == "down") starts_while_down();
      if (flagged) recover(dut_epoch, $sformatf("%s/node%0d%s", vectors, dut_node, step_folder(1)));
    end else
      for (int i = 0; i < timesteps; i++) begin
        // With +planted_reload the charges go in first, so the start is
        // taken and the refusal checks must fail. The case ends there.
        if (i > 0 && refused_start) begin
          if (planted_reload)
            load_charges($sformatf("%s/node%0d%s", vectors, dut_node, step_folder(i)), 1);
          dut_epoch++;
          check_refused_start(dut_epoch);
          if (planted_reload) break;
        end
        load_charges($sformatf("%s/node%0d%s", vectors, dut_node, step_folder(i)), 1);
        dut_epoch++;
        run_timestep(i, dut_epoch);
      end

    report();
    $finish;
  end

  task automatic set_neighbors_epoch(logic [39:0] epoch, bit aborted, bit ready);
    nb[0].ep.epoch = epoch; nb[0].ep.epoch_aborted = aborted; nb[0].ep.node_ready = ready;
    nb[1].ep.epoch = epoch; nb[1].ep.epoch_aborted = aborted; nb[1].ep.node_ready = ready;
    nb[2].ep.epoch = epoch; nb[2].ep.epoch_aborted = aborted; nb[2].ep.node_ready = ready;
    nb[3].ep.epoch = epoch; nb[3].ep.epoch_aborted = aborted; nb[3].ep.node_ready = ready;
  endtask

  // Frames and neighbors for the timestep, then the start pulse. pb_abort
  // and pb_done fall when the start is accepted.
  task automatic begin_timestep(int index, logic [39:0] epoch);
    load_frames(vectors, step_folder(index));
    epoch_now = epoch;
    set_neighbors_epoch(epoch_now, 0, 0);
    -> clear_stats;
    #1;
    checking_frames = 1;
    start_in = 1'b1;
    start_time = $realtime;
    late_from = start_time;
    exchange_open = 1;
    net.start_timestep();
    #(50.0e3);
    start_in = 1'b0;
    while ((pb_abort !== 1'b0 || pb_done !== 1'b0) && $realtime - start_time < 2.0e6) @(posedge pb_clk);
    if (pb_abort !== 1'b0 || pb_done !== 1'b0) fail($sformatf("ts%0d: start not accepted", index));
  endtask

  task automatic wait_end();
    while (pb_done !== 1'b1 && pb_abort !== 1'b1 && $realtime - start_time < step_limit * 1.0e6) @(posedge pb_clk);
    end_time = $realtime;
  endtask

  // The machine gives up the timestep: no more frames either way
  task automatic abandon_timestep(logic [39:0] epoch);
    checking_frames = 0;
    exchange_open = 0;
    net.running = 0;
    -> flush_ports;
    set_neighbors_epoch(epoch, 1, 0);
  endtask

  // With +planted_z_hold z engine 0 is held not ready for 400 cycles in the
  // middle of the column pass, so the lost-slot check must fail. The hold
  // starts with a column waiting, because engine 0 is often empty for longer
  // than the hold. The engine's own col_ready register is forced, since the
  // engine takes a column on its registered copy of that register.
  task automatic hold_z_engine();
`ifndef GATE
    #(200.0e6 - ($realtime - start_time));
    do @(negedge dut.core_clk); while (dut.core.column_tracker.pending[0] !== 1'b1);
    force dut.core.z[0].engine.col_ready = 1'b0;
    repeat (400) @(posedge dut.core_clk);
    release dut.core.z[0].engine.col_ready;
`endif
  endtask

  // With +planted_slow no neighbor sends the DUT a data frame from 100 to
  // 350 us after the start. The timestep then ends with done after 600 us
  // but before the core's watchdog at 1,000 us, so both latency checks must
  // fail.
  task automatic hold_frames();
    #(100.0e6 - ($realtime - start_time));
    frames_held = 1;
    #(250.0e6);
    frames_held = 0;
  endtask

  // Latency bar of Requirement 1, and the same in core_clk cycles at 120 MHz
  localparam real LATENCY_LIMIT_US     = 600.0;
  localparam int  LATENCY_LIMIT_CYCLES = 72_000;

  task automatic run_timestep(int index, logic [39:0] epoch);
    string label, folder;
    label = $sformatf("ts%0d", index);
    folder = $sformatf("%s/node%0d%s", vectors, dut_node, step_folder(index));
    if (planted_table && table_write_step == index) table_write(folder, label);
    begin_timestep(index, epoch);
    if (index > 0 && recovery_from >= 0.0) begin
      $display("[full] %s: start accepted %0.1f us after %s", label, (start_time - recovery_from) / 1.0e6, recovery_event);
      if (start_time - recovery_from > 2000.0e6) fail($sformatf("%s: next start later than 2 ms after %s", label, recovery_event));
    end
    fork
      begin
        if (table_write_step == index && !planted_table) begin
          #(100.0e6);
          table_write(folder, label);
        end
        if (ctrl_reset && index == 0) ctrl_reset_rounds(label);
        if (planted_z_hold && index == 0) hold_z_engine();
        if (planted_slow && index == 0) hold_frames();
        if (planted_bind && index == 1) begin
          #(40.0e6);
          unbind_port_zero();
        end
      end
      wait_end();
    join

    if (pb_done !== 1'b1) begin
      fail($sformatf("%s: no done within %0.0f us (pb_abort %b)", label, step_limit, pb_abort));
      abandon_timestep(epoch);
      return;
    end
    $display("[full] %s latency from the start pulse to pb_done: %0.2f us at %0.1f ns lane skew", label,
             (end_time - start_time) / 1.0e6, skew_ps / 1000.0);
    if (end_time - start_time > LATENCY_LIMIT_US * 1.0e6)
      fail($sformatf("%s: latency %0.2f us from the start pulse to pb_done, above the bar of %0.0f us", label,
                     (end_time - start_time) / 1.0e6, LATENCY_LIMIT_US));

    // Modeled nodes finish their deliveries, then all report ready. The link
    // figures end here, so that the idle links of the unload do not count.
    while (!net.all_delivered() && $realtime - start_time < step_limit * 1.0e6) #(1.0e6);
    if (!net.all_delivered()) fail($sformatf("%s: frames to the modeled nodes undelivered", label));
    sample_neighbors();
    net.running = 0;
    exchange_open = 0;
    set_neighbors_epoch(epoch_now, 0, 1);

    u_qspi.read(REG_LATENCY, reg_value);
    $display("[full] %s LATENCY register: %0d core_clk cycles, %0.2f us", label, reg_value, real'(reg_value) / 120.0);
    if ($isunknown(reg_value) || reg_value == 32'h0)
      fail($sformatf("%s: LATENCY register %08h after done", label, reg_value));
    else if (reg_value > 32'(LATENCY_LIMIT_CYCLES))
      fail($sformatf("%s: LATENCY register %0d core_clk cycles, above the bar of %0d", label, reg_value,
                     LATENCY_LIMIT_CYCLES));
    u_qspi.read(REG_EPOCH_LOW, reg_value);
    if (reg_value !== epoch[31:0]) fail($sformatf("%s: EPOCH_LOW %0d, start pulses so far %0d", label, reg_value, epoch));

    unload_compare(folder, label);
    check_frames(label);
    report_links(label, index > 0 && fault_time >= 0.0);
    checking_frames = 0;
  endtask

  task automatic check_frames(string label);
    int missing;
    missing = 0;
    foreach (own_port[key]) if (!own_seen.exists(key)) missing++;
    if (missing > 0) frame_error($sformatf("%s: %0d frames of node %0d never left it", label, missing, dut_node));
    missing = 0;
    foreach (transit_out[key]) if (!transit_seen.exists(key)) missing++;
    if (missing > 0) frame_error($sformatf("%s: %0d transit frames never forwarded", label, missing));
    net.check_routes();
    $display("[full] %s frames differing from the model: own exchange-1 %0d, own exchange-2 %0d, transit exchange-1 %0d, transit exchange-2 %0d",
             label, own_bad[1], own_bad[2], transit_bad[1], transit_bad[2]);
    errors += net.errors + frame_errors;
    net.errors = 0;
    frame_errors = 0;
  endtask

  // After a fault, frames of the given-up epoch may still sit in the DUT's
  // buffers, and the neighbors drop them by their epoch byte as the protocol
  // asks, so drops are printed but not counted then
  task automatic report_links(string label, bit after_fault);
    real points, words, span;
    points = 0.0;
    words = 0.0;
    span = 0.0;
    for (int p = 0; p < 4; p++) begin
      $display("[full] %s port %0d: %0d own frames, %0d transit frames out, %0d frames in, first frame %0.2f us after start",
               label, p, own_frames[p], transit_frames[p], sent_to_dut[p],
               link_first[p] < 0.0 ? -1.0 : (link_first[p] - start_time) / 1.0e6);
      $display("[full] %s port %0d: %0.0f word times from first to last data frame, %0d point words, %0d data frame words, %0d link frame words",
               label, p, link_words_total[p], link_point_words[p], link_data_words[p], link_link_words[p]);
      points += real'(link_point_words[p]);
      words += real'(link_data_words[p] + link_link_words[p]);
      span += link_words_total[p];
      if (neighbor_dropped[p] > 0) begin
        if (after_fault)
          $display("[full] %s port %0d: neighbor dropped %0d frames of another epoch", label, p, neighbor_dropped[p]);
        else
          fail($sformatf("%s: neighbor on port %0d dropped %0d frames of another epoch", label, p, neighbor_dropped[p]));
      end
    end
    if (points > 0.0) begin
      $display("[full] %s framing overhead: %0.4f words per point word (data and link frames with their idle words)", label, words / points);
      $display("[full] %s link occupancy: %0.4f word times per point word from first to last data frame", label, span / points);
    end
  endtask

  // ==========================================================================
  // Influence-table write during a timestep
  // ==========================================================================

  // Four words at TABLE_ADDRESS 0x41 (kx 4n, ky 1, kz 1 to 4), each the
  // complement of the loaded entry, so that a word taken would change the
  // potential. The node core must refuse and count each one, and the address
  // must still advance. With +planted_table the same words go in before the
  // start, where they must be taken, so these checks and the exchange-2
  // frames that carry column (4n, 1) fail.
  localparam int TABLE_PROBE = 'h41;

  task automatic table_write(string folder, string label);
    logic [35:0] entries[$];
    logic [31:0] words[$];
    logic [31:0] refused_before, writes_before, status;
    if (read_hex($sformatf("%s/node%0d/influence.hex", vectors, dut_node), entries) != K * N * N) begin
      fail("influence.hex missing");
      return;
    end
    for (int i = 0; i < 4; i++) words.push_back(32'(~entries[TABLE_PROBE + i][18:0] & 19'h7FFFF));
    u_qspi.read(REG_STATUS, status);
    u_qspi.read(REG_TABLE_REFUSED, refused_before);
    u_qspi.read(REG_TABLE_WRITES, writes_before);
    u_qspi.write(REG_TABLE_ADDRESS, TABLE_PROBE);
    u_qspi.write_words(REG_TABLE_DATA, words);
    u_qspi.read(REG_TABLE_ADDRESS, reg_value);
    if (reg_value !== 32'(TABLE_PROBE + 4)) fail($sformatf("%s: TABLE_ADDRESS %0h after four words at %0h", label, reg_value, TABLE_PROBE));
    u_qspi.read(REG_TABLE_REFUSED, reg_value);
    $display("[full] %s table write during busy (STATUS %08h): TABLE_REFUSED %08h to %08h",
             label, status, refused_before, reg_value);
    if (reg_value[15:0] !== refused_before[15:0] + 16'd4)
      fail($sformatf("%s: TABLE_REFUSED [15:0] rose by %0d for four words written while busy", label,
                     reg_value[15:0] - refused_before[15:0]));
    if (reg_value[31:16] !== refused_before[31:16])
      fail($sformatf("%s: TABLE_REFUSED [31:16] rose with the core domain out of reset", label));
    u_qspi.read(REG_TABLE_WRITES, reg_value);
    $display("[full] %s TABLE_WRITES %0d after the refused words, %0d before", label, reg_value[15:0], writes_before[15:0]);
    // Words passed to the core count, refused or not (External Interface
    // Datasheet, section 6)
    if (reg_value[15:0] !== writes_before[15:0] + 16'd4)
      fail($sformatf("%s: TABLE_WRITES rose by %0d for four words passed to the node core", label,
                     reg_value[15:0] - writes_before[15:0]));
    if (status[0] !== 1'b1 || pb_done === 1'b1 || pb_abort === 1'b1)
      fail($sformatf("%s: table write not inside the timestep (STATUS %08h, pb_done %b)", label, status, pb_done));
  endtask

  // ==========================================================================
  // Start pulse without a reload
  // ==========================================================================

  // The other nodes take the same pulse, and the DUT's abort of the new
  // epoch reaches them, so they abort it too and become ready again. The
  // DUT must refuse the start without a flag, count it, and send the abort.
  task automatic check_refused_start(logic [39:0] epoch);
    logic [31:0] refused_before, aborts_before;
    int aborts_in_before [4];
    realtime t0;
    bit flagged;
    u_qspi.read(REG_START_REFUSED, refused_before);
    u_qspi.read(REG_ABORTS, aborts_before);
    sample_neighbors();
    aborts_in_before = neighbor_aborts_in;
    set_neighbors_epoch(epoch, 1, 0);
    epoch_now = epoch;
    start_in = 1'b1;
    t0 = $realtime;
    late_from = t0;
    #(50.0e3);
    start_in = 1'b0;
    flagged = 0;
    while ($realtime - t0 < 25.0e6) begin
      @(posedge pb_clk);
      if (pb_abort !== 1'b0 || pb_done !== 1'b1) flagged = 1;
    end
    if (flagged) fail("refused start changed pb_done or raised pb_abort");
    u_qspi.read(REG_START_REFUSED, reg_value);
    $display("[full] start without reload: START_REFUSED %0d to %0d", refused_before[15:0], reg_value[15:0]);
    if (reg_value[15:0] !== refused_before[15:0] + 16'd1) fail($sformatf("START_REFUSED %0d after a start without reload", reg_value[15:0]));
    u_qspi.read(REG_ABORTS, reg_value);
    if (reg_value[15:0] !== aborts_before[15:0]) fail($sformatf("refused start flagged: ABORTS %0d to %0d", aborts_before[15:0], reg_value[15:0]));
    u_qspi.read(REG_EPOCH_LOW, reg_value);
    if (reg_value !== epoch[31:0]) fail($sformatf("EPOCH_LOW %0d after the refused start, expected %0d", reg_value, epoch));
    sample_neighbors();
    for (int p = 0; p < 4; p++)
      if (neighbor_aborts_in[p] == aborts_in_before[p]) fail($sformatf("no abort of epoch %0d on port %0d after the refused start", epoch, p));
    set_neighbors_epoch(epoch, 1, 1);
    #(5.0e6);
  endtask

  // ==========================================================================
  // Lost link in exchange 1 and recovery (Requirement 3)
  // ==========================================================================

  // Last entry of the node core into READY, from its observation point
  // sequence_state (Node Core, section 7), because the testbench's own
  // restart time includes the reload and its wait
  realtime    ready_time = -1.0;
  logic [1:0] ready_seen_state;

`ifndef GATE
  always @(posedge dut.core_clk) begin
    if (dut.core.sequence_state == 2'd0 && ready_seen_state != 2'd0) ready_time = $realtime;
    ready_seen_state <= dut.core.sequence_state;
  end
`endif

  // Last rise of each port's link_up at the DUT. A node that stays in READY
  // while a port is down can take a start only once the port is back.
  realtime dut_up_time [4] = '{-1.0, -1.0, -1.0, -1.0};

`ifndef GATE
  for (genvar p = 0; p < 4; p++) begin : up_watch
    always @(posedge dut.link_up[p]) dut_up_time[p] = $realtime;
  end
`endif

  task automatic run_faulted_timestep(logic [39:0] epoch, output bit flagged);
    int aborts_in_before [4];
    flagged = 0;
    begin_timestep(0, epoch);
    #(fault_after * 1.0e6 - ($realtime - start_time));
    sample_neighbors();
    aborts_in_before = neighbor_aborts_in;
    fault_time = $realtime;
    recovery_from = fault_time;
    $display("[full] ts0: %s fault on port %0d at %0.2f us after the start", fault_kind, fault_port,
             (fault_time - start_time) / 1.0e6);
    -> inject_fault;
    if (planted_bind) fork bind_port_zero(); join_none
    wait_end();
    if (pb_abort !== 1'b1) begin
      fail($sformatf("ts0: not flagged after the %s fault on port %0d (pb_done %b)", fault_kind, fault_port, pb_done));
      abandon_timestep(epoch);
      return;
    end
    flagged = 1;
    $display("[full] ts0: flagged %0.2f us after the fault", (end_time - fault_time) / 1.0e6);
    if (end_time - fault_time > 20.0e6) fail("ts0: flagged later than 20 us after the fault");
    abandon_timestep(epoch);

    // The DUT sends the abort on every port that stayed up
    if (fault_time + 20.0e6 > $realtime) #(fault_time + 20.0e6 - $realtime);
    sample_neighbors();
    for (int p = 0; p < 4; p++)
      if (p != fault_port && neighbor_aborts_in[p] == aborts_in_before[p])
        fail($sformatf("ts0: no abort of epoch %0d reached the neighbor on port %0d within 20 us", epoch, p));
  endtask

  // ==========================================================================
  // Start pulses while a link stays down (Requirement 3)
  // ==========================================================================

  // The charges go in before every pulse, as a host would load them. The
  // first pulse meets the node in RECOVER with the port not yet given up,
  // the others in READY with the port given up. Each must leave pb_abort high
  // within 20 us, never raise pb_done, and send its abort on every up port.
  realtime down_starts[3] = '{400.0e6, 1200.0e6, 1600.0e6};

  task automatic starts_while_down();
    foreach (down_starts[k]) begin
      load_charges($sformatf("%s/node%0d%s", vectors, dut_node, step_folder(0)), 1);
      if (fault_time + down_starts[k] > $realtime) #(fault_time + down_starts[k] - $realtime);
      start_while_down(k);
    end
    if (fault_time + down_time > $realtime) #(fault_time + down_time - $realtime);
    recovery_from = $realtime;
    recovery_event = "the link returned";
    $display("[full] port %0d forwarded clock back %0.1f us after the fault", fault_port, (recovery_from - fault_time) / 1.0e6);
  endtask

  task automatic start_while_down(int k);
    logic [31:0] refused_before, aborts_before;
    int aborts_in_before [4];
    realtime t0, flag_at;
    bit done_seen, abort_fell;
    int state;
    u_qspi.read(REG_START_REFUSED, refused_before);
    u_qspi.read(REG_ABORTS, aborts_before);
    sample_neighbors();
    aborts_in_before = neighbor_aborts_in;
    state = -1;
`ifndef GATE
    state = int'(dut.core.sequence_state);
`endif
    dut_epoch++;
    epoch_now = dut_epoch;
    set_neighbors_epoch(dut_epoch, 1, 0);
    if (planted_quiet && k == 0) fork quiet_abort(); join_none
    start_in = 1'b1;
    t0 = $realtime;
    late_from = t0;
    #(50.0e3);
    start_in = 1'b0;

    // Flag time: from the pulse to the start of the last run of pb_abort high
    flag_at = t0;
    done_seen = 0;
    abort_fell = 0;
    while ($realtime - t0 < 20.0e6) begin
      @(posedge pb_clk);
      if (pb_done === 1'b1) done_seen = 1;
      if (pb_abort !== 1'b1) begin
        abort_fell = 1;
        flag_at = -1.0;
      end else if (flag_at < 0.0) flag_at = $realtime;
    end
    $display("[full] down start %0d at %0.1f us after the fault, node core state %0d: pb_abort %b%s, pb_done %b",
             k, (t0 - fault_time) / 1.0e6, state, pb_abort,
             abort_fell ? (flag_at < 0.0 ? " (fell and stayed low)" : $sformatf(" (fell, high again %0.2f us after the pulse)", (flag_at - t0) / 1.0e6))
                        : " (held)", pb_done);
    if (pb_abort !== 1'b1 || done_seen)
      fail($sformatf("down start %0d: not flagged within 20 us with port %0d down (pb_abort %b, pb_done seen %b)",
                     k, fault_port, pb_abort, done_seen));

    u_qspi.read(REG_START_REFUSED, reg_value);
    $display("[full] down start %0d: START_REFUSED %0d to %0d", k, refused_before[15:0], reg_value[15:0]);
    u_qspi.read(REG_ABORTS, reg_value);
    $display("[full] down start %0d: ABORTS %0d to %0d", k, aborts_before[15:0], reg_value[15:0]);
    u_qspi.read(REG_EPOCH_LOW, reg_value);
    if (reg_value !== dut_epoch[31:0]) fail($sformatf("down start %0d: EPOCH_LOW %0d, start pulses so far %0d", k, reg_value, dut_epoch));
    u_qspi.read(REG_STATUS, reg_value);
    if (reg_value[4 + fault_port] !== 1'b0) fail($sformatf("down start %0d: STATUS %08h shows port %0d up", k, reg_value, fault_port));
    sample_neighbors();
    for (int p = 0; p < 4; p++)
      if (p != fault_port && neighbor_aborts_in[p] == aborts_in_before[p])
        fail($sformatf("down start %0d: no abort of epoch %0d on port %0d", k, dut_epoch, p));
    set_neighbors_epoch(dut_epoch, 1, 1);
  endtask

  // With +planted_quiet the first start with the link down is taken as
  // accepted by the host side and raises no aborted in the node core, for
  // 1 us from the pulse, as before a start in RECOVER was flagged. The flag
  // check of that start must then fail. Both signals are forced, because
  // either one alone keeps pb_abort high.
  task automatic quiet_abort();
`ifndef GATE
    force dut.core.aborted = 1'b0;
    force dut.core.start_refused = 1'b0;
    #(1.0e6);
    release dut.core.aborted;
    release dut.core.start_refused;
`endif
  endtask

  // With +planted_bind port 0 stays bound to its injector from the fault to
  // 40 us into the next timestep, as it did before the multiplexer was
  // released on a dropped frame, so the late-frame check must fail.
  // The multiplexer's next source is forced, not tx_from, because its ready
  // to the injector is registered from that value, and a forced tx_from
  // takes a word that the injector does not pop. The port's stream end
  // would drop the late frame on its epoch byte, so that compare is forced
  // to match until 10 us after the release.
  task automatic bind_port_zero();
`ifndef GATE
    do @(negedge dut.core_clk);
    while (dut.core.transmit.tx_from[0] != '0 && dut.core.transmit.tx_from[0] != 5'b10000);
    force dut.core.transmit.port[0].from_next = 5'b10000;
    force dut.port[0].link.core_side.first_mismatch = 1'b0;
`endif
  endtask

  task automatic unbind_port_zero();
`ifndef GATE
    release dut.core.transmit.port[0].from_next;
    #(10.0e6);
    release dut.port[0].link.core_side.first_mismatch;
`endif
  endtask

  // Reload over the particle bus and no register access. The next start
  // follows once every link is up and 25 us have passed.
  task automatic recover(logic [39:0] epoch, string folder);
    realtime ready_at;
    load_charges(folder, 0);
    wait_links_up(2000.0e6, $sformatf("retraining after %s", recovery_event));
    $display("[full] ts0: neighbor on port %0d up %0.1f us after %s", fault_port,
             (nb_up_time(fault_port) - recovery_from) / 1.0e6, recovery_event);
    #(25.0e6);
    set_neighbors_epoch(epoch, 1, 1);
`ifndef GATE
    ready_at = ready_time;
    for (int p = 0; p < 4; p++) if (dut_up_time[p] > ready_at) ready_at = dut_up_time[p];
    $display("[full] ts0: port %0d up at the DUT %0.1f us after %s", fault_port,
             (dut_up_time[fault_port] - recovery_from) / 1.0e6, recovery_event);
    if (dut.core.sequence_state == 2'd0 && ready_at > recovery_from) begin
      $display("[full] ts0: node core READY with every port up %0.1f us after %s", (ready_at - recovery_from) / 1.0e6,
               recovery_event);
      if (ready_at - recovery_from > 2000.0e6) fail($sformatf("ts0: node core READY later than 2 ms after %s", recovery_event));
    end else
      fail("ts0: node core not back in READY with every port up before the next start");
`endif
    dut_epoch = epoch + 1;
    run_timestep(1, dut_epoch);
  endtask

  // ==========================================================================
  // Control-domain reset alone, mid-traffic
  // ==========================================================================

  // Rounds 1 and 2 force the domain's reset net, to end the reset on a known
  // edge, and round 3 uses CONTROL [2]. A forced reset ends by forcing
  // the net low before releasing it, because Verilator keeps a released
  // variable at its forced value until the reset generator next writes it,
  // which would stretch the reset by one cycle.
  event qspi_go;

  // With +planted_no_reset the timing is kept but the net is left alone,
  // so the checks of the registers' reset values must fail
  task automatic hold_ctrl_reset(int cycles, bit signal_frame);
`ifndef GATE
    if (!planted_no_reset) force dut.ctrl_rst = 1'b1;
    repeat (cycles - 2) @(posedge dut.ctrl_clk);
    if (signal_frame) begin
      #(10.0e3);
      -> qspi_go;
    end
    repeat (2) @(posedge dut.ctrl_clk);
    #1;
    if (planted_no_reset) return;
    force dut.ctrl_rst = 1'b0;
    repeat (3) @(posedge dut.ctrl_clk);
    release dut.ctrl_rst;
`endif
  endtask

  // With +planted_node_clear NODE_ID is held at 0 while ctrl_rst is high, as
  // when it was reset with the other control registers, so the checks that
  // a ctrl_clk reset keeps the node number must fail
`ifndef GATE
  initial begin
    #1;
    if (planted_node_clear) forever begin
      wait (dut.ctrl_rst === 1'b1);
      force dut.host.u_regs.node_id = '0;
      wait (dut.ctrl_rst !== 1'b1);
      release dut.host.u_regs.node_id;
    end
  end
`endif

  task automatic ctrl_reset_rounds(string label);
`ifndef GATE
    int trainings_before [4];
    #(60.0e6 - ($realtime - start_time));
    sample_neighbors();
    trainings_before = neighbor_trainings;

    // Round 1: CS_n falls 10 ns after the third-last edge of the reset, so
    // the synchronizer output is high in the last reset cycle and low in the
    // first cycle after it
    $display("[full] %s ctrl_clk reset 1 at %0.2f us, NODE_ID write in the first cycle after it", label,
             ($realtime - start_time) / 1.0e6);
    fork
      hold_ctrl_reset(50, 1);
      begin
        @(qspi_go);
        u_qspi.write(REG_NODE_ID, dut_node);
      end
    join
    u_qspi.read(REG_NODE_ID, reg_value);
    if (reg_value !== 32'(dut_node))
      fail($sformatf("%s: NODE_ID %08h, the write in the first cycle after the ctrl_clk reset was lost", label, reg_value));
    u_qspi.read(REG_TABLE_ADDRESS, reg_value);
    if (reg_value !== 32'h0) fail($sformatf("%s: TABLE_ADDRESS %08h after a ctrl_clk reset, reset value 0", label, reg_value));
    u_qspi.read(REG_IDENTITY, reg_value);
    if (reg_value !== 32'h4750_0100) fail($sformatf("%s: IDENTITY %08h after the ctrl_clk reset", label, reg_value));

    // Links stay up through a ctrl_clk reset (Torus Link Protocol, section 9.1)
    #(10.0e6);
    sample_neighbors();
    for (int p = 0; p < 4; p++)
      if (neighbor_trainings[p] != trainings_before[p])
        fail($sformatf("%s: link on port %0d retrained %0d times after a ctrl_clk reset", label, p,
                       neighbor_trainings[p] - trainings_before[p]));
    if (pb_abort === 1'b1) fail($sformatf("%s: timestep flagged after a ctrl_clk reset", label));

    // Round 2: TABLE_ADDRESS write cut by the reset, with the bus domain's
    // soft reset requested, which the reset must drop
    #(150.0e6 - ($realtime - start_time));
    $display("[full] %s ctrl_clk reset 2 at %0.2f us, cutting a write frame", label, ($realtime - start_time) / 1.0e6);
    u_qspi.write(REG_CONTROL, 32'h2);
    fork
      u_qspi.write(REG_TABLE_ADDRESS, 32'h0000_1234);
      begin
        #(700.0e3);
        hold_ctrl_reset(50, 0);
      end
    join
    u_qspi.read(REG_TABLE_ADDRESS, reg_value);
    if (reg_value !== 32'h0) fail($sformatf("%s: TABLE_ADDRESS %08h after a ctrl_clk reset that cut its write", label, reg_value));
    u_qspi.read(REG_NODE_ID, reg_value);
    if (reg_value !== 32'(dut_node)) fail($sformatf("%s: NODE_ID %08h after a ctrl_clk reset, which must keep it", label, reg_value));
    u_qspi.read(REG_CONTROL, reg_value);
    if (reg_value !== 32'h0) fail($sformatf("%s: CONTROL %08h after a ctrl_clk reset, soft reset requests must fall", label, reg_value));
    u_qspi.write(REG_CONTROL, 32'h0);

    // Round 3: the soft reset of the control domain, CONTROL [2]
    #(10.0e6);
    sample_neighbors();
    trainings_before = neighbor_trainings;
    $display("[full] %s ctrl_clk soft reset at %0.2f us", label, ($realtime - start_time) / 1.0e6);
    u_qspi.write(REG_CONTROL, 32'h4);
    #(2.0e3);
    u_qspi.read(REG_CONTROL, reg_value);
    if (reg_value !== 32'h0) fail($sformatf("%s: CONTROL %08h after the soft reset of ctrl_clk", label, reg_value));
    u_qspi.read(REG_NODE_ID, reg_value);
    if (reg_value !== 32'(dut_node)) fail($sformatf("%s: NODE_ID %08h after the soft reset of ctrl_clk, which must keep it", label, reg_value));
    #(10.0e6);
    sample_neighbors();
    for (int p = 0; p < 4; p++)
      if (neighbor_trainings[p] != trainings_before[p])
        fail($sformatf("%s: link on port %0d retrained %0d times after the soft reset of ctrl_clk", label, p,
                       neighbor_trainings[p] - trainings_before[p]));
    if (pb_abort === 1'b1) fail($sformatf("%s: timestep flagged after the soft reset of ctrl_clk", label));
`endif
  endtask

  // ==========================================================================
  // Report
  // ==========================================================================

  task automatic report();
    sample_neighbors();
    for (int e = 0; e < 4; e++) begin
      $display("[full] z engine %0d: %0d columns, latency %0d to %0d cycles, write-back waits %0d cycles, longest start interval with a column waiting %0d cycles, lost launch slots %0d",
               e, z_columns[e], z_latency_min[e], z_latency_max[e], z_stall_cycles[e], z_gap_max[e], z_lost_slots[e]);
      if (z_lost_slots[e] > 0)
        fail($sformatf("z engine %0d stalled: %0d launch slots lost with a column waiting", e, z_lost_slots[e]));
    end
    $display("[full] data frames of an ended epoch leaving after a start: %0d", late_frames);
    for (int w = 0; w < 5; w++)
      $display("[full] writer %0d peak occupancy: column store %0d, plane store %0d", w, column_peak[w], plane_peak[w]);
    if (writer_overflows > 0) fail($sformatf("%0d pushes into a full writer FIFO", writer_overflows));
    $display("[full] particle bus: %s", u_pb.pin_summary());
    if (u_pb.pin_rule_broken()) fail(u_pb.pin_fault());
    for (int p = 0; p < 4; p++) begin
      $display("[full] port %0d: neighbor %0d trainings %0d failed checks %0d protocol errors %0d", p,
               neighbor(T, dut_node, p), neighbor_trainings[p], neighbor_crc_fails[p], neighbor_protocol_errors[p]);
      if (port_training)
        $display("[full] port %0d: neighbor eye sweeps %0d, %0d of them too narrow", p, neighbor_sweeps[p],
                 neighbor_sweeps_failed[p]);
      if (neighbor_idle_in_training[p] > 0)
        fail($sformatf("port %0d sent %0d idle words while training (Torus Link Protocol, section 3.1)",
                       p, neighbor_idle_in_training[p]));
    end
    errors += net.errors + frame_errors;
    if (errors == 0) $display("[full] PASS");
    else $display("[full] FAIL %0d errors", errors);
  endtask

  initial begin
    realtime limit;
    if (!$value$plusargs("limit_us=%f", limit)) limit = 5000.0;
    #(limit * 1.0e6);
    fail("time-out");
    report();
    $finish;
  end

endmodule
