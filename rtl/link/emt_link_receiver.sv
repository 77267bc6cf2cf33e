// Receive side of one link: framing, translation, local queue, skid stage and credit return.
// Each flit from the input register is classified by the header of its packet
// and goes to the local queue, to the relay bus toward the opposite edge, or
// both. Credits come back for every flit that has left all the places it went
// to, so relayed flits never wait for local ones. The local queue's head leaves
// through a two-entry skid stage whose ready is a flop, so the top's ready ends
// at the skid stage and never reaches the local queue or the credit return.
module emt_link_receiver #(
  parameter int EDGE = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        live,
  input  logic        flit_valid,
  input  logic        flit_head,
  input  logic [63:0] flit_data,
  output logic        credit,

  output logic        local_valid,
  output logic        local_head,
  output logic [63:0] local_data,
  output logic [3:0]  local_return_hops,
  output logic [3:0]  local_class,
  input  logic        local_ready,

  output logic        relay_valid,
  output logic        relay_head,
  output logic        relay_last,
  output logic        relay_dual,
  output logic [63:0] relay_data,
  output logic        relay_cut,
  input  logic        relay_sent,
  input  logic        relay_sent_dual,

  input  logic [15:0] pitch,
  output logic        cut_packet,
  output logic        unexpected_packet
);

  import emt_pkg::*;

  localparam int BUFFER_FLITS = 8;
  localparam bit AXIS_Y = (EDGE == 1) || (EDGE == 3);

  // header fields
  logic [3:0] flit_type;
  logic [3:0] flit_hop;
  logic       flit_reserved;
  logic       flit_halo;
  logic       flit_counted;
  logic [8:0] flit_count;

  assign flit_type = flit_data[3:0];
  assign flit_hop = flit_data[7:4];
  assign flit_reserved = flit_type > PKT_DONE;
  assign flit_halo = (flit_type == PKT_NODE) && !flit_data[12];
  assign flit_counted = (flit_type == PKT_NODE) || (flit_type == PKT_HALO_SUM) || (flit_type == PKT_CONFIG) || (flit_type == PKT_FORCES);
  assign flit_count = flit_counted ? flit_data[36:28] : 9'd0;

  // The class of a header is decoded as it is written, so the waiting queue and the dispatch take it from the local
  // queue's head without a type compare. It reads {serial, halo sum, node, command}, and means nothing for payload.
  function automatic logic [3:0] header_class(logic [63:0] data);
    logic command;
    logic node;

    command = (data[3:0] >= PKT_CONFIG) && (data[3:0] <= PKT_READOUT);
    node = (data[3:0] == PKT_NODE);
    return {command || (node && data[12]), data[3:0] == PKT_HALO_SUM, node, command};
  endfunction

  logic [3:0] flit_class;

  assign flit_class = header_class(flit_data);

  // framing state
  logic       packet_open;
  logic [8:0] remaining;
  logic       to_local;
  logic       to_relay;
  logic       translate;

  logic accept;
  logic header;
  logic payload;
  logic discard;
  logic header_local;
  logic header_relay;
  logic local_write;
  logic relay_write;

  assign accept = live && flit_valid;
  assign header = accept && flit_head;
  assign payload = accept && !flit_head && packet_open;
  assign discard = accept && ((flit_head && flit_reserved) || (!flit_head && !packet_open));
  assign header_local = (flit_hop == 4'd0) || flit_halo;
  assign header_relay = flit_hop != 4'd0;
  assign local_write = (header && !flit_reserved && header_local) || (payload && to_local);
  assign relay_write = (header && !flit_reserved && header_relay) || (payload && to_relay);

  // A reserved type opens no packet, so its payload is discarded as flits
  // outside a packet up to the next header.
  always_ff @(posedge clk) begin
    if (!rst_n || !live) begin
      packet_open <= 1'b0;
    end else if (header) begin
      packet_open <= !flit_reserved && (flit_count != 9'd0);
      remaining <= flit_count;
      to_local <= header_local;
      to_relay <= header_relay;
      translate <= flit_halo;
    end else if (payload) begin
      remaining <= remaining - 9'd1;
      if (remaining == 9'd1) begin
        packet_open <= 1'b0;
      end
    end
  end

  // coordinate translation of halo records
  logic [15:0] coordinate;
  logic [16:0] coordinate_sum;
  logic        coordinate_out_of_range;
  logic [15:0] coordinate_translated;
  logic [63:0] payload_data;

  assign coordinate = AXIS_Y ? flit_data[31:16] : flit_data[15:0];
  assign coordinate_sum = {coordinate[15], coordinate} + {pitch[15], pitch};
  assign coordinate_out_of_range = (coordinate == COORD_INVALID) || (coordinate_sum[16] != coordinate_sum[15]);
  assign coordinate_translated = coordinate_out_of_range ? COORD_INVALID : coordinate_sum[15:0];

  always_comb begin
    payload_data = flit_data;
    if (translate && AXIS_Y) begin
      payload_data[31:16] = coordinate_translated;
    end else if (translate) begin
      payload_data[15:0] = coordinate_translated;
    end
  end

  // relay bus toward the opposite edge
  logic [63:0] relay_header;

  assign relay_header = {flit_data[63:8], flit_hop - 4'd1, flit_data[3:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relay_valid <= 1'b0;
      relay_cut <= 1'b0;
    end else begin
      relay_valid <= relay_write;
      relay_cut <= packet_open && to_relay && (header || !live);
    end
  end

  always_ff @(posedge clk) begin
    if (relay_write) begin
      relay_head <= flit_head;
      relay_last <= flit_head ? (flit_count == 9'd0) : (remaining == 9'd1);
      relay_dual <= local_write;
      relay_data <= flit_head ? relay_header : payload_data;
    end
  end

  // local queue
  logic [BUFFER_FLITS-1:0][69:0] queue_entry;
  logic [69:0]                   write_entry;
  logic [2:0]                    write_pointer;
  logic [2:0]                    read_pointer;
  logic [3:0]                    queue_count;
  logic                          local_pop;
  logic                          local_dual;

  assign write_entry = {flit_head, relay_write, flit_class, flit_head ? flit_data : payload_data};

  // Each entry loads on its own gated clock, so the storage needs no hold multiplexer.
  for (genvar slot = 0; slot < BUFFER_FLITS; slot++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [69:0] entry;

    assign entry_write = local_write && (write_pointer == 3'(slot));

    emt_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_entry;
    end

    assign queue_entry[slot] = entry;
  end

  // The head is read from a front register, a copy of the entry at the read pointer, so that the waiting queue,
  // the dispatch and the region tables decode it from flops. The front loads the entry after the head when the
  // head is taken, and the written flit itself when that flit becomes the head (an empty queue, or one entry
  // that is being taken). The subtraction of the return hops is made before the front, too.
  logic [BUFFER_FLITS-1:0] read_select;
  logic [69:0]             after_head;
  logic                    front_load;
  logic                    front_from_write;
  logic [69:0]             front;
  logic [3:0]              front_return_hops;

  always_comb begin
    after_head = '0;
    for (int slot = 0; slot < BUFFER_FLITS; slot++) begin
      after_head = after_head | ({70{read_select[(slot + BUFFER_FLITS - 1) % BUFFER_FLITS]}} & queue_entry[slot]);
    end
  end

  assign front_load = local_pop || ((queue_count == 4'd0) && local_write);
  assign front_from_write = (queue_count == 4'd0) || (queue_count == 4'd1);

  always_ff @(posedge clk) begin
    if (front_load) begin
      front <= front_from_write ? write_entry : after_head;
      front_return_hops <= front_from_write ? (write_entry[11:8] - write_entry[7:4])
                                            : (after_head[11:8] - after_head[7:4]);
    end
  end

  // The local queue's head is taken whenever the skid stage has room, which is a flop: the top's ready reaches only
  // the skid stage's count and pointers.
  logic queue_valid;
  logic skid_room;

  assign queue_valid = rst_n && (queue_count != 4'd0);
  assign local_pop = queue_valid && skid_room;
  assign local_dual = front[68];

  // Skid stage. While it is empty the head passes straight to the local port, so a flit that the top takes at once
  // costs no cycle. A taken head that the top does not take in the same cycle stays in the skid stage, and the
  // local port shows the skid stage's oldest entry until it is empty again. Two entries keep the stream at one flit
  // a cycle across a stall, since the ready seen by the local queue follows the count one cycle late. Each entry
  // is written whenever the head is taken, so its clock gate never waits for the top's ready; the write pointer
  // only advances when the flit stays.
  logic [1:0][72:0] skid_entry;
  logic [72:0]      skid_in;
  logic [72:0]      skid_out;
  logic [1:0]       skid_count;
  logic [1:0]       skid_count_next;
  logic             skid_write_pointer;
  logic             skid_read_pointer;
  logic             skid_held;
  logic             skid_keep;
  logic             skid_pop;

  assign skid_in = {front[69], front[67:64], front_return_hops, front[63:0]};

  for (genvar slot = 0; slot < 2; slot++) begin : g_skid
    logic        entry_write;
    logic        entry_clk;
    logic [72:0] entry;

    assign entry_write = local_pop && (skid_write_pointer == 1'(slot));

    emt_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= skid_in;
    end

    assign skid_entry[slot] = entry;
  end

  assign skid_out = skid_held ? skid_entry[skid_read_pointer] : skid_in;
  assign local_valid = skid_held || queue_valid;
  assign {local_head, local_class, local_return_hops, local_data} = skid_out;
  assign skid_pop = skid_held && local_ready;
  assign skid_keep = local_pop && !(!skid_held && local_ready);
  assign skid_count_next = skid_count + 2'(skid_keep) - 2'(skid_pop);

  always_ff @(posedge clk) begin
    if (!rst_n || !live) begin
      skid_count <= 2'd0;
      skid_held <= 1'b0;
      skid_room <= 1'b1;
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_held <= (skid_count_next != 2'd0);
      skid_room <= (skid_count_next != 2'd2);
      skid_write_pointer <= skid_write_pointer ^ skid_keep;
      skid_read_pointer <= skid_read_pointer ^ skid_pop;
    end
  end

  // The queue is emptied while the peer is not ready, because the peer's
  // fresh grant of eight credits must find eight free entries.
  always_ff @(posedge clk) begin
    if (!rst_n || !live) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      write_pointer <= write_pointer + 3'(local_write);
      read_pointer <= read_pointer + 3'(local_pop);
      queue_count <= queue_count + 4'(local_write) - 4'(local_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !live) begin
      read_select <= BUFFER_FLITS'(1);
    end else if (local_pop) begin
      read_select <= {read_select[BUFFER_FLITS-2:0], read_select[BUFFER_FLITS-1]};
    end
  end

  // relayed flits still held by the opposite edge
  logic       sent;
  logic       sent_dual;
  logic [3:0] relay_outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 1'b0;
      sent_dual <= 1'b0;
      relay_outstanding <= 4'd0;
    end else begin
      sent <= relay_sent;
      sent_dual <= relay_sent && relay_sent_dual;
      relay_outstanding <= relay_outstanding + 4'(relay_write) - 4'(sent);
    end
  end

  // A flit that went both ways is freed when its second copy leaves. Both
  // copies leave in arrival order, so a signed count of local minus relayed
  // departures pairs them.
  logic              local_pop_dual;
  logic              sent_plain;
  logic              paired;
  logic signed [4:0] balance;
  logic [1:0]        freed;

  assign local_pop_dual = local_pop && local_dual;
  assign sent_plain = sent && !sent_dual;
  assign paired = (local_pop_dual && sent_dual) || (local_pop_dual && (balance < 0)) || (sent_dual && (balance > 0));
  assign freed = 2'(discard) + 2'(local_pop && !local_dual) + 2'(sent_plain) + 2'(paired);

  // Credit return. A slot freed in this cycle is paid at once when nothing
  // is owed, which keeps the relay credit loop at eight cycles.
  logic       granted;
  logic [3:0] owed;
  logic       pulse;

  assign pulse = (owed != 4'd0) || (freed != 2'd0);

  // The credit register holds the inverted pulse, so the flop's inverting output drives the pin directly.
  logic credit_n;

  always_ff @(posedge clk) begin
    if (!rst_n || !live) begin
      granted <= 1'b0;
      owed <= 4'd0;
      credit_n <= 1'b1;
      balance <= 5'sd0;
    end else if (!granted) begin
      credit_n <= 1'b1;
      balance <= 5'sd0;
      if (relay_outstanding == 4'd0) begin
        granted <= 1'b1;
        owed <= 4'(BUFFER_FLITS);
      end
    end else begin
      owed <= owed + 4'(freed) - 4'(pulse);
      credit_n <= !pulse;
      balance <= balance + 5'(local_pop_dual) - 5'(sent_dual);
    end
  end

  assign credit = !credit_n;

  // status pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_packet <= 1'b0;
      unexpected_packet <= 1'b0;
    end else begin
      cut_packet <= (header && packet_open) || (!live && granted && (packet_open || (queue_count != 4'd0) || skid_held));
      unexpected_packet <= header && flit_reserved;
    end
  end

  // protocol checks
  a_flit_before_grant: assert property (@(posedge clk) disable iff (!rst_n) !accept || granted);
  a_read_select_one_hot: assert property (@(posedge clk) disable iff (!rst_n) read_select == (BUFFER_FLITS'(1) << read_pointer));
  a_front_is_head: assert property (@(posedge clk) disable iff (!rst_n)
                                    !queue_valid || ((front == queue_entry[read_pointer])
                                                     && (front_return_hops == (front[11:8] - front[7:4]))));
  a_skid_flags: assert property (@(posedge clk) disable iff (!rst_n)
                                 (skid_count <= 2'd2) && (skid_held == (skid_count != 2'd0))
                                 && (skid_room == (skid_count != 2'd2)));
  a_skid_pointers: assert property (@(posedge clk) disable iff (!rst_n)
                                    (2'(skid_write_pointer) + 2'd2 - 2'(skid_read_pointer)) % 2'd2 == skid_count % 2'd2);
  a_skid_return_hops: assert property (@(posedge clk) disable iff (!rst_n)
                                       !local_valid || (local_return_hops == (local_data[11:8] - local_data[7:4])));
  a_class_follows_type: assert property (@(posedge clk) disable iff (!rst_n)
                                         !(local_valid && local_head) || (local_class == header_class(local_data)));
  a_local_overflow: assert property (@(posedge clk) disable iff (!rst_n) !local_write || (queue_count < 4'(BUFFER_FLITS)));
  a_owed_within_buffer: assert property (@(posedge clk) disable iff (!rst_n) owed <= 4'(BUFFER_FLITS));
  a_relay_within_buffer: assert property (@(posedge clk) disable iff (!rst_n) relay_outstanding <= 4'(BUFFER_FLITS));

endmodule
