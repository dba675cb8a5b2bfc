// ============================================================================
// tb_reduced.sv  Four-node reduced machine joined pin to pin
// ============================================================================

`timescale 1ps/1fs

module tb_reduced;

  import tb_pkg::*;
  import vector_file::*;

  localparam int N = 16;
  localparam int T = 2;
  localparam int P = T * T;
  localparam int K = N / P;

  // QSPI registers
  localparam logic [7:0] REG_IDENTITY        = 8'h00;
  localparam logic [7:0] REG_NODE_ID         = 8'h01;
  localparam logic [7:0] REG_CONTROL         = 8'h02;
  localparam logic [7:0] REG_STATUS          = 8'h03;
  localparam logic [7:0] REG_ABORTS          = 8'h04;
  localparam logic [7:0] REG_START_REFUSED   = 8'h05;
  localparam logic [7:0] REG_LOAD_DROPPED    = 8'h07;
  localparam logic [7:0] REG_CRC_FAIL_01     = 8'h09;
  localparam logic [7:0] REG_CRC_FAIL_23     = 8'h0A;
  localparam logic [7:0] REG_LATENCY         = 8'h0F;
  localparam logic [7:0] REG_TABLE_ADDRESS   = 8'h10;
  localparam logic [7:0] REG_TABLE_DATA      = 8'h11;
  localparam logic [7:0] REG_TABLE_WRITES    = 8'h12;
  localparam logic [7:0] REG_EXPONENT_ERRORS = 8'h13;

  // Table words written over QSPI on every node, the rest go through the
  // node core's table port because the whole table at 5 MHz would take
  // 1.7 ms of simulated time
  localparam int QSPI_TABLE_WORDS = 12;

  // ==========================================================================
  // Settings
  // ==========================================================================

  string   vectors;
  string   scenario;
  int      seed;
  realtime t_fault;

  int errors = 0;

  function automatic void fail(string what);
    $display("[reduced] ERROR %0t %s", $realtime, what);
    errors++;
  endfunction

  // ==========================================================================
  // Nodes
  // ==========================================================================

  logic [P-1:0]       ref_clk;
  logic               reset_n;
  logic [P-1:0]       start_in;

  logic [3:0]         link_tx_clk  [P];
  logic [11:0]        link_tx_data [P];
  logic [3:0]         link_rx_clk  [P];
  logic [11:0]        link_rx_data [P];

  logic [P-1:0]       pb_clk;
  logic [P-1:0]       pb_write, pb_read, pb_first;
  logic [P-1:0]       pb_valid, pb_done, pb_abort;
  logic [P-1:0]       qspi_sclk, qspi_cs_n;
  logic [P-1:0]       flash_cs_n, flash_mosi;

  // Per-node results, written by the node blocks
  int      node_result   [P];    // 1 done, 2 abort, 0 neither
  realtime node_end_time [P];
  int      node_mismatches [P];
  logic [31:0] status_read [P];
  logic [31:0] exponent_errors_read [P];
  logic [31:0] aborts_read [P];
  int      tx_frames [P][4];
  int      transfers_in_reset [P];
  int      rx_frames [P][4];
  realtime port_reset_time [P][4][2];   // receive, transmit

  for (genvar n = 0; n < P; n++) begin : node
    wire  [35:0] pb_data;
    wire  [3:0]  qspi_io;
    logic [35:0] pb_data_released;

    // Released pins, compared where the net is declared
    for (genvar b = 0; b < 36; b++) begin : pin
      assign pb_data_released[b] = pb_data[b] === 1'bz;
    end

    ref_clock u_osc (.clk(ref_clk[n]));

    gorget_top #(.N(N), .T(T)) u (
      .ref_clk      (ref_clk[n]),
      .reset_n      (reset_n),
      .start_in     (start_in[n]),
      .link_tx_clk  (link_tx_clk[n]),
      .link_tx_data (link_tx_data[n]),
      .link_rx_clk  (link_rx_clk[n]),
      .link_rx_data (link_rx_data[n]),
      .pb_clk       (pb_clk[n]),
      .pb_data      (pb_data),
      .pb_write     (pb_write[n]),
      .pb_read      (pb_read[n]),
      .pb_first     (pb_first[n]),
      .pb_valid     (pb_valid[n]),
      .pb_done      (pb_done[n]),
      .pb_abort     (pb_abort[n]),
      .qspi_sclk    (qspi_sclk[n]),
      .qspi_cs_n    (qspi_cs_n[n]),
      .qspi_io      (qspi_io),
      .flash_cs_n   (flash_cs_n[n]),
      .flash_mosi   (flash_mosi[n]),
      .flash_miso   (1'b1)
    );

    particle_bus_bfm #(.N(N)) u_pb (
      .pb_clk           (pb_clk[n]),
      .pb_data          (pb_data),
      .pb_write         (pb_write[n]),
      .pb_read          (pb_read[n]),
      .pb_first         (pb_first[n]),
      .pb_valid         (pb_valid[n]),
      .pb_done          (pb_done[n]),
      .pb_abort         (pb_abort[n]),
      .pb_data_released (pb_data_released)
    );

    qspi_master_bfm u_qspi (
      .qspi_sclk (qspi_sclk[n]),
      .qspi_cs_n (qspi_cs_n[n]),
      .qspi_io   (qspi_io)
    );

    // Cables leaving this node: port p reaches the neighbor's opposite port
    for (genvar p = 0; p < 4; p++) begin : cable
      localparam int M = neighbor(T, n, p);
      localparam int Q = opposite_port(p);
      torus_cable link (
        .clk_in   (link_tx_clk[n][p]),
        .data_in  (link_tx_data[n][3*p +: 3]),
        .clk_out  (link_rx_clk[M][Q]),
        .data_out (link_rx_data[M][3*Q +: 3])
      );

      // Frames on the router streams, counted by hierarchical reference
      always @(posedge u.core_clk) begin
        if (u.tx_valid[p] && u.tx_ready[p] && u.tx_first[p]) tx_frames[n][p]++;
        if (u.rx_valid[p] && u.rx_ready[p] && u.rx_first[p]) rx_frames[n][p]++;
      end

      // Every frame the port delivers to the router must be new in this
      // timestep (specification, section 6.1: in order and once)
      logic [35:0] rx_h0;
      int          rx_word_index = 0;
      always @(posedge u.core_clk) begin
        if (u.rx_valid[p] && u.rx_ready[p]) begin
          if (u.rx_first[p]) begin
            rx_h0 = u.rx_data[p];
            rx_word_index = 1;
          end else if (rx_word_index == 1) begin
            delivered(n, p, rx_h0, u.rx_data[p]);
            rx_word_index = 2;
          end
        end
      end

      // First cycle of each port domain's reset
      logic tx_reset_last = 1'b0, rx_reset_last = 1'b0;
      always @(posedge u.core_clk) begin
        if (u.tx_rst[p] === 1'b1 && tx_reset_last !== 1'b1) port_reset_time[n][p][1] = $realtime;
        if (u.port[p].link.rx_rst === 1'b1 && rx_reset_last !== 1'b1) port_reset_time[n][p][0] = $realtime;
        tx_reset_last = u.tx_rst[p];
        rx_reset_last = u.port[p].link.rx_rst;
      end

      // No transfer while the logic behind the port is in reset. Three
      // core_clk cycles are allowed for the reset request to cross, and the
      // stages between the port and the core ends of its credit streams.
      int reset_cycles = 0;
      always @(posedge u.core_clk) begin
        if (u.tx_rst[p] === 1'b1 || u.port[p].link.rx_rst === 1'b1 || u.core_rst === 1'b1) reset_cycles++;
        else reset_cycles = 0;
        if (reset_cycles > 3 + credit_pkg::STAGES + 2
            && ((u.tx_valid[p] && u.tx_ready[p]) || (u.rx_valid[p] && u.rx_ready[p]))) begin
          if (transfers_in_reset[n] < 5)
            $display("[reduced] ERROR %0t node %0d port %0d transfer while in reset (tx_rst %b rx_rst %b core_rst %b)",
                     $realtime, n, p, u.tx_rst[p], u.port[p].link.rx_rst, u.core_rst);
          transfers_in_reset[n]++;
        end
      end
    end

    // ========================================================================
    // Host operations of this node
    // ========================================================================

    logic [31:0] reg_value;

    task automatic reg_read(logic [7:0] address, output logic [31:0] value);
      node[n].u_qspi.read(address, value);
    endtask

    task automatic reg_write(logic [7:0] address, logic [31:0] value);
      node[n].u_qspi.write(address, value);
    endtask

    // The registers answer once the ctrl domain leaves its reset
    task automatic identify();
      realtime t0;
      t0 = $realtime;
      reg_value = '0;
      while (reg_value !== 32'h4750_0100 && $realtime - t0 < 50.0e6) reg_read(REG_IDENTITY, reg_value);
      if (reg_value !== 32'h4750_0100) fail($sformatf("node %0d IDENTITY %08h", n, reg_value));
      reg_write(REG_NODE_ID, n);
      reg_read(REG_NODE_ID, reg_value);
      if (reg_value !== 32'(n)) fail($sformatf("node %0d NODE_ID reads %08h", n, reg_value));
    endtask

    // The first words over QSPI, the rest through the node core's table port
    logic        force_valid;
    logic [14:0] force_addr;
    logic [18:0] force_data;

    task automatic load_table(string folder);
      logic [35:0] entries[$], exps[$];
      logic [31:0] words[$];
      int count;
      if (read_hex({folder, "/influence.hex"}, entries) != K * N * N ||
          read_hex({folder, "/influence_exp.hex"}, exps) != K * N) begin
        fail($sformatf("node %0d influence files missing or short in %s", n, folder));
        return;
      end
      reg_write(REG_TABLE_ADDRESS, 32'h0);
      for (int i = 0; i < QSPI_TABLE_WORDS; i++) words.push_back(32'(entries[i]));
      node[n].u_qspi.write_words(REG_TABLE_DATA, words);

      force_valid = 1'b0;
      force node[n].u.table_valid = force_valid;
      force node[n].u.table_addr = force_addr;
      force node[n].u.table_data = force_data;
      for (int i = QSPI_TABLE_WORDS; i < K * N * N + K * N; i++) begin
        @(negedge node[n].u.core_clk);
        force_valid = 1'b1;
        force_addr = (i < K * N * N) ? 15'(i) : 15'(16'h4000 + i - K * N * N);
        force_data = (i < K * N * N) ? 19'(entries[i]) : 19'(exps[i - K * N * N][7:0]);
        @(posedge node[n].u.core_clk);
        while (node[n].u.table_ready !== 1'b1) @(posedge node[n].u.core_clk);
      end
      @(negedge node[n].u.core_clk);
      force_valid = 1'b0;
      @(negedge node[n].u.core_clk);
      release node[n].u.table_valid;
      release node[n].u.table_addr;
      release node[n].u.table_data;

      reg_read(REG_TABLE_WRITES, reg_value);
      if (reg_value[15:0] !== QSPI_TABLE_WORDS)
        fail($sformatf("node %0d TABLE_WRITES %0d after %0d QSPI words", n, reg_value[15:0], QSPI_TABLE_WORDS));
    endtask

    // Soft reset of one domain through CONTROL, held for hold_ps
    task automatic soft_reset(logic [31:0] bits, realtime hold_ps);
      reg_write(REG_CONTROL, bits);
      #(hold_ps);
      reg_write(REG_CONTROL, 32'h0);
    endtask

    // A start at the node core's synchronized start input in the first cycle
    // after the core reset ends must be refused, charges being invalid.
    // start leaves a register in host_core, and a released variable keeps
    // its forced value until its next assignment, so the pulse is ended by
    // forcing 0 for a cycle before the release. host_core's own start
    // register is forced with the core's, as both take the same pulse.
    task automatic first_cycle_start();
      @(negedge node[n].u.core_rst);
      @(negedge node[n].u.core_clk);
      force node[n].u.start = 1'b1;
      force node[n].u.host.u_core.start = 1'b1;
      @(negedge node[n].u.core_clk);
      force node[n].u.start = 1'b0;
      force node[n].u.host.u_core.start = 1'b0;
      @(negedge node[n].u.core_clk);
      release node[n].u.start;
      release node[n].u.host.u_core.start;
    endtask

    // Load words with pb_first, each with its own charge value, stream across
    // the end of a bus reset. The first word the node core sees must come
    // from a launch no more than 4 and no fewer than 2 cycles before the end.
    // The stream starts two cycles into the reset, so that the pins of the
    // reset's first cycle are seen with the processor quiet.
    int      launch_index;
    realtime launch_time [$];
    int      first_taken;
    realtime bus_reset_end;

    task automatic first_cycle_load();
      launch_index = 0;
      launch_time.delete();
      first_taken = -1;
      fork
        begin
          @(negedge node[n].u.bus_rst);
          bus_reset_end = $realtime;
        end
        begin
          @(posedge node[n].u.bus_rst);
          node[n].u_pb.idle();
          node[n].u_pb.idle();
          while (first_taken < 0 && launch_index < 4000) begin
            node[n].u_pb.cycle(1'b1, 1'b0, 1'b1, {2'd0, 8'd0, 8'h00, 18'(launch_index + 1)}, 1'b1);
            launch_time.push_back($realtime);
            launch_index++;
          end
          node[n].u_pb.idle();
        end
        begin
          while (first_taken < 0) begin
            @(posedge node[n].u.core_clk);
            if (node[n].u.load_valid && node[n].u.load_ready && node[n].u.load_addr == 0)
              first_taken = int'(node[n].u.load_data) - 1;
          end
        end
      join
    endtask

    // One abort_in pulse on a port in the cycle after the core takes the
    // start. The port compares abort frames with the epoch of the cycle
    // before, so this is how an abort of the finished epoch that the port
    // took with the start reaches the sequencer. The force goes back to 0
    // for a cycle before the release because a released variable keeps its
    // forced value until the port assigns it again.
    realtime stale_abort_time;

    task automatic stale_abort(int port);
      @(posedge node[n].u.core_clk iff node[n].u.start === 1'b1);
      @(negedge node[n].u.core_clk);
      stale_abort_time = $realtime;
      case (port)
        0:       force node[n].u.abort_in[0] = 1'b1;
        1:       force node[n].u.abort_in[1] = 1'b1;
        2:       force node[n].u.abort_in[2] = 1'b1;
        default: force node[n].u.abort_in[3] = 1'b1;
      endcase
      @(negedge node[n].u.core_clk);
      case (port)
        0:       force node[n].u.abort_in[0] = 1'b0;
        1:       force node[n].u.abort_in[1] = 1'b0;
        2:       force node[n].u.abort_in[2] = 1'b0;
        default: force node[n].u.abort_in[3] = 1'b0;
      endcase
      @(negedge node[n].u.core_clk);
      case (port)
        0:       release node[n].u.abort_in[0];
        1:       release node[n].u.abort_in[1];
        2:       release node[n].u.abort_in[2];
        default: release node[n].u.abort_in[3];
      endcase
    endtask

    task automatic show_registers(string why);
      logic [31:0] status, refused, dropped, bus_errors;
      reg_read(REG_STATUS, status);
      reg_read(REG_START_REFUSED, refused);
      reg_read(REG_LOAD_DROPPED, dropped);
      reg_read(8'h08, bus_errors);
      $display("[reduced] node %0d %s: STATUS %08h START_REFUSED %08h LOAD_DROPPED %08h BUS_ERRORS %08h",
               n, why, status, refused, dropped, bus_errors);
    endtask

    task automatic read_exponent_state();
      logic [31:0] status, count, aborts;
      reg_read(REG_STATUS, status);
      reg_read(REG_EXPONENT_ERRORS, count);
      reg_read(REG_ABORTS, aborts);
      status_read[n] = status;
      exponent_errors_read[n] = count;
      aborts_read[n] = aborts;
    endtask

    // Planted: one abort counted in the cycle of done
    logic [15:0] planted_aborts;

    task automatic count_abort_at_done(realtime limit);
      realtime t0;
      t0 = $realtime;
      while ($realtime - t0 < limit) begin
        @(negedge node[n].u.core_clk);
        if (node[n].u.host.u_core.done === 1'b1) begin
          planted_aborts = node[n].u.host.u_core.aborts + 16'd1;
          force node[n].u.host.u_core.aborts = planted_aborts;
          @(negedge node[n].u.core_clk);
          release node[n].u.host.u_core.aborts;
          break;
        end
      end
    endtask

    // Pin rule of the particle bus over the whole run
    task automatic report_bus_pins();
      $display("[reduced] node %0d particle bus: %s", n, node[n].u_pb.pin_summary());
      if (node[n].u_pb.pin_rule_broken()) fail($sformatf("node %0d: %s", n, node[n].u_pb.pin_fault()));
    endtask

    // STATUS [1] is charges_valid
    task automatic check_loaded();
      reg_read(REG_STATUS, reg_value);
      if (reg_value[1] !== 1'b1) begin
        fail($sformatf("node %0d charges_valid low after all four planes", n));
        show_registers("after load");
      end
    endtask

    task automatic load_charges(string folder, int stall_percent);
      logic [35:0] words[$], exps[$];
      logic [17:0] charge[];
      if (read_hex({folder, "/charge_exp.hex"}, exps) != K) begin
        fail($sformatf("node %0d charge_exp.hex missing or short in %s", n, folder));
        return;
      end
      node[n].u_pb.stall_percent = stall_percent;
      charge = new[N * N];
      for (int l = 0; l < K; l++) begin
        if (read_hex($sformatf("%s/charge_l%0d.hex", folder, l), words) != N * N) begin
          fail($sformatf("node %0d charge_l%0d.hex missing or short in %s", n, l, folder));
          return;
        end
        foreach (charge[a]) charge[a] = words[a][35:18];
        node[n].u_pb.load_plane(l, int'($signed(exps[l][7:0])), charge);
      end
      check_loaded();
    endtask

    // pb_abort stays high from the last abort until the start is accepted,
    // so both flags must first be seen low
    task automatic wait_end(realtime limit);
      realtime t0;
      t0 = $realtime;
      node_result[n] = 0;
      while ($realtime - t0 < 2.0e6 && (pb_done[n] !== 1'b0 || pb_abort[n] !== 1'b0)) @(posedge pb_clk[n]);
      if (pb_done[n] !== 1'b0 || pb_abort[n] !== 1'b0) begin
        node_result[n] = 3;
        node_end_time[n] = $realtime;
        return;
      end
      while ($realtime - t0 < limit) begin
        @(posedge pb_clk[n]);
        if (pb_done[n] === 1'b1) begin
          node_result[n] = 1;
          break;
        end
        if (pb_abort[n] === 1'b1) begin
          node_result[n] = 2;
          break;
        end
      end
      node_end_time[n] = $realtime;
    endtask

    // A start forced on the node core's start input in the first cycle in
    // which aborted is high, the cycle in which a start that the core
    // refuses meets the abort. The force goes to 0 for a cycle before the
    // release, as in stale_abort.
    realtime forced_start_time;

    task automatic start_with_abort(realtime limit);
      realtime t0;
      t0 = $realtime;
      forced_start_time = 0.0;
      while ($realtime - t0 < limit) begin
        @(negedge node[n].u.core_clk);
        if (node[n].u.aborted === 1'b1) begin
          force node[n].u.start = 1'b1;
          force node[n].u.host.u_core.start = 1'b1;
          forced_start_time = $realtime;
          @(negedge node[n].u.core_clk);
          force node[n].u.start = 1'b0;
          force node[n].u.host.u_core.start = 1'b0;
          @(negedge node[n].u.core_clk);
          release node[n].u.start;
          release node[n].u.host.u_core.start;
          break;
        end
      end
    endtask

    // Flags over a window after a start that this node may refuse. The
    // timestep counts as flagged only if pb_abort is still high and pb_done
    // low at the end, because a refused start must not clear the flag. The
    // end time is the first rise of pb_abort, or 0 if it never rose.
    task automatic watch_flag(realtime limit);
      realtime t0;
      bit      done_cleared, abort_seen;
      t0 = $realtime;
      done_cleared = 0;
      abort_seen = 0;
      node_end_time[n] = 0.0;
      while ($realtime - t0 < limit) begin
        @(posedge pb_clk[n]);
        if (pb_abort[n] === 1'b1 && !abort_seen) begin
          abort_seen = 1;
          node_end_time[n] = $realtime;
        end
        if (pb_done[n] === 1'b0) done_cleared = 1;
      end
      node_result[n] = (pb_abort[n] === 1'b1 && pb_done[n] === 1'b0) ? 2
                     : (done_cleared && pb_done[n] === 1'b1) ? 1 : 0;
    endtask

    // Every potential word against the model, plane and exponent fields too
    task automatic unload_compare(string folder);
      logic [35:0] words[$], expect_mant[$], exps[$];
      int bad;
      bad = 0;
      if (read_hex({folder, "/potential_exp.hex"}, exps) != K) begin
        fail($sformatf("node %0d potential_exp.hex missing in %s", n, folder));
        return;
      end
      node[n].u_pb.unload(0, K * N * N, words, 200.0e6);
      if (words.size() != K * N * N) begin
        fail($sformatf("node %0d unload returned %0d of %0d words", n, words.size(), K * N * N));
        node_mismatches[n] = K * N * N;
        return;
      end
      for (int l = 0; l < K; l++) begin
        if (read_hex($sformatf("%s/potential_l%0d.hex", folder, l), expect_mant) != N * N) begin
          fail($sformatf("node %0d potential_l%0d.hex missing in %s", n, l, folder));
          return;
        end
        for (int a = 0; a < N * N; a++) begin
          logic [35:0] w, e;
          w = words[l * N * N + a];
          e = {8'h0, 2'(l), exps[l][7:0], expect_mant[a][17:0]};
          if (w !== e) begin
            if (bad < 8)
              $display("[reduced] ERROR node %0d plane %0d address %0d: unloaded %09h, model %09h",
                       n, l, a, w, e);
            bad++;
          end
        end
      end
      node_mismatches[n] = bad;
      if (bad > 0) fail($sformatf("node %0d: %0d potential words differ from the model", n, bad));
    endtask
  end

  // ==========================================================================
  // Machine-wide steps, one call per node
  // ==========================================================================

  task automatic all_identify();
    fork
      node[0].identify();
      node[1].identify();
      node[2].identify();
      node[3].identify();
    join
  endtask

  task automatic all_load_table();
    fork
      node[0].load_table({vectors, "/node0"});
      node[1].load_table({vectors, "/node1"});
      node[2].load_table({vectors, "/node2"});
      node[3].load_table({vectors, "/node3"});
    join
  endtask

  task automatic all_load_charges(string step, int stall_percent);
    fork
      node[0].load_charges({vectors, "/node0/", step}, stall_percent);
      node[1].load_charges({vectors, "/node1/", step}, stall_percent);
      node[2].load_charges({vectors, "/node2/", step}, stall_percent);
      node[3].load_charges({vectors, "/node3/", step}, stall_percent);
    join
  endtask

  task automatic all_wait_end(realtime limit);
    fork
      node[0].wait_end(limit);
      node[1].wait_end(limit);
      node[2].wait_end(limit);
      node[3].wait_end(limit);
    join
  endtask

  task automatic all_unload_compare(string step);
    fork
      node[0].unload_compare({vectors, "/node0/", step});
      node[1].unload_compare({vectors, "/node1/", step});
      node[2].unload_compare({vectors, "/node2/", step});
      node[3].unload_compare({vectors, "/node3/", step});
    join
  endtask

  realtime start_time;

  task automatic pulse_start();
    for (int n = 0; n < P; n++) delivered_count[n].delete();
    start_in = '1;
    start_time = $realtime;
    #(50.0e3);
    start_in = '0;
    #(50.0e3);
  endtask

  // Start pulse on the nodes of early_mask first, on those of late_mask
  // delay_ps later
  task automatic pulse_start_skewed(logic [P-1:0] early_mask, logic [P-1:0] late_mask, realtime delay_ps);
    for (int n = 0; n < P; n++) delivered_count[n].delete();
    start_time = $realtime;
    start_in = early_mask;
    #(50.0e3);
    start_in = '0;
    #(delay_ps - 50.0e3);
    start_in = late_mask;
    #(50.0e3);
    start_in = '0;
    #(50.0e3);
  endtask

  // ==========================================================================
  // Links
  // ==========================================================================

  logic [3:0] link_up [P];

  for (genvar n = 0; n < P; n++) begin : observe
    assign link_up[n] = node[n].u.link_up;
  end

  // Frames delivered on the router streams in the current timestep
  int delivered_count [P][longint];
  int duplicates = 0;

  function automatic void delivered(int n, int p, logic [35:0] h0, logic [35:0] h1);
    longint key;
    key = (longint'(h0[35:24]) << 20) | (longint'(h0[23:16]) << 12) | longint'(h1[35:24]);
    if (delivered_count[n].exists(key)) begin
      delivered_count[n][key]++;
      if (duplicates < 10)
        $display("[reduced] ERROR %0t node %0d port %0d delivered frame type %0d %0d->%0d epoch %0d address %03h again",
                 $realtime, n, p, h0[35:32], h0[31:28], h0[27:24], h0[23:16], h1[35:24]);
      duplicates++;
    end else delivered_count[n][key] = 1;
  endfunction

  function automatic bit all_links_up();
    for (int n = 0; n < P; n++) if (link_up[n] !== 4'hF) return 0;
    return 1;
  endfunction

  task automatic wait_links_up(realtime limit, string what);
    realtime t0;
    t0 = $realtime;
    while (!all_links_up() && $realtime - t0 < limit) #(1.0e6);
    if (!all_links_up()) begin
      for (int n = 0; n < P; n++) $display("[reduced] node %0d link_up %b", n, link_up[n]);
      fail($sformatf("%s: links not all up after %0.0f us", what, limit / 1.0e6));
    end else
      $display("[reduced] %s: all 16 links up %0.1f us after %0.1f us", what,
               ($realtime - t0) / 1.0e6, t0 / 1.0e6);
  endtask

  // Clock wire 1.2 ns, lanes 0.7 ns plus a skew of 0 to 5 ns each
  task automatic set_cable_delays();
    realtime skew[3];
    for (int c = 0; c < P * 4; c++) begin
      for (int k = 0; k < 3; k++) skew[k] = 700.0 + real'($urandom % 5001);
      if (c == 0) begin
        skew[0] = 700.0;
        skew[2] = 5700.0;
      end
      case (c)
        0:  node[0].cable[0].link.set_delays(1200.0, skew[0], skew[1], skew[2]);
        1:  node[0].cable[1].link.set_delays(1200.0, skew[0], skew[1], skew[2]);
        2:  node[0].cable[2].link.set_delays(1200.0, skew[0], skew[1], skew[2]);
        3:  node[0].cable[3].link.set_delays(1200.0, skew[0], skew[1], skew[2]);
        4:  node[1].cable[0].link.set_delays(1200.0, skew[0], skew[1], skew[2]);
        5:  node[1].cable[1].link.set_delays(1200.0, skew[0], skew[1], skew[2]);
        6:  node[1].cable[2].link.set_delays(1200.0, skew[0], skew[1], skew[2]);
        7:  node[1].cable[3].link.set_delays(1200.0, skew[0], skew[1], skew[2]);
        8:  node[2].cable[0].link.set_delays(1200.0, skew[0], skew[1], skew[2]);
        9:  node[2].cable[1].link.set_delays(1200.0, skew[0], skew[1], skew[2]);
        10: node[2].cable[2].link.set_delays(1200.0, skew[0], skew[1], skew[2]);
        11: node[2].cable[3].link.set_delays(1200.0, skew[0], skew[1], skew[2]);
        12: node[3].cable[0].link.set_delays(1200.0, skew[0], skew[1], skew[2]);
        13: node[3].cable[1].link.set_delays(1200.0, skew[0], skew[1], skew[2]);
        14: node[3].cable[2].link.set_delays(1200.0, skew[0], skew[1], skew[2]);
        default: node[3].cable[3].link.set_delays(1200.0, skew[0], skew[1], skew[2]);
      endcase
    end
  endtask

  // ==========================================================================
  // Timesteps
  // ==========================================================================

  // Start, wait for the end on every node, and report it
  task automatic run_timestep(string label, realtime limit);
    pulse_start();
    all_wait_end(limit);
    for (int n = 0; n < P; n++)
      $display("[reduced] %s: node %0d %s at %0.1f us after start", label, n,
               node_result[n] == 1 ? "done" : node_result[n] == 2 ? "aborted" :
               node_result[n] == 3 ? "start not accepted" : "neither done nor aborted",
               (node_end_time[n] - start_time) / 1.0e6);
  endtask

  task automatic expect_all(int result, string label);
    for (int n = 0; n < P; n++)
      if (node_result[n] != result)
        fail($sformatf("%s: node %0d expected %s", label, n, result == 1 ? "done" : "abort"));
    for (int n = 0; n < P; n++)
      if (node_result[n] != result) begin
        fork
          node[0].show_registers(label);
          node[1].show_registers(label);
          node[2].show_registers(label);
          node[3].show_registers(label);
        join
        break;
      end
  endtask

  // Model frame counts per port, to see that every port carries traffic
  task automatic check_port_traffic(string step, int tx_before[P][4]);
    frame_entry_t frames[$];
    logic [35:0] words[$];
    int expect_tx[P][4];
    for (int n = 0; n < P; n++) begin
      for (int p = 0; p < 4; p++) expect_tx[n][p] = 0;
      if (read_frames($sformatf("%s/node%0d/%s/frames_tx.txt", vectors, n, step), frames, words) < 0) begin
        fail("frames_tx.txt unreadable");
        return;
      end
      foreach (frames[i]) expect_tx[n][frames[i].port]++;
      if (read_frames($sformatf("%s/node%0d/%s/transit.txt", vectors, n, step), frames, words) < 0) begin
        fail("transit.txt unreadable");
        return;
      end
      foreach (frames[i]) expect_tx[n][frames[i].port]++;
      for (int p = 0; p < 4; p++) begin
        int sent;
        sent = tx_frames[n][p] - tx_before[n][p];
        $display("[reduced] %s: node %0d port %0d sent %0d data frames, model %0d", step, n, p, sent,
                 expect_tx[n][p]);
        if (sent == 0) fail($sformatf("node %0d port %0d carried no traffic", n, p));
        if (sent != expect_tx[n][p])
          fail($sformatf("node %0d port %0d sent %0d frames, model routes %0d", n, p, sent, expect_tx[n][p]));
      end
    end
  endtask

  // ==========================================================================
  // Faults
  // ==========================================================================

  // Lane flips of two bit times on four cables during the exchange, so that
  // at least one whole bit is inverted whatever the phase of the flip
  task automatic inject_crc_errors(realtime after);
    node[0].cable[0].link.flip_lane(1, after, 3400.0);
    node[1].cable[1].link.flip_lane(0, after + 3.1e6, 3400.0);
    node[3].cable[3].link.flip_lane(2, after + 5.3e6, 3400.0);
    node[2].cable[2].link.flip_lane(1, after + 7.7e6, 3400.0);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  real ppm_of_node[P] = '{0.0, 35.0, -28.0, 52.0};
  int  tx_snapshot[P][4];
  realtime exchange_after;
  realtime ts_limit;
  realtime settle_time = 25.0e6;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "build/tb/vectors/reduced";
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "main";
    if (!$value$plusargs("exchange_us=%f", exchange_after)) exchange_after = 6.0;
    exchange_after = exchange_after * 1.0e6;
    if (!$value$plusargs("timestep_us=%f", ts_limit)) ts_limit = 250.0;
    ts_limit = ts_limit * 1.0e6;
    void'($urandom(seed));

    node[0].u_osc.ppm = ppm_of_node[0];
    node[1].u_osc.ppm = ppm_of_node[1];
    node[2].u_osc.ppm = ppm_of_node[2];
    node[3].u_osc.ppm = ppm_of_node[3];
    node[0].u_osc.running = 1;
    node[1].u_osc.running = 1;
    node[2].u_osc.running = 1;
    node[3].u_osc.running = 1;
    set_cable_delays();

    reset_n = 1'b0;
    start_in = '0;
    #(2.0e6);
    reset_n = 1'b1;

    // Bring-up
    all_identify();
    wait_links_up(600.0e6, "training after reset");
    all_load_table();

    if (scenario == "main") run_main();
    else if (scenario == "resets") run_resets();
    else if (scenario == "windows") run_windows();
    else if (scenario == "reset_rounds") run_reset_rounds();
    else if (scenario == "exponent") run_exponent();
    else if (scenario == "drain") run_drain();
    else fail($sformatf("unknown scenario %s", scenario));

    report();
    $finish;
  end

  // Node 1's forwarded clock on port 0 (to node 0 port 3) stops for 1.5 us
  // in the middle of exchange 1. Every node must flag the timestep within
  // 20 us, retrain, and run the repeated timestep with no register access.
  realtime fault_time;

  task automatic run_link_loss();
    all_load_charges("ts1", 10);
    fork
      run_timestep("ts1 link lost", ts_limit);
      begin
        #(exchange_after);
        fault_time = $realtime;
        node[1].cable[0].link.stop_clock(0.0, 1.5e6);
      end
    join
    expect_all(2, "ts1 link lost");
    for (int n = 0; n < P; n++) begin
      $display("[reduced] ts1 link lost: node %0d flagged %0.1f us after the clock stopped", n,
               (node_end_time[n] - fault_time) / 1.0e6);
      if (node_result[n] == 2 && node_end_time[n] - fault_time > 20.0e6)
        fail($sformatf("node %0d flagged the lost link after more than 20 us", n));
    end

    // Retraining, then the host only reloads and starts again
    wait_links_up(2000.0e6, "retraining after the lost link");
    #(settle_time);
    all_load_charges("ts1", 10);
    run_timestep("ts1 repeated", ts_limit);
    $display("[reduced] repeated timestep started %0.1f us after the fault", (start_time - fault_time) / 1.0e6);
    if (start_time - fault_time > 2000.0e6) fail("restart later than 2 ms after the fault");
    expect_all(1, "ts1 repeated");
    all_unload_compare("ts1");
  endtask

  // ==========================================================================
  // Drain before READY
  // ==========================================================================

  // Acknowledges to node 0 are held at their value from the cycle in which
  // its injectors have taken their last frame, so its last frames wait in
  // the replay buffers while its engines finish. Credit still flows. The
  // node must stay busy until they are acknowledged, and refuse and count a
  // start pulse in that time.
  logic [3:0][3:0] held_ack;
  logic [3:0]      inverse_seen;

  task automatic hold_acknowledges();
    held_ack[0] = node[0].u.port[0].link.transmit_link.fields_ack;
    held_ack[1] = node[0].u.port[1].link.transmit_link.fields_ack;
    held_ack[2] = node[0].u.port[2].link.transmit_link.fields_ack;
    held_ack[3] = node[0].u.port[3].link.transmit_link.fields_ack;
    force node[0].u.port[0].link.transmit_link.fields_ack = held_ack[0];
    force node[0].u.port[1].link.transmit_link.fields_ack = held_ack[1];
    force node[0].u.port[2].link.transmit_link.fields_ack = held_ack[2];
    force node[0].u.port[3].link.transmit_link.fields_ack = held_ack[3];
  endtask

  task automatic release_acknowledges();
    release node[0].u.port[0].link.transmit_link.fields_ack;
    release node[0].u.port[1].link.transmit_link.fields_ack;
    release node[0].u.port[2].link.transmit_link.fields_ack;
    release node[0].u.port[3].link.transmit_link.fields_ack;
  endtask

  // Engines of node 0 finished: every inverse pass done, every frame
  // injected and the injectors idle
  function automatic bit engines_finished();
    return inverse_seen == 4'hF && node[0].u.core.all_injected === 1'b1
           && node[0].u.core.injectors_idle === 1'b1;
  endfunction

  task automatic run_drain();
    logic [31:0] status, refused_before, refused_after;
    realtime     t0, held_time;
    string       label;
    label = "drain";

    all_load_charges("ts0", 0);
    pulse_start();
    t0 = $realtime;
    inverse_seen = '0;
    repeat (16) @(posedge node[0].u.core_clk);
    while (node[0].u.core.all_injected !== 1'b1 && $realtime - t0 < ts_limit) begin
      @(posedge node[0].u.core_clk);
      inverse_seen |= node[0].u.core.xy_inv_done;
    end
    if (node[0].u.core.all_injected !== 1'b1) begin
      fail({label, ": node 0 never injected all its frames"});
      return;
    end
    hold_acknowledges();
    held_time = $realtime;
    $display("[reduced] %s: acknowledges to node 0 held from %0.1f us after start", label,
             (held_time - start_time) / 1.0e6);

    while (!engines_finished() && $realtime - t0 < ts_limit) begin
      @(posedge node[0].u.core_clk);
      inverse_seen |= node[0].u.core.xy_inv_done;
    end
    if (!engines_finished()) begin
      fail({label, ": node 0 engines did not finish with the acknowledges held"});
      release_acknowledges();
      return;
    end
    $display("[reduced] %s: node 0 engines finished %0.1f us after start", label, ($realtime - start_time) / 1.0e6);
    #(2.0e6);

    node[0].reg_read(REG_STATUS, status);
    $display("[reduced] %s: node 0 STATUS %08h, pb_done %b, ports drained %b", label, status, pb_done[0],
             node[0].u.drained);
    if (node[0].u.drained === 4'hF)
      fail({label, ": every port of node 0 drained when its engines finished, case not reached"});
    if (status[0] !== 1'b1 || pb_done[0] === 1'b1)
      fail($sformatf("%s: node 0 reports done with its own frames unacknowledged (ports drained %b)", label,
                     node[0].u.drained));

    // A node that left RUN takes a load, and a start with charges loaded
    // would then be accepted
    if (status[0] !== 1'b1) node[0].load_charges({vectors, "/node0/ts1"}, 0);
    node[0].reg_read(REG_START_REFUSED, refused_before);
    start_in = 4'b0001;
    #(50.0e3);
    start_in = '0;
    #(1.0e6);
    node[0].reg_read(REG_START_REFUSED, refused_after);
    $display("[reduced] %s: node 0 START_REFUSED %0d before, %0d after a start with its frames unacknowledged",
             label, refused_before[15:0], refused_after[15:0]);
    if (refused_after[15:0] !== refused_before[15:0] + 16'd1)
      fail({label, ": start while node 0's own frames wait for acknowledges not refused and counted"});

    release_acknowledges();
    recover_and_check(label);
    all_load_charges("ts0", 0);
    run_timestep({label, ", next timestep"}, ts_limit);
    expect_all(1, {label, ", next timestep"});
    all_unload_compare("ts0");
  endtask

  // ==========================================================================
  // Resets of one domain alone, in mid-traffic
  // ==========================================================================

  // A reset that takes a link down aborts the timestep everywhere. The
  // machine must then run a whole timestep that matches the model.
  // Between rounds the machine only retrains and settles. One whole
  // timestep at the end shows that it recovered with no register access.
  task automatic recover_and_check(string label);
    wait_links_up(2000.0e6, {label, ": retraining"});
    #(settle_time);
  endtask

  task automatic final_timestep();
    all_load_charges("ts0", 0);
    run_timestep("after the resets", ts_limit);
    expect_all(1, "after the resets");
    all_unload_compare("ts0");
  endtask

  task automatic reset_port(int m, bit transmit, int port);
    string label;
    logic [31:0] bits;
    label = $sformatf("%s reset of node %0d port %0d", transmit ? "transmit" : "receive", m, port);
    bits = transmit ? (32'h10 << port) : (32'h100 << port);
    all_load_charges("ts0", 0);
    fork
      run_timestep(label, ts_limit);
      begin
        #(exchange_after);
        case (m)
          0: node[0].soft_reset(bits, 3.0e6);
          1: node[1].soft_reset(bits, 3.0e6);
          2: node[2].soft_reset(bits, 3.0e6);
          default: node[3].soft_reset(bits, 3.0e6);
        endcase
      end
    join
    expect_all(2, label);
    recover_and_check(label);
  endtask

  task automatic reset_core();
    logic [31:0] refused_before, refused_after;
    string label;
    label = "core reset of node 0";
    all_load_charges("ts0", 0);
    node[0].reg_read(REG_START_REFUSED, refused_before);
    fork
      run_timestep(label, ts_limit);
      begin
        #(exchange_after);
        fork
          node[0].soft_reset(32'h1, 3.0e6);
          node[0].first_cycle_start();
        join
      end
    join
    expect_all(2, label);
    node[0].reg_read(REG_START_REFUSED, refused_after);
    $display("[reduced] %s: START_REFUSED %0d before, %0d after the first-cycle start", label,
             refused_before[15:0], refused_after[15:0]);
    if (refused_after[15:0] !== 1)
      fail("start in the first cycle after the core reset not refused and counted once");
    recover_and_check(label);
  endtask

  // Bus reset in the middle of an unload, then a load word in the first cycle
  // Runs after final_timestep, whose potential is unloaded a second time.
  // The reset must meet a response word in host_bus's fabric stage at its
  // first bus_clk edge, where the pin registers take the reset.
  task automatic reset_bus();
    logic [35:0] words[$];
    int cycles_before;
    logic staged;
    staged = 1'bx;
    fork
      node[1].u_pb.unload(0, K * N * N, words, 30.0e6);
      begin
        #(3.0e6);
        fork
          node[1].soft_reset(32'h2, 3.0e6);
          node[1].first_cycle_load();
        join
      end
      begin
        @(posedge node[1].u.bus_clk iff node[1].u.bus_rst === 1'b1);
        staged = node[1].u.host.u_bus.valid_staged;
      end
    join
    $display("[reduced] bus reset of node 1: unload cut after %0d words, valid_staged %b at the first edge",
             words.size(), staged);
    if (staged !== 1'b1)
      fail("bus reset of node 1 met no response word in host_bus's fabric stage at its first edge");
    if (node[1].first_taken < 0) fail("no load word taken after the bus reset");
    else begin
      cycles_before = int'((node[1].bus_reset_end - node[1].launch_time[node[1].first_taken]) / 10.0e3 + 0.5);
      $display("[reduced] bus reset of node 1: first word taken was launched %0d cycles before the reset ended",
               cycles_before);
      if (cycles_before < 2 || cycles_before > 4)
        fail($sformatf("first load word after the bus reset launched %0d cycles before its end", cycles_before));
    end
  endtask

  task automatic run_resets();
    bit all;
    all = $test$plusargs("all_resets");
    reset_core();
    reset_port(2, 1, 0);
    reset_port(3, 0, 1);
    if (all) begin
      reset_port(0, 1, 3);
      reset_port(1, 0, 2);
      reset_port(3, 1, 1);
      reset_port(2, 0, 0);
      reset_port(1, 1, 2);
      reset_port(0, 0, 3);
    end
    final_timestep();
    reset_bus();
    for (int n = 0; n < P; n++)
      if (transfers_in_reset[n] > 0) fail($sformatf("node %0d: %0d transfers while in reset", n, transfers_in_reset[n]));
  endtask

  // ==========================================================================
  // Abort windows around the start pulse
  // ==========================================================================

  // Window a: an abort of the finished epoch reaches node 1's sequencer in
  // the cycle after its start. The new timestep must still finish everywhere.
  task automatic stale_abort_window();
    all_load_charges("ts0", 0);
    run_timestep("window a, finished epoch", ts_limit);
    expect_all(1, "window a, finished epoch");

    all_load_charges("ts1", 0);
    fork
      run_timestep("window a, stale abort", ts_limit);
      node[1].stale_abort(0);
    join
    $display("[reduced] window a: abort pulse of the finished epoch on node 1 port 0 at %0.3f us after start",
             (node[1].stale_abort_time - start_time) / 1.0e6);
    expect_all(1, "window a, stale abort");
    all_unload_compare("ts1");
  endtask

  // Window b: node 0 holds no charges, so it refuses its start, moves to the
  // new epoch and sends an epoch frame and an abort frame of it. Nodes 1 and
  // 3 start 0.6 us later on their pins. Node 2 gets its start on the node
  // core's input in the cycle in which its adoption of the new epoch raises
  // aborted, which a start pin reaches only by chance. Each must flag the
  // timestep within 20 us of the refusal. A node that adopts the new epoch
  // before its own start flags it and then refuses the start, which also
  // counts. With +early_skew_us nodes 1 to 3 all start late on their pins.
  realtime early_flag_limit = 22.0e6;

  task automatic early_abort_window(realtime skew, bit force_node2);
    logic [31:0] refused_before, refused_after;
    logic [31:0] status [P];
    string       label;
    bit          running;
    label = force_node2 ? $sformatf("window b, node 2 in its abort cycle, nodes 1 and 3 %0.2f us late", skew / 1.0e6)
                        : $sformatf("window b, start %0.2f us late", skew / 1.0e6);
    fork
      node[1].load_charges({vectors, "/node1/ts0"}, 0);
      node[2].load_charges({vectors, "/node2/ts0"}, 0);
      node[3].load_charges({vectors, "/node3/ts0"}, 0);
      node[0].reg_read(REG_START_REFUSED, refused_before);
    join

    fork
      pulse_start_skewed(4'b0001, force_node2 ? 4'b1010 : 4'b1110, skew);
      if (force_node2) node[2].start_with_abort(early_flag_limit);
      node[1].watch_flag(early_flag_limit);
      node[2].watch_flag(early_flag_limit);
      node[3].watch_flag(early_flag_limit);
    join
    node[0].reg_read(REG_START_REFUSED, refused_after);
    $display("[reduced] %s: node 0 START_REFUSED %0d before, %0d after its start", label,
             refused_before[15:0], refused_after[15:0]);
    if (refused_after[15:0] !== refused_before[15:0] + 16'd1) fail({label, ": node 0 did not refuse its start"});
    if (force_node2) begin
      if (node[2].forced_start_time == 0.0) fail({label, ": node 2 never raised aborted, no start given"});
      else
        $display("[reduced] %s: node 2 start forced %0.3f us after node 0's start", label,
                 (node[2].forced_start_time - start_time) / 1.0e6);
    end

    for (int n = 1; n < P; n++) begin
      if (node_end_time[n] == 0.0)
        $display("[reduced] %s: node %0d %s, pb_abort never high", label, n,
                 node_result[n] == 1 ? "done" : "neither done nor flagged");
      else
        $display("[reduced] %s: node %0d %s, pb_abort high %0.1f us after node 0's start", label, n,
                 node_result[n] == 2 ? "flagged" : node_result[n] == 1 ? "done" : "neither done nor flagged",
                 (node_end_time[n] - start_time) / 1.0e6);
      if (node_result[n] != 2 || node_end_time[n] - start_time > 20.0e6)
        fail($sformatf("%s: node %0d did not flag the aborted epoch within 20 us", label, n));
    end
    fork
      node[1].reg_read(REG_STATUS, status[1]);
      node[2].reg_read(REG_STATUS, status[2]);
      node[3].reg_read(REG_STATUS, status[3]);
    join
    running = 0;
    for (int n = 1; n < P; n++) begin
      $display("[reduced] %s: node %0d STATUS %08h", label, n, status[n]);
      if (status[n][0] !== 1'b0) running = 1;
    end

    // A node still running the aborted epoch waits for its watchdog, 1 ms
    // after the start, so the scenario ends there
    if (running) begin
      fail({label, ": a node still runs the aborted epoch, scenario ended"});
      return;
    end

    recover_and_check(label);
    all_load_charges("ts0", 0);
    run_timestep({label, ", next timestep"}, ts_limit);
    expect_all(1, {label, ", next timestep"});
    all_unload_compare("ts0");
  endtask

  task automatic run_windows();
    realtime skew;
    stale_abort_window();
    if ($value$plusargs("early_skew_us=%f", skew)) early_abort_window(skew * 1.0e6, 1'b0);
    else early_abort_window(0.6e6, 1'b1);
  endtask

  // ==========================================================================
  // Port reset rounds
  // ==========================================================================

  task automatic node_soft_reset(int m, logic [31:0] bits, realtime hold_ps);
    case (m)
      0:       node[0].soft_reset(bits, hold_ps);
      1:       node[1].soft_reset(bits, hold_ps);
      2:       node[2].soft_reset(bits, hold_ps);
      default: node[3].soft_reset(bits, hold_ps);
    endcase
  endtask

  // Each round resets one port's transmit or receive domain alone at a
  // random time of the exchange. Every node must flag the timestep within
  // 20 us, the machine must retrain with no register access, and the next
  // timestep must start within 2 ms of the reset and match the model.
  // Rounds take the 32 port domains in a shuffled order.
  task automatic run_reset_rounds();
    int          rounds, passed, domains[$];
    int          m, port, errors_before;
    bit          transmit, hung;
    logic [31:0] bits;
    realtime     issue_delay, hold, reset_at, reset_offset, flag_worst, flag_best, restart_worst;
    string       label;

    if (!$value$plusargs("rounds=%d", rounds)) rounds = 20;
    for (int d = 0; d < P * 8; d++) domains.push_back(d);
    domains.shuffle();
    passed        = 0;
    restart_worst = 0.0;

    for (int r = 0; r < rounds; r++) begin
      m        = domains[r % domains.size()] / 8;
      port     = (domains[r % domains.size()] / 2) % 4;
      transmit = domains[r % domains.size()] % 2;
      bits     = transmit ? (32'h10 << port) : (32'h100 << port);
      issue_delay = real'($urandom_range(14000, 0)) * 1.0e3;
      hold        = real'($urandom_range(3000, 500)) * 1.0e3;
      label = $sformatf("round %0d, %s reset of node %0d port %0d", r, transmit ? "transmit" : "receive", m, port);
      errors_before = errors;

      // Reset in mid-exchange
      all_load_charges("ts0", 10);
      port_reset_time[m][port][transmit] = 0.0;
      fork
        run_timestep(label, ts_limit);
        begin
          #(issue_delay);
          node_soft_reset(m, bits, hold);
        end
      join
      reset_at = port_reset_time[m][port][transmit];
      if (reset_at < start_time) begin
        fail($sformatf("%s: the reset never reached the port", label));
        reset_at = start_time + issue_delay;
      end
      reset_offset = reset_at - start_time;
      expect_all(2, label);
      hung = 0;
      flag_worst = 0.0;
      flag_best  = 1.0e12;
      for (int n = 0; n < P; n++) begin
        if (node_result[n] != 2) begin
          if (node_result[n] != 1) hung = 1;
          continue;
        end
        if (node_end_time[n] - reset_at > flag_worst) flag_worst = node_end_time[n] - reset_at;
        if (node_end_time[n] - reset_at < flag_best) flag_best = node_end_time[n] - reset_at;
      end
      if (flag_worst > 20.0e6) fail($sformatf("%s: flagged %0.1f us after the reset", label, flag_worst / 1.0e6));

      // Recovery and the next timestep
      if (!hung) begin
        wait_links_up(2000.0e6, {label, ": retraining"});
        #(settle_time);
        all_load_charges("ts1", 10);
        run_timestep({label, ": next timestep"}, ts_limit);
        if (start_time - reset_at > restart_worst) restart_worst = start_time - reset_at;
        if (start_time - reset_at > 2000.0e6) fail($sformatf("%s: next start later than 2 ms after the reset", label));
        expect_all(1, {label, ": next timestep"});
        for (int n = 0; n < P; n++) if (node_result[n] != 1) hung = 1;
        if (!hung) all_unload_compare("ts1");
      end

      $display("[reduced] %s: reset %0.1f us after start, flagged %0.1f to %0.1f us after it, %s", label,
               reset_offset / 1.0e6, flag_best / 1.0e6,
               flag_worst / 1.0e6, errors == errors_before ? "next timestep exact" : "FAILED");
      if (errors == errors_before) passed++;
      if (hung) begin
        fail($sformatf("%s: machine did not finish a timestep, rounds stopped", label));
        break;
      end
    end
    $display("[reduced] reset rounds: %0d of %0d passed, next start at most %0.1f us after a reset",
             passed, rounds, restart_worst / 1.0e6);
    for (int n = 0; n < P; n++)
      if (transfers_in_reset[n] > 0) fail($sformatf("node %0d: %0d transfers while in reset", n, transfers_in_reset[n]));
  endtask

  // ==========================================================================
  // Exponent range
  // ==========================================================================

  task automatic all_read_exponent_state();
    fork
      node[0].read_exponent_state();
      node[1].read_exponent_state();
      node[2].read_exponent_state();
      node[3].read_exponent_state();
    join
  endtask

  // +planted_clear breaks the clears inside host_core. Node 0 keeps its flag
  // and count through its core reset and counts the reset as an abort, node
  // 1 keeps its flag through the abort, node 2 counts the abort as a range
  // error, and node 3 reports its last timestep done as well as aborted and
  // does not count the abort. The forced counts are held in variables of
  // their own, because a force follows its expression.
  logic [15:0] planted_count [P];
  logic [15:0] planted_abort_count [P];

  task automatic plant_clear_faults();
    $display("[reduced] planted: flags and counts held through the core reset and the abort");
    for (int n = 0; n < P; n++) begin
      planted_count[n] = exponent_errors_read[n][15:0];
      planted_abort_count[n] = aborts_read[n][15:0];
    end
    planted_count[2] = planted_count[2] + 16'd1;
    planted_abort_count[0] = planted_abort_count[0] + 16'd1;
    force node[0].u.host.u_core.exponent_flag   = 1'b1;
    force node[0].u.host.u_core.exponent_errors = planted_count[0];
    force node[0].u.host.u_core.aborts          = planted_abort_count[0];
    force node[1].u.host.u_core.exponent_flag   = 1'b1;
    force node[2].u.host.u_core.exponent_errors = planted_count[2];
    force node[3].u.host.u_core.done_flag       = 1'b1;
    force node[3].u.host.u_core.aborts          = planted_abort_count[3];
  endtask

  task automatic release_clear_faults();
    release node[0].u.host.u_core.exponent_flag;
    release node[0].u.host.u_core.exponent_errors;
    release node[0].u.host.u_core.aborts;
    release node[1].u.host.u_core.exponent_flag;
    release node[2].u.host.u_core.exponent_errors;
    release node[3].u.host.u_core.done_flag;
    release node[3].u.host.u_core.aborts;
  endtask

  // Core reset of node 0 after a timestep flagged on every node. The reset
  // takes node 0's links down, so the other nodes abort. Node 0 must clear
  // its flag and both counts with the other core counters, and every other
  // node must clear its flag at the abort and keep its range count, since an
  // aborted timestep is never counted. STATUS [3:2] reads aborted and not
  // done on every node, and ABORTS rises by one on nodes 1 to 3. The abort
  // counts taken at done are the reference, so the caller must not read
  // the registers in between.
  task automatic clear_flags(string label, int expect_count [P]);
    realtime t0;
    string   cause;
    int      expect_after, expect_aborts;
    int      aborts_at_done [P];
    bit      planted;

    for (int n = 0; n < P; n++) aborts_at_done[n] = aborts_read[n][15:0];
    planted = $test$plusargs("planted_clear");
    if (planted) plant_clear_faults();

    // Registers copied from the core hold their reset values 0.5 us after
    // the reset ends, which the 1 us wait covers
    node[0].soft_reset(32'h1, 0.0);
    t0 = $realtime;
    #(1.0e6);
    while (pb_abort !== '1 && $realtime - t0 < 20.0e6) #(0.1e6);

    all_read_exponent_state();
    for (int n = 0; n < P; n++) begin
      cause = n == 0 ? "its core reset" : "the abort";
      expect_after = n == 0 ? 0 : expect_count[n];
      expect_aborts = n == 0 ? 0 : aborts_at_done[n] + 1;
      $display("[reduced] %s: node %0d STATUS %08h, exponent count %0d, abort count %0d, pb_done %b pb_abort %b",
               label, n, status_read[n], exponent_errors_read[n][15:0], aborts_read[n][15:0], pb_done[n],
               pb_abort[n]);
      if (status_read[n][13] !== 1'b0)
        fail($sformatf("%s: node %0d STATUS [13] %b after %s", label, n, status_read[n][13], cause));
      if (status_read[n][3:2] !== 2'b01)
        fail($sformatf("%s: node %0d STATUS [3:2] %b after %s, not aborted", label, n, status_read[n][3:2], cause));
      if (pb_done[n] !== 1'b0 || pb_abort[n] !== 1'b1)
        fail($sformatf("%s: node %0d pb_done %b pb_abort %b after %s", label, n, pb_done[n], pb_abort[n], cause));
      if (exponent_errors_read[n] !== 32'(expect_after))
        fail($sformatf("%s: node %0d EXPONENT_ERRORS %0d after %s, expected %0d", label, n,
                       exponent_errors_read[n], cause, expect_after));
      if (aborts_read[n] !== 32'(expect_aborts))
        fail($sformatf("%s: node %0d ABORTS %0d after %s, expected %0d", label, n, aborts_read[n], cause,
                       expect_aborts));
    end
    if (planted) release_clear_faults();
  endtask

  // +planted_flag=N holds node N's range flag low, as an RTL that wraps
  // exponent sums without reporting them would
  task automatic plant_flag_away(int m);
    $display("[reduced] planted: exponent_error of node %0d held low", m);
    case (m)
      0:       force node[0].u.exponent_error = 1'b0;
      1:       force node[1].u.exponent_error = 1'b0;
      2:       force node[2].u.exponent_error = 1'b0;
      default: force node[3].u.exponent_error = 1'b0;
    endcase
  endtask

  // +planted_done_abort=N makes node N count an abort at the done of every
  // timestep that the model flags on it
  task automatic plant_done_abort(int m, realtime limit);
    $display("[reduced] planted: node %0d counts an abort at done", m);
    case (m)
      0:       node[0].count_abort_at_done(limit);
      1:       node[1].count_abort_at_done(limit);
      2:       node[2].count_abort_at_done(limit);
      default: node[3].count_abort_at_done(limit);
    endcase
  endtask

  // Every timestep of the vectors must end with done on every node. STATUS
  // is read once while the timestep runs, where [13] must already be clear
  // because the accepted start clears it, and again after done, where [13]
  // and EXPONENT_ERRORS must follow the model's flag of the node. ABORTS
  // must hold from one done to the next, flagged or not. The read after the
  // clears is not compared, because it is not specified whether node 0
  // counts the epoch that it adopts while retraining as an abort. A
  // potential is compared only if the model flags the timestep on no node,
  // because a flagged timestep's potential has no meaning. +clear_after=I
  // runs the core reset and abort after timestep I, which the model and
  // STATUS [13] must flag on every node, and the machine recovers before
  // the next one.
  realtime busy_read_after = 3.0e6;

  task automatic run_exponent();
    int          timesteps, planted_node, done_abort_node, flagged, cleared_after_flag, clear_after;
    int          expect_count [P];
    int          last_aborts [P];
    bit          model_flag [P];
    bit          step_flag, last_flag, loaded;
    logic [35:0] words[$];
    string       step, label;

    if (!$value$plusargs("timesteps=%d", timesteps) || timesteps < 1) begin
      fail("exponent scenario without +timesteps");
      return;
    end
    if (!$value$plusargs("clear_after=%d", clear_after)) begin
      fail("exponent scenario without +clear_after");
      clear_after = -1;
    end
    if (clear_after >= timesteps) fail($sformatf("clears after timestep %0d of %0d", clear_after, timesteps));
    if ($value$plusargs("planted_flag=%d", planted_node)) plant_flag_away(planted_node);
    if (!$value$plusargs("planted_done_abort=%d", done_abort_node)) done_abort_node = -1;
    for (int n = 0; n < P; n++) expect_count[n] = 0;
    flagged = 0;
    cleared_after_flag = 0;
    last_flag = 0;
    loaded = 0;

    for (int i = 0; i < timesteps; i++) begin
      step = $sformatf("ts%0d", i);
      label = {"exponent ", step};
      step_flag = 0;
      for (int n = 0; n < P; n++) begin
        if (read_hex($sformatf("%s/node%0d/%s/exponent_error.hex", vectors, n, step), words) != 1) begin
          fail($sformatf("node %0d exponent_error.hex of %s missing or not one line", n, step));
          return;
        end
        model_flag[n] = words[0][0];
        step_flag |= model_flag[n];
      end

      // Cleared by the accepted start
      if (!loaded) all_load_charges(step, 10);
      loaded = 0;
      fork
        run_timestep(label, ts_limit);
        begin
          #(busy_read_after);
          all_read_exponent_state();
        end
        if (done_abort_node >= 0 && model_flag[done_abort_node]) plant_done_abort(done_abort_node, ts_limit);
      join
      for (int n = 0; n < P; n++) begin
        $display("[reduced] %s: node %0d STATUS %08h, abort count %0d while running", label, n, status_read[n],
                 aborts_read[n][15:0]);
        if (status_read[n][0] !== 1'b1)
          fail($sformatf("%s: node %0d not busy %0.1f us after the start", label, n, busy_read_after / 1.0e6));
        else if (status_read[n][13] !== 1'b0)
          fail($sformatf("%s: node %0d STATUS [13] not cleared by the accepted start", label, n));
        if (i > 0 && i - 1 != clear_after && aborts_read[n] !== 32'(last_aborts[n]))
          fail($sformatf("%s: node %0d ABORTS %0d while running, %0d at the last done", label, n,
                         aborts_read[n], last_aborts[n]));
        last_aborts[n] = aborts_read[n][15:0];
      end
      expect_all(1, label);

      // Flag and counts at done
      all_read_exponent_state();
      for (int n = 0; n < P; n++) begin
        expect_count[n] += model_flag[n];
        $display("[reduced] %s: node %0d STATUS %08h, exponent count %0d, abort count %0d, model flag %0d", label,
                 n, status_read[n], exponent_errors_read[n][15:0], aborts_read[n][15:0], model_flag[n]);
        if (status_read[n][13] !== model_flag[n])
          fail($sformatf("%s: node %0d STATUS [13] %b, model flag %0d", label, n, status_read[n][13], model_flag[n]));
        if (exponent_errors_read[n] !== 32'(expect_count[n]))
          fail($sformatf("%s: node %0d EXPONENT_ERRORS %0d, expected %0d", label, n,
                         exponent_errors_read[n], expect_count[n]));
        if (aborts_read[n] !== 32'(last_aborts[n]))
          fail($sformatf("%s: node %0d ABORTS %0d at done, expected %0d", label, n, aborts_read[n],
                         last_aborts[n]));
        last_aborts[n] = aborts_read[n][15:0];
      end

      if (step_flag) begin
        flagged++;
        $display("[reduced] %s: flagged by the model, potential not compared", label);
      end else begin
        if (last_flag) cleared_after_flag++;
        all_unload_compare(step);
      end
      last_flag = step_flag;

      // Clears by a core reset and an abort
      if (i == clear_after) begin
        for (int n = 0; n < P; n++) begin
          if (!model_flag[n]) fail($sformatf("%s: node %0d not flagged by the model before the clears", label, n));
          if (status_read[n][13] !== 1'b1)
            fail($sformatf("%s: node %0d STATUS [13] %b before the clears", label, n, status_read[n][13]));
        end
        clear_flags({label, " clears"}, expect_count);
        expect_count[0] = 0;

        // The next charges are loaded during the settle time, since the
        // node serves loads in RECOVER
        if (i + 1 < timesteps) begin
          wait_links_up(2000.0e6, {label, " clears: retraining"});
          fork
            #(settle_time);
            all_load_charges($sformatf("ts%0d", i + 1), 10);
          join
          loaded = 1;
        end
      end
    end

    if (flagged == 0) fail("the model flags no timestep of the exponent vectors");
    if (cleared_after_flag == 0) fail("no unflagged timestep follows a flagged one");
  endtask

  task automatic run_main();
    // Timestep 0: bus stalls and lane bit flips
    all_load_charges("ts0", 25);
    tx_snapshot = tx_frames;
    // +no_flips leaves the lanes alone, to tell a flip's effect from others
    fork
      run_timestep("ts0", ts_limit);
      if (!$test$plusargs("no_flips")) inject_crc_errors(exchange_after);
    join
    expect_all(1, "ts0");
    all_unload_compare("ts0");
    check_port_traffic("ts0", tx_snapshot);
    if (!$test$plusargs("no_flips")) check_crc_counts();
    run_link_loss();
  endtask

  // The lane flips must show up as failed checks in the CRC_FAIL registers
  int crc_total;

  task automatic check_crc_counts();
    logic [31:0] low[P], high[P];
    fork
      node[0].reg_read(REG_CRC_FAIL_01, low[0]);
      node[1].reg_read(REG_CRC_FAIL_01, low[1]);
      node[2].reg_read(REG_CRC_FAIL_01, low[2]);
      node[3].reg_read(REG_CRC_FAIL_01, low[3]);
    join
    fork
      node[0].reg_read(REG_CRC_FAIL_23, high[0]);
      node[1].reg_read(REG_CRC_FAIL_23, high[1]);
      node[2].reg_read(REG_CRC_FAIL_23, high[2]);
      node[3].reg_read(REG_CRC_FAIL_23, high[3]);
    join
    crc_total = 0;
    for (int n = 0; n < P; n++) begin
      $display("[reduced] node %0d CRC_FAIL ports 0-3: %0d %0d %0d %0d", n, low[n][15:0], low[n][31:16],
               high[n][15:0], high[n][31:16]);
      crc_total += low[n][15:0] + low[n][31:16] + high[n][15:0] + high[n][31:16];
    end
    if (crc_total < 4) fail($sformatf("%0d failed checks counted for 4 lane flips", crc_total));
  endtask

  task automatic report();
    if (duplicates > 0) fail($sformatf("%0d frames delivered twice in one timestep", duplicates));
    node[0].report_bus_pins();
    node[1].report_bus_pins();
    node[2].report_bus_pins();
    node[3].report_bus_pins();
    for (int n = 0; n < P; n++)
      $display("[reduced] node %0d frames sent per port %0d %0d %0d %0d, received %0d %0d %0d %0d", n,
               tx_frames[n][0], tx_frames[n][1], tx_frames[n][2], tx_frames[n][3],
               rx_frames[n][0], rx_frames[n][1], rx_frames[n][2], rx_frames[n][3]);
    if (errors == 0) $display("[reduced] PASS");
    else $display("[reduced] FAIL %0d errors", errors);
  endtask

  initial begin
    realtime limit;
    if (!$value$plusargs("limit_us=%f", limit)) limit = 3000.0;
    #(limit * 1.0e6);
    fail("time-out");
    report();
    $finish;
  end

endmodule
