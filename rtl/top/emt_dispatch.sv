// Packet dispatch for one link's local receive stream.
// Headers are taken only when their class may proceed, and the class comes decoded from the link's local queue. A
// packet that waits for a later phase stands in the link's waiting queue, and one that waits only briefly stays at
// the head of the stream. Node records pass a store register on their way to the position memory,
// halo-sum words pass a register on their way to the force unit, and command, configuration and home node packets
// run one at a time under a grant from the command arbiter.
module emt_dispatch
  import emt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // local receive stream
  input  logic        live,
  input  logic        local_valid,
  input  logic        local_head,
  input  logic [63:0] local_data,
  input  logic [3:0]  local_class,
  output logic        local_ready,

  // phase controls
  input  logic        node_allowed,
  input  logic        sum_hold,
  input  logic [4:0]  region_block,

  // serialized packets
  output logic        serial_request,
  output logic        serial_command,
  input  logic        grant,
  output logic        release_grant,
  output logic        command_take,

  // configuration payload
  output logic        config_word_valid,
  input  logic        config_word_ready,

  // region tables
  output logic        node_header,
  output logic        node_home,
  output logic        node_record,
  input  logic        home_accept,
  input  logic [7:0]  home_address,
  input  logic        halo_accept,
  input  logic [7:0]  halo_address,

  // store register
  output logic        store_valid,
  output logic        store_home,
  output logic [7:0]  store_address,
  output logic [63:0] store_data,
  input  logic        store_pop,
  output logic        store_home_pending,
  output logic        store_halo_pending,

  // halo sums to the force unit
  output logic        sum_valid,
  output logic [2:0]  sum_region,
  output logic [7:0]  sum_index,
  output logic [62:0] sum_force,
  input  logic        sum_ready,
  output logic        sum_discard,
  output logic [4:0]  sum_pending_regions,

  // status
  output logic        packet_open,
  output logic        node_in_progress,
  output logic        active,
  output logic        cut,
  output logic        unexpected
);

  typedef enum logic [1:0] {
    KIND_NODE_HALO = 2'd0,
    KIND_NODE_HOME = 2'd1,
    KIND_SUM       = 2'd2,
    KIND_CONFIG    = 2'd3
  } packet_kind_t;

  logic         in_packet;
  packet_kind_t kind;
  logic [8:0]   remaining;
  logic [2:0]   packet_region;
  logic [9:0]   next_index;
  logic         sum_loaded;

  // header decode
  logic [3:0] header_type;
  logic [8:0] header_count;
  logic       header_home;
  logic       is_node;
  logic       is_sum;
  logic       is_command;
  logic       is_serial;
  logic       header_ready;

  assign header_type = local_data[3:0];
  assign header_count = local_data[36:28];
  assign header_home = local_data[12];
  assign {is_serial, is_sum, is_node, is_command} = local_class;

  a_class_follows_type: assert property (@(posedge clk) disable iff (!rst_n)
                                         !(local_valid && local_head && !in_packet)
                                         || ((is_node == (header_type == PKT_NODE))
                                             && (is_sum == (header_type == PKT_HALO_SUM))
                                             && (is_command == ((header_type >= PKT_CONFIG)
                                                                && (header_type <= PKT_READOUT)))
                                             && (is_serial == (is_command || (is_node && header_home)))));

  always_comb begin
    if (is_serial)
      header_ready = grant;
    else if (is_node)
      header_ready = node_allowed;
    else if (is_sum)
      header_ready = !sum_hold;
    else
      header_ready = 1'b1;
  end

  // payload acceptance
  logic       record_accept;
  logic       record_ready;
  logic       word_in_range;
  logic [7:0] word_address;
  logic       word_ready;
  logic       sum_free;
  logic       payload_ready;
  logic [7:0] block_mask;

  assign record_accept = (kind == KIND_NODE_HOME) ? home_accept : halo_accept;
  assign record_ready = !record_accept || !store_valid || store_pop;

  assign block_mask = {3'b000, region_block};
  assign sum_free = !sum_loaded || (sum_valid && sum_ready);
  assign word_in_range = (packet_region <= REGION_WEST) && (next_index[9:8] == 2'b00);

  // A halo region's index x addresses word x below 128 and word 255 - x from 128 on, where its second stack grows
  // down from the top word.
  assign word_address = (packet_region == REGION_HOME) ? next_index[7:0]
                      : {1'b0, next_index[7] ? ~next_index[6:0] : next_index[6:0]};
  assign word_ready = !sum_hold && !(word_in_range && (block_mask[packet_region] || !sum_free));

  always_comb begin
    case (kind)
      KIND_NODE_HALO: payload_ready = record_ready;
      KIND_NODE_HOME: payload_ready = record_ready;
      KIND_SUM:       payload_ready = word_ready;
      default:        payload_ready = config_word_ready;
    endcase
  end

  always_comb begin
    if (local_head)
      local_ready = !in_packet && header_ready;
    else if (in_packet)
      local_ready = payload_ready;
    else
      local_ready = 1'b1;
  end

  // flit events
  logic head_flit;
  logic cut_now;
  logic take_header;
  logic take_payload;
  logic last_payload;

  assign head_flit = local_valid && local_head;
  assign cut_now = head_flit && in_packet;
  assign take_header = head_flit && !in_packet && header_ready;
  assign take_payload = local_valid && !local_head && in_packet && payload_ready;
  assign last_payload = take_payload && (remaining == 9'd1);

  assign serial_request = head_flit && !in_packet && is_serial;
  assign serial_command = is_command;
  assign command_take = take_header && is_command;

  assign node_header = take_header && is_node && (header_count != 9'd0);
  assign node_home = local_head ? header_home : (kind == KIND_NODE_HOME);
  assign node_record = take_payload && ((kind == KIND_NODE_HALO) || (kind == KIND_NODE_HOME));
  assign config_word_valid = local_valid && !local_head && in_packet && (kind == KIND_CONFIG);

  // The region tables' match registers rely on this (formal/region_tables.sby assumes it)
  header_or_record : assert property (@(posedge clk) disable iff (!rst_n) !(node_header && node_record));

  // packet state
  logic         in_packet_next;
  packet_kind_t kind_next;

  always_comb begin
    in_packet_next = in_packet;
    kind_next = kind;
    if (cut_now) begin
      in_packet_next = 1'b0;
    end else if (take_header) begin
      in_packet_next = (is_node || is_sum || (header_type == PKT_CONFIG)) && (header_count != 9'd0);
      if (is_sum)
        kind_next = KIND_SUM;
      else if (is_node && header_home)
        kind_next = KIND_NODE_HOME;
      else if (is_node)
        kind_next = KIND_NODE_HALO;
      else
        kind_next = KIND_CONFIG;
    end else if (last_payload) begin
      in_packet_next = 1'b0;
    end
    // A link that stops being live has dropped the packet in progress, and its next header may be long in coming.
    if (!live) begin
      in_packet_next = 1'b0;
    end
  end

  // The grant is held while a home node or configuration packet streams. A grant that finds no serialized header
  // any more is handed back at once.
  assign release_grant = grant && !(in_packet_next && ((kind_next == KIND_NODE_HOME) || (kind_next == KIND_CONFIG)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      kind <= KIND_NODE_HALO;
      remaining <= '0;
      packet_region <= '0;
      next_index <= '0;
    end else begin
      in_packet <= in_packet_next;
      kind <= kind_next;
      if (take_header) begin
        remaining <= header_count;
        packet_region <= local_data[15:13];
        next_index <= {2'b00, local_data[27:20]};
      end else if (take_payload) begin
        remaining <= remaining - 1'b1;
        next_index <= next_index + 1'b1;
      end
    end
  end

  // store register
  logic store_push;

  assign store_push = node_record && record_accept;

  always_ff @(posedge clk) begin
    if (!rst_n)
      store_valid <= 1'b0;
    else if (store_push)
      store_valid <= 1'b1;
    else if (store_pop)
      store_valid <= 1'b0;
  end

  emt_load_register #(
    .WIDTH (73)
  ) u_store (
    .clk      (clk),
    .scan_en  (scan_en),
    .load     (store_push),
    .data_in  ({(kind == KIND_NODE_HOME), (kind == KIND_NODE_HOME) ? home_address : halo_address, local_data}),
    .data_out ({store_home, store_address, store_data})
  );

  assign store_home_pending = store_valid && store_home;
  assign store_halo_pending = store_valid && !store_home;

  // halo-sum register
  logic sum_push;

  assign sum_push = take_payload && (kind == KIND_SUM) && word_in_range;
  assign sum_discard = take_payload && (kind == KIND_SUM) && !word_in_range;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_loaded <= 1'b0;
    else if (sum_push)
      sum_loaded <= 1'b1;
    else if (sum_valid && sum_ready)
      sum_loaded <= 1'b0;
  end

  emt_load_register #(
    .WIDTH (74)
  ) u_sum (
    .clk      (clk),
    .scan_en  (scan_en),
    .load     (sum_push),
    .data_in  ({packet_region, word_address, local_data[62:0]}),
    .data_out ({sum_region, sum_index, sum_force})
  );

  // A word already held here when its region is blocked still goes to the force unit. The sequencer waits for it
  // before it reads the region, and only new words of that region wait in the link buffer.
  assign sum_valid = sum_loaded && !sum_hold;

  always_comb begin
    sum_pending_regions = '0;
    for (int region = 0; region < 5; region++) begin
      if (sum_loaded && (sum_region == 3'(region)))
        sum_pending_regions[region] = 1'b1;
    end
  end

  // status
  assign packet_open = in_packet;
  assign node_in_progress = in_packet && ((kind == KIND_NODE_HALO) || (kind == KIND_NODE_HOME));
  assign active = local_valid || in_packet || store_valid || sum_loaded || grant;
  assign cut = cut_now;
  assign unexpected = take_header && ((header_type > PKT_READOUT) || (is_sum && (local_data[15:13] > REGION_WEST)));

endmodule
