// Common bench code: error reporting and the agent behind each link model
package emt_bench_pkg;
  import emt_model_pkg::*;

  int bench_errors = 0;
  int bench_cycle = 0;
  bit bench_reset_n = 0;
  event bench_tick;

  // whole cycles, counted at the falling edge
  task automatic tick(int cycles);
    repeat (cycles) @(bench_tick);
  endtask

  int link_errors = 0;

  function automatic void bench_error(string message);
    bench_errors++;
    $display("ERROR: cycle %0d: %s", bench_cycle, message);
  endfunction

  // A wrong packet can bring many more behind it, so the link models print only their first 40 errors.
  function automatic void link_error(string message);
    bench_errors++;
    link_errors++;
    if (link_errors <= 40)
      $display("ERROR: cycle %0d: %s", bench_cycle, message);
    if (link_errors == 40)
      $display("ERROR: further errors of the link models are counted but not printed");
  endfunction

  // The agent plays the abutted neighbor on one edge. It sends queued packets under the macro's credits,
  // takes the macro's flits into a modelled eight-flit buffer, returns credits by a programmable policy,
  // rebuilds packets and checks them against the expected ones, and checks every rule of the link
  // protocol on the macro's outputs.
  class emt_link_agent;
    int link_code;
    string name;
    emt_random rng;

    // policy
    bit neighbor_reset;
    int idle_percent;
    int release_delay;
    int release_gap;
    bit withhold;

    // what the agent drives in the current cycle
    bit drive_valid;
    bit drive_head;
    logic [63:0] drive_data;
    bit drive_credit;
    bit drive_ready;

    // sender
    emt_packet send_queue[$];
    emt_packet sending;
    int send_index;
    int credits;
    int first_access_cycle;

    // receiver
    int owed;
    int slot_release[$];
    int first_grant_cycle;
    int last_pulse_cycle;
    int shadow;
    bit pulse_counted_previous;
    emt_packet receiving;
    int receive_remaining;
    bit discarding;
    int serial_next;
    emt_packet expect_local[$];
    emt_packet expect_relay[$];
    emt_packet optional[$];
    emt_packet last_of_type[16];
    emt_packet last_cut;
    bit keep_received;
    emt_packet received[$];
    int packets_received;
    int flits_received;
    int flits_sent;
    int relay_checks;
    int relay_worst;

    // records loaded into the macro, which its send packets must match; null leaves them unchecked
    emt_macro_model loaded;
    int sent_checks;

    // per-cycle history of the macro's output, for the relay bound
    int history_owner[$];
    bit history_valid[$];
    bit history_credit[$];

    // reset tracking
    bit both_previous;
    bit both_earlier;
    bit reset_previous;
    int reset_rise_cycle;
    int reset_low_count;
    bit reset_quiet;
    bit reset_acted;

    function new(int code, longint unsigned seed);
      link_code = code;
      name = link_name(code);
      rng = new(seed);
      neighbor_reset = 0;
      idle_percent = 0;
      release_delay = 1;
      release_gap = 1;
      withhold = 0;
      drive_valid = 0;
      drive_head = 0;
      drive_data = '0;
      drive_credit = 0;
      drive_ready = 0;
      sending = null;
      send_index = 0;
      credits = 0;
      first_access_cycle = -1;
      owed = 0;
      first_grant_cycle = 0;
      last_pulse_cycle = -100;
      shadow = 0;
      pulse_counted_previous = 0;
      receiving = null;
      receive_remaining = 0;
      discarding = 0;
      serial_next = 0;
      last_cut = null;
      keep_received = 0;
      packets_received = 0;
      flits_received = 0;
      flits_sent = 0;
      relay_checks = 0;
      relay_worst = 0;
      loaded = null;
      sent_checks = 0;
      both_previous = 0;
      both_earlier = 0;
      reset_previous = 1;
      reset_rise_cycle = -100;
      reset_low_count = 0;
      reset_quiet = 0;
      reset_acted = 0;
    endfunction

    function void fail(string message);
      link_error($sformatf("link %s: %s", name, message));
    endfunction

    function void send(emt_packet packet);
      send_queue.push_back(packet);
    endfunction

    function void drop_queue();
      send_queue.delete();
    endfunction

    function void expect_packet(emt_packet packet);
      expect_local.push_back(packet);
    endfunction

    function void expect_relayed(emt_packet packet);
      expect_relay.push_back(packet);
    endfunction

    function bit sending_busy();
      return send_queue.size() > 0 || sending != null;
    endfunction

    // every flit sent has been taken out of the macro's buffer
    function bit buffer_returned();
      return !sending_busy() && credits == 8;
    endfunction

    function void drop_expectations();
      expect_local.delete();
      expect_relay.delete();
    endfunction

    function bit expectations_met();
      return expect_local.size() == 0 && expect_relay.size() == 0;
    endfunction

    function void flush();
      send_queue.delete();
      sending = null;
      expect_local.delete();
      expect_relay.delete();
      optional.delete();
    endfunction

    // expected packets that a reset may have lost; a full copy may still arrive once
    function void expectations_optional();
      foreach (expect_local[k])
        optional.push_back(expect_local[k]);
      foreach (expect_relay[k])
        optional.push_back(expect_relay[k]);
      expect_local.delete();
      expect_relay.delete();
    endfunction

    // one clock edge: the arguments are the values of the cycle that ends
    function void step(bit reset_n, bit out_valid, bit out_head, logic [63:0] out_data, bit out_credit,
                       bit out_ready);
      bit both;
      bit flit_taken;
      bit credit_before;
      int owner;
      int limit;
      both = drive_ready && out_ready;
      owner = (receiving != null) ? receiving.serial : -1;
      credit_before = (shadow - (pulse_counted_previous ? 1 : 0)) > 0;
      flit_taken = 0;

      // Macro reset: every output is 0 from the third rising edge with rst_n low until ready rises again.
      // The outputs seen here were set by the previous edge, so the window opens at the fourth low sample.
      reset_low_count = reset_n ? 0 : reset_low_count + 1;
      if (reset_low_count >= 4) begin
        reset_quiet = 1;
        reset_acted = 1;
      end

      // nothing is judged before the first reset has acted, since the outputs start unknown
      if (!reset_acted) begin
        drive_ready = !neighbor_reset;
        return;
      end
      if (reset_quiet && reset_n && out_ready)
        reset_quiet = 0;
      if (reset_quiet) begin
        assert (!out_valid && !out_head && out_data == '0 && !out_credit && !out_ready)
        else fail("output active while the macro is in reset");
      end
      if (reset_n && !reset_previous)
        reset_rise_cycle = bench_cycle;
      // ready rises on the fifth edge after the last edge that samples rst_n low
      if (bench_cycle <= reset_rise_cycle + 4) begin
        assert (!out_ready)
        else fail("ready high before the fifth edge after reset");
      end
      if (bench_cycle == reset_rise_cycle + 5 && reset_n) begin
        assert (out_ready)
        else fail("ready still low on the fifth edge after reset");
      end
      reset_previous = reset_n;

      // both ready rises or falls
      if (both && !both_previous) begin
        owed = 8;
        slot_release.delete();
        shadow = 0;
        first_grant_cycle = bench_cycle + 1;
        first_access_cycle = -1;
      end
      // The macro finishes a packet that it had started once credits return, and we discard the rest.
      if (!both && both_previous) begin
        discarding = 1;
        receiving = null;
        if (sending != null && send_index > 0) begin
          sending.cut_after = send_index - 1;
          sending = null;
        end
      end

      // Flit from the macro. The macro sees our ready through its input register, so flits may still
      // arrive in the two cycles after both ready falls; they are discarded as in flight.
      if (out_valid) begin
        if (both) begin
          if (shadow <= 0)
            fail("flit sent without a credit");
          else
            shadow--;
        end else if (!both_previous && !both_earlier) begin
          fail("flit sent after both ready had been false for two cycles");
        end
        if (both) begin
          flit_taken = 1;
          flits_received++;
          slot_release.push_back(bench_cycle + release_delay);
          assert (slot_release.size() <= 8)
          else fail("more than eight flits in the receive buffer");
          receive_flit(out_head, out_data);
          if (receiving != null || out_head)
            owner = (receiving != null) ? receiving.serial : serial_next - 1;
        end
      end

      // credits toward the macro
      if (!both) begin
        owed = 0;
        slot_release.delete();
        shadow = 0;
        credits = 0;
      end
      if (drive_credit && both)
        shadow++;
      pulse_counted_previous = drive_credit && both;

      // history for the relay bound
      history_owner.push_back(owner);
      history_valid.push_back(flit_taken);
      history_credit.push_back(credit_before);

      // credits from the macro
      if (out_credit && both) begin
        if (!both_previous)
          fail("credit returned in the first cycle of both ready");
        if (credits >= 8)
          fail("more than eight credits returned");
        else
          credits++;
        if (first_access_cycle < 0)
          first_access_cycle = bench_cycle + 1;
      end

      // drive the next cycle: credit pulse
      while (slot_release.size() > 0 && slot_release[0] <= bench_cycle) begin
        void'(slot_release.pop_front());
        owed++;
      end
      drive_credit = 0;
      if (both && owed > 0 && !withhold && !neighbor_reset && bench_cycle + 1 >= first_grant_cycle &&
          bench_cycle + 1 - last_pulse_cycle >= release_gap) begin
        drive_credit = 1;
        owed--;
        last_pulse_cycle = bench_cycle + 1;
      end

      // drive the next cycle: flit
      drive_valid = 0;
      drive_head = 0;
      drive_data = '0;
      if (both && credits > 0 && !neighbor_reset) begin
        if (sending == null && send_queue.size() > 0) begin
          sending = send_queue.pop_front();
          send_index = sending.headless ? 1 : 0;
          sending.flit_cycle.delete();
        end
        if (sending != null && !(idle_percent > 0 && rng.chance(idle_percent))) begin
          drive_valid = 1;
          drive_head = send_index == 0;
          drive_data = (send_index == 0) ? sending.header : sending.payload[send_index - 1];
          sending.flit_cycle.push_back(bench_cycle + 1);
          credits--;
          flits_sent++;
          send_index++;
          limit = (sending.cut_after >= 0) ? sending.cut_after : sending.payload.size();
          if (send_index > limit)
            sending = null;
        end
      end
      drive_ready = !neighbor_reset;
      if (neighbor_reset) begin
        drive_credit = 0;
        drive_valid = 0;
      end
      both_earlier = both_previous;
      both_previous = both;
    endfunction

    function void receive_flit(bit head, logic [63:0] data);
      if (head) begin
        if (receiving != null && !complete_cut(receiving))
          fail($sformatf("header before the previous packet ended (%s, %0d of %0d words)", receiving.text(),
                         receiving.payload.size(), receive_remaining + receiving.payload.size()));
        discarding = 0;
        receiving = make_packet(data);
        receiving.serial = serial_next++;
        receiving.flit_cycle.push_back(bench_cycle);
        if (header_type(data) > TYPE_DONE)
          fail($sformatf("packet of reserved type %0d", header_type(data)));
        receive_remaining = payload_length(data);
      end else begin
        if (discarding)
          return;
        if (receiving == null) begin
          fail($sformatf("payload flit %016h outside a packet", data));
          return;
        end
        receiving.payload.push_back(data);
        receiving.flit_cycle.push_back(bench_cycle);
        receive_remaining--;
      end
      if (receiving != null && receive_remaining == 0) begin
        complete(receiving);
        receiving = null;
      end
    endfunction

    function void complete(emt_packet packet);
      packets_received++;
      if (keep_received)
        received.push_back(packet);
      last_of_type[header_type(packet.header)] = packet;
      if (loaded != null && header_type(packet.header) == TYPE_NODE && !relayed(packet))
        check_sent_records(packet);
      if (expect_relay.size() > 0 && packet.same_as(expect_relay[0])) begin
        check_relay_bound(packet, expect_relay[0].source);
        void'(expect_relay.pop_front());
        return;
      end
      if (expect_local.size() > 0 && packet.same_as(expect_local[0])) begin
        void'(expect_local.pop_front());
        return;
      end
      foreach (optional[k]) begin
        if (packet.same_as(optional[k])) begin
          optional.delete(k);
          return;
        end
      end
      fail($sformatf("unexpected packet %s", packet.text()));
      if (expect_local.size() > 0)
        fail($sformatf("  next local packet %s differs: %s", expect_local[0].text(),
                       packet.difference(expect_local[0])));
      if (expect_relay.size() > 0)
        fail($sformatf("  next relayed packet %s differs: %s", expect_relay[0].text(),
                       packet.difference(expect_relay[0])));
    endfunction

    // whether a packet is a relayed one that the agent waits for
    function bit relayed(emt_packet packet);
      if (expect_relay.size() > 0 && packet.same_as(expect_relay[0]))
        return 1;
      foreach (optional[k])
        if (optional[k].source != null && packet.same_as(optional[k]))
          return 1;
      return 0;
    endfunction

    // Every node packet that the macro sends itself comes from a send command, and its header names one cell of
    // one run (Strathspey-EMT interface, sections Timestep and Halo runs). Its records must be exactly the
    // records loaded into the source region with that cell in that run, in order, from the base index on. The
    // bench stores no record into a region while a send of that region runs, so the loaded records stand as
    // they were when the send was taken.
    function void check_sent_records(emt_packet packet);
      logic [63:0] header;
      int region;
      int cell_index;
      int base;
      int count;
      int stack;
      int position;
      int run_first;
      int run_end;
      emt_region area;
      emt_stack place;
      string problem;
      header = packet.header;
      region = header_region(header);
      cell_index = int'(header[19:16]);
      base = header_base(header);
      count = header_count(header);
      sent_checks++;
      problem = "";
      if (header[12] != 1'b0)
        problem = "destination is home";
      else if (region > 4)
        problem = "source region is a reserved code";
      else if (count == 0)
        problem = "count is 0";
      else if (region == REGION_HOME) begin
        problem = loaded_records_differ(packet, cell_index, base, 0, loaded.home_record.size(), loaded.home_record,
                                        loaded.home_cell);
      end else begin
        area = loaded.halo[region];
        stack = (base >= HALO_CAPACITY) ? 1 : 0;
        position = base - stack * HALO_CAPACITY;
        place = area.stack[stack];
        run_first = -1;
        run_end = -1;
        foreach (area.runs[r]) begin
          if (area.runs[r].stack == stack && position >= area.runs[r].start &&
              position < area.runs[r].start + area.runs[r].count) begin
            run_first = area.runs[r].start;
            run_end = area.runs[r].start + area.runs[r].count;
          end
        end
        if (run_first < 0)
          problem = $sformatf("no run of the region holds index %0d (%0d records loaded in stack %0d)", base,
                              place.records.size(), stack);
        else
          problem = loaded_records_differ(packet, cell_index, position, run_first, run_end, place.records,
                                          place.cells);
      end
      if (problem != "")
        fail($sformatf("send: node packet %016h (region %0d, cell %0d, base %0d, count %0d) disagrees with the loaded records: %s",
                       header, region, cell_index, base, count, problem));
    endfunction

    // first disagreement of a packet with the loaded records of one run, from the record at position on,
    // or an empty string
    function string loaded_records_differ(emt_packet packet, int cell_index, int position, int run_first,
                                          int run_end, ref logic [63:0] records[$], ref int cells[$]);
      int base;
      base = header_base(packet.header);
      if (position < run_first || position + header_count(packet.header) > run_end)
        return $sformatf("the run holds %0d records from index %0d, the packet names %0d from index %0d",
                         run_end - run_first, base - (position - run_first), header_count(packet.header), base);
      if (packet.payload.size() != header_count(packet.header))
        return $sformatf("%0d records in the payload", packet.payload.size());
      if (position > run_first && cells[position - 1] == cell_index)
        return $sformatf("index %0d was loaded with cell %0d and is left out", base - 1, cell_index);
      foreach (packet.payload[k]) begin
        if (cells[position + k] != cell_index)
          return $sformatf("record %0d (index %0d) was loaded with cell %0d", k, base + k, cells[position + k]);
        if (packet.payload[k] !== records[position + k])
          return $sformatf("record %0d (index %0d) is %016h, loaded %016h", k, base + k, packet.payload[k],
                           records[position + k]);
      end
      if (position + packet.payload.size() < run_end && cells[position + packet.payload.size()] == cell_index)
        return $sformatf("index %0d was loaded with cell %0d and is left out", base + packet.payload.size(),
                         cell_index);
      return "";
    endfunction

    // A relayed packet that the macro's receiver cut arrives shorter than its header states and ends at
    // the next header. Its expectation holds the words that were relayed, with cut_after set.
    function bit complete_cut(emt_packet packet);
      if (expect_relay.size() == 0 || expect_relay[0].cut_after < 0 || !packet.same_as(expect_relay[0]))
        return 0;
      packets_received++;
      last_cut = packet;
      check_relay_bound(packet, expect_relay[0].source);
      void'(expect_relay.pop_front());
      return 1;
    endfunction

    // A relayed flit driven on the input pins in cycle i must be on the output pins by cycle i + 4. The
    // latency counts cycle i + 1 and the cycle it leaves, and in between only usable cycles: the output
    // carries no other flit, no other packet is open on it, and the macro could already have counted a
    // credit for it (pulse at least two cycles earlier).
    function void check_relay_bound(emt_packet packet, emt_packet source);
      int usable;
      int entered;
      int left;
      if (source == null)
        return;
      if (source.flit_cycle.size() != packet.flit_cycle.size()) begin
        fail($sformatf("relayed packet %s has %0d flits in and %0d out", packet.text(), source.flit_cycle.size(),
                       packet.flit_cycle.size()));
        return;
      end
      relay_checks++;
      foreach (packet.flit_cycle[k]) begin
        entered = source.flit_cycle[k];
        left = packet.flit_cycle[k];
        usable = 2;
        for (int u = entered + 2; u < left; u++) begin
          if (u < 0 || u >= history_credit.size()) begin
            fail($sformatf("relayed flit %0d of %s: cycle %0d is outside the history of cycles 0 to %0d", k,
                           packet.text(), u, history_credit.size() - 1));
            break;
          end
          if (history_credit[u] && (history_owner[u] == -1 || (history_owner[u] == packet.serial &&
                                                                 !history_valid[u])))
            usable++;
        end
        if (usable > relay_worst)
          relay_worst = usable;
        assert (usable <= 4)
        else fail($sformatf("relayed flit %0d of %s took %0d cycles (in at %0d, out at %0d)", k,
                            packet.text(), usable, entered, left));
      end
    endfunction
  endclass

endpackage
