// Checks and runs of the 2 x 2 array testbench
package emt_array_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import emt_model_pkg::*;
  import emt_bench_pkg::*;
  import emt_top_runs_pkg::*;

  // copies, numbered column + 2 * row
  localparam int COPIES = 4;
  localparam int COPY_SW = 0;
  localparam int COPY_SE = 1;
  localparam int COPY_NW = 2;
  localparam int COPY_NE = 3;

  // link masks of the send command
  localparam int MASK_EAST_WEST = 4'b1010;
  localparam int MASK_NORTH_SOUTH = 4'b0101;
  localparam int SOURCES_HOME = 5'b00001;
  localparam int SOURCES_HOME_EAST_WEST = 5'b10101;

  // faults of the bad-input runs, on the wires from nw to sw, or between ne and se after the ready of se falls
  localparam int FAULT_NONE = 0;
  localparam int FAULT_SWAP_DATA = 1;
  localparam int FAULT_STUCK_CREDIT = 2;
  localparam int FAULT_DROP_AFTER_CUT = 3;
  localparam int FAULT_HEAD_AFTER_CUT = 4;
  localparam int FAULT_DELAY_AFTER_CUT = 5;
  localparam int FAULT_EARLY_READY = 6;
  localparam int FAULT_STOP_AFTER_CUT = 7;

  // reset pin of each copy
  bit [COPIES-1:0] array_reset_n = 4'b0000;

  function automatic string copy_name(int copy);
    case (copy)
      COPY_SW: return "sw";
      COPY_SE: return "se";
      COPY_NW: return "nw";
      COPY_NE: return "ne";
      default: return "?";
    endcase
  endfunction

  function automatic string port_name(int copy, int side);
    return $sformatf("%s.%s", copy_name(copy), link_name(side));
  endfunction

  // the copy across an edge, or -1 where the edge faces out of the array
  function automatic int neighbor_of(int copy, int side);
    int column;
    int row;
    column = copy % 2;
    row = copy / 2;
    case (side)
      LINK_N: return (row == 0) ? copy + 2 : -1;
      LINK_S: return (row == 1) ? copy - 2 : -1;
      LINK_E: return (column == 0) ? copy + 1 : -1;
      LINK_W: return (column == 1) ? copy - 1 : -1;
      default: return -1;
    endcase
  endfunction

  // The monitor watches one direction of a link between two copies: the flits from the sender, the credits from
  // the receiver and both ready levels, as the receiving copy sees them. It checks the link protocol at the pins
  // and rebuilds packets for comparison with the model. The sender's credit count is kept as the protocol
  // defines it: a pulse is registered before it is counted, and counts are cleared while the sender's ready or
  // the ready it has registered from the peer is low.
  class emt_channel_monitor;
    string name;

    // pins of the previous cycle
    bit sender_ready_previous;
    bit receiver_ready_previous;
    bit credit_previous;
    bit head_previous;
    logic [63:0] data_previous;
    bit valid_previous;

    // sender's credits
    bit live_previous;
    int credits_previous;
    bit credit_register_previous;
    bit can_send_previous;
    bit can_send_earlier;
    int credits;

    // receiver's live periods and its grant
    bit receiver_live_previous;
    int live_start;
    int grant_first;
    int grant_pulses;
    int first_flit;
    int grants;
    int live_end;

    // reset windows of both copies
    int sender_low_count;
    int receiver_low_count;
    bit sender_quiet;
    bit sender_quiet_previous;
    bit receiver_quiet;
    bit sender_reset_previous;
    int sender_rise;
    bit started;

    // packets
    emt_packet expect_local[$];
    emt_packet expect_relay[$];
    bit lenient;
    emt_packet receiving;
    int receive_remaining;
    bit discarding;
    int serial_next;
    int packets_local;
    int packets_relayed;
    int packets_unchecked;
    int flits;
    int flits_lost;
    int relay_checks;
    int relay_worst;

    // The sender's packet on the wire, with every flit whether the receiver takes it or not. A packet that the
    // receiver's ready fall cuts must still be sent whole, and every flit of it after the cut is discarded.
    emt_packet wire_packet;
    int wire_remaining;
    bit wire_cut;
    bit wire_relayed;
    emt_packet wire_source;
    int wire_owed;
    int wire_discarded;
    emt_packet stale_local[$];
    emt_packet stale_relay[$];
    int cuts_relayed;
    int cuts_local;
    int cuts_abandoned;
    int owed_relayed;
    int owed_local;
    int discarded_relayed;
    int discarded_local;

    // history of the output for the relay bound, by pin cycle, each sample recording the cycle before it
    int history_base;
    int history_owner[$];
    bit history_valid[$];
    bit history_wire[$];
    bit history_credit[$];

    function new(string channel_name);
      name = channel_name;
      sender_ready_previous = 0;
      receiver_ready_previous = 0;
      credit_previous = 0;
      head_previous = 0;
      data_previous = '0;
      valid_previous = 0;
      live_previous = 0;
      credits_previous = 0;
      credit_register_previous = 0;
      can_send_previous = 0;
      can_send_earlier = 0;
      credits = 0;
      receiver_live_previous = 0;
      live_start = -100;
      grant_first = -1;
      grant_pulses = 0;
      first_flit = -1;
      grants = 0;
      live_end = -1;
      sender_low_count = 0;
      receiver_low_count = 0;
      sender_quiet = 0;
      sender_quiet_previous = 0;
      receiver_quiet = 0;
      sender_reset_previous = 1;
      sender_rise = -100;
      started = 0;
      lenient = 0;
      receiving = null;
      receive_remaining = 0;
      discarding = 0;
      serial_next = 0;
      packets_local = 0;
      packets_relayed = 0;
      packets_unchecked = 0;
      flits = 0;
      flits_lost = 0;
      relay_checks = 0;
      relay_worst = 0;
      wire_packet = null;
      wire_remaining = 0;
      wire_cut = 0;
      wire_relayed = 0;
      wire_source = null;
      wire_owed = 0;
      wire_discarded = 0;
      cuts_relayed = 0;
      cuts_local = 0;
      cuts_abandoned = 0;
      owed_relayed = 0;
      owed_local = 0;
      discarded_relayed = 0;
      discarded_local = 0;
      history_base = 0;
    endfunction

    function void fail(string message);
      bench_error($sformatf("link %s: %s", name, message));
    endfunction

    // The expected packet object is the one that later relays name as their source, so the cycles of its flits
    // are copied into it when it is seen.
    function void expect_packet(emt_packet packet, bit relayed);
      if (relayed)
        expect_relay.push_back(packet);
      else
        expect_local.push_back(packet);
    endfunction

    function bit expectations_met();
      return expect_local.size() == 0 && expect_relay.size() == 0;
    endfunction

    // Contents no longer predicted, so expected packets are dropped and unmatched ones only counted. The
    // dropped ones still tell a relayed packet that a reset cuts from a local one.
    function void drop_expectations();
      foreach (expect_local[k])
        stale_local.push_back(expect_local[k]);
      foreach (expect_relay[k])
        stale_relay.push_back(expect_relay[k]);
      expect_local.delete();
      expect_relay.delete();
      lenient = 1;
    endfunction

    function void predict_again();
      lenient = 0;
      stale_local.delete();
      stale_relay.delete();
    endfunction

    function bit credits_returned();
      return live_previous && credits_previous + (credit_register_previous ? 1 : 0) == 8;
    endfunction

    function int history_index(int cycle);
      return cycle - history_base;
    endfunction

    // one clock edge, with the values of the cycle that ends
    function void step(bit valid, bit head, logic [63:0] data, bit sender_ready, bit sender_reset_n, bit credit,
                       bit receiver_ready, bit receiver_reset_n);
      int cycle;
      bit live;
      bit receiver_live;
      bit can_send;
      bit sent;
      bit dropped;
      int owner;
      cycle = bench_cycle;

      // Reset of either copy: its outputs are 0 from the third edge with rst_n low, seen here from the fourth
      // low sample, until its ready rises. Nothing is judged before the first reset of both copies has acted.
      sender_low_count = sender_reset_n ? 0 : sender_low_count + 1;
      receiver_low_count = receiver_reset_n ? 0 : receiver_low_count + 1;
      if (sender_low_count >= 4)
        sender_quiet = 1;
      if (receiver_low_count >= 4)
        receiver_quiet = 1;
      if (!started && sender_quiet && receiver_quiet) begin
        started = 1;
        history_base = cycle - 1;
      end
      if (!started) begin
        sender_reset_previous = sender_reset_n;
        return;
      end
      if (sender_quiet && sender_reset_n && sender_ready)
        sender_quiet = 0;
      if (receiver_quiet && receiver_reset_n && receiver_ready)
        receiver_quiet = 0;
      if (sender_quiet) begin
        assert (!valid && !head && data == '0 && !sender_ready)
        else fail("flit or ready output active while the sender is in reset");
      end
      if (receiver_quiet) begin
        assert (!credit && !receiver_ready)
        else fail("credit or ready output active while the receiver is in reset");
      end

      // ready rises on the fifth edge after the last edge that samples rst_n low
      if (sender_reset_n && !sender_reset_previous)
        sender_rise = cycle;
      if (cycle <= sender_rise + 4) begin
        assert (!sender_ready)
        else fail("ready high before the fifth edge after reset");
      end
      if (cycle == sender_rise + 5 && sender_reset_n) begin
        assert (sender_ready)
        else fail("ready still low on the fifth edge after reset");
      end
      sender_reset_previous = sender_reset_n;

      // head and data keep their values while valid is low
      if (!valid && !sender_quiet && !sender_quiet_previous) begin
        assert (head == head_previous && data == data_previous)
        else fail("head or data changed while valid was low");
      end

      // Sender's credits: a flit on the pins in cycle t needs a credit that the sender could use in cycle t-1,
      // either counted or in its input register. A flit in the cycle after both ready fell is in flight.
      sent = valid;
      if (sent && !can_send_previous)
        fail($sformatf("flit sent without a credit (%s)", head ? "header" : "payload"));
      credits = live_previous ? credits_previous + (credit_register_previous ? 1 : 0) - (sent ? 1 : 0) : 0;
      if (credits < 0)
        credits = 0;
      live = sender_ready && receiver_ready_previous;
      can_send = live && (credits > 0 || credit_previous);
      if (live && credits + (credit_previous ? 1 : 0) > 8)
        fail($sformatf("sender holds %0d credits", credits + (credit_previous ? 1 : 0)));

      // Receiver: live from the first cycle in which its ready is high and the sender's was high in the cycle
      // before. The grant is eight pulses in consecutive cycles from two cycles later.
      receiver_live = receiver_ready && sender_ready_previous;
      if (receiver_live && !receiver_live_previous) begin
        live_start = cycle;
        grant_first = -1;
        grant_pulses = 0;
        first_flit = -1;
        grants++;
      end
      if (credit) begin
        if (!receiver_live_previous)
          fail("credit pulse from a receiver that was not live");
        if (grant_first < 0) begin
          grant_first = cycle;
          if (cycle != live_start + 2)
            fail($sformatf("grant starts %0d cycles after the receiver became live, expected 2", cycle - live_start));
        end
        if (grant_pulses < 8) begin
          if (cycle != grant_first + grant_pulses)
            fail($sformatf("grant pulse %0d in cycle %0d, expected %0d", grant_pulses, cycle,
                           grant_first + grant_pulses));
          grant_pulses++;
        end
      end else if (receiver_live_previous && grant_first >= 0 && grant_pulses < 8) begin
        fail($sformatf("grant stopped after %0d pulses", grant_pulses));
        grant_pulses = 8;
      end
      if (receiver_live && cycle == live_start + 3 && grant_first < 0)
        fail("no grant two cycles after the receiver became live");
      if (valid && first_flit < 0 && receiver_live)
        first_flit = cycle;

      // The flit of the previous cycle was taken if the receiver is live now. A fall of its live level cuts the
      // packet in progress, and flits up to the next header are discarded.
      if (receiver_live_previous && !receiver_live) begin
        if (receiving != null) begin
          packets_unchecked++;
          if (!lenient)
            fail($sformatf("packet %s cut by a ready fall", receiving.text()));
        end
        receiving = null;
        discarding = 1;
        live_end = cycle;
        cut_wire(!sender_ready_previous);
      end
      owner = (receiving != null) ? receiving.serial : -1;
      if (valid_previous) begin
        if (receiver_live) begin
          dropped = !head_previous && (discarding || receiving == null);
          flits++;
          receive_flit(head_previous, data_previous, cycle - 1);
          if (receiving != null || head_previous)
            owner = (receiving != null) ? receiving.serial : serial_next - 1;
        end else begin
          dropped = 1;
          flits_lost++;
        end
        wire_flit(head_previous, data_previous, cycle - 1, dropped,
                  (head_previous && !dropped) ? serial_next - 1 : -3);
      end
      history_owner.push_back(owner);
      history_valid.push_back(valid_previous && receiver_live);
      history_wire.push_back(valid_previous);
      history_credit.push_back(can_send_earlier);

      credit_register_previous = credit_previous;
      credits_previous = credits;
      live_previous = live;
      can_send_earlier = can_send_previous;
      can_send_previous = can_send;
      receiver_live_previous = receiver_live;
      sender_ready_previous = sender_ready;
      receiver_ready_previous = receiver_ready;
      credit_previous = credit;
      head_previous = head;
      data_previous = data;
      valid_previous = valid;
      sender_quiet_previous = sender_quiet;
    endfunction

    function void receive_flit(bit head, logic [63:0] data, int cycle);
      if (head) begin
        if (receiving != null) begin
          packets_unchecked++;
          if (!lenient)
            fail($sformatf("header before the end of packet %s", receiving.text()));
        end
        discarding = 0;
        receiving = make_packet(data);
        receiving.serial = serial_next++;
        receiving.flit_cycle.push_back(cycle);
        if (header_type(data) > TYPE_DONE)
          fail($sformatf("packet of reserved type %0d", header_type(data)));
        receive_remaining = payload_length(data);
      end else begin
        if (discarding)
          return;
        if (receiving == null) begin
          if (!lenient)
            fail($sformatf("payload flit %016h outside a packet", data));
          return;
        end
        receiving.payload.push_back(data);
        receiving.flit_cycle.push_back(cycle);
        receive_remaining--;
      end
      if (receiving != null && receive_remaining == 0) begin
        complete(receiving);
        receiving = null;
      end
    endfunction

    function void complete(emt_packet packet);
      emt_packet expected;
      if (expect_relay.size() > 0 && packet.same_as(expect_relay[0])) begin
        expected = expect_relay.pop_front();
        check_relay_bound(packet, expected.source);
        expected.flit_cycle = packet.flit_cycle;
        expected.serial = packet.serial;
        packets_relayed++;
        return;
      end
      if (expect_local.size() > 0 && packet.same_as(expect_local[0])) begin
        expected = expect_local.pop_front();
        expected.flit_cycle = packet.flit_cycle;
        expected.serial = packet.serial;
        packets_local++;
        return;
      end
      packets_unchecked++;
      if (lenient)
        return;
      fail($sformatf("unexpected packet %s", packet.text()));
      if (expect_local.size() > 0)
        show_differences(packet, expect_local[0]);
      if (expect_local.size() > 0)
        fail($sformatf("  next local packet %s differs: %s", expect_local[0].text(),
                       packet.difference(expect_local[0])));
      if (expect_relay.size() > 0)
        fail($sformatf("  next relayed packet %s differs: %s", expect_relay[0].text(),
                       packet.difference(expect_relay[0])));
    endfunction

    // A relayed flit on the sender's input pins in cycle i must be on its output pins by cycle i + 4. The count
    // takes cycle i + 1 and the cycle it leaves, and in between only cycles in which it could have left: the
    // output carried no flit and no other packet was open on it, and the sender held a credit. Flits that the
    // receiver discards, such as the rest of a packet cut by a reset, still occupy the output, and a cut relayed
    // packet is held to the bound with those flits once it has been sent whole.
    function void check_relay_bound(emt_packet packet, emt_packet source);
      int usable;
      int entered;
      int left;
      int index;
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
        if (left <= entered) begin
          fail($sformatf("relayed flit %0d of %s leaves in cycle %0d, before it entered in %0d", k, packet.text(),
                         left, entered));
          continue;
        end
        usable = 2;
        for (int u = entered + 2; u < left; u++) begin
          index = history_index(u);
          if (index < 0 || index >= history_owner.size()) begin
            fail($sformatf("relayed flit %0d of %s: cycle %0d is outside the history of cycles %0d to %0d", k,
                           packet.text(), u, history_base, history_base + history_owner.size() - 1));
            break;
          end
          if (history_credit[index] && !history_wire[index] &&
              (history_owner[index] == -1 || history_owner[index] == packet.serial))
            usable++;
        end
        if (usable > relay_worst)
          relay_worst = usable;
        assert (usable <= 4)
        else begin
          fail($sformatf("relayed flit %0d of %s took %0d cycles (in at %0d, out at %0d)", k, packet.text(),
                         usable, entered, left));
          show_history(entered, left);
        end
      end
    endfunction

    // cut packets

    // the expected packet that begins with the flits seen so far
    function emt_packet begun_by(emt_packet packet, emt_packet candidates[$]);
      bit same;
      foreach (candidates[k]) begin
        if (candidates[k].header != packet.header || candidates[k].payload.size() < packet.payload.size())
          continue;
        same = 1;
        foreach (packet.payload[j])
          if (packet.payload[j] !== candidates[k].payload[j])
            same = 0;
        if (same)
          return candidates[k];
      end
      return null;
    endfunction

    // The rest of the packet on the wire is owed: the sender finishes it once credits return, and the receiver
    // discards every flit of it from here on. No run cuts a relayed packet before the copy that relays it, so
    // the whole packet is owed.
    function void open_cut(int owed);
      emt_packet expected;
      wire_cut = 1;
      wire_owed = owed;
      wire_discarded = 0;
      expected = begun_by(wire_packet, expect_relay);
      if (expected == null)
        expected = begun_by(wire_packet, stale_relay);
      wire_relayed = expected != null;
      wire_source = (expected != null) ? expected.source : null;
      if (wire_relayed)
        cuts_relayed++;
      else
        cuts_local++;
    endfunction

    // A fall of the receiver's ready leaves the open packet owed. A fall of the sender's ready is its reset,
    // which clears its transmitter, so the rest of the packet is never sent and nothing of it is discarded.
    function void cut_wire(bit by_sender);
      if (wire_packet == null || wire_remaining == 0)
        return;
      if (by_sender) begin
        if (wire_cut) begin
          wire_owed = wire_discarded;
          close_cut();
        end
        cuts_abandoned++;
        wire_packet = null;
        wire_remaining = 0;
        return;
      end
      if (!wire_cut)
        open_cut(wire_remaining);
    endfunction

    function void close_cut();
      string kind;
      kind = wire_relayed ? "relayed" : "local";
      if (wire_discarded != wire_owed)
        fail($sformatf("%s packet %s cut after %0d flits: %0d of its %0d remaining flits sent and discarded", kind,
                       wire_packet.text(), wire_packet.flit_cycle.size() - wire_discarded, wire_discarded,
                       wire_owed));
      if (wire_relayed) begin
        owed_relayed += wire_owed;
        discarded_relayed += wire_discarded;
        if (wire_remaining == 0)
          check_relay_bound(wire_packet, wire_source);
      end else begin
        owed_local += wire_owed;
        discarded_local += wire_discarded;
      end
      $display("inner %s: %s packet %s cut after %0d flits, %0d flits discarded, %0d owed", name, kind,
               wire_packet.text(), wire_packet.flit_cycle.size() - wire_discarded, wire_discarded, wire_owed);
      wire_cut = 0;
    endfunction

    function void wire_flit(bit head, logic [63:0] data, int cycle, bit dropped, int serial);
      if (head) begin
        if (wire_cut) begin
          fail($sformatf("header in cycle %0d before the last %0d flits of the cut packet %s", cycle,
                         wire_remaining, wire_packet.text()));
          close_cut();
        end
        wire_packet = make_packet(data);
        wire_packet.serial = serial;
        wire_packet.flit_cycle.push_back(cycle);
        wire_remaining = payload_length(data);
        if (dropped)
          open_cut(1 + wire_remaining);
      end else begin
        if (wire_packet == null || wire_remaining == 0) begin
          fail($sformatf("payload flit %016h in cycle %0d outside any packet of the sender", data, cycle));
          return;
        end
        wire_packet.payload.push_back(data);
        wire_packet.flit_cycle.push_back(cycle);
        wire_remaining--;
      end
      if (wire_cut) begin
        wire_discarded++;
        if (wire_remaining == 0)
          close_cut();
      end
    endfunction

    function void check_cuts_closed();
      if (wire_cut) begin
        fail($sformatf("cut packet %s still owes %0d flits", wire_packet.text(), wire_remaining));
        close_cut();
      end
    endfunction

    // Every differing word with the force still missing from it, which names the halo sum or reaction lost.
    function void show_differences(emt_packet packet, emt_packet expected);
      int shown;
      shown = 0;
      if (packet.payload.size() != expected.payload.size())
        return;
      foreach (packet.payload[k]) begin
        if (packet.payload[k] !== expected.payload[k] && shown < 12) begin
          $display("  word %0d misses %s", k, force_text({1'b0, force_add(expected.payload[k][62:0],
                                                                        force_negate(packet.payload[k][62:0]))}));
          shown++;
        end
      end
    endfunction

    function void show_history(int first, int last);
      int index;
      string line;
      line = "";
      for (int u = first; u <= last; u++) begin
        index = history_index(u);
        if (index >= 0 && index < history_owner.size())
          line = {line, $sformatf(" %0d:%0d/%0d/%0d", u, history_owner[index], history_valid[index],
                                  history_credit[index])};
      end
      $display("  cycle:packet/flit/credit%s", line);
    endfunction
  endclass

  // Generated records with their cells. Queues are kept in objects and changed through a handle, because the
  // simulator corrupts a queue method called on an array element selected by a variable index.
  class particle_list;
    logic [63:0] records[$];
    int cells[$];
    int hop;

    function new();
      hop = 0;
    endfunction

    function void add(logic [63:0] record, int cell_index);
      records.push_back(record);
      cells.push_back(cell_index);
    endfunction

    // keeps the cells in order
    function void insert(logic [63:0] record, int cell_index);
      int position;
      position = 0;
      while (position < cells.size() && cells[position] <= cell_index)
        position++;
      records.insert(position, record);
      cells.insert(position, cell_index);
    endfunction
  endclass

  // home particles of one copy and the halo records of its outer neighbors, in the frames that send them
  class copy_work;
    particle_list home;
    particle_list halo[5];

    function new();
      home = new();
      for (int l = 0; l < 5; l++)
        halo[l] = new();
    endfunction
  endclass

  // The runs drive the array as the chip would: commands and outer neighbors through the link agents on the
  // eight outer edges, and every packet that crosses an inner edge checked against one model per copy.
  class emt_array_runs;
    string test_name;
    int epoch;
    emt_macro_model model[COPIES];
    emt_link_agent link[COPIES][5];
    emt_channel_monitor channel[COPIES][5];
    emt_packet_list outer_nodes[COPIES][5];
    emt_packet_list outer_sums[COPIES][5];
    emt_packet_list delivered_north_south[COPIES];
    emt_packet_list delivered_east_west[COPIES];
    emt_packet_list drained_east_west[COPIES];
    copy_work work[COPIES];
    emt_random rng;
    emt_top_runs standard;
    int command_edge[COPIES];
    int reset_rise[COPIES];
    bit north_south_first;
    int relay_packets;
    int timesteps;
    int force_words;
    int probes;
    logic [63:0] diagonal[COPIES];

    // start of the link agents' history and what it must hold
    int reset_low_samples[COPIES];
    int history_first[COPIES];
    int agent_flits[COPIES][5];
    bit history_wrong[COPIES][5];

    function new(string name);
      test_name = name;
      epoch = 0;
      north_south_first = 0;
      relay_packets = 10;
      timesteps = 0;
      force_words = 0;
      probes = 0;
      rng = new(64'd4242 + 64'(name.len()));
      standard = new("array");
      standard.network_local();
      command_edge[COPY_SW] = LINK_W;
      command_edge[COPY_SE] = LINK_S;
      command_edge[COPY_NW] = LINK_N;
      command_edge[COPY_NE] = LINK_E;
      for (int c = 0; c < COPIES; c++) begin
        model[c] = new();
        work[c] = new();
        delivered_north_south[c] = new();
        delivered_east_west[c] = new();
        drained_east_west[c] = new();
        reset_rise[c] = -100;
        reset_low_samples[c] = 0;
        history_first[c] = -100;
        for (int l = 0; l < 5; l++) begin
          agent_flits[c][l] = 0;
          history_wrong[c][l] = 0;
          outer_nodes[c][l] = new();
          outer_sums[c][l] = new();
          link[c][l] = null;
          channel[c][l] = null;
        end
      end
    endfunction

    function void name_links();
      emt_link_agent agent;
      emt_channel_monitor monitor;
      string sender;
      string receiver;
      for (int c = 0; c < COPIES; c++) begin
        for (int l = LINK_N; l <= LINK_W; l++) begin
          agent = link[c][l];
          monitor = channel[c][l];
          sender = $sformatf("%s.%s", copy_name(c), link_name(l));
          if (agent != null)
            agent.name = sender;
          if (monitor != null) begin
            receiver = $sformatf("%s.%s", copy_name(neighbor_of(c, l)), link_name(opposite_link(l)));
            monitor.name = $sformatf("%s>%s", sender, receiver);
          end
        end
      end
    endfunction

    // The link agent keeps one history sample a cycle from the fourth edge that samples its copy's rst_n low,
    // the first at which the reset has acted on every output, and reads it at the cycle numbers of the flits.
    // That edge must therefore be cycle 0, and entry k the sample of cycle k. Called at each falling edge,
    // before the cycle count moves on.
    function void check_histories();
      emt_link_agent agent;
      bit took;
      for (int c = 0; c < COPIES; c++) begin
        reset_low_samples[c] = array_reset_n[c] ? 0 : reset_low_samples[c] + 1;
        if (history_first[c] == -100 && reset_low_samples[c] == 4)
          history_first[c] = bench_cycle;
        for (int l = LINK_N; l <= LINK_W; l++) begin
          agent = link[c][l];
          if (agent == null)
            continue;
          took = agent.flits_received != agent_flits[c][l];
          agent_flits[c][l] = agent.flits_received;
          if (history_wrong[c][l] || history_first[c] == -100)
            continue;
          if (history_first[c] != 0 || agent.history_owner.size() != bench_cycle + 1 ||
              agent.history_valid.size() != bench_cycle + 1 || agent.history_credit.size() != bench_cycle + 1 ||
              agent.history_valid[bench_cycle] != took) begin
            bench_error({$sformatf("outer %s: history of %0d samples in cycle %0d, last flit %0b, ", port_name(c, l),
                                   agent.history_owner.size(), bench_cycle, agent.history_valid[$]),
                         $sformatf("expected %0d, last flit %0b, from cycle 0 at the fourth edge with rst_n low ",
                                   bench_cycle + 1, took),
                         $sformatf("(here cycle %0d)", history_first[c])});
            history_wrong[c][l] = 1;
          end
        end
      end
    endfunction

    // run control

    function void report_pending();
      emt_link_agent agent;
      emt_channel_monitor monitor;
      for (int c = 0; c < COPIES; c++) begin
        for (int l = LINK_N; l <= LINK_W; l++) begin
          agent = link[c][l];
          monitor = channel[c][l];
          if (agent != null) begin
            if (agent.expect_local.size() > 0)
              $display("  outer %s waits for %0d local packets, next %s", port_name(c, l), agent.expect_local.size(),
                       agent.expect_local[0].text());
            if (agent.expect_relay.size() > 0)
              $display("  outer %s waits for %0d relayed packets, next %s", port_name(c, l),
                       agent.expect_relay.size(), agent.expect_relay[0].text());
            if (agent.sending_busy())
              $display("  outer %s still has %0d packets to send, %0d credits", port_name(c, l),
                       agent.send_queue.size() + (agent.sending != null ? 1 : 0), agent.credits);
          end
          if (monitor != null) begin
            if (monitor.expect_local.size() > 0)
              $display("  inner %s waits for %0d local packets, next %s", monitor.name, monitor.expect_local.size(),
                       monitor.expect_local[0].text());
            if (monitor.expect_relay.size() > 0)
              $display("  inner %s waits for %0d relayed packets, next %s", monitor.name,
                       monitor.expect_relay.size(), monitor.expect_relay[0].text());
          end
        end
      end
    endfunction

    function void finish_run();
      emt_link_agent agent;
      emt_channel_monitor monitor;
      int inner_packets;
      int inner_relayed;
      int inner_unchecked;
      int inner_relay_checks;
      int inner_worst;
      int outer_packets;
      int outer_relay_checks;
      int outer_worst;
      int discarded;
      int owed;
      discarded = 0;
      owed = 0;
      inner_packets = 0;
      inner_relayed = 0;
      inner_unchecked = 0;
      inner_relay_checks = 0;
      inner_worst = 0;
      outer_packets = 0;
      outer_relay_checks = 0;
      outer_worst = 0;
      for (int c = 0; c < COPIES; c++) begin
        for (int l = LINK_N; l <= LINK_W; l++) begin
          monitor = channel[c][l];
          agent = link[c][l];
          if (monitor != null) begin
            monitor.check_cuts_closed();
            $display("%s%s%s", $sformatf("inner %s: %0d local and %0d relayed packets checked, %0d unchecked, ",
                                         monitor.name, monitor.packets_local, monitor.packets_relayed,
                                         monitor.packets_unchecked),
                     $sformatf("%0d flits, %0d lost in flight, %0d grants, worst relay %0d cycles, ", monitor.flits,
                               monitor.flits_lost, monitor.grants, monitor.relay_worst),
                     $sformatf("%0d relayed and %0d local packets cut, %0d and %0d flits discarded of %0d and %0d %s",
                               monitor.cuts_relayed, monitor.cuts_local, monitor.discarded_relayed,
                               monitor.discarded_local, monitor.owed_relayed, monitor.owed_local, "owed"));
            discarded += monitor.discarded_relayed;
            owed += monitor.owed_relayed;
            inner_packets += monitor.packets_local + monitor.packets_relayed;
            inner_relayed += monitor.packets_relayed;
            inner_unchecked += monitor.packets_unchecked;
            inner_relay_checks += monitor.relay_checks;
            if (monitor.relay_worst > inner_worst)
              inner_worst = monitor.relay_worst;
          end
          if (agent != null) begin
            $display("%s%s", $sformatf("outer %s: %0d packets and %0d flits in, %0d flits out, ", port_name(c, l),
                                       agent.packets_received, agent.flits_received, agent.flits_sent),
                     $sformatf("%0d relayed packets checked, worst %0d cycles", agent.relay_checks,
                               agent.relay_worst));
            outer_packets += agent.packets_received;
            outer_relay_checks += agent.relay_checks;
            if (agent.relay_worst > outer_worst)
              outer_worst = agent.relay_worst;
          end
        end
      end
      $display("%s%s%s%s", $sformatf("%s run %s: %0d copies, %0d cycles, %0d timesteps, ",
                                     (bench_errors == 0) ? "ARRAY PASS:" : "ARRAY FAIL:", test_name, COPIES,
                                     bench_cycle, timesteps),
               $sformatf("%0d packets checked on inner links (%0d relayed, %0d unchecked), %0d on outer links, ",
                         inner_packets, inner_relayed, inner_unchecked, outer_packets),
               $sformatf("%0d relay checks (worst %0d cycles), %0d discarded relayed flits of %0d owed, ",
                         inner_relay_checks + outer_relay_checks,
                         (inner_worst > outer_worst) ? inner_worst : outer_worst, discarded, owed),
               $sformatf("%0d force words read out, %0d reset probes, %0d errors", force_words, probes, bench_errors));
      if (bench_errors != 0)
        $fatal(1, "array bench failed with %0d errors", bench_errors);
      $finish;
    endfunction

    function bit quiet();
      emt_link_agent agent;
      emt_channel_monitor monitor;
      for (int c = 0; c < COPIES; c++) begin
        for (int l = LINK_N; l <= LINK_W; l++) begin
          agent = link[c][l];
          monitor = channel[c][l];
          if (agent != null && (agent.sending_busy() || !agent.expectations_met()))
            return 0;
          if (monitor != null && !monitor.expectations_met())
            return 0;
        end
      end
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

    // every flit sent on any link has left its receiver, so each sender holds its eight credits again
    task wait_taken(int limit, string what);
      int waited;
      bit taken;
      emt_link_agent agent;
      emt_channel_monitor monitor;
      waited = 0;
      taken = 0;
      while (!taken) begin
        taken = 1;
        for (int c = 0; c < COPIES; c++) begin
          for (int l = LINK_N; l <= LINK_W; l++) begin
            agent = link[c][l];
            monitor = channel[c][l];
            if (agent != null && !agent.buffer_returned())
              taken = 0;
            if (monitor != null && !monitor.credits_returned())
              taken = 0;
          end
        end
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

    // packets through the models

    // A packet leaves a copy on one edge: an outer neighbor expects it, or the monitor of the inner link
    // expects it and the copy across takes it.
    function void leave(int copy, int side, emt_packet packet, emt_packet source);
      emt_link_agent agent;
      emt_channel_monitor monitor;
      emt_packet_list nodes;
      int next;
      next = neighbor_of(copy, side);
      if (next < 0) begin
        agent = link[copy][side];
        if (source != null) begin
          packet.source = source;
          agent.expect_relayed(packet);
        end else begin
          agent.expect_packet(packet);
        end
        if (header_type(packet.header) == TYPE_NODE && packet.header[12] == 1'b0) begin
          nodes = outer_nodes[copy][side];
          nodes.push(packet);
        end
        return;
      end
      packet.source = source;
      monitor = channel[copy][side];
      monitor.expect_packet(packet, source != null);
      arrive(next, opposite_link(side), packet);
    endfunction

    function void arrive(int copy, int side, emt_packet packet);
      emt_macro_model target;
      emt_packet relayed;
      emt_packet_list delivered;
      target = model[copy];
      relayed = target.receive(side, packet);
      if (header_type(packet.header) == TYPE_HALO_SUM && header_hop(packet.header) == 0) begin
        delivered = (side == LINK_N || side == LINK_S) ? delivered_north_south[copy] : delivered_east_west[copy];
        delivered.push(packet);
      end
      if (relayed != null)
        leave(copy, opposite_link(side), relayed, packet);
    endfunction

    // a packet from the outer neighbor of a copy
    function void inject(int copy, int side, emt_packet packet);
      emt_link_agent agent;
      agent = link[copy][side];
      arrive(copy, side, packet);
      agent.send(packet);
    endfunction

    function void flush_outbox(int copy);
      emt_macro_model source;
      emt_packet_list outbox;
      source = model[copy];
      for (int l = LINK_N; l <= LINK_W; l++) begin
        outbox = source.outbox[l];
        while (outbox.size() > 0)
          leave(copy, l, outbox.pop(), null);
      end
    endfunction

    function logic [63:0] random_force();
      logic [63:0] value;
      value = rng.word();
      value[63] = 1'b0;
      return value;
    endfunction

    function logic [63:0] random_record(int x_low, int x_high, int y_low, int y_high, int z_low, int z_high);
      return make_record(rng.range(x_low, x_high), rng.range(y_low, y_high), rng.range(z_low, z_high),
                         rng.range(-128, 127), rng.range(-128, 127));
    endfunction

    // commands

    function void configure(int copy);
      emt_packet packet;
      packet = make_packet(config_header(0, 0, 0, 65));
      for (int k = 0; k < 65; k++)
        packet.payload.push_back(standard.network[k]);
      inject(copy, command_edge[copy], packet);
    endfunction

    function void command_begin(int copy);
      emt_packet packet;
      packet = make_packet(common_header(TYPE_BEGIN, 0, 0));
      inject(copy, command_edge[copy], packet);
    endfunction

    function void command_send(int copy, int link_mask, int source_mask, int hop);
      emt_packet packet;
      emt_macro_model target;
      emt_link_agent agent;
      target = model[copy];
      agent = link[copy][command_edge[copy]];
      packet = make_packet(send_header(0, 0, link_mask, source_mask, hop));
      target.send(packet);
      flush_outbox(copy);
      agent.send(packet);
    endfunction

    function void command_readout(int copy);
      emt_packet packet;
      emt_macro_model target;
      emt_link_agent agent;
      target = model[copy];
      agent = link[copy][command_edge[copy]];
      packet = make_packet(common_header(TYPE_READOUT, 0, 0));
      target.readout(command_edge[copy], packet);
      force_words += target.home_count();
      flush_outbox(copy);
      agent.send(packet);
    endfunction

    function void load_home(int copy);
      copy_work area;
      particle_list home;
      emt_packet packet;
      int first;
      int count;
      area = work[copy];
      home = area.home;
      first = 0;
      while (first < home.records.size()) begin
        count = 0;
        while (first + count < home.records.size() && home.cells[first + count] == home.cells[first])
          count++;
        packet = make_packet(node_header(0, 0, 1, REGION_HOME, home.cells[first], first, count));
        for (int k = 0; k < count; k++)
          packet.payload.push_back(home.records[first + k]);
        inject(copy, command_edge[copy], packet);
        first += count;
      end
    endfunction

    // halo records from the outer neighbor on one edge, sent with its hop count
    function void load_outer_halo(int copy, int side);
      copy_work area;
      particle_list halo;
      emt_packet packet;
      int first;
      int count;
      area = work[copy];
      halo = area.halo[side];
      first = 0;
      while (first < halo.records.size()) begin
        count = 0;
        while (first + count < halo.records.size() && halo.cells[first + count] == halo.cells[first])
          count++;
        packet = make_packet(node_header(halo.hop, halo.hop, 0, REGION_HOME, halo.cells[first], first, count));
        for (int k = 0; k < count; k++)
          packet.payload.push_back(halo.records[first + k]);
        inject(copy, side, packet);
        first += count;
      end
    endfunction

    // The outer neighbor answers every node packet that reached it. A packet that arrived with hop count h was
    // stored there and by h copies beyond, so h + 1 halo sums come back for each record, all on this edge and
    // with the return distance of the neighbor as their hop count.
    function void make_outer_sums(int copy, int side);
      emt_packet_list nodes;
      emt_packet_list sums;
      emt_packet sent;
      emt_packet sum;
      int hop;
      int distance;
      int count;
      int piece;
      nodes = outer_nodes[copy][side];
      sums = outer_sums[copy][side];
      piece = 5;
      while (nodes.size() > 0) begin
        sent = nodes.pop();
        hop = header_hop(sent.header);
        distance = header_return_hop(sent.header) - hop;
        count = sent.payload.size();
        for (int c = 0; c <= hop; c++) begin
          for (int first = 0; first < count; first += piece) begin
            sum = make_packet(halo_sum_header(distance, 0, header_region(sent.header), header_base(sent.header) + first,
                                              (count - first < piece) ? count - first : piece));
            for (int k = 0; k < header_count(sum.header); k++)
              sum.payload.push_back(random_force());
            arrive(copy, side, sum);
            sums.push(sum);
          end
        end
      end
    endfunction

    task send_later(int copy, int side, emt_packet packet, int delay, int run_epoch);
      fork
        begin
          emt_link_agent agent;
          tick(delay);
          agent = link[copy][side];
          if (run_epoch == epoch)
            agent.send(packet);
        end
      join_none
    endtask

    // particles

    // Home particles of every copy in cells 4 to 7, records of the outer neighbors within one cutoff of the
    // array's boundary, and one particle at the array's centre in every copy, so that the centre holds two
    // diagonal pairs (sw with ne, se with nw). The neighbors beyond sw's south and ne's north edges send
    // with hop count 1, and their records lie where the copy they pass and the copy after it both see them.
    function void make_particles(int home_count, int halo_count, int first_cell, int last_cell);
      copy_work area;
      particle_list home;
      particle_list halo;
      int cells[$];
      int z_low;
      int y_low;
      int y_high;
      for (int c = 0; c < COPIES; c++) begin
        work[c] = new();
        area = work[c];
        home = area.home;
        cells.delete();
        for (int k = 0; k < home_count; k++)
          cells.push_back(rng.range(first_cell, last_cell));
        cells.sort();
        foreach (cells[k]) begin
          z_low = -32768 + 4096 * cells[k];
          home.add(random_record(-HALF, HALF - 1, -HALF, HALF - 1, z_low, z_low + 4095), cells[k]);
        end
        for (int l = LINK_N; l <= LINK_W; l++) begin
          if (neighbor_of(c, l) >= 0)
            continue;
          halo = area.halo[l];
          halo.hop = ((c == COPY_SW && l == LINK_S) || (c == COPY_NE && l == LINK_N)) ? 1 : 0;
          cells.delete();
          for (int k = 0; k < halo_count; k++)
            cells.push_back(rng.range(first_cell, last_cell));
          cells.sort();
          foreach (cells[k]) begin
            z_low = -32768 + 4096 * cells[k];
            case (l)
              LINK_N: begin
                y_low = (halo.hop == 1) ? HALF - 2 * PITCH - CUTOFF : -HALF;
                y_high = (halo.hop == 1) ? HALF - 2 * PITCH + CUTOFF : -HALF + CUTOFF;
                halo.add(random_record(-HALF, HALF - 1, y_low, y_high, z_low, z_low + 4095), cells[k]);
              end
              LINK_S: begin
                y_low = (halo.hop == 1) ? -HALF + 2 * PITCH - CUTOFF : HALF - 1 - CUTOFF;
                y_high = (halo.hop == 1) ? -HALF + 2 * PITCH + CUTOFF : HALF - 1;
                halo.add(random_record(-HALF, HALF - 1, y_low, y_high, z_low, z_low + 4095), cells[k]);
              end
              LINK_E: halo.add(random_record(-HALF, -HALF + CUTOFF, -HALF, HALF - 1, z_low, z_low + 4095), cells[k]);
              default:
                halo.add(random_record(HALF - 1 - CUTOFF, HALF - 1, -HALF, HALF - 1, z_low, z_low + 4095), cells[k]);
            endcase
          end
        end
      end

      // the centre of the array is (HALF, HALF) in sw's frame and (-HALF, -HALF) in ne's
      z_low = -32768 + 4096 * 5 + 1000;
      diagonal[COPY_SW] = make_record(HALF - 300, HALF - 200, z_low, 17, -23);
      diagonal[COPY_NE] = make_record(-HALF + 250, -HALF + 400, z_low + 100, -9, 31);
      diagonal[COPY_SE] = make_record(-HALF + 300, HALF - 200, z_low + 50, 5, 12);
      diagonal[COPY_NW] = make_record(HALF - 250, -HALF + 350, z_low - 80, -40, 2);
      for (int c = 0; c < COPIES; c++) begin
        area = work[c];
        home = area.home;
        home.insert(diagonal[c], 5);
      end
    endfunction

    // Each diagonal pair must be taken by exactly one copy, and in the model of that copy the partner's
    // record must have come through forwarding into its north or south region.
    function void check_diagonal_pairs();
      logic [63:0] seen_from_sw;
      logic [63:0] seen_from_ne;
      logic [63:0] seen_from_se;
      logic [63:0] seen_from_nw;
      emt_macro_model target;
      emt_region area;
      bit found;
      seen_from_sw = translate_record(translate_record(diagonal[COPY_NE], LINK_E, PITCH), LINK_N, PITCH);
      seen_from_ne = translate_record(translate_record(diagonal[COPY_SW], LINK_W, -PITCH), LINK_S, -PITCH);
      assert (pair_accepted(model[COPY_SW].cfg, diagonal[COPY_SW], seen_from_sw) +
              pair_accepted(model[COPY_NE].cfg, diagonal[COPY_NE], seen_from_ne) == 1)
      else bench_error("diagonal pair of sw and ne is not taken by exactly one copy");
      seen_from_se = translate_record(translate_record(diagonal[COPY_NW], LINK_W, -PITCH), LINK_N, PITCH);
      seen_from_nw = translate_record(translate_record(diagonal[COPY_SE], LINK_E, PITCH), LINK_S, -PITCH);
      assert (pair_accepted(model[COPY_SE].cfg, diagonal[COPY_SE], seen_from_se) +
              pair_accepted(model[COPY_NW].cfg, diagonal[COPY_NW], seen_from_nw) == 1)
      else bench_error("diagonal pair of se and nw is not taken by exactly one copy");

      // ne's record reaches sw's north region from nw's east region, and nw's record se's from ne's
      target = model[COPY_SW];
      area = target.halo[LINK_N];
      found = 0;
      foreach (area.records[k])
        if (area.records[k] == seen_from_sw)
          found = 1;
      assert (found)
      else bench_error("ne's diagonal record did not reach sw's north region by forwarding");
      target = model[COPY_SE];
      area = target.halo[LINK_N];
      found = 0;
      foreach (area.records[k])
        if (area.records[k] == seen_from_se)
          found = 1;
      assert (found)
      else bench_error("nw's diagonal record did not reach se's north region by forwarding");
    endfunction

    // timestep

    task begin_all();
      for (int c = 0; c < COPIES; c++) begin
        command_begin(c);
        for (int l = 0; l < 5; l++) begin
          outer_nodes[c][l] = new();
          outer_sums[c][l] = new();
        end
      end
      wait_taken(2000, "begin");

      // the clear of begin takes 128 cycles
      tick(140);
    endtask

    task load_all();
      for (int c = 0; c < COPIES; c++) begin
        load_home(c);
        for (int l = LINK_N; l <= LINK_W; l++)
          if (neighbor_of(c, l) < 0)
            load_outer_halo(c, l);
      end
      wait_quiet(20000, "loads");
      wait_taken(20000, "loads");
    endtask

    // East and west first, so that the north-south exchange forwards the neighbors' records to the diagonal.
    task exchange_east_west();
      for (int c = 0; c < COPIES; c++)
        command_send(c, MASK_EAST_WEST, SOURCES_HOME, 0);
      wait_quiet(20000, "east-west exchange");
    endtask

    task exchange_north_south(bit with_relays);
      for (int c = 0; c < COPIES; c++)
        command_send(c, MASK_NORTH_SOUTH, SOURCES_HOME_EAST_WEST,
                     (with_relays && (c == COPY_SW || c == COPY_NE)) ? 1 : 0);
    endtask

    // the halo regions of one edge drain as one halo-sum packet per run
    function void drain(int copy, int region);
      emt_macro_model source;
      emt_packet packets[$];
      emt_packet_list drained;
      source = model[copy];
      source.drain_region(region, packets);
      foreach (packets[p]) begin
        leave(copy, region, packets[p], null);
        if ((region == LINK_E || region == LINK_W) && neighbor_of(copy, region) >= 0) begin
          drained = drained_east_west[copy];
          drained.push(packets[p]);
        end
      end
    endfunction

    // Start on every copy. The models compute, drain north and south into their neighbors, then east and west,
    // and report done, in the order that the specification fixes for the array.
    task compute_all();
      emt_packet start[COPIES];
      emt_packet done;
      emt_macro_model target;
      emt_link_agent agent;
      emt_packet_list sums;
      int spread;
      for (int c = 0; c < COPIES; c++) begin
        target = model[c];
        target.compute();
        $display("copy %s: %0d home particles, %0d groups, %0d edges, %0d pairs tested", copy_name(c),
                 target.home_count(), target.groups, target.edges, target.pairs_tested);
        delivered_north_south[c] = new();
        delivered_east_west[c] = new();
        drained_east_west[c] = new();
      end
      for (int c = 0; c < COPIES; c++)
        for (int l = LINK_N; l <= LINK_W; l++)
          if (neighbor_of(c, l) < 0)
            make_outer_sums(c, l);
      for (int c = 0; c < COPIES; c++) begin
        drain(c, LINK_N);
        drain(c, LINK_S);
      end
      for (int c = 0; c < COPIES; c++) begin
        drain(c, LINK_E);
        drain(c, LINK_W);
      end
      for (int c = 0; c < COPIES; c++) begin
        target = model[c];
        done = make_packet(done_header(0, target.flag_cut, target.flag_overflow, target.flag_run_full,
                                       target.flag_unexpected));
        leave(c, command_edge[c], done, null);
      end
      for (int c = 0; c < COPIES; c++) begin
        start[c] = make_packet(common_header(TYPE_START, 0, 0));
        agent = link[c][command_edge[c]];
        agent.send(start[c]);
      end

      // the outer neighbors return their halo sums spread over the compute phase
      for (int c = 0; c < COPIES; c++) begin
        for (int l = LINK_N; l <= LINK_W; l++) begin
          sums = outer_sums[c][l];
          spread = 0;
          while (sums.size() > 0) begin
            send_later(c, l, sums.pop(), 150 + 40 * l + spread, epoch);
            spread += 23;
          end
        end
      end
      wait_quiet(100000, "compute phase");
      for (int c = 0; c < COPIES; c++) begin
        agent = link[c][command_edge[c]];
        done = agent.last_of_type[TYPE_DONE];
        $display("copy %s: done in cycle %0d, %0d halo sums from north and south, %0d from east and west", copy_name(c),
                 done.flit_cycle[0], delivered_north_south[c].size(), delivered_east_west[c].size());
      end
    endtask

    // The east and west drain of a copy starts only after every halo sum it expects from north and south has
    // arrived, and done only after every halo sum.
    function void check_order();
      emt_link_agent agent;
      emt_packet done;
      emt_packet_list sums;
      emt_packet_list drained;
      emt_packet sum;
      int last_north_south;
      int last_any;
      int first_east_west;
      for (int c = 0; c < COPIES; c++) begin
        last_north_south = -1;
        last_any = -1;
        sums = delivered_north_south[c];
        foreach (sums.items[k]) begin
          sum = sums.items[k];
          if (sum.flit_cycle.size() == 0)
            bench_error($sformatf("copy %s: halo sum %s delivered from north or south was never seen", copy_name(c),
                                  sum.text()));
          else if (sum.flit_cycle[$] > last_north_south)
            last_north_south = sum.flit_cycle[$];
        end
        last_any = last_north_south;
        sums = delivered_east_west[c];
        foreach (sums.items[k]) begin
          sum = sums.items[k];
          if (sum.flit_cycle.size() == 0)
            bench_error($sformatf("copy %s: halo sum %s delivered from east or west was never seen", copy_name(c),
                                  sum.text()));
          else if (sum.flit_cycle[$] > last_any)
            last_any = sum.flit_cycle[$];
        end
        drained = drained_east_west[c];
        first_east_west = -1;
        foreach (drained.items[k]) begin
          sum = drained.items[k];
          if (sum.flit_cycle.size() > 0 && (first_east_west < 0 || sum.flit_cycle[0] < first_east_west))
            first_east_west = sum.flit_cycle[0];
        end
        assert (first_east_west >= 0)
        else bench_error($sformatf("copy %s: no east or west halo-sum packet seen on its inner link", copy_name(c)));
        assert (first_east_west > last_north_south)
        else bench_error($sformatf("copy %s: east-west drain in cycle %0d, before the last north-south halo sum in %0d",
                                   copy_name(c), first_east_west, last_north_south));
        agent = link[c][command_edge[c]];
        done = agent.last_of_type[TYPE_DONE];
        assert (done != null && done.flit_cycle[0] > last_any)
        else bench_error($sformatf("copy %s: done before the last halo sum in cycle %0d", copy_name(c), last_any));
      end
    endfunction

    // A whole timestep of the array: begin, loads, both exchanges, compute, drains, done and readouts.
    task timestep(int home_count, int halo_count);
      make_particles(home_count, halo_count, 4, 7);
      begin_all();
      load_all();
      if (north_south_first) begin
        exchange_north_south(1);
        wait_quiet(20000, "north-south exchange");
        exchange_east_west();
      end else begin
        exchange_east_west();
        exchange_north_south(1);
        wait_quiet(20000, "north-south exchange");
      end
      check_diagonal_pairs();
      compute_all();
      check_order();
      for (int c = 0; c < COPIES; c++)
        command_readout(c);
      wait_quiet(20000, "readouts");
      wait_taken(2000, "end of timestep");
      timesteps++;
    endtask

    // reset

    // Config packets that cross two copies from one outer edge to the opposite one, one on every outer edge.
    function emt_packet crossing_probe(int copy, int side);
      emt_packet packet;
      packet = make_packet(config_header(2, 2, 100, 5));
      for (int k = 0; k < 5; k++)
        packet.payload.push_back(rng.word());
      inject(copy, side, packet);
      probes++;
      return packet;
    endfunction

    // With every copy in reset, each outer neighbor queues a probe, which it sends in the first cycle that its
    // credits allow. The probes give every inner link its first flit, which must follow the relay bound.
    task leave_reset_together();
      emt_packet probe[COPIES][5];
      emt_link_agent agent;
      emt_channel_monitor monitor;
      emt_packet packet;
      for (int c = 0; c < COPIES; c++)
        for (int l = LINK_N; l <= LINK_W; l++)
          probe[c][l] = (neighbor_of(c, l) < 0) ? crossing_probe(c, l) : null;
      tick(8);
      for (int c = 0; c < COPIES; c++)
        array_reset_n[c] = 1;
      for (int c = 0; c < COPIES; c++)
        reset_rise[c] = bench_cycle;
      wait_quiet(2000, "probes after reset");
      for (int c = 0; c < COPIES; c++) begin
        for (int l = LINK_N; l <= LINK_W; l++) begin
          agent = link[c][l];
          monitor = channel[c][l];
          if (agent != null) begin
            packet = probe[c][l];
            assert (agent.first_access_cycle == reset_rise[c] + 8 && packet.flit_cycle[0] == agent.first_access_cycle)
            else bench_error($sformatf("outer %s: first flit in cycle %0d, first credit allows %0d, eighth edge %0d",
                                       port_name(c, l), packet.flit_cycle[0], agent.first_access_cycle,
                                       reset_rise[c] + 8));
          end
          if (monitor != null) begin
            assert (monitor.grant_first == reset_rise[c] + 8)
            else bench_error($sformatf("inner %s: first credit pulse in cycle %0d, eighth edge %0d", monitor.name,
                                       monitor.grant_first, reset_rise[c] + 8));
            assert (monitor.first_flit == reset_rise[c] + 12)
            else bench_error($sformatf("inner %s: first flit in cycle %0d, expected the relayed probe in %0d",
                                       monitor.name, monitor.first_flit, reset_rise[c] + 12));
            $display("inner %s: ready on edge 5, first credit on edge %0d, first flit on edge %0d", monitor.name,
                     monitor.grant_first - reset_rise[c], monitor.first_flit - reset_rise[c]);
          end
        end
      end
      wait_taken(2000, "probes after reset");
    endtask

    function bit inside_long_node_packet(emt_channel_monitor monitor);
      return monitor.receiving != null && header_type(monitor.receiving.header) == TYPE_NODE &&
             monitor.receiving.payload.size() >= 12 && monitor.receive_remaining >= 12;
    endfunction

    function bit commands_sent();
      emt_link_agent agent;
      for (int c = 0; c < COPIES; c++) begin
        agent = link[c][command_edge[c]];
        if (agent.sending_busy())
          return 0;
      end
      return 1;
    endfunction

    // Halo sums that cross one copy and are delivered at the next, as traffic on the links of a copy that resets.
    function void relay_traffic(int copy, int side, int packets);
      emt_packet packet;
      for (int p = 0; p < packets; p++) begin
        packet = make_packet(halo_sum_header(1, 1, REGION_HOME, 3 * p, 7));
        for (int k = 0; k < 7; k++)
          packet.payload.push_back(random_force());
        inject(copy, side, packet);
      end
    endfunction

    // One copy (se) resets in the middle of a north-south exchange, with relayed traffic running both ways on
    // both of its inner links. Its neighbors must cut what they were receiving from it, withhold and then
    // regrant its credits, and send waiting flits in the first cycle that the new credits allow. Probes that
    // cross the reset copy check the first flits in both directions on every edge.
    task reset_one_copy(int home_count, int halo_count, bit inside_node_packet);
      emt_link_agent agent;
      emt_channel_monitor monitor;
      emt_packet probe[5];
      int reset_copy;
      int into[2][2];
      int out_of[2][2];
      int waited;
      int flits_before;
      int reset_fall;
      int relayed_before[COPIES][5];
      int local_before[COPIES][5];
      int owed_relayed;
      int owed_local;
      reset_copy = COPY_SE;

      // flows into se through sw and ne, and out of se, each as a copy and its outer edge
      into[0] = '{COPY_SW, LINK_W};
      into[1] = '{COPY_NE, LINK_N};
      out_of[0] = '{COPY_SE, LINK_E};
      out_of[1] = '{COPY_SE, LINK_S};

      make_particles(home_count, halo_count, inside_node_packet ? 5 : 4, inside_node_packet ? 5 : 7);
      begin_all();
      load_all();
      exchange_east_west();
      monitor = channel[COPY_SE][LINK_N];
      flits_before = monitor.flits;
      exchange_north_south(0);

      // the flows start once the send commands have left, since a reset drops what their links still queue
      waited = 0;
      while (!commands_sent() && waited < 200) begin
        tick(1);
        waited++;
      end
      for (int k = 0; k < 2; k++) begin
        relay_traffic(into[k][0], into[k][1], relay_packets);
        relay_traffic(out_of[k][0], out_of[k][1], relay_packets);
      end

      // Reset in mid-traffic, once the exchange has flits on se's north link, or with a node packet from se
      // half delivered to ne, so that ne has taken its header and must drop the rest.
      waited = 0;
      while (waited < 2000 && (inside_node_packet ? !inside_long_node_packet(monitor)
                                                  : monitor.flits < flits_before + 20)) begin
        tick(1);
        waited++;
      end
      assert (waited < 2000)
      else bench_error("north-south exchange never reached se's north link");
      for (int c = 0; c < COPIES; c++) begin
        for (int l = LINK_N; l <= LINK_W; l++) begin
          monitor = channel[c][l];
          if (monitor == null)
            continue;
          relayed_before[c][l] = monitor.owed_relayed;
          local_before[c][l] = monitor.owed_local;
        end
      end
      array_reset_n[reset_copy] = 0;
      reset_fall = bench_cycle;

      // only protocol checks on se's links from here on
      for (int l = LINK_N; l <= LINK_W; l++) begin
        int next;
        next = neighbor_of(reset_copy, l);
        if (next >= 0) begin
          monitor = channel[reset_copy][l];
          monitor.drop_expectations();
          monitor = channel[next][opposite_link(l)];
          monitor.drop_expectations();
        end else begin
          agent = link[reset_copy][l];
          agent.expectations_optional();
          agent.drop_queue();
        end
      end
      for (int k = 0; k < 2; k++) begin
        agent = link[into[k][0]][into[k][1]];
        agent.drop_queue();
      end
      model[reset_copy].reset();
      tick(6);

      // probes across se in both directions on both axes, queued while it is in reset
      probe[0] = crossing_probe(COPY_SW, LINK_W);
      probe[1] = crossing_probe(COPY_SE, LINK_E);
      probe[2] = crossing_probe(COPY_NE, LINK_N);
      probe[3] = crossing_probe(COPY_SE, LINK_S);
      array_reset_n[reset_copy] = 1;
      reset_rise[reset_copy] = bench_cycle;
      wait_quiet(5000, "probes across the reset copy");
      wait_taken(5000, "traffic around the reset copy");

      // se's outer neighbors send in the first cycle that its credits allow, on the eighth edge
      foreach (out_of[k]) begin
        agent = link[out_of[k][0]][out_of[k][1]];
        assert (agent.first_access_cycle == reset_rise[reset_copy] + 8 &&
                probe[2 * k + 1].flit_cycle[0] == agent.first_access_cycle)
        else bench_error($sformatf("outer %s: first flit in cycle %0d, first credit allows %0d, eighth edge %0d",
                                   port_name(out_of[k][0], out_of[k][1]), probe[2 * k + 1].flit_cycle[0],
                                   agent.first_access_cycle, reset_rise[reset_copy] + 8));
        $display("outer %s after the reset of se: first credit allows a flit on edge %0d, first flit on edge %0d",
                 port_name(out_of[k][0], out_of[k][1]), agent.first_access_cycle - reset_rise[reset_copy],
                 probe[2 * k + 1].flit_cycle[0] - reset_rise[reset_copy]);
      end

      // Inner links of se. Its neighbors stay ready, so se's receiver is live once its own ready has risen and
      // grants on the seventh edge after its reset. Each neighbor sees se's ready a cycle later, through its input
      // register, and grants on the eighth. Each neighbor had flits waiting for se and sends the first on the
      // ninth edge, two after the first credit. se's first flit is the relayed probe from its outer neighbor,
      // which enters on the eighth edge and leaves on the twelfth.
      for (int l = LINK_N; l <= LINK_W; l++) begin
        int next;
        int expected_grant;
        int expected_flit;
        next = neighbor_of(reset_copy, l);
        if (next < 0)
          continue;
        for (int direction = 0; direction < 2; direction++) begin
          monitor = (direction == 0) ? channel[next][opposite_link(l)] : channel[reset_copy][l];
          expected_grant = reset_rise[reset_copy] + ((direction == 0) ? 7 : 8);
          expected_flit = (direction == 0) ? expected_grant + 2 : reset_rise[reset_copy] + 12;
          assert (monitor.grant_first == expected_grant && monitor.first_flit == expected_flit)
          else bench_error($sformatf("inner %s: first credit in cycle %0d and first flit in %0d, expected %0d and %0d",
                                     monitor.name, monitor.grant_first, monitor.first_flit, expected_grant,
                                     expected_flit));
          $display("inner %s after the reset of se: first credit on edge %0d, first flit on edge %0d", monitor.name,
                   monitor.grant_first - reset_rise[reset_copy], monitor.first_flit - reset_rise[reset_copy]);
        end
      end

      // Packets cut by the reset. The ready of se falls on the third edge with rst_n low, so se is no longer live
      // for its neighbors' flits in the cycle after that edge, and they see the fall a cycle later. A neighbor
      // that was sending into se sends the rest of its packet once se grants again, and se discards all of it,
      // so exactly the flits that se had not taken are discarded. A packet from se is cleared by its reset.
      for (int l = LINK_N; l <= LINK_W; l++) begin
        int next;
        next = neighbor_of(reset_copy, l);
        if (next < 0)
          continue;
        for (int direction = 0; direction < 2; direction++) begin
          monitor = (direction == 0) ? channel[next][opposite_link(l)] : channel[reset_copy][l];
          assert (monitor.live_end == reset_fall + 3 + direction)
          else bench_error($sformatf("inner %s: receiver no longer live from cycle %0d, expected %0d",
                                     monitor.name, monitor.live_end, reset_fall + 3 + direction));
        end
      end
      owed_relayed = 0;
      owed_local = 0;
      for (int c = 0; c < COPIES; c++) begin
        for (int l = LINK_N; l <= LINK_W; l++) begin
          monitor = channel[c][l];
          if (monitor == null)
            continue;
          monitor.check_cuts_closed();
          if (neighbor_of(c, l) == reset_copy) begin
            owed_relayed += monitor.owed_relayed - relayed_before[c][l];
            owed_local += monitor.owed_local - local_before[c][l];
          end
        end
      end
      $display("reset of se: %0d relayed and %0d local flits discarded on its inputs, as owed", owed_relayed,
               owed_local);
      assert (owed_relayed > 0)
      else bench_error("the reset of se cut no relayed packet on its inputs, so no discarded relayed flit is checked");

      // contents are predicted again from the next begin on
      for (int c = 0; c < COPIES; c++) begin
        for (int l = LINK_N; l <= LINK_W; l++) begin
          monitor = channel[c][l];
          agent = link[c][l];
          if (monitor != null)
            monitor.predict_again();
          if (agent != null)
            agent.optional.delete();
        end
      end
      epoch++;
    endtask

    // runs

    task run_exchange();
      leave_reset_together();
      for (int c = 0; c < COPIES; c++)
        configure(c);
      wait_taken(2000, "configuration");
      timestep(40, 12);
    endtask

    task run_reset();
      leave_reset_together();
      for (int c = 0; c < COPIES; c++)
        configure(c);
      wait_taken(2000, "configuration");
      timestep(32, 10);
      reset_one_copy(32, 10, 0);
      configure(COPY_SE);
      wait_taken(2000, "configuration after reset");
      timestep(48, 14);
    endtask

    // se resets while ne has taken the header of a node packet from it
    task run_reset_inside_packet();
      leave_reset_together();
      for (int c = 0; c < COPIES; c++)
        configure(c);
      wait_taken(2000, "configuration");
      reset_one_copy(60, 10, 1);
      configure(COPY_SE);
      wait_taken(2000, "configuration after reset");
      timestep(32, 10);
    endtask

    task run();
      case (test_name)
        "exchange": run_exchange();
        "reset": run_reset();
        "reset_inside_packet": run_reset_inside_packet();
        default: bench_error($sformatf("unknown run %s", test_name));
      endcase
      wait_quiet(10000, "end of run");
      finish_run();
    endtask
  endclass

endpackage
