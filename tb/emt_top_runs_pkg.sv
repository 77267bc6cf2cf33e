// Runs of the macro testbench
package emt_top_runs_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import emt_model_pkg::*;
  import emt_bench_pkg::*;

  // one column pitch, 4.0 cutoff units in Q4.12
  localparam int PITCH = 16384;
  localparam int HALF = 8192;
  localparam int CUTOFF = 4096;
  localparam longint CUTOFF_ALL = 64'hf_ffff_ffff;

  // Per-link bench state. Queues of a link are always changed through a handle to this object, because
  // the simulator corrupts a queue method called on an array element selected by a variable index.
  class link_work;
    emt_packet neighbor_packets[$];     // what the neighbor received from send commands
    emt_packet pending_sums[$];         // halo sums it will return
    emt_packet compute_packets[$];      // packets delivered during compute, each after its delay
    int compute_delay[$];
    logic [63:0] halo[$];               // generated halo records, in the neighbor's own frame
    int halo_cell[$];
  endclass

  // The runs of the macro bench. Each run drives the links through the agents and compares everything
  // that the macro sends with the model.
  class emt_top_runs;
    string test_name;
    int epoch;
    emt_macro_model model;
    emt_link_agent link[5];
    emt_random rng;
    logic [63:0] network[65];
    link_work side[5];
    int sum_delay[5];
    int sum_spread_percent;
    logic [63:0] work_home[$];
    int work_home_cell[$];
    int sends_expected[5];

    function new(string name);
      test_name = name;
      epoch = 0;
      sum_spread_percent = 0;
      model = new();
      rng = new(64'd7 + 64'(name.len()));
      foreach (side[l])
        side[l] = new();
      foreach (sends_expected[l])
        sends_expected[l] = 0;
      clear_delays();
    endfunction

    // run control

    function void report_pending();
      for (int l = LINK_N; l <= LINK_W; l++) begin
        if (link[l] == null)
          continue;
        if (link[l].expect_local.size() > 0)
          $display("  link %s waits for %0d local packets, next %s", link_name(l), link[l].expect_local.size(),
                   link[l].expect_local[0].text());
        if (link[l].expect_relay.size() > 0)
          $display("  link %s waits for %0d relayed packets, next %s", link_name(l), link[l].expect_relay.size(),
                   link[l].expect_relay[0].text());
        if (link[l].sending_busy())
          $display("  link %s still has %0d packets to send, %0d credits", link_name(l),
                   link[l].send_queue.size() + (link[l].sending != null ? 1 : 0), link[l].credits);
      end
    endfunction

    function void finish_run();
      for (int l = LINK_N; l <= LINK_W; l++) begin
        if (link[l] != null)
          $display("link %s: %0d packets and %0d flits in, %0d flits out, %0d relayed packets checked, worst %0d cycles, %0d sent node packets checked",
                   link_name(l), link[l].packets_received, link[l].flits_received, link[l].flits_sent,
                   link[l].relay_checks, link[l].relay_worst, link[l].sent_checks);
      end
      if (bench_errors == 0) begin
        $display("run %s: %0d cycles, no errors", test_name, bench_cycle);
        $display("BENCH PASS");
      end else begin
        $display("run %s: %0d errors", test_name, bench_errors);
        $display("BENCH FAIL");
      end
      $finish;
    endfunction

    function bit quiet();
      for (int l = LINK_N; l <= LINK_W; l++)
        if (link[l].sending_busy() || !link[l].expectations_met())
          return 0;
      return 1;
    endfunction

    task wait_quiet(int limit, string what);
      int waited;
      waited = 0;
      while (!quiet()) begin
        tick(1);
        waited++;
        if (waited > limit) begin
          bench_error($sformatf("%s not finished after %0d cycles", what, limit));
          report_pending();
          finish_run();
        end
      end
    endtask

    // every flit sent has left the macro's receive buffers
    task wait_taken(int limit, string what);
      int waited;
      bit taken;
      waited = 0;
      taken = 0;
      while (!taken) begin
        taken = 1;
        for (int l = LINK_N; l <= LINK_W; l++)
          if (!link[l].buffer_returned())
            taken = 0;
        if (!taken) begin
          tick(1);
          waited++;
          if (waited > limit) begin
            bench_error($sformatf("%s not taken after %0d cycles", what, limit));
            report_pending();
            finish_run();
          end
        end
      end
    endtask

    // packets through the model

    function void deliver(int link_code, emt_packet packet);
      emt_packet relayed;
      relayed = model.receive(link_code, packet);
      if (relayed != null) begin
        relayed.source = packet;
        link[opposite_link(link_code)].expect_relayed(relayed);
      end
      link[link_code].send(packet);
    endfunction

    function void expect_outbox();
      emt_packet packet;
      for (int l = LINK_N; l <= LINK_W; l++) begin
        while (model.outbox[l].size() > 0) begin
          packet = model.outbox[l].pop();
          link[l].expect_packet(packet);
        end
      end
    endfunction

    function logic [63:0] random_force();
      logic [63:0] value;
      value = rng.word();
      value[63] = 1'b0;
      return value;
    endfunction

    // configuration

    // Random weights and biases, the given cutoff and shifts, the standard pitches, and junk in every
    // unused bit and reserved address, which the macro must ignore.
    function void make_network(longint cutoff_sq, int s_disp, int s_emb, int s_r2, int s_h1, int s_h2,
                               int s_out, int s_force, int weight_limit, int bias_limit);
      logic [63:0] word;
      for (int address = 0; address < 17; address++) begin
        for (int i = 0; i < 8; i++)
          word[8*i +: 8] = 8'(rng.range(-weight_limit, weight_limit));
        network[address] = word;
      end
      for (int address = 17; address < 34; address++) begin
        word = rng.word();
        word[31:0] = 32'(rng.range(-bias_limit, bias_limit));
        network[address] = word;
      end
      word = rng.word();
      word[35:0] = cutoff_sq[35:0];
      network[34] = word;
      word = rng.word();
      word[4:0] = 5'(s_disp);
      word[10:8] = 3'(s_emb);
      word[21:16] = 6'(s_r2);
      word[28:24] = 5'(s_h1);
      word[36:32] = 5'(s_h2);
      word[44:40] = 5'(s_out);
      word[53:48] = 6'(s_force);
      network[35] = word;
      for (int address = 36; address < 64; address++)
        network[address] = rng.word();
      network[64] = {16'(-PITCH), 16'(-PITCH), 16'(PITCH), 16'(PITCH)};
    endfunction

    function void configure(int link_code, int first, int count);
      emt_packet packet;
      packet = make_packet(config_header(0, 0, first, count));
      for (int k = 0; k < count; k++)
        packet.payload.push_back((first + k < 65) ? network[first + k] : rng.word());
      deliver(link_code, packet);
    endfunction

    task configure_all(int link_code);
      configure(link_code, 0, 65);
      wait_taken(2000, "configuration");
    endtask

    // standard networks: cutoff 1.0 with features scaled to it, or every pair within range
    function void network_local();
      make_network(longint'(CUTOFF) * CUTOFF, 5, 1, 17, 7, 7, 3, 9, 40, 3000);
    endfunction

    function void network_dense();
      make_network(CUTOFF_ALL, 8, 1, 25, 7, 7, 3, 12, 40, 3000);
    endfunction

    // timestep steps

    task command_begin(int link_code);
      emt_packet packet;
      packet = make_packet(common_header(TYPE_BEGIN, 0, 0));
      deliver(link_code, packet);
      wait_taken(2000, "begin");

      // the clear of begin takes 128 cycles
      tick(140);
    endtask

    function void load_home(int link_code, logic [63:0] records[$], int cells[$], int limit);
      emt_packet packet;
      int first;
      int count;
      first = 0;
      while (first < records.size()) begin
        count = 0;
        while (first + count < records.size() && cells[first + count] == cells[first] && count < limit)
          count++;
        packet = make_packet(node_header(0, 0, 1, REGION_HOME, cells[first], first % 256, count));
        for (int k = 0; k < count; k++)
          packet.payload.push_back(records[first + k]);
        deliver(link_code, packet);
        first += count;
      end
    endfunction

    function void load_halo(int link_code, logic [63:0] records[$], int cells[$], int source, int base,
                            int hop, int return_hop, int limit);
      emt_packet packet;
      int first;
      int count;
      first = 0;
      while (first < records.size()) begin
        count = 0;
        while (first + count < records.size() && cells[first + count] == cells[first] && count < limit)
          count++;
        packet = make_packet(node_header(hop, return_hop, 0, source, cells[first], (base + first) % 256, count));
        for (int k = 0; k < count; k++)
          packet.payload.push_back(records[first + k]);
        deliver(link_code, packet);
        first += count;
      end
    endfunction

    function void load_workload(int command_link);
      load_home(command_link, work_home, work_home_cell, 64);
      for (int l = LINK_N; l <= LINK_W; l++)
        load_halo(l, side[l].halo, side[l].halo_cell, REGION_HOME, 0, 0, 0, 40);
    endfunction

    function void keep_neighbor_packets();
      link_work work;
      for (int l = LINK_N; l <= LINK_W; l++) begin
        work = side[l];
        foreach (model.outbox[l].items[k]) begin
          work.neighbor_packets.push_back(model.outbox[l].items[k]);
          if (header_type(model.outbox[l].items[k].header) == TYPE_NODE)
            sends_expected[l]++;
        end
      end
    endfunction

    // Send command; the neighbors keep what they receive. The first node header leaves 10 + k cycles after the
    // send header, k being its cell plus its region code, plus 16 when home is a source that holds no records,
    // since the scan spends a cycle on every halo region before the record's and one on the record's run.
    task command_send(int link_code, int link_mask, int source_mask, int hop);
      emt_packet packet;
      emt_packet expected;
      emt_packet first;
      emt_link_agent agent;
      int scan;
      packet = make_packet(send_header(0, 0, link_mask, source_mask, hop));
      model.send(packet);
      agent = null;
      for (int l = LINK_W; l >= LINK_N; l--) begin
        if (link_mask[l - 1] && model.outbox[l].size() > 0) begin
          agent = link[l];
          expected = model.outbox[l].items[0];
        end
      end
      if (agent != null) begin
        scan = int'(expected.header[19:16]) + header_region(expected.header);
        if (source_mask[0] && header_region(expected.header) != REGION_HOME)
          scan += 16;
        agent.received.delete();
        agent.keep_received = 1;
      end
      keep_neighbor_packets();
      expect_outbox();
      link[link_code].send(packet);
      wait_quiet(20000, "send command");

      // latency of the first node header
      if (agent != null) begin
        first = null;
        foreach (agent.received[p])
          if (first == null && agent.received[p].header == expected.header)
            first = agent.received[p];
        assert (first != null && first.flit_cycle[0] == packet.flit_cycle[0] + 10 + scan)
        else bench_error($sformatf("link %s: send at cycle %0d, first node header at %0d, expected %0d (k = %0d)",
                                   agent.name, packet.flit_cycle[0], (first == null) ? -1 : first.flit_cycle[0],
                                   packet.flit_cycle[0] + 10 + scan, scan));
        agent.keep_received = 0;
        agent.received.delete();
      end
    endtask

    // A neighbor answers every record it received with one halo sum from each copy that stored it, all
    // arriving here with hop count 0. The words are random, split into packets of at most `piece` words.
    function void make_sums(int link_code, int piece);
      emt_packet sum;
      emt_packet sent;
      link_work work;
      int copies;
      int count;
      work = side[link_code];
      foreach (work.neighbor_packets[p]) begin
        sent = work.neighbor_packets[p];
        copies = header_hop(sent.header) + 1;
        count = sent.payload.size();
        for (int c = 0; c < copies; c++) begin
          for (int first = 0; first < count; first += piece) begin
            sum = make_packet(halo_sum_header(0, 0, header_region(sent.header), header_base(sent.header) + first,
                                              (count - first < piece) ? count - first : piece));
            for (int k = 0; k < header_count(sum.header); k++)
              sum.payload.push_back(random_force());
            void'(model.receive(link_code, sum));
            work.pending_sums.push_back(sum);
          end
        end
      end
      work.neighbor_packets.delete();
    endfunction

    function void add_sum(int link_code, emt_packet sum);
      link_work work;
      work = side[link_code];
      void'(model.receive(link_code, sum));
      work.pending_sums.push_back(sum);
    endfunction

    function void add_compute_packet(int link_code, emt_packet packet, int delay);
      link_work work;
      work = side[link_code];
      work.compute_packets.push_back(packet);
      work.compute_delay.push_back(delay);
    endfunction

    function void make_all_sums(int piece);
      for (int l = LINK_N; l <= LINK_W; l++)
        make_sums(l, piece);
    endfunction

    task send_later(int link_code, emt_packet packet, int delay, bit through_model, int run_epoch);
      fork
        begin
          tick(delay);
          if (run_epoch == epoch) begin
            if (through_model)
              deliver(link_code, packet);
            else
              link[link_code].send(packet);
          end
        end
      join_none
    endtask

    // start the compute phase; halo sums and extra packets follow after their delays
    // With a spread, the halo sums of each link arrive evenly over the middle of the compute phase, as
    // the neighbors' own drains would return them, instead of in one burst at the start.
    task launch_start(int link_code, int return_hop, output emt_packet start);
      link_work work;
      longint estimate;
      int first;
      int spread;
      start = make_packet(common_header(TYPE_START, 0, return_hop));
      model.compute();
      model.finish(link_code, start);
      expect_outbox();
      link[link_code].send(start);
      estimate = (model.edges * 9 / 8 > model.records_broadcast) ? model.edges * 9 / 8 : model.records_broadcast;
      first = (sum_spread_percent > 0) ? int'(estimate / 10) : 0;
      spread = int'(estimate * sum_spread_percent / 100);
      for (int l = LINK_N; l <= LINK_W; l++) begin
        work = side[l];
        foreach (work.pending_sums[k])
          send_later(l, work.pending_sums[k], sum_delay[l] + first + spread * k / work.pending_sums.size(), 0, epoch);
        work.pending_sums.delete();
        foreach (work.compute_packets[k])
          send_later(l, work.compute_packets[k], work.compute_delay[k], 1, epoch);
        work.compute_packets.delete();
        work.compute_delay.delete();
      end
    endtask

    // With no home particle the first n or s drain header leaves 17 cycles after the start header.
    task command_start(int link_code, int return_hop, output int cycles);
      emt_packet start;
      emt_packet done;
      emt_link_agent agent;
      int first_sum;
      bit empty_home;
      empty_home = (model.home_count() == 0) &&
                   (model.halo[LINK_N].runs.size() > 0 || model.halo[LINK_S].runs.size() > 0);
      for (int l = LINK_N; l <= LINK_S && empty_home; l += 2) begin
        agent = link[l];
        agent.received.delete();
        agent.keep_received = 1;
      end
      launch_start(link_code, return_hop, start);
      wait_quiet(400000, "compute phase");
      done = link[link_code].last_of_type[TYPE_DONE];

      // first drain header after a start on an empty home region
      if (empty_home) begin
        first_sum = -1;
        for (int l = LINK_N; l <= LINK_S; l += 2) begin
          agent = link[l];
          foreach (agent.received[p])
            if (header_type(agent.received[p].header) == TYPE_HALO_SUM &&
                agent.received[p].flit_cycle[0] > start.flit_cycle[0] &&
                (first_sum < 0 || agent.received[p].flit_cycle[0] < first_sum))
              first_sum = agent.received[p].flit_cycle[0];
          agent.keep_received = 0;
          agent.received.delete();
        end
        assert (first_sum == start.flit_cycle[0] + 17)
        else bench_error($sformatf("empty home region: start at cycle %0d, first drain header at %0d, expected %0d",
                                   start.flit_cycle[0], first_sum, start.flit_cycle[0] + 17));
      end
      cycles = done.flit_cycle[0] - start.flit_cycle[0];
      $display("cycle %0d: done after %0d cycles, %0d groups, %0d edges, %0d pairs tested", bench_cycle, cycles,
               model.groups, model.edges, model.pairs_tested);
    endtask

    task command_readout(int link_code, int return_hop);
      emt_packet packet;
      packet = make_packet(common_header(TYPE_READOUT, 0, return_hop));
      model.readout(link_code, packet);
      expect_outbox();
      link[link_code].send(packet);
      wait_quiet(20000, "readout");
    endtask

    function void clear_delays();
      for (int l = 0; l < 5; l++)
        sum_delay[l] = 0;
    endfunction

    // a whole timestep of the generated workload
    task run_workload(int command_link, int send_hop, int piece, output int cycles);
      command_begin(command_link);
      load_workload(command_link);
      wait_taken(20000, "loads");
      command_send(command_link, 4'b1111, 5'b00001, send_hop);
      make_all_sums(piece);
      command_start(command_link, 0, cycles);
    endtask

    // Send command with a node packet of twelve halo records arriving on every link while it runs. Node
    // packets are taken in the send phase, so each must be wholly taken before the send's last packet leaves.
    task send_with_node_packets(int command_link, int hop);
      emt_packet command;
      emt_packet arriving[5];
      emt_packet packet;
      emt_packet last_sent;
      command = make_packet(send_header(0, 0, 4'b1111, 5'b00001, hop));
      model.send(command);
      keep_neighbor_packets();
      expect_outbox();
      link[command_link].send(command);
      for (int l = LINK_N; l <= LINK_W; l++) begin
        packet = make_packet(node_header(0, 0, 0, REGION_HOME, 13, 100, 12));
        for (int k = 0; k < 12; k++)
          packet.payload.push_back(random_record(-HALF, HALF - 1, -HALF, HALF - 1, -32768 + 4096 * 13,
                                                 -32768 + 4096 * 13 + 4095));
        arriving[l] = packet;
        send_later(l, packet, 30, 1, epoch);
      end
      wait_quiet(20000, "send command with arriving node packets");
      for (int l = LINK_N; l <= LINK_W; l++) begin
        last_sent = link[l].last_of_type[TYPE_NODE];
        packet = arriving[l];
        assert (last_sent != null && packet.flit_cycle.size() == 13 &&
                packet.flit_cycle[12] < last_sent.flit_cycle[$] - 20)
        else bench_error($sformatf("link %s: node packet arriving during the send was not taken while it ran",
                                   link_name(l)));
      end
    endtask

    // Four runs of one halo region: a single record at a nonzero base, two runs with an empty cell, and a
    // last run over cells 2 to 9 that the group windows end inside.
    function void load_four_runs(int link_code);
      logic [63:0] records[$];
      int cells[$];
      int run_cells[4][2] = '{'{4, 4}, '{3, 6}, '{5, 8}, '{2, 9}};
      int run_counts[4] = '{1, 7, 9, 24};
      int base;
      base = 3;
      for (int r = 0; r < 4; r++) begin
        make_local(0, run_counts[r], run_cells[r][0], run_cells[r][1] - run_cells[r][0] + 1);
        records = side[link_code].halo;
        cells = side[link_code].halo_cell;
        if (r == 1 || r == 2) begin
          for (int k = 0; k < cells.size(); k++)
            if (cells[k] == run_cells[r][0] + 1)
              cells[k] = run_cells[r][0];
        end
        load_halo(link_code, records, cells, REGION_HOME, base, 0, 0, 64);
        base += run_counts[r] + 5;
      end
      clear_workload();
    endfunction

    // workloads

    function void insert_record(ref logic [63:0] records[$], ref int cells[$], input logic [63:0] record,
                                input int cell_index);
      int position;
      position = 0;
      while (position < cells.size() && cells[position] <= cell_index)
        position++;
      records.insert(position, record);
      cells.insert(position, cell_index);
    endfunction

    function void add_halo(int link_code, logic [63:0] record, int cell_index);
      link_work work;
      work = side[link_code];
      work.halo.push_back(record);
      work.halo_cell.push_back(cell_index);
    endfunction

    function void clear_workload();
      link_work work;
      work_home.delete();
      work_home_cell.delete();
      for (int l = 0; l < 5; l++) begin
        work = side[l];
        work.halo.delete();
        work.halo_cell.delete();
      end
    endfunction

    function logic [63:0] random_record(int x_low, int x_high, int y_low, int y_high, int z_low,
                                        int z_high);
      return make_record(rng.range(x_low, x_high), rng.range(y_low, y_high), rng.range(z_low, z_high),
                         rng.range(-128, 127), rng.range(-128, 127));
    endfunction

    // Random particles of one column: home records, and for each link the neighbor's records within one
    // cutoff of the shared boundary, in the neighbor's frame. Cells are 4096 high along z from -32768.
    function void make_local(int home_count, int halo_count, int first_cell, int cell_span);
      int z_low;
      int z_high;
      int cell_index;
      int cells[$];
      clear_workload();
      z_low = -32768 + 4096 * first_cell;
      z_high = z_low + 4096 * cell_span - 1;
      for (int k = 0; k < home_count; k++)
        cells.push_back(rng.range(first_cell, first_cell + cell_span - 1));
      cells.sort();
      foreach (cells[k]) begin
        cell_index = cells[k];
        work_home.push_back(random_record(-HALF, HALF - 1, -HALF, HALF - 1, -32768 + 4096 * cell_index,
                                          -32768 + 4096 * cell_index + 4095));
        work_home_cell.push_back(cell_index);
      end
      for (int l = LINK_N; l <= LINK_W; l++) begin
        cells.delete();
        for (int k = 0; k < halo_count; k++)
          cells.push_back(rng.range(first_cell, first_cell + cell_span - 1));
        cells.sort();
        foreach (cells[k]) begin
          cell_index = cells[k];
          z_low = -32768 + 4096 * cell_index;
          case (l)
            LINK_N: add_halo(l, random_record(-HALF, HALF - 1, -HALF, -HALF + CUTOFF, z_low, z_low + 4095), cell_index);
            LINK_S: add_halo(l, random_record(-HALF, HALF - 1, HALF - 1 - CUTOFF, HALF - 1, z_low, z_low + 4095), cell_index);
            LINK_E: add_halo(l, random_record(-HALF, -HALF + CUTOFF, -HALF, HALF - 1, z_low, z_low + 4095), cell_index);
            default: add_halo(l, random_record(HALF - 1 - CUTOFF, HALF - 1, -HALF, HALF - 1, z_low, z_low + 4095), cell_index);
          endcase
        end
      end
    endfunction

    // Dense workload. With the cutoff at its maximum, home particle h takes exactly the records of its
    // window that lie above it in the (y, x, z) order. The eight members of a group share y and x and sit on
    // consecutive z, and no other record has that y, so every member takes the same records of the window
    // except its group mates: the member lowest in z takes 7 mates and the highest none. We reverse the z
    // order in every odd group, so over each pair of groups every tile takes exactly the same number of
    // edges, and within a group the tiles differ by at most 7 edges, which the edge FIFO absorbs. The y of
    // the groups is a random permutation, the north halo lies wholly above the home region and the south
    // halo wholly below, and east and west halo records take their own y values between the groups'.
    function void make_dense(int cell_count, int home_cells[$], int halo_cells[$]);
      int order[$];
      int group_y[$];
      int group_x[$];
      int group_z[$];
      int index;
      int group;
      int rank;
      int swap;
      int other;
      int z_low;
      clear_workload();
      for (int g = 0; g < 32; g++)
        order.push_back(g);
      for (int g = 31; g > 0; g--) begin
        other = rng.range(0, g);
        swap = order[g];
        order[g] = order[other];
        order[other] = swap;
      end
      for (int g = 0; g < 32; g++) begin
        group_y.push_back(-7700 + 3 * (order[g] * 150 + rng.range(0, 140)));
        group_x.push_back(rng.range(-HALF + 200, HALF - 200));
        group_z.push_back(rng.range(0, 4000));
      end
      index = 0;
      for (int c = 0; c < cell_count; c++) begin
        z_low = -8192 + 4096 * c;
        for (int k = 0; k < home_cells[c]; k++) begin
          group = index / 8;
          rank = (group % 2 == 0) ? index % 8 : 7 - index % 8;
          work_home.push_back(make_record(group_x[group], group_y[group], z_low + group_z[group] % 4088 + rank,
                                          rng.range(-128, 127), rng.range(-128, 127)));
          work_home_cell.push_back(c + 6);
          index++;
        end
      end
      for (int l = LINK_N; l <= LINK_W; l++) begin
        index = 0;
        for (int c = 0; c < cell_count; c++) begin
          z_low = -8192 + 4096 * c;
          for (int k = 0; k < halo_cells[c]; k++) begin
            case (l)
              LINK_N, LINK_S:
                add_halo(l, random_record(-HALF, HALF - 1, -HALF + 1, HALF - 1, z_low, z_low + 4095), c + 6);
              LINK_E:
                add_halo(l, make_record(rng.range(-HALF, HALF - 1), -7700 + 3 * (40 * index + rng.range(0, 39)) + 1,
                                        rng.range(z_low, z_low + 4095), rng.range(-128, 127), rng.range(-128, 127)), c + 6);
              default:
                add_halo(l, make_record(rng.range(-HALF, HALF - 1), -7700 + 3 * (40 * index + rng.range(0, 39)) + 2,
                                        rng.range(z_low, z_low + 4095), rng.range(-128, 127), rng.range(-128, 127)), c + 6);
            endcase
            index++;
          end
        end
      end
    endfunction

    function void make_dense_short();
      int home_cells[$] = '{40, 40, 40, 40};
      int halo_cells[$] = '{20, 30, 30, 20};
      make_dense(4, home_cells, halo_cells);
    endfunction

    // runs

    // The dense rate is measured on 256 home particles spread uniformly through one cell of 4,096 units
    // on each axis, with 128 records from each neighbor in the same cell, column pitches of 4,096 and a
    // cutoff above every distance. The neighbors return the halo sums of our records at full link rate
    // from 1,000 cycles after the start header, while the walk runs.
    task run_dense_rate();
      int cycles;
      int z_low;
      network_dense();
      network[64] = {16'(-4096), 16'(-4096), 16'(4096), 16'(4096)};
      configure_all(LINK_N);
      clear_workload();
      z_low = -32768 + 4096 * 8;
      for (int k = 0; k < 256; k++) begin
        work_home.push_back(random_record(-2048, 2047, -2048, 2047, z_low, z_low + 4095));
        work_home_cell.push_back(8);
      end
      for (int l = LINK_N; l <= LINK_W; l++)
        for (int k = 0; k < 128; k++)
          add_halo(l, random_record(-2048, 2047, -2048, 2047, z_low, z_low + 4095), 8);
      command_begin(LINK_N);
      load_workload(LINK_N);
      wait_taken(20000, "loads");
      command_send(LINK_N, 4'b1111, 5'b00001, 0);
      make_all_sums(64);
      for (int l = LINK_N; l <= LINK_W; l++)
        sum_delay[l] = 1000;
      command_start(LINK_N, 0, cycles);
      clear_delays();
      $display("edges per tile: %0d %0d %0d %0d %0d %0d %0d %0d", model.tile_edges[0], model.tile_edges[1],
               model.tile_edges[2], model.tile_edges[3], model.tile_edges[4], model.tile_edges[5],
               model.tile_edges[6], model.tile_edges[7]);
      assert (model.edges >= 90000)
      else bench_error($sformatf("dense workload has only %0d edges", model.edges));
      $display("dense workload: %0d edges in %0d cycles", model.edges, cycles);
      $display("FIGURE edges_per_kcycle %0d", model.edges * 1000 / cycles);
      command_readout(LINK_N, 0);
    endtask

    // Equalized dense workload for the power run: every tile takes the same edges, so the arrays stay busy.
    task run_power_workload();
      int cycles;
      network_dense();
      configure_all(LINK_N);
      make_dense_short();
      command_begin(LINK_N);
      load_workload(LINK_N);
      wait_taken(20000, "loads");
      command_send(LINK_N, 4'b1111, 5'b00001, 0);
      make_all_sums(16);
      sum_spread_percent = 60;

      // the power window lies well inside the compute phase
      fork
        begin
          tick(1000);
          $display("FIGURE load_start_ns %0d", int'($realtime));
          tick(20000);
          $display("FIGURE load_end_ns %0d", int'($realtime));
        end
      join_none
      command_start(LINK_N, 0, cycles);
      sum_spread_percent = 0;
      $display("edges per tile: %0d %0d %0d %0d %0d %0d %0d %0d", model.tile_edges[0], model.tile_edges[1],
               model.tile_edges[2], model.tile_edges[3], model.tile_edges[4], model.tile_edges[5],
               model.tile_edges[6], model.tile_edges[7]);
      assert (cycles > 23000)
      else bench_error($sformatf("compute phase of %0d cycles ends inside the power window", cycles));
      $display("power run: %0d edges per kcycle", model.edges * 1000 / cycles);
      command_readout(LINK_N, 0);
      idle_window(4000);
    endtask

    // links quiet and clock running, after the tiles' clock gates have had time to close
    task idle_window(int cycles);
      tick(200);
      $display("FIGURE idle_start_ns %0d", int'($realtime));
      tick(cycles);
      $display("FIGURE idle_end_ns %0d", int'($realtime));
    endtask

    // Sparse workload: two home cells of 125 and 131 and halo cells that are not multiples of eight, so
    // groups cross cell boundaries. Every group broadcasts every record, and about 1% of pairs are accepted.
    task run_sparse();
      int cycles;
      int home_cells[2] = '{125, 131};
      int halo_cells[5][2] = '{'{0, 0}, '{61, 67}, '{59, 69}, '{63, 65}, '{57, 71}};
      int z_low;
      network_local();
      configure_all(LINK_N);
      clear_workload();
      for (int c = 0; c < 2; c++) begin
        z_low = -13000 + 13000 * c;
        for (int k = 0; k < home_cells[c]; k++) begin
          work_home.push_back(random_record(-HALF, HALF - 1, -HALF, HALF - 1, z_low, z_low + 12999));
          work_home_cell.push_back(c + 7);
        end
        for (int l = LINK_N; l <= LINK_W; l++) begin
          for (int k = 0; k < halo_cells[l][c]; k++) begin
            case (l)
              LINK_N: add_halo(l, random_record(-HALF, HALF - 1, -HALF, -HALF + CUTOFF, z_low, z_low + 12999), c + 7);
              LINK_S: add_halo(l, random_record(-HALF, HALF - 1, HALF - 1 - CUTOFF, HALF - 1, z_low, z_low + 12999), c + 7);
              LINK_E: add_halo(l, random_record(-HALF, -HALF + CUTOFF, -HALF, HALF - 1, z_low, z_low + 12999), c + 7);
              default: add_halo(l, random_record(HALF - 1 - CUTOFF, HALF - 1, -HALF, HALF - 1, z_low, z_low + 12999), c + 7);
            endcase
          end
        end
      end
      sum_spread_percent = 60;
      run_workload(LINK_S, 0, 32, cycles);
      sum_spread_percent = 0;
      $display("FIGURE pairs_per_kcycle %0d", model.pairs_tested * 1000 / cycles);
      command_readout(LINK_S, 0);
    endtask

    // One home particle above 120 coincident ones and two halo records above both: every tile sends
    // reactions for the same three words in the same cycles, while the links add halo sums to two of them.
    task run_same_particle();
      int cycles;
      int target;
      link_work work;
      emt_packet sum;
      logic [63:0] records[$];
      int cells[$];
      network_dense();
      configure_all(LINK_E);
      command_begin(LINK_E);
      for (int k = 0; k < 120; k++) begin
        records.push_back(make_record(100, 200, 300, rng.range(-128, 127), rng.range(-128, 127)));
        cells.push_back(5);
      end
      records.push_back(make_record(100, 900, 300, 11, -7));
      cells.push_back(5);
      load_home(LINK_E, records, cells, 64);
      records.delete();
      cells.delete();
      records.push_back(make_record(0, -PITCH + 1500, 250, 5, 9));
      cells.push_back(5);
      load_halo(LINK_N, records, cells, REGION_HOME, 0, 0, 0, 8);
      records.delete();
      records.push_back(make_record(-PITCH + 50, 1200, 350, -3, 4));
      load_halo(LINK_E, records, cells, REGION_HOME, 7, 0, 0, 8);
      wait_taken(5000, "loads");
      command_send(LINK_E, 4'b1111, 5'b00001, 0);

      // single-word halo sums: first to n[0], then alternately to the hot home word and home 0
      for (int l = LINK_N; l <= LINK_W; l++) begin
        work = side[l];
        work.neighbor_packets.delete();
        for (int k = 0; k < 121; k++) begin
          target = (k < 6) ? 1 : 0;
          sum = make_packet(halo_sum_header(0, 0, target, (target == 1) ? 0 : ((k % 2 == 0) ? 120 : 0), 1));
          sum.payload.push_back(random_force());
          add_sum(l, sum);
        end
      end
      command_start(LINK_E, 0, cycles);
      command_readout(LINK_E, 0);
      readout_with_sum(LINK_E, LINK_S);
      readout_during_sum(LINK_E, LINK_W);
    endtask

    // A readout taken while a halo sum for the home region streams in. The words added before the read
    // starts are in the forces packet and the rest wait, so the packet holds the home words with a first
    // part of the sum added, and the next readout holds all of it.
    task readout_during_sum(int readout_link, int sum_link);
      emt_packet readout;
      emt_packet sum;
      emt_packet previous;
      emt_packet forces;
      emt_packet choice;
      emt_packet choices[$];
      int added;
      int waited;
      sum = make_packet(halo_sum_header(0, 0, REGION_HOME, 0, 60));
      for (int k = 0; k < 60; k++)
        sum.payload.push_back(random_force());
      for (int part = 0; part <= 60; part++) begin
        choice = make_packet(forces_header(0, model.home_count()));
        for (int k = 0; k < model.home_count(); k++)
          choice.payload.push_back((k < part) ? {1'b0, force_add(model.home_force[k][62:0], sum.payload[k][62:0])}
                                              : model.home_force[k]);
        choices.push_back(choice);
      end
      assert (link[readout_link].optional.size() == 0)
      else bench_error("optional packets left before the readout during a halo sum");
      foreach (choices[k])
        link[readout_link].optional.push_back(choices[k]);
      deliver(sum_link, sum);
      readout = make_packet(common_header(TYPE_READOUT, 0, 0));
      send_later(readout_link, readout, 20, 0, epoch);
      previous = link[readout_link].last_of_type[TYPE_FORCES];
      waited = 0;
      while (link[readout_link].last_of_type[TYPE_FORCES] == previous && waited < 2000) begin
        tick(1);
        waited++;
      end
      forces = link[readout_link].last_of_type[TYPE_FORCES];
      added = -1;
      foreach (choices[k])
        if (forces != previous && forces.same_as(choices[k]))
          added = k;
      assert (added > 0 && added < 60)
      else bench_error($sformatf("readout during a halo sum holds %0d of its 60 words", added));
      link[readout_link].optional.delete();
      wait_taken(2000, "halo sum around a readout");
      command_readout(readout_link, 0);
    endtask

    // A halo sum for the home region that arrives while a readout reads it waits until the read ends, so
    // the forces packet holds the words without it and the next readout holds them with it.
    task readout_with_sum(int readout_link, int sum_link);
      emt_packet readout;
      emt_packet sum;
      emt_packet forces;
      readout = make_packet(common_header(TYPE_READOUT, 0, 0));
      model.readout(readout_link, readout);
      expect_outbox();
      link[readout_link].send(readout);
      sum = make_packet(halo_sum_header(0, 0, REGION_HOME, model.home_count() - 21, 21));
      for (int k = 0; k < 21; k++)
        sum.payload.push_back(random_force());
      send_later(sum_link, sum, 40, 1, epoch);
      wait_quiet(20000, "readout with a waiting halo sum");
      forces = link[readout_link].last_of_type[TYPE_FORCES];
      assert (sum.flit_cycle.size() == 22 && sum.flit_cycle[0] > forces.flit_cycle[0] &&
              sum.flit_cycle[0] + 20 < forces.flit_cycle[$])
      else bench_error($sformatf("halo sum header at cycle %0d, outside the forces packet at %0d to %0d",
                                 sum.flit_cycle[0], forces.flit_cycle[0], forces.flit_cycle[$]));

      // Once the header has been taken, the ten words that wait hold the receive buffer and the skid stage
      // behind it until the read of every home word has ended, so the eleventh word cannot enter before that.
      assert (sum.flit_cycle.size() == 22 && sum.flit_cycle[11] > readout.flit_cycle[0] + model.home_count())
      else bench_error($sformatf("eleventh word of the waiting halo sum taken at cycle %0d, readout at %0d",
                                 sum.flit_cycle[11], readout.flit_cycle[0]));
      wait_taken(2000, "waiting halo sum");
      command_readout(readout_link, 0);
    endtask

    // Column boundaries with all four neighbors modelled as copies of the macro. A pair across a boundary
    // must be taken by exactly one copy, and halo sums of the diagonal records that the north neighbor
    // forwards from its east and west regions must go back to those regions.
    task run_boundary();
      emt_macro_model neighbor[5];
      link_work work;
      emt_packet packets[$];
      emt_packet sum;
      logic [63:0] records[$];
      int cells[$];
      int cycles;
      int z0;
      logic [63:0] a_north;
      logic [63:0] b_north;
      logic [63:0] a_east;
      logic [63:0] b_east;
      logic [63:0] b_local;

      network_local();
      configure_all(LINK_W);
      z0 = -32768 + 4096 * 9;

      // planted pairs: across n, across e with equal y, and a same-cell home pair
      a_north = make_record(1000, HALF - 100, z0 + 500, 3, 4);
      b_north = make_record(1000, -HALF + 50, z0 + 600, -5, 6);
      a_east = make_record(HALF - 40, -2000, z0 + 700, 7, 8);
      b_east = make_record(-HALF + 30, -2000, z0 + 650, 9, -10);
      begin
        logic [63:0] b_seen;
        logic [63:0] a_seen;
        b_seen = translate_record(b_north, LINK_N, PITCH);
        a_seen = translate_record(a_north, LINK_S, -PITCH);
        assert (pair_accepted(model.cfg, a_north, b_seen) + pair_accepted(model.cfg, b_north, a_seen) == 1)
        else bench_error("planted north pair is not taken by exactly one copy");
        b_seen = translate_record(b_east, LINK_E, PITCH);
        a_seen = translate_record(a_east, LINK_W, -PITCH);
        assert (pair_accepted(model.cfg, a_east, b_seen) + pair_accepted(model.cfg, b_east, a_seen) == 1)
        else bench_error("planted east pair is not taken by exactly one copy");
      end

      // our home: planted particles among random ones in cells 8 to 10
      make_local(40, 0, 8, 3);
      records = work_home;
      cells = work_home_cell;
      insert_record(records, cells, a_north, 9);
      insert_record(records, cells, a_east, 9);
      insert_record(records, cells, make_record(1300, HALF - 900, z0 + 200, 1, 2), 9);

      // the neighbors, each with its own home and, for n and s, records of its own e and w regions
      for (int l = LINK_N; l <= LINK_W; l++) begin
        neighbor[l] = new();
        neighbor[l].cfg = model.cfg.copy();
        make_local(30, 0, 8, 3);
        neighbor[l].home_record = work_home;
        neighbor[l].home_cell = work_home_cell;
      end
      insert_record(neighbor[LINK_N].home_record, neighbor[LINK_N].home_cell, b_north, 9);
      insert_record(neighbor[LINK_E].home_record, neighbor[LINK_E].home_cell, b_east, 9);

      command_begin(LINK_W);
      load_home(LINK_W, records, cells, 64);
      for (int l = LINK_N; l <= LINK_W; l++)
        load_halo(l, neighbor[l].home_record, neighbor[l].home_cell, REGION_HOME, 0, 0, 0, 64);

      // the north neighbor forwards diagonal records: its east region near our north-east corner and
      // its west region near our north-west corner, in its own frame
      for (int side = LINK_E; side <= LINK_W; side += 2) begin
        records.delete();
        cells.delete();
        for (int k = 0; k < 12; k++) begin
          b_local = (side == LINK_E) ? random_record(HALF, HALF + CUTOFF, -HALF, -HALF + CUTOFF, z0, z0 + 4095)
                                     : random_record(-HALF - CUTOFF, -HALF - 1, -HALF, -HALF + CUTOFF, z0, z0 + 4095);
          records.push_back(b_local);
          cells.push_back(9);
        end
        load_halo(LINK_N, records, cells, side, 20 * side, 0, 0, 64);
      end

      wait_taken(5000, "loads");

      // home and forwarded e and w on n and s, home alone on e and w
      command_send(LINK_W, 4'b0101, 5'b10101, 0);
      command_send(LINK_W, 4'b1010, 5'b00001, 0);

      // each neighbor stores what it received, computes, and returns the halo sums of that region
      for (int l = LINK_N; l <= LINK_W; l++) begin
        work = side[l];
        foreach (work.neighbor_packets[p])
          void'(neighbor[l].receive(opposite_link(l), work.neighbor_packets[p]));
        work.neighbor_packets.delete();
        neighbor[l].compute();
        neighbor[l].drain_region(opposite_link(l), packets);
        foreach (packets[p])
          add_sum(l, packets[p]);
        $display("neighbor %s: %0d edges, %0d halo-sum packets", link_name(l), neighbor[l].edges, packets.size());
      end
      command_start(LINK_W, 0, cycles);
      command_readout(LINK_W, 0);
    endtask

    // relayed packets of every type with hop counts 1 to 3
    function void make_relays(int link_code, int run_base, bit with_nodes, ref emt_packet packets[$]);
      emt_packet packet;
      int hop;
      int kind;
      packets.delete();
      for (int k = 0; k < 12; k++) begin
        hop = 1 + k % 3;
        kind = with_nodes ? k % 6 : 1 + k % 5;
        case (kind)
          0: begin
            packet = make_packet(node_header(hop, hop + (link_code % 3), 0, REGION_HOME, 4 + k / 6, run_base, 4));
            for (int r = 0; r < 4; r++)
              packet.payload.push_back((r == 3) ? make_record(rng.range(-HALF, HALF - 1), 0, 0, 1, 1)
                                                : random_record(-HALF, HALF - 1, -HALF, HALF - 1, -20000, 20000));
            if (link_code == LINK_N && k == 0)
              packet.payload[0][31:16] = 16'sd20000;
            if (link_code == LINK_W && k == 0)
              packet.payload[0][15:0] = 16'h8000;
            run_base += 4;
          end
          1: begin
            packet = make_packet(halo_sum_header(hop, hop, rng.range(0, 4), rng.range(0, 100), 1 + k % 5));
            for (int r = 0; r < 1 + k % 5; r++)
              packet.payload.push_back(random_force());
          end
          2: begin
            packet = make_packet(config_header(hop, hop, 0, 3));
            for (int r = 0; r < 3; r++)
              packet.payload.push_back(rng.word());
          end
          3: packet = make_packet(common_header(TYPE_BEGIN + k % 4, hop, hop));
          4: begin
            packet = make_packet(forces_header(hop, 4));
            for (int r = 0; r < 4; r++)
              packet.payload.push_back(random_force());
          end
          default: packet = make_packet(done_header(hop, k % 2, 0, 0, 0));
        endcase
        packets.push_back(packet);
      end
    endfunction

    function void relays_in_compute(int link_code, int first_delay, int spacing);
      emt_packet packets[$];
      make_relays(link_code, 0, 0, packets);
      foreach (packets[k])
        add_compute_packet(link_code, packets[k], first_delay + spacing * k);
    endfunction

    // relayed packet from n, whose expectation at s the caller may still cut short
    function emt_packet relay_config(int count, int cut, output emt_packet expected);
      emt_packet packet;
      packet = make_packet(config_header(1, 1, 0, count));
      for (int k = 0; k < count; k++)
        packet.payload.push_back(rng.word());
      packet.cut_after = cut;
      expected = model.receive(LINK_N, packet);
      expected.source = packet;
      link[LINK_S].expect_relayed(expected);
      return packet;
    endfunction

    // A readout reply while halo sums that the model already holds still wait to be sent: the home words
    // without those sums.
    function emt_packet forces_before_sums();
      emt_packet forces;
      emt_packet sum;
      link_work work;
      logic [63:0] words[$];
      for (int k = 0; k < model.home_count(); k++)
        words.push_back(model.home_force[k]);
      for (int l = LINK_N; l <= LINK_W; l++) begin
        work = side[l];
        foreach (work.pending_sums[p]) begin
          sum = work.pending_sums[p];
          if (header_region(sum.header) == REGION_HOME)
            foreach (sum.payload[k])
              if (header_base(sum.header) + k < words.size())
                words[header_base(sum.header) + k] = {1'b0, force_add(words[header_base(sum.header) + k][62:0],
                                                                        force_negate(sum.payload[k][62:0]))};
        end
      end
      forces = make_packet(forces_header(0, model.home_count()));
      forces.payload = words;
      return forces;
    endfunction

    // A relayed packet from n cut by a local header on n, and a readout reply on s that either waits behind
    // the open relayed packet or arrives after the cut.
    task relay_cut_by_header(bit reply_waits);
      emt_packet packet;
      emt_packet expected;
      emt_packet closing;
      emt_packet readout;
      emt_packet forces;
      packet = relay_config(6, 2, expected);
      expected.payload = expected.payload[0:1];
      expected.cut_after = 2;
      model.flag_cut = 1;
      link[LINK_N].send(packet);
      readout = make_packet(common_header(TYPE_READOUT, 0, 0));
      link[LINK_S].expect_packet(forces_before_sums());
      send_later(LINK_S, readout, reply_waits ? 20 : 120, 0, epoch);
      closing = make_packet(config_header(0, 0, 120, 3));
      for (int k = 0; k < 3; k++)
        closing.payload.push_back(rng.word());
      send_later(LINK_N, closing, 80, 1, epoch);
      wait_quiet(2000, "relayed packet cut by a header");
      forces = link[LINK_S].last_of_type[TYPE_FORCES];
      assert (link[LINK_S].last_cut != null && link[LINK_S].last_cut.payload.size() == 2)
      else bench_error("relayed packet cut by a header did not end at s after two words");
      assert (forces.flit_cycle[0] > closing.flit_cycle[0])
      else bench_error($sformatf("local packet on s at cycle %0d inside the relayed packet cut at %0d",
                                 forces.flit_cycle[0], closing.flit_cycle[0]));
    endtask

    // Relayed packets that the receiver on n cuts must end at the s output after the flits already relayed,
    // which frees that output for a local packet. Local headers after a pause cut the first two while
    // nothing of them waits at s. The neighbor on n then resets in the middle of a long one while s holds
    // no credits, so its flits wait at s, and n must get its fresh grant only after they have left.
    task relay_cuts();
      emt_packet packet;
      emt_packet expected;
      emt_packet closing;
      emt_packet readout;
      emt_packet forces;
      int released;
      wait_taken(5000, "halo sums before the cut relays");

      relay_cut_by_header(1);
      relay_cut_by_header(0);

      // cut by the reset of n, with s starved of credits and a readout reply on s behind it
      link[LINK_S].withhold = 1;
      packet = relay_config(40, -1, expected);
      link[LINK_N].send(packet);
      tick(120);
      assert (packet.flit_cycle.size() > 8 && packet.flit_cycle.size() < 41)
      else bench_error($sformatf("long relayed packet sent %0d flits against a starved output", packet.flit_cycle.size()));
      link[LINK_N].neighbor_reset = 1;
      tick(6);
      expected.payload = expected.payload[0:packet.flit_cycle.size() - 2];
      expected.cut_after = packet.flit_cycle.size() - 1;
      readout = make_packet(common_header(TYPE_READOUT, 0, 0));
      link[LINK_S].expect_packet(forces_before_sums());
      link[LINK_S].send(readout);
      closing = relay_config(3, -1, expected);
      link[LINK_N].send(closing);
      link[LINK_N].neighbor_reset = 0;
      tick(60);
      assert (link[LINK_N].first_access_cycle < 0)
      else bench_error($sformatf("link n granted at cycle %0d while its relayed flits still wait at s",
                                 link[LINK_N].first_access_cycle));
      released = bench_cycle;
      link[LINK_S].withhold = 0;
      wait_quiet(2000, "relayed packet cut by a reset");
      forces = link[LINK_S].last_of_type[TYPE_FORCES];
      assert (link[LINK_S].last_cut != null && link[LINK_S].last_cut.flit_cycle.size() == packet.flit_cycle.size())
      else bench_error("relayed packet cut by a reset did not end at s after the flits already relayed");
      assert (link[LINK_S].last_cut != null && link[LINK_N].first_access_cycle > link[LINK_S].last_cut.flit_cycle[$] &&
              link[LINK_N].first_access_cycle > released)
      else bench_error($sformatf("link n granted at cycle %0d, before its relayed flits left s",
                                 link[LINK_N].first_access_cycle));

      // the reply waited only for the cut packet, so it leaves before the next relayed packet arrives
      assert (closing.flit_cycle.size() == 4 && forces.flit_cycle[0] < link[LINK_S].last_of_type[TYPE_CONFIG].flit_cycle[0])
      else bench_error($sformatf("readout reply on s at cycle %0d, after the relayed packet that followed the cut one",
                                 forces.flit_cycle[0]));
    endtask

    task run_relay();
      int cycles;
      int share;
      int run_base[5];
      link_work work;
      emt_packet packet;
      emt_packet packets[$];
      logic [63:0] records[$];
      int cells[$];
      network_local();
      configure_all(LINK_N);
      make_local(32, 0, 3, 4);
      command_begin(LINK_N);
      load_home(LINK_N, work_home, work_home_cell, 64);
      wait_taken(5000, "loads");

      // records with hop count 3 on every link, so each link returns 4 halo sums per record
      command_send(LINK_N, 4'b1111, 5'b00001, 3);
      make_all_sums(4);

      // each input in turn relays while the opposite link stores records and all links add halo sums
      for (int l = 0; l < 5; l++)
        run_base[l] = 0;
      for (int input_link = LINK_N; input_link <= LINK_W; input_link++) begin
        for (int l = LINK_N; l <= LINK_W; l++)
          link[l].idle_percent = 10;
        make_relays(input_link, run_base[input_link], 1, packets);
        foreach (packets[k])
          deliver(input_link, packets[k]);
        run_base[input_link] += 8;
        records.delete();
        cells.delete();
        for (int k = 0; k < 8; k++) begin
          records.push_back(random_record(-HALF, HALF - 1, -HALF, HALF - 1, -20000, 20000));
          cells.push_back(2 + k / 3);
        end
        load_halo(opposite_link(input_link), records, cells, REGION_HOME, 64 + 8 * input_link, 0, 0, 3);
        for (int l = LINK_N; l <= LINK_W; l++) begin
          work = side[l];
          share = work.pending_sums.size() / (6 - input_link);
          for (int k = 0; k < share; k++) begin
            packet = work.pending_sums.pop_front();
            link[l].send(packet);
          end
        end
        wait_quiet(20000, $sformatf("relay from link %s", link_name(input_link)));
      end

      for (int l = LINK_N; l <= LINK_W; l++)
        link[l].idle_percent = 0;
      relay_cuts();

      // relays during the compute phase, on every input
      for (int l = LINK_N; l <= LINK_W; l++) begin
        link[l].idle_percent = 0;
        relays_in_compute(l, 20, 30);
        sum_delay[l] = 10;
      end
      command_start(LINK_N, 1, cycles);
      clear_delays();

      // replies travel back two copies
      for (int l = LINK_N; l <= LINK_W; l++)
        command_readout(l, 2);
    endtask

    // credit starvation on every output while every kind of traffic runs
    task run_credit();
      int cycles;
      int flits_before[5];
      network_local();
      configure_all(LINK_E);
      make_local(64, 30, 4, 3);
      for (int l = LINK_N; l <= LINK_W; l++) begin
        link[l].release_delay = 6;
        link[l].release_gap = 11;
      end
      command_begin(LINK_E);
      load_workload(LINK_E);
      wait_taken(20000, "loads");

      // withhold every credit while the send command runs
      for (int l = LINK_N; l <= LINK_W; l++) begin
        link[l].withhold = 1;
        flits_before[l] = link[l].flits_received;
      end
      for (int pass = 0; pass < 2; pass++) begin
        emt_packet packet;
        packet = (pass == 0) ? make_packet(send_header(0, 0, 4'b0101, 5'b10101, 1))
                             : make_packet(send_header(0, 0, 4'b1010, 5'b00001, 0));
        model.send(packet);
        keep_neighbor_packets();
        expect_outbox();
        link[LINK_E].send(packet);
      end
      tick(600);
      for (int l = LINK_N; l <= LINK_W; l++) begin
        assert (link[l].flits_received - flits_before[l] <= 8)
        else bench_error($sformatf("link %s: %0d flits sent while credits were withheld", link_name(l),
                                   link[l].flits_received - flits_before[l]));
        link[l].withhold = 0;
        link[l].release_gap = 29;
      end
      wait_quiet(100000, "send under starvation");

      // compute and drain with slow credits, one link withheld for a while
      for (int l = LINK_N; l <= LINK_W; l++)
        link[l].release_gap = 9 + 4 * l;
      make_all_sums(3);
      link[LINK_S].withhold = 1;
      fork
        begin
          tick(1500);
          link[LINK_S].withhold = 0;
        end
      join_none
      command_start(LINK_E, 0, cycles);

      // readout while credits come back in bursts
      link[LINK_E].withhold = 1;
      fork
        begin
          for (int k = 0; k < 6; k++) begin
            tick(150);
            link[LINK_E].withhold = !link[LINK_E].withhold;
          end
          link[LINK_E].withhold = 0;
        end
      join_none
      command_readout(LINK_E, 0);
      for (int l = LINK_N; l <= LINK_W; l++) begin
        link[l].release_delay = 1;
        link[l].release_gap = 1;
      end
    endtask

    // one neighbor resets while packets run both ways on its link
    task neighbor_reset(int link_code, int reset_cycles);
      emt_packet readout;
      emt_packet filler;
      int waited;
      readout = make_packet(common_header(TYPE_READOUT, 0, 0));
      model.readout(link_code, readout);
      expect_outbox();
      link[link_code].send(readout);
      filler = make_packet(config_header(0, 0, 100, 60));
      for (int k = 0; k < 60; k++)
        filler.payload.push_back(rng.word());
      link[link_code].send(filler);

      // wait until the reply is in flight
      waited = 0;
      while (link[link_code].receiving == null && waited < 3000) begin
        tick(1);
        waited++;
      end
      assert (waited < 3000)
      else bench_error($sformatf("link %s: readout reply never started", link_name(link_code)));
      tick(rng.range(2, 9));
      link[link_code].neighbor_reset = 1;
      tick(reset_cycles);

      // The reply may be lost, cut or sent whole after the reset, so it becomes optional, and a new
      // readout goes in the first cycle that holds a credit.
      link[link_code].expectations_optional();
      link[link_code].drop_queue();
      readout = make_packet(common_header(TYPE_READOUT, 0, 0));
      model.readout(link_code, readout);
      expect_outbox();
      link[link_code].send(readout);
      link[link_code].neighbor_reset = 0;
      wait_quiet(5000, $sformatf("readout after reset of neighbor %s", link_name(link_code)));
      assert (readout.flit_cycle[0] == link[link_code].first_access_cycle)
      else bench_error($sformatf("link %s: first access at cycle %0d, first credit allowed %0d", link_name(link_code),
                                 readout.flit_cycle[0], link[link_code].first_access_cycle));
    endtask

    task run_reset();
      int cycles;
      emt_packet first_access[5];
      link_work work;
      emt_packet packet;
      emt_packet rest;
      logic [63:0] records[$];
      int cells[$];

      // a first timestep, then each neighbor resets in turn, in both directions
      network_local();
      configure_all(LINK_N);
      make_local(100, 10, 4, 3);
      run_workload(LINK_N, 0, 8, cycles);
      for (int l = LINK_N; l <= LINK_W; l++)
        neighbor_reset(l, 3 + 2 * l);

      // cut packets and stray payload flits, recovered by head flags
      make_local(40, 12, 4, 3);
      command_begin(LINK_S);
      packet = make_packet(node_header(0, 0, 1, REGION_HOME, 3, 0, 5));
      for (int k = 0; k < 5; k++)
        packet.payload.push_back(random_record(-HALF, HALF - 1, -HALF, HALF - 1, -20000, -19000));
      packet.cut_after = 2;
      rest = packet.copy();
      rest.payload = packet.payload[0:1];
      void'(model.receive(LINK_S, rest));
      link[LINK_S].send(packet);
      model.flag_cut = 1;
      load_home(LINK_S, work_home, work_home_cell, 16);
      packet = make_packet(node_header(0, 0, 0, REGION_HOME, 4, 0, 6));
      for (int k = 0; k < 6; k++)
        packet.payload.push_back(side[LINK_E].halo[k]);
      packet.cut_after = 3;
      rest = packet.copy();
      rest.payload = packet.payload[0:2];
      void'(model.receive(LINK_E, rest));
      link[LINK_E].send(packet);
      for (int k = 0; k < 6; k++) begin
        records.push_back(side[LINK_E].halo[6 + k]);
        cells.push_back(5);
      end
      load_halo(LINK_E, records, cells, REGION_HOME, 3, 0, 0, 64);
      packet = make_packet(common_header(TYPE_NODE, 0, 0));
      packet.headless = 1;
      packet.payload.push_back(rng.word());
      packet.payload.push_back(rng.word());
      link[LINK_W].send(packet);
      load_halo(LINK_W, side[LINK_W].halo, side[LINK_W].halo_cell, REGION_HOME, 0, 0, 0, 5);
      wait_taken(5000, "loads with cut packets");
      command_send(LINK_S, 4'b1111, 5'b00001, 0);
      make_all_sums(6);

      // one halo sum cut after two words, its remainder sent as its own packet
      work = side[LINK_N];
      packet = work.pending_sums[0];
      if (packet.payload.size() > 2) begin
        packet.cut_after = 2;
        rest = make_packet(halo_sum_header(0, 0, header_region(packet.header), header_base(packet.header) + 2,
                                           packet.payload.size() - 2));
        rest.payload = packet.payload[2:$];
        work.pending_sums.insert(1, rest);
      end
      command_start(LINK_S, 0, cycles);
      command_readout(LINK_S, 0);

      // macro reset in mid-traffic: halo sums, relays and compute all running
      network_local();
      configure_all(LINK_N);
      make_local(120, 40, 4, 3);
      command_begin(LINK_N);
      load_workload(LINK_N);
      wait_taken(20000, "loads");
      command_send(LINK_N, 4'b1111, 5'b00001, 0);
      make_all_sums(4);
      for (int l = LINK_N; l <= LINK_W; l++) begin
        sum_delay[l] = 100 + 40 * l;
        relays_in_compute(l, 150, 7);
      end
      launch_start(LINK_N, 0, packet);
      tick(260);
      bench_reset_n = 0;
      tick(6);
      epoch++;
      for (int l = LINK_N; l <= LINK_W; l++)
        link[l].flush();
      model.reset();
      clear_delays();

      // the first access goes in the first cycle that the macro's credits allow
      network_local();
      for (int l = LINK_N; l <= LINK_W; l++) begin
        packet = make_packet(config_header(0, 0, 17 * (l - 1), (l == LINK_W) ? 14 : 17));
        for (int k = 0; k < header_count(packet.header); k++)
          packet.payload.push_back(network[17 * (l - 1) + k]);
        deliver(l, packet);
        first_access[l] = packet;
      end
      bench_reset_n = 1;
      wait_taken(2000, "configuration after reset");
      for (int l = LINK_N; l <= LINK_W; l++) begin
        packet = first_access[l];
        assert (packet.flit_cycle[0] == link[l].first_access_cycle)
        else bench_error($sformatf("link %s: first access at cycle %0d, first credit allowed %0d", link_name(l),
                                   packet.flit_cycle[0], link[l].first_access_cycle));
      end
      make_local(60, 20, 4, 3);
      run_workload(LINK_E, 1, 8, cycles);
      command_readout(LINK_N, 0);
    endtask

    // packets after long quiet periods, and a quiet window for power
    task run_idle();
      int cycles;
      emt_packet packet;
      emt_packet clearing;
      emt_packet forces;
      network_local();
      tick(3000);

      // the configuration arrives in four parts, one on each link, as the first flit after the quiet period
      for (int l = LINK_N; l <= LINK_W; l++)
        configure(l, 17 * (l - 1), (l == LINK_W) ? 14 : 17);
      wait_taken(2000, "configuration after idle");
      for (int l = LINK_N; l <= LINK_W; l++) begin
        packet = make_packet(halo_sum_header(1, 1, 0, 5, 2));
        packet.payload.push_back(random_force());
        packet.payload.push_back(random_force());
        deliver(l, packet);
      end
      wait_quiet(2000, "relays after idle");
      make_local(48, 16, 2, 4);
      run_workload(LINK_S, 0, 8, cycles);
      command_readout(LINK_S, 0);
      idle_window(5000);

      // a readout and a relayed packet on each link after the power window
      for (int l = LINK_N; l <= LINK_W; l++) begin
        packet = make_packet(common_header(TYPE_READOUT, 0, 0));
        model.readout(l, packet);
        link[l].send(packet);
        packet = make_packet(common_header(TYPE_START, 2, 2));
        deliver(l, packet);
      end
      expect_outbox();
      wait_quiet(5000, "readouts after idle");

      // A readout on the input pins 136 cycles after begin's meets an idle macro (12 cycles to the forces
      // header), and one a cycle earlier takes a cycle more.
      for (int offset = 135; offset <= 136; offset++) begin
        clearing = make_packet(common_header(TYPE_BEGIN, 0, 0));
        deliver(LINK_N, clearing);
        while (clearing.flit_cycle.size() == 0)
          tick(1);
        while (bench_cycle < clearing.flit_cycle[0] + offset - 1)
          tick(1);
        packet = make_packet(common_header(TYPE_READOUT, 0, 0));
        model.readout(LINK_E, packet);
        expect_outbox();
        link[LINK_E].send(packet);
        wait_quiet(5000, "readout after begin");
        forces = link[LINK_E].last_of_type[TYPE_FORCES];
        assert (packet.flit_cycle[0] == clearing.flit_cycle[0] + offset &&
                forces.flit_cycle[0] == packet.flit_cycle[0] + ((offset == 136) ? 12 : 13))
        else bench_error($sformatf("begin at cycle %0d, readout at %0d, forces at %0d, expected %0d", clearing.flit_cycle[0],
                                   packet.flit_cycle[0], forces.flit_cycle[0],
                                   clearing.flit_cycle[0] + offset + ((offset == 136) ? 12 : 13)));
      end
    endtask

    // Eleven timesteps with idle gaps, including two hazards at the end of compute: the last group loads
    // only tile 0 while tile 7 still holds many edges, and the last reaction of the phase is for the
    // first halo word that the drain reads.
    task run_timesteps();
      int cycles;
      int gaps[11] = '{40, 600, 25, 300, 1200, 10, 200, 80, 500, 30, 20};
      logic [63:0] records[$];
      int cells[$];
      emt_packet packet;
      emt_packet early;
      link_work work;
      network_local();
      configure_all(LINK_N);
      for (int step = 0; step < 11; step++) begin
        case (step)
          // A halo sum right behind begin must wait for the clear. It stands for the first three words that
          // the n neighbor returns, so we take those out of the later sums and out of the model again.
          0: begin
            make_local(20, 10, 0, 3);
            packet = make_packet(common_header(TYPE_BEGIN, 0, 0));
            deliver(LINK_N, packet);
            early = make_packet(halo_sum_header(0, 0, REGION_HOME, 0, 3));
            for (int k = 0; k < 3; k++)
              early.payload.push_back(random_force());
            deliver(LINK_N, early);
            wait_taken(2000, "begin");
            tick(140);
            load_workload(LINK_N);
            wait_taken(5000, "loads");
            command_send(LINK_N, 4'b1111, 5'b00001, 0);
            make_all_sums(3);
            work = side[LINK_N];
            packet = work.pending_sums.pop_front();
            assert (packet.header == early.header)
            else bench_error("timestep 0 does not return three words at base 0 first");
            foreach (packet.payload[k])
              model.add_force(REGION_HOME, k, force_negate(packet.payload[k][62:0]));
            model.sums_received[LINK_N] -= 3;
            command_start(LINK_N, 0, cycles);
            command_readout(LINK_N, 0);
          end

          // tile 7 of group 2 lies below every record of its window, the lone last home above them all
          1: begin
            network_dense();
            configure_all(LINK_E);
            make_local(24, 60, 6, 2);
            for (int k = 0; k < 24; k++)
              work_home[k][31:16] = 16'(rng.range(6000, 8000));
            work_home[23][31:16] = -16'sd30000;
            work_home.push_back(make_record(0, 30000, work_home[23][47:32], 1, 1));
            work_home_cell.push_back(work_home_cell[23]);
            run_workload(LINK_E, 0, 8, cycles);
            assert (model.tile_edges[7] > model.tile_edges[0] + 100)
            else bench_error("timestep 1 does not load tile 7 as planned");
            command_readout(LINK_E, 0);
            network_local();
            configure_all(LINK_N);
          end

          // the only edge of the last group is the pair with n[0], and tile 0 holds the most edges before it
          2: begin
            clear_workload();
            for (int k = 0; k < 8; k++) begin
              work_home.push_back(make_record(-6000 + 300 * k, -6000, -32768 + 4096 * 3 + 100 * k, k, -k));
              work_home_cell.push_back(3);
            end
            for (int k = 0; k < 10; k++)
              add_halo(LINK_W, make_record(HALF - 100 + 20 * k, -5800 + 10 * k, -32768 + 4096 * 3 + 50, k, 1), 3);
            work_home.push_back(make_record(5000, 7000, -32768 + 4096 * 6 + 100, 4, 4));
            work_home_cell.push_back(6);
            add_halo(LINK_N, make_record(5100, 7500 - PITCH, -32768 + 4096 * 6 + 200, 2, 3), 6);
            for (int k = 0; k < 5; k++)
              add_halo(LINK_N, make_record(-5000, -HALF + 10 * k, -32768 + 4096 * 6, 0, 0), 7);
            run_workload(LINK_N, 0, 8, cycles);
            assert (model.edges > 0 && model.halo_force[LINK_N][0] != 0)
            else bench_error("timestep 2 has no reaction on n[0]");
            command_readout(LINK_N, 0);
          end

          // One run past the limit on n (ten runs) and on w (four), and an overflowing e region, set the
          // run-table and overflow flags.
          3: begin
            make_local(30, 0, 5, 2);
            command_begin(LINK_W);
            load_home(LINK_W, work_home, work_home_cell, 64);
            for (int r = 0; r < 11; r++) begin
              records.delete();
              cells.delete();
              for (int k = 0; k < 3; k++) begin
                records.push_back(random_record(-HALF, HALF - 1, -HALF, -HALF + CUTOFF, -32768 + 4096 * 5, -32768 + 4096 * 6));
                cells.push_back(5);
              end
              load_halo(LINK_N, records, cells, REGION_HOME, 20 * r, 0, 0, 8);
            end
            for (int r = 0; r < 5; r++) begin
              records.delete();
              cells.delete();
              for (int k = 0; k < 3; k++) begin
                records.push_back(random_record(HALF - 1 - CUTOFF, HALF - 1, -HALF, HALF - 1, -32768 + 4096 * 5, -32768 + 4096 * 6));
                cells.push_back(5);
              end
              load_halo(LINK_W, records, cells, REGION_HOME, 40 * r, 0, 0, 8);
            end
            records.delete();
            cells.delete();
            for (int k = 0; k < 130; k++) begin
              records.push_back(random_record(-HALF, -HALF + CUTOFF, -HALF, HALF - 1, -32768 + 4096 * 5, -32768 + 4096 * 7));
              cells.push_back((k < 66) ? 5 : 6);
            end
            load_halo(LINK_E, records, cells, REGION_HOME, 0, 0, 0, 64);
            wait_taken(5000, "loads");
            command_send(LINK_W, 4'b0101, 5'b00001, 0);
            make_all_sums(16);
            command_start(LINK_W, 0, cycles);
            assert (model.flag_overflow && model.flag_run_full && model.halo[LINK_N].runs.size() == 10 &&
                    model.halo[LINK_W].runs.size() == 4)
            else bench_error("timestep 3 does not fill the run tables of n and w and set both flags");
          end

          // a full home region across empty cells, several runs per region, records sent with hop count 2
          // while a node packet arrives on every link
          4: begin
            make_local(256, 0, 0, 16);
            for (int k = 0; k < work_home.size(); k++)
              if (work_home_cell[k] == 4 || work_home_cell[k] == 9)
                work_home_cell[k]--;
            command_begin(LINK_S);
            load_home(LINK_S, work_home, work_home_cell, 100);
            for (int l = LINK_N; l <= LINK_W; l++) begin
              for (int r = 0; r < 3; r++) begin
                make_local(0, 10, 2 + 4 * r, 3);
                load_halo(l, side[l].halo, side[l].halo_cell, (r == 2) ? LINK_E + (l % 2) * 2 : REGION_HOME, 30 * r,
                          r % 2, r, 4);
              end
            end
            wait_taken(20000, "loads");
            send_with_node_packets(LINK_S, 2);
            make_all_sums(8);
            command_start(LINK_S, 0, cycles);
            command_readout(LINK_S, 1);
          end

          // a single home particle and no halo
          5: begin
            make_local(1, 0, 7, 1);
            command_begin(LINK_E);
            load_home(LINK_E, work_home, work_home_cell, 64);
            wait_taken(5000, "loads");
            command_send(LINK_E, 4'b1111, 5'b00001, 0);
            make_all_sums(1);
            command_start(LINK_E, 0, cycles);
            command_readout(LINK_E, 0);
          end

          // records sent only on n and e, halo sums returned late and in small pieces
          6: begin
            make_local(70, 25, 3, 5);
            command_begin(LINK_N);
            load_workload(LINK_N);
            wait_taken(20000, "loads");
            command_send(LINK_N, 4'b0011, 5'b00001, 0);
            make_all_sums(2);
            sum_delay[LINK_N] = 400;
            sum_delay[LINK_E] = 150;
            command_start(LINK_N, 0, cycles);
            clear_delays();
            command_readout(LINK_W, 0);
          end

          // Four runs in every halo region, under a cutoff that takes every record above the home particle.
          // Windows end inside the runs, so a record streamed past a run's window end would add a pair.
          8: begin
            network_dense();
            configure_all(LINK_W);
            make_local(40, 0, 3, 5);
            command_begin(LINK_W);
            load_home(LINK_W, work_home, work_home_cell, 64);
            for (int l = LINK_N; l <= LINK_W; l++)
              load_four_runs(l);
            wait_taken(20000, "loads");
            command_send(LINK_W, 4'b1111, 5'b00001, 0);
            make_all_sums(5);
            command_start(LINK_W, 0, cycles);
            command_readout(LINK_W, 0);
            network_local();
            configure_all(LINK_N);
          end

          // no home particle: compute ends at once, the halo regions still drain, and an empty node
          // packet changes nothing
          9: begin
            make_local(0, 12, 4, 3);
            command_begin(LINK_S);
            for (int l = LINK_N; l <= LINK_W; l++)
              load_halo(l, side[l].halo, side[l].halo_cell, REGION_HOME, 0, 0, 0, 6);
            packet = make_packet(node_header(0, 0, 0, REGION_HOME, 5, 99, 0));
            deliver(LINK_E, packet);
            wait_taken(5000, "loads");
            command_send(LINK_S, 4'b0101, 5'b10100, 0);
            make_all_sums(4);
            command_start(LINK_S, 0, cycles);
            command_readout(LINK_S, 0);
          end

          // Region n holds a long run and a one-record run in the groups' only cell, so its lane takes the
          // last run after every other lane has emptied, and each switch comes before the next group's runs
          // are looked up. The n region is also forwarded on e and w.
          10: begin
            make_local(0, 41, 5, 1);
            records = side[LINK_N].halo;
            cells = side[LINK_N].halo_cell;
            make_local(24, 0, 5, 1);
            command_begin(LINK_N);
            load_home(LINK_N, work_home, work_home_cell, 64);
            load_halo(LINK_N, records[0:39], cells[0:39], REGION_HOME, 0, 0, 0, 64);
            load_halo(LINK_N, records[40:40], cells[40:40], REGION_HOME, 100, 0, 0, 64);
            wait_taken(5000, "loads");
            command_send(LINK_N, 4'b0101, 5'b00001, 0);
            command_send(LINK_N, 4'b1010, 5'b00011, 0);
            make_all_sums(8);
            command_start(LINK_N, 0, cycles);
            assert (model.edges > 0 && model.halo[LINK_N].runs.size() == 2)
            else bench_error("timestep 10 has no edge or not two runs on n");
            command_readout(LINK_N, 0);
          end

          default: begin
            make_local(20 + 13 * step, 10 + 3 * step, step, 3);
            run_workload((step % 4) + 1, step % 2, 5, cycles);
            command_readout((step % 4) + 1, 0);
          end
        endcase
        tick(gaps[step]);
      end
    endtask

    // configuration through link packets, including one that arrives during the compute phase
    task run_config();
      int cycles;
      emt_packet packet;
      emt_packet waiting;
      emt_packet early_readout;
      emt_packet done;
      network_local();

      // the whole map in one packet, then reserved addresses, then layer 2 again one word per link
      configure(LINK_W, 0, 65);
      configure(LINK_W, 65, 40);
      wait_taken(2000, "configuration");
      make_network(longint'(CUTOFF) * CUTOFF + 12345, 4, 0, 16, 6, 8, 2, 7, 127, 100000);
      for (int k = 0; k < 8; k++)
        configure((k % 4) + 1, 8 + k, 1);
      wait_taken(2000, "configuration");

      // a reserved packet type sets the unexpected flag
      make_local(64, 24, 5, 4);
      command_begin(LINK_W);
      packet = make_packet(common_header(9, 0, 0));
      packet.payload.push_back(rng.word());
      packet.payload.push_back(rng.word());
      void'(model.receive(LINK_E, packet));
      link[LINK_E].send(packet);

      // so does a forces packet delivered to the macro
      packet = make_packet(forces_header(0, 2));
      packet.payload.push_back(random_force());
      packet.payload.push_back(random_force());
      deliver(LINK_N, packet);
      load_workload(LINK_W);
      wait_taken(20000, "loads");
      command_send(LINK_W, 4'b1111, 5'b00001, 0);
      make_all_sums(8);

      // new weights and shifts and the pitches arrive during compute and must wait for done
      make_network(longint'(CUTOFF) * CUTOFF, 5, 1, 17, 7, 7, 3, 9, 60, 5000);
      network[64] = {16'(-PITCH + 100), 16'(-PITCH - 50), 16'(PITCH - 30), 16'(PITCH + 20)};
      packet = make_packet(config_header(0, 0, 0, 65));
      for (int k = 0; k < 65; k++)
        packet.payload.push_back(network[k]);
      add_compute_packet(LINK_S, packet, 30);
      waiting = packet;

      // a readout during compute waits too, and then returns the final forces
      early_readout = make_packet(common_header(TYPE_READOUT, 0, 0));
      add_compute_packet(LINK_E, early_readout, 40);
      launch_start(LINK_W, 1, packet);
      model.readout(LINK_E, early_readout);
      expect_outbox();
      wait_quiet(100000, "compute with a waiting configuration");

      // The packet fills the waiting queue, the skid stage and then the receive buffer, so its 19th flit can
      // only follow done, while the ten before it were taken during compute.
      done = link[LINK_W].last_of_type[TYPE_DONE];
      assert (waiting.flit_cycle[18] > done.flit_cycle[0])
      else bench_error($sformatf("configuration taken during compute: flit 18 at cycle %0d, done at %0d",
                                 waiting.flit_cycle[18], done.flit_cycle[0]));
      assert (waiting.flit_cycle[17] < done.flit_cycle[0])
      else bench_error($sformatf("configuration waiting during compute: flit 17 at cycle %0d, after done at %0d",
                                 waiting.flit_cycle[17], done.flit_cycle[0]));
      command_readout(LINK_W, 1);

      // the next timestep runs with the new configuration
      make_local(64, 24, 5, 4);
      run_workload(LINK_N, 0, 8, cycles);
      command_readout(LINK_E, 0);

      // Output weights in multiples of 64 and a bias in multiples of 128 make half of all a3 exact ties at
      // s_out = 7. A bias one off that grid at s_out = 8 gives near-ties instead.
      for (int pass = 0; pass < 2; pass++) begin
        make_network(longint'(CUTOFF) * CUTOFF, 5, 1, 17, 7, 7, 7 + pass, 9, 40, 3000);
        for (int i = 0; i < 8; i++)
          network[16][8*i +: 8] = 8'(64 * rng.range(-2, 1));
        network[33][31:0] = 32'(128 * rng.range(-12, 12) + ((pass == 0) ? 0 : (rng.chance(50) ? 1 : -1)));
        configure_all(LINK_N);
        make_local(64, 16, 5, 2);
        run_workload(LINK_N, 0, 8, cycles);
        command_readout(LINK_N, 0);
      end
    endtask

    // done waits for halo sums that a neighbor returns late
    task run_done_wait();
      int cycles;
      emt_packet done;
      emt_packet packet;
      network_local();
      configure_all(LINK_N);
      for (int late = LINK_N; late <= LINK_E; late++) begin
        make_local(48, 30, 6, 3);
        command_begin(LINK_N);
        load_workload(LINK_N);
        wait_taken(20000, "loads");
        command_send(LINK_N, 4'b0101, 5'b10101, 0);
        command_send(LINK_N, 4'b1010, 5'b00001, 1);
        make_all_sums(5);
        sum_delay[late] = 3000;
        packet = side[late].pending_sums[$];
        command_start(LINK_N, 0, cycles);
        clear_delays();
        done = link[LINK_N].last_of_type[TYPE_DONE];
        assert (done.flit_cycle[0] > packet.flit_cycle[$])
        else bench_error($sformatf("done at cycle %0d before the last halo sum at %0d", done.flit_cycle[0],
                                   packet.flit_cycle[$]));
        if (late == LINK_N) begin
          for (int l = LINK_E; l <= LINK_W; l += 2)
            if (link[l].last_of_type[TYPE_HALO_SUM] != null)
              assert (link[l].last_of_type[TYPE_HALO_SUM].flit_cycle[0] > packet.flit_cycle[$])
              else bench_error($sformatf("region %s drained before the halo sums from n were added", link_name(l)));
        end
        command_readout(LINK_N, 0);
        tick(100);
      end
    endtask

    // Waits as wait_quiet does, but a run that is not quiet in time is reported, its missing packets are
    // dropped and the run goes on, so that the checks after it still report.
    task wait_settled(int limit, string what);
      int waited;
      emt_link_agent agent;
      waited = 0;
      while (!quiet() && waited < limit) begin
        tick(1);
        waited++;
      end
      if (!quiet()) begin
        bench_error($sformatf("%s not finished after %0d cycles", what, limit));
        report_pending();
        for (int l = LINK_N; l <= LINK_W; l++) begin
          agent = link[l];
          agent.drop_expectations();
          agent.drop_queue();
        end
      end
    endtask

    // readout whose reply is compared word by word, without stopping the run
    task readout_compared(int link_code, string what);
      emt_packet readout;
      emt_packet expected;
      emt_packet forces;
      int differ;
      int first;
      readout = make_packet(common_header(TYPE_READOUT, 0, 0));
      model.readout(link_code, readout);
      expected = model.outbox[link_code].items[$];
      expect_outbox();
      link[link_code].send(readout);
      wait_settled(5000, what);
      forces = link[link_code].last_of_type[TYPE_FORCES];
      if (forces == null || readout.flit_cycle.size() == 0 || forces.flit_cycle[0] < readout.flit_cycle[0]) begin
        bench_error($sformatf("%s: no forces packet", what));
        return;
      end
      differ = 0;
      first = -1;
      foreach (expected.payload[k])
        if (k < forces.payload.size() && forces.payload[k] !== expected.payload[k]) begin
          differ++;
          if (first < 0)
            first = k;
        end
      if (differ > 0 || forces.payload.size() != expected.payload.size())
        bench_error($sformatf("%s: %0d of %0d home words differ from the model, first word %0d", what, differ,
                              expected.payload.size(), first));
    endtask

    // Halo-sum words whose index lies outside the target region are discarded and still count as received.
    // Home takes indices 0 to 255; a halo region takes 0 to 127 into words 0 to 127 and 128 to 255 into
    // words 127 down to 0.
    task sum_index_limits();
      emt_packet sum;
      emt_packet start;
      emt_packet done;
      emt_packet forces;
      link_work work;
      logic [63:0] records[$];
      int cells[$];
      int changed;
      int bases[3] = '{120, 253, 255};
      int counts[3] = '{10, 6, 300};
      network_local();
      configure_all(LINK_N);

      // all 256 home words, and one sum of 300 words from base 255
      make_local(256, 0, 0, 16);
      command_begin(LINK_E);
      load_home(LINK_E, work_home, work_home_cell, 64);
      wait_taken(20000, "home loads");
      sum = make_packet(halo_sum_header(0, 0, REGION_HOME, 255, 300));
      for (int k = 0; k < 300; k++)
        sum.payload.push_back(random_force());
      deliver(LINK_S, sum);
      wait_taken(5000, "halo sum from home base 255");
      readout_compared(LINK_E, "readout after a home sum of 300 words from base 255");
      forces = link[LINK_E].last_of_type[TYPE_FORCES];
      changed = 0;
      foreach (forces.payload[k])
        if (k != 255 && forces.payload[k] != '0)
          changed++;
      assert (changed == 0 && forces.payload.size() == 256 && forces.payload[255] == {1'b0, sum.payload[0][62:0]})
      else bench_error($sformatf("home sum of 300 words from base 255 changed %0d words other than 255", changed));

      // Region w holds a run in each stack. The 316 words that n returns for our 158 records, sent with hop
      // count 1, all aim at region w, and 302 of them lie beyond index 255.
      make_local(158, 30, 2, 6);
      command_begin(LINK_N);
      load_home(LINK_N, work_home, work_home_cell, 64);
      records = side[LINK_W].halo;
      cells = side[LINK_W].halo_cell;
      load_halo(LINK_W, records[0:19], cells[0:19], REGION_HOME, 0, 0, 0, 64);
      load_halo(LINK_W, records[20:29], cells[20:29], REGION_HOME, 50, 0, 1, 64);
      wait_taken(5000, "loads of region w");
      command_send(LINK_N, 4'b0001, 5'b00001, 1);
      work = side[LINK_N];
      work.neighbor_packets.delete();
      for (int p = 0; p < 3; p++) begin
        sum = make_packet(halo_sum_header(0, 0, LINK_W, bases[p], counts[p]));
        for (int k = 0; k < counts[p]; k++)
          sum.payload.push_back(random_force());
        add_sum(LINK_N, sum);
      end
      assert (model.sums_received[LINK_N] == model.sums_expected[LINK_N])
      else bench_error("region w sums do not match the count expected on n");
      launch_start(LINK_N, 0, start);
      wait_settled(30000, "timestep whose halo sums lie partly outside region w");
      done = link[LINK_N].last_of_type[TYPE_DONE];
      assert (done != null && done.flit_cycle[0] > start.flit_cycle[0])
      else bench_error("no done after halo sums with words outside region w");
      if (done != null && done.flit_cycle[0] > start.flit_cycle[0])
        $display("cycle %0d: done after %0d cycles with 302 of 316 halo-sum words outside region w", bench_cycle,
                 done.flit_cycle[0] - start.flit_cycle[0]);
      readout_compared(LINK_N, "readout after halo sums with words outside region w");
    endtask

    // Two records of one cell from step 4 with h = 1, from the neighbor itself (hop count 1 on arrival) or
    // from the copy beyond it (hop count 0, return distance 1)
    function emt_packet exchange_packet(int far, int cell_index);
      emt_packet packet;
      packet = make_packet(node_header(1 - far, 1, 0, REGION_HOME, cell_index, 2 * cell_index, 2));
      for (int k = 0; k < 2; k++)
        packet.payload.push_back(random_record(-HALF, HALF - 1, -HALF, HALF - 1, -32768 + 4096 * cell_index,
                                               -32768 + 4096 * cell_index + 4095));
      return packet;
    endfunction

    // A neighbor copy of the schedule with record hop count 1: 16 home records in cells 0 to 7, and in its
    // e and w regions 8 records of its own neighbor and then 8 of the copy beyond, in cells 0 to 3.
    function emt_macro_model schedule_copy();
      emt_macro_model copy;
      emt_packet packet;
      copy = new();
      copy.cfg = model.cfg.copy();
      for (int c = 0; c < 8; c++)
        for (int k = 0; k < 2; k++) begin
          copy.home_record.push_back(random_record(-HALF, HALF - 1, -HALF, HALF - 1, -32768 + 4096 * c,
                                                   -32768 + 4096 * c + 4095));
          copy.home_cell.push_back(c);
        end
      for (int l = LINK_E; l <= LINK_W; l += 2)
        for (int far = 0; far < 2; far++)
          for (int c = 0; c < 4; c++)
            void'(copy.receive(l, exchange_packet(far, c)));
      return copy;
    endfunction

    // Step 5 of the schedule with h = 1 as it reaches us on one link: the near copy's own home, e and w
    // packets (hop count 1), and the far copy's, which the near copy stored and relayed (hop count 0). The
    // near copy's transmitter interleaves them at packet boundaries, here in a random order.
    function void schedule_arrivals(int link_code, ref emt_packet packets[$]);
      emt_macro_model near;
      emt_macro_model far;
      emt_packet own[$];
      emt_packet relayed[$];
      emt_packet command;
      int toward;
      toward = opposite_link(link_code);
      near = schedule_copy();
      far = schedule_copy();
      command = make_packet(send_header(0, 0, 4'b0101, 5'b10101, 1));
      far.send(command);
      while (far.outbox[toward].size() > 0)
        relayed.push_back(near.receive(link_code, far.outbox[toward].pop()));
      near.send(command);
      while (near.outbox[toward].size() > 0)
        own.push_back(near.outbox[toward].pop());
      packets.delete();
      while (own.size() > 0 || relayed.size() > 0) begin
        if (relayed.size() == 0 || (own.size() > 0 && rng.chance(50)))
          packets.push_back(own.pop_front());
        else
          packets.push_back(relayed.pop_front());
      end
    endfunction

    // The timestep schedule with record hop count 1. Regions n and s take five runs in each stack, from the
    // neighbor's own packets and the relayed ones of the copy beyond it, interleaved. Our own send on n runs
    // while the packets from s pass through to n, and a model of the north neighbor must store the 112
    // records that leave on n, in their order.
    task schedule_hop1();
      emt_macro_model north;
      emt_packet packets[$];
      emt_packet command;
      emt_packet start;
      emt_packet done;
      emt_packet packet;
      emt_link_agent agent;
      emt_packet last_sum[5];
      link_work work;
      int stored;
      clear_workload();
      for (int c = 0; c < 16; c++)
        for (int k = 0; k < 2; k++) begin
          work_home.push_back(random_record(-HALF, HALF - 1, -HALF, HALF - 1, -32768 + 4096 * c, -32768 + 4096 * c + 4095));
          work_home_cell.push_back(c);
        end
      command_begin(LINK_W);
      load_home(LINK_W, work_home, work_home_cell, 64);
      wait_taken(5000, "home loads");

      // step 4: home on e and w, while e and w bring their neighbor's and the copy beyond's records
      command = make_packet(send_header(0, 0, 4'b1010, 5'b00001, 1));
      model.send(command);
      keep_neighbor_packets();
      expect_outbox();
      link[LINK_W].send(command);
      for (int l = LINK_E; l <= LINK_W; l += 2)
        for (int far = 0; far < 2; far++)
          for (int c = 0; c < 4; c++)
            deliver(l, exchange_packet(far, c));
      wait_settled(20000, "step 4 with record hop count 1");
      wait_taken(5000, "records of step 4");

      // step 5: home, e and w on n and s, while n and s bring their step 5
      command = make_packet(send_header(0, 0, 4'b0101, 5'b10101, 1));
      model.send(command);
      keep_neighbor_packets();
      expect_outbox();
      agent = link[LINK_N];
      agent.received.delete();
      agent.keep_received = 1;
      link[LINK_W].send(command);
      for (int l = LINK_N; l <= LINK_S; l += 2) begin
        schedule_arrivals(l, packets);
        foreach (packets[p])
          deliver(l, packets[p]);
      end
      wait_settled(20000, "step 5 with record hop count 1");
      wait_taken(5000, "records of step 5");
      agent.keep_received = 0;
      assert (model.halo[LINK_N].runs.size() == 10 && model.halo[LINK_S].runs.size() == 10 &&
              model.halo[LINK_E].runs.size() == 2 && model.halo[LINK_W].runs.size() == 2 &&
              !model.flag_run_full && !model.flag_overflow)
      else bench_error("schedule with hop count 1 does not give ten runs on n and s and two on e and w");

      // what leaves on n, in its order, is stored whole by the north neighbor
      north = new();
      north.cfg = model.cfg.copy();
      stored = 0;
      foreach (agent.received[p]) begin
        packet = agent.received[p];
        if (header_type(packet.header) == TYPE_NODE) begin
          void'(north.receive(LINK_S, packet));
          stored += packet.payload.size();
        end
      end
      assert (stored == 64 + 48 && north.halo[LINK_S].records.size() == stored && !north.flag_run_full &&
              !north.flag_overflow)
      else bench_error($sformatf("north neighbor stores %0d of the %0d records that left on n (run-table flag %0b)",
                                 north.halo[LINK_S].records.size(), stored, north.flag_run_full));

      // every neighbor returns a sum for every record from each copy that stored it
      make_all_sums(8);
      for (int l = LINK_N; l <= LINK_W; l++) begin
        work = side[l];
        last_sum[l] = work.pending_sums[$];
      end
      launch_start(LINK_W, 0, start);
      wait_settled(40000, "timestep with record hop count 1");
      done = link[LINK_W].last_of_type[TYPE_DONE];
      assert (done != null && done.flit_cycle[0] > start.flit_cycle[0] && done.header[50:49] == 2'b00)
      else bench_error((done == null || done.flit_cycle[0] < start.flit_cycle[0]) ?
                       "no done in the timestep with record hop count 1" :
                       $sformatf("done of the timestep with record hop count 1 has overflow %0b, run-table %0b",
                                 done.header[49], done.header[50]));
      if (done != null && done.flit_cycle[0] > start.flit_cycle[0])
        $display("cycle %0d: hop count 1: done after %0d cycles, runs n %0d s %0d e %0d w %0d, %0d records on n",
                 bench_cycle, done.flit_cycle[0] - start.flit_cycle[0], model.halo[LINK_N].runs.size(),
                 model.halo[LINK_S].runs.size(), model.halo[LINK_E].runs.size(), model.halo[LINK_W].runs.size(),
                 stored);
      for (int l = LINK_N; l <= LINK_W; l++)
        assert (done == null || last_sum[l].flit_cycle.size() == 0 || done.flit_cycle[0] > last_sum[l].flit_cycle[$])
        else bench_error($sformatf("done of the timestep with record hop count 1 before the last halo sum on %s",
                                   link_name(l)));
      readout_compared(LINK_W, "readout after the timestep with record hop count 1");
    endtask

    // Halo sums behind packets that wait for the macro to become idle. Each waiting packet is at most eight
    // flits, as the chip's schedule allows, and the sums behind it are needed before done.
    task sums_behind_waiting_packets();
      emt_packet start;
      emt_packet readout;
      emt_packet done;
      emt_packet forces;
      emt_packet packet;
      emt_packet waiting[5];
      emt_packet stray[2];
      emt_packet first_sum;
      emt_packet last_sum[5];
      link_work work;
      int errors;

      // the case of a readout on w at t + 30, with w's sums from t + 50
      errors = bench_errors;
      make_local(96, 50, 3, 4);
      command_begin(LINK_N);
      load_workload(LINK_N);
      wait_taken(20000, "loads");
      command_send(LINK_N, 4'b1111, 5'b10101, 0);
      make_all_sums(8);
      for (int l = LINK_N; l <= LINK_S; l++) begin
        work = side[l];
        foreach (work.pending_sums[k])
          link[l].send(work.pending_sums[k]);
        work.pending_sums.delete();
      end
      wait_taken(5000, "halo sums of n, e and s");
      readout = make_packet(common_header(TYPE_READOUT, 0, 0));
      add_compute_packet(LINK_W, readout, 30);
      sum_delay[LINK_W] = 50;
      first_sum = side[LINK_W].pending_sums[0];
      last_sum[LINK_W] = side[LINK_W].pending_sums[$];

      // A done and a forces packet on n during compute are discarded at once and set the unexpected flag, so
      // done reports it. Neither may wait for the macro like a command.
      stray[0] = make_packet(done_header(0, 0, 0, 0, 0));
      stray[1] = make_packet(forces_header(0, 2));
      packet = stray[1];
      packet.payload.push_back(random_force());
      packet.payload.push_back(random_force());
      foreach (stray[k])
        void'(model.receive(LINK_N, stray[k]));
      launch_start(LINK_E, 0, start);
      foreach (stray[k])
        send_later(LINK_N, stray[k], 20, 0, epoch);
      clear_delays();
      model.readout(LINK_W, readout);
      expect_outbox();
      wait_settled(60000, "timestep with a readout ahead of the halo sums on w");
      done = link[LINK_E].last_of_type[TYPE_DONE];
      forces = link[LINK_W].last_of_type[TYPE_FORCES];
      assert (done != null && done.flit_cycle[0] > start.flit_cycle[0] && last_sum[LINK_W].flit_cycle.size() > 0 &&
              done.flit_cycle[0] > last_sum[LINK_W].flit_cycle[$])
      else bench_error("no done on e after the halo sums that followed the waiting readout on w");
      assert (done != null && done.header[51] && stray[1].flit_cycle.size() > 0 &&
              stray[1].flit_cycle[0] < done.flit_cycle[0])
      else bench_error("done on e does not report the done and forces packets that arrived on n during compute");
      assert (forces != null && done != null && readout.flit_cycle.size() > 0 &&
              forces.flit_cycle[0] > readout.flit_cycle[0] && forces.flit_cycle[0] > done.flit_cycle[0])
      else bench_error("no forces packet on w after done for the waiting readout");
      if (readout.flit_cycle.size() > 0 && first_sum.flit_cycle.size() > 0)
        $display("readout on w at start + %0d, halo sums on w from start + %0d", readout.flit_cycle[0] -
                 start.flit_cycle[0], first_sum.flit_cycle[0] - start.flit_cycle[0]);

      // a stuck macro cannot take the next timestep
      if (bench_errors != errors)
        return;

      // A configuration packet on n, a home node packet on s and a halo node packet on e, each ahead of its
      // link's halo sums. All three take effect after done.
      make_local(64, 20, 5, 3);
      command_begin(LINK_W);
      load_workload(LINK_W);
      wait_taken(20000, "loads");
      command_send(LINK_W, 4'b1111, 5'b00001, 0);
      make_all_sums(8);
      waiting[LINK_N] = make_packet(config_header(0, 0, 58, 7));
      for (int k = 58; k < 65; k++)
        waiting[LINK_N].payload.push_back(network[k]);
      waiting[LINK_S] = make_packet(node_header(0, 0, 1, REGION_HOME, 7, 64, 5));
      waiting[LINK_E] = make_packet(node_header(0, 0, 0, REGION_HOME, 7, 100, 4));
      for (int k = 0; k < 5; k++)
        waiting[LINK_S].payload.push_back(random_record(-HALF, HALF - 1, -HALF, HALF - 1, 0, 4095));
      for (int k = 0; k < 4; k++)
        waiting[LINK_E].payload.push_back(random_record(-HALF, HALF - 1, -HALF, HALF - 1, 0, 4095));
      for (int l = LINK_N; l <= LINK_S; l++) begin
        add_compute_packet(l, waiting[l], 20);
        sum_delay[l] = 50;
        last_sum[l] = side[l].pending_sums[$];
      end
      launch_start(LINK_W, 0, start);
      clear_delays();
      wait_settled(60000, "timestep with waiting packets ahead of the halo sums on n, e and s");
      done = link[LINK_W].last_of_type[TYPE_DONE];
      for (int l = LINK_N; l <= LINK_S; l++) begin
        assert (done != null && done.flit_cycle[0] > start.flit_cycle[0] && last_sum[l].flit_cycle.size() > 0 &&
                done.flit_cycle[0] > last_sum[l].flit_cycle[$])
        else bench_error($sformatf("no done after the halo sums behind a waiting packet on %s", link_name(l)));
      end

      // The waiting packets free their credits as they enter the waiting queue, so the links cannot show
      // when they are taken. We give them time before the readout, which could otherwise pass them.
      tick(200);
      if (bench_errors == errors)
        command_readout(LINK_W, 0);
    endtask

    // Halo node packets that arrive during compute wait in the waiting queues of n and e, the one on n filling all
    // eight entries. On e a second one stops after two of its five records, and the first halo sum on e cuts it
    // while it waits. After done they are stored, and a send of regions n and e shows every record they carried.
    task waiting_records_forwarded();
      emt_packet start;
      emt_packet done;
      emt_packet waiting[5];
      emt_packet packet;
      emt_packet stray;
      emt_packet cut;
      make_local(32, 12, 5, 3);
      command_begin(LINK_W);
      load_workload(LINK_W);
      wait_taken(20000, "loads");
      command_send(LINK_W, 4'b1111, 5'b00001, 0);
      make_all_sums(8);
      waiting[LINK_N] = make_packet(node_header(0, 0, 0, REGION_HOME, 9, 40, 7));
      waiting[LINK_E] = make_packet(node_header(0, 0, 0, REGION_HOME, 11, 60, 3));
      cut = make_packet(node_header(0, 0, 0, REGION_HOME, 12, 70, 5));
      for (int p = 0; p < 3; p++) begin
        packet = (p < 2) ? waiting[LINK_N + p] : cut;
        for (int k = 0; k < header_count(packet.header); k++)
          packet.payload.push_back(random_record(-HALF, HALF - 1, -HALF, HALF - 1, -32768 + 4096 * 9,
                                                 -32768 + 4096 * 13));
      end

      // The model stores the two records sent, and done reports the cut.
      cut.payload = cut.payload[0:1];
      cut.cut_after = 2;
      model.flag_cut = 1;
      add_compute_packet(LINK_N, waiting[LINK_N], 20);
      add_compute_packet(LINK_E, waiting[LINK_E], 20);
      add_compute_packet(LINK_E, cut, 24);
      for (int l = LINK_N; l <= LINK_W; l++)
        sum_delay[l] = 200;

      // A reserved type on n just ahead of the waiting packet is discarded and sets the unexpected flag. It must
      // neither wait nor hold up the sums behind it.
      stray = make_packet(common_header(12, 0, 0));
      for (int k = 0; k < 3; k++)
        stray.payload.push_back(rng.word());
      void'(model.receive(LINK_N, stray));
      launch_start(LINK_W, 0, start);
      send_later(LINK_N, stray, 10, 0, epoch);
      clear_delays();
      wait_settled(60000, "timestep with halo node packets waiting on n and e");
      done = link[LINK_W].last_of_type[TYPE_DONE];
      assert (done != null && done.header[51] && stray.flit_cycle.size() > 0 &&
              stray.flit_cycle[0] < done.flit_cycle[0])
      else bench_error("done on w does not report the reserved packet that arrived on n during compute");
      for (int l = LINK_N; l <= LINK_E; l++)
        assert (done != null && done.flit_cycle[0] > start.flit_cycle[0] && waiting[l].flit_cycle.size() > 0 &&
                waiting[l].flit_cycle[$] < done.flit_cycle[0])
        else bench_error($sformatf("halo node packet on %s did not arrive during compute", link_name(l)));
      assert (done != null && done.header[48] && cut.flit_cycle.size() == 3 &&
              cut.flit_cycle[2] < done.flit_cycle[0])
      else bench_error("done on w does not report the packet cut in the waiting queue of e during compute");

      // the stores of the waiting packets end before the send
      tick(200);
      command_send(LINK_W, 4'b0100, 5'b00110, 0);
    endtask

    // A readout on s and a home node packet on e arrive during compute and wait, with the halo sums of s behind
    // the readout. At idle both headers are in place, and the readout goes first because a waiting command stops
    // new node packets on every edge, so its forces packet holds the home count from before the node packet.
    task readout_ahead_of_home_load();
      emt_packet start;
      emt_packet done;
      emt_packet readout;
      emt_packet load;
      emt_packet expected;
      emt_packet forces;
      emt_packet last_sum;
      int errors;
      int count;
      int differ;
      errors = bench_errors;
      make_local(40, 16, 5, 3);
      command_begin(LINK_W);
      load_workload(LINK_W);
      wait_taken(20000, "loads");
      command_send(LINK_W, 4'b1111, 5'b00001, 0);
      make_all_sums(8);
      count = model.home_count();
      readout = make_packet(common_header(TYPE_READOUT, 0, 0));
      load = make_packet(node_header(0, 0, 1, REGION_HOME, 15, count, 5));
      for (int k = 0; k < 5; k++)
        load.payload.push_back(random_record(-HALF, HALF - 1, -HALF, HALF - 1, -32768 + 4096 * 15, 32767));
      add_compute_packet(LINK_S, readout, 20);
      add_compute_packet(LINK_E, load, 24);
      sum_delay[LINK_S] = 50;
      last_sum = side[LINK_S].pending_sums[$];
      launch_start(LINK_W, 0, start);
      clear_delays();
      model.readout(LINK_S, readout);
      expected = model.outbox[LINK_S].items[$];
      expect_outbox();
      wait_settled(60000, "timestep with a readout waiting on s and a home node packet waiting on e");

      // both headers waited through compute, and the halo sums of s passed the readout
      done = link[LINK_W].last_of_type[TYPE_DONE];
      assert (done != null && done.flit_cycle[0] > start.flit_cycle[0] && last_sum.flit_cycle.size() > 0 &&
              done.flit_cycle[0] > last_sum.flit_cycle[$] && readout.flit_cycle.size() > 0 &&
              last_sum.flit_cycle[0] > readout.flit_cycle[0])
      else bench_error("no done on w after the halo sums that followed the waiting readout on s");
      assert (done != null && readout.flit_cycle.size() > 0 && load.flit_cycle.size() == 6 &&
              readout.flit_cycle[0] < done.flit_cycle[0] && load.flit_cycle[5] < done.flit_cycle[0])
      else bench_error("the readout on s or the home node packet on e did not arrive during compute");

      // forces of the home count before the node packet, word by word
      forces = link[LINK_S].last_of_type[TYPE_FORCES];
      if (forces == null || done == null || forces.flit_cycle[0] < done.flit_cycle[0]) begin
        bench_error("no forces packet on s after done for the waiting readout");
      end else begin
        differ = 0;
        foreach (expected.payload[k])
          if (k < forces.payload.size() && forces.payload[k] !== expected.payload[k])
            differ++;
        assert (header_count(forces.header) == count && forces.payload.size() == count &&
                expected.payload.size() == count && differ == 0)
        else bench_error($sformatf("forces on s: %0d words (header %0d), %0d differ, expected %0d %s",
                                   forces.payload.size(), header_count(forces.header), differ, count,
                                   "home words from before the node packet on e"));
      end

      // the node packet is stored after the readout
      if (bench_errors != errors)
        return;
      tick(200);
      command_readout(LINK_E, 0);
      forces = link[LINK_E].last_of_type[TYPE_FORCES];
      assert (forces != null && forces.payload.size() == count + 5)
      else bench_error($sformatf("forces on e hold %0d words after the home node packet, expected %0d",
                                 (forces == null) ? -1 : forces.payload.size(), count + 5));
    endtask

    // Each halo region takes 100 records into stack 0 and then 40 into stack 1, of which 28 fit, and a packet that
    // would open a third run finds the region full. The drain shows the runs as stored, and done the overflow.
    task region_full_both_stacks();
      emt_packet start;
      emt_packet done;
      logic [63:0] records[$];
      int cells[$];
      int sizes[3] = '{100, 40, 2};
      int return_hops[3] = '{0, 1, 0};
      int bases[3] = '{0, 0, 200};
      clear_workload();
      for (int k = 0; k < 8; k++) begin
        work_home.push_back(random_record(-HALF, HALF - 1, -HALF, HALF - 1, -32768, -32768 + 4095));
        work_home_cell.push_back(0);
      end
      command_begin(LINK_S);
      load_home(LINK_S, work_home, work_home_cell, 64);
      for (int l = LINK_N; l <= LINK_W; l++)
        for (int p = 0; p < 3; p++) begin
          records.delete();
          cells.delete();
          for (int k = 0; k < sizes[p]; k++) begin
            records.push_back(random_record(-HALF, HALF - 1, -HALF, HALF - 1, -32768 + 4096 * 15, 32767));
            cells.push_back(15);
          end
          load_halo(l, records, cells, REGION_HOME, bases[p], 0, return_hops[p], 128);
        end
      wait_taken(5000, "loads past the size of every halo region");
      for (int l = LINK_N; l <= LINK_W; l++)
        assert (model.halo[l].records.size() == 128 && model.halo[l].runs.size() == 2)
        else bench_error($sformatf("model: region %s holds %0d records in %0d runs", link_name(l),
                                   model.halo[l].records.size(), model.halo[l].runs.size()));
      launch_start(LINK_S, 0, start);
      wait_settled(20000, "timestep with full halo regions");
      done = link[LINK_S].last_of_type[TYPE_DONE];
      assert (done != null && done.flit_cycle[0] > start.flit_cycle[0] && done.header[49])
      else bench_error("no done with the overflow flag after every halo region took 142 records");
      if (done != null && done.flit_cycle[0] > start.flit_cycle[0])
        $display("cycle %0d: done after %0d cycles with every halo region full across both stacks", bench_cycle,
                 done.flit_cycle[0] - start.flit_cycle[0]);
    endtask

    task run();
      for (int l = LINK_N; l <= LINK_W; l++)
        link[l].loaded = model;
      tick(8);
      bench_reset_n = 1;
      tick(4);
      case (test_name)
        "dense": run_dense_rate();
        "sparse": run_sparse();
        "same_particle": begin
          run_same_particle();
          sum_index_limits();
          region_full_both_stacks();
        end
        "boundary": begin
          run_boundary();
          schedule_hop1();
        end
        "relay": run_relay();
        "credit": run_credit();
        "reset": run_reset();
        "idle": run_idle();
        "timesteps": run_timesteps();
        "config": run_config();
        "done_wait": begin
          run_done_wait();
          sums_behind_waiting_packets();
          waiting_records_forwarded();
          readout_ahead_of_home_load();
        end
        "workload": begin
          rng = new(64'd99);
          run_power_workload();
        end
        default: bench_error($sformatf("unknown run %s", test_name));
      endcase
      wait_quiet(10000, "end of run");
      foreach (link[l])
        if (l > 0 && link[l].optional.size() > 0)
          $display("link %s: %0d optional packets did not arrive", link_name(l), link[l].optional.size());

      // every node packet of a send command was held against the loaded records
      for (int l = LINK_N; l <= LINK_W; l++)
        assert (link[l].sent_checks == sends_expected[l])
        else bench_error($sformatf("link %s: %0d of %0d node packets of send commands checked against the loaded records",
                                   link_name(l), link[l].sent_checks, sends_expected[l]));
      finish_run();
    endtask
  endclass

endpackage
