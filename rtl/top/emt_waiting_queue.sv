// Waiting queue of one link's local receive stream, between the link's local queue and its dispatch.
// A command, configuration or node packet that the present phase cannot take is moved here flit by flit from the
// head of the local queue, and while anything waits here every later packet of those classes follows it. Each move
// frees a local queue entry and so returns a credit, which lets halo-sum packets reach the dispatch past a waiting
// packet. The dispatch sees the head of this queue when its packet may go or is in progress, else the local head.
module emt_waiting_queue
  import emt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        live,

  // head of the link's local queue
  input  logic        receive_valid,
  input  logic        receive_head,
  input  logic [63:0] receive_data,
  input  logic [3:0]  receive_return_hops,
  input  logic [3:0]  receive_class,
  output logic        receive_ready,

  // phases in which each class is taken
  input  logic        command_phase,
  input  logic        node_phase,

  // stream to the dispatch
  input  logic        packet_open,
  output logic        stream_valid,
  output logic        stream_head,
  output logic [63:0] stream_data,
  output logic [3:0]  stream_return_hops,
  output logic [3:0]  stream_class,
  input  logic        stream_ready,

  // status
  output logic        waiting,
  output logic        command_waiting,
  output logic        cut
);

  localparam int BUFFER_FLITS = 8;
  localparam int BODY_FLITS = BUFFER_FLITS - 1;
  localparam int ENTRY_BITS = 69;

  // local queue head, with its class {serial, halo sum, node, command}
  logic                  receive_command;
  logic                  receive_waits;
  logic                  receive_allowed;
  logic [ENTRY_BITS-1:0] receive_entry;

  assign receive_command = receive_class[0];
  assign receive_waits = receive_class[0] || receive_class[1];
  assign receive_allowed = receive_command ? command_phase : node_phase;
  assign receive_entry = {receive_head, receive_class, receive_data};

  // Occupancy counts the front register and the body behind it. Its flags are kept as flops of their own, since
  // they steer the dispatch's head selection.
  logic [3:0] queue_count;
  logic [3:0] queue_count_next;
  logic       held;
  logic       full;
  logic       body_held;

  assign waiting = held;

  // The head entry sits in a register of its own, so the dispatch sees it through a 2:1 select. Its class is
  // decoded when it is loaded.
  logic [ENTRY_BITS-1:0] front;
  logic                  front_head;
  logic [3:0]            front_class;
  logic [63:0]           front_data;
  logic [3:0]            front_return_hops;
  logic                  front_command_header;
  logic                  front_node_header;
  logic                  front_cut_after;
  logic                  front_allowed;

  assign {front_head, front_class, front_data} = front;
  assign front_allowed = !(front_command_header && !command_phase) && !(front_node_header && !node_phase);

  // Which head the dispatch sees. A packet that the dispatch has begun keeps its source, and a waiting packet
  // whose rest has not been moved yet continues from the local queue once this queue runs empty.
  logic from_wait;
  logic diverted;
  logic cut_pending;
  logic present_wait;
  logic cut_wait;
  logic divert;

  assign present_wait = held && (packet_open ? from_wait : front_allowed);
  assign cut_wait = cut_pending && packet_open && from_wait;
  assign divert = !(packet_open && !from_wait) && !(packet_open && from_wait && !held)
               && (receive_head ? (receive_waits && (held || !receive_allowed)) : diverted);

  // A cut is shown to the dispatch as a header while it is inside a packet, which it never takes.
  assign stream_valid = cut_wait || present_wait || (receive_valid && !divert);
  assign stream_head = cut_wait || (present_wait ? front_head : receive_head);
  assign stream_data = present_wait ? front_data : receive_data;
  assign stream_return_hops = present_wait ? front_return_hops : receive_return_hops;
  assign stream_class = present_wait ? front_class : receive_class;

  // moves and pops
  logic move;
  logic wait_pop;
  logic receive_pop;
  logic direct_header;

  assign move = receive_valid && divert && !full;

  // A command header counts as waiting from the cycle it moves, as it did at the local queue's head.
  assign command_waiting = (held && front_command_header) || (move && receive_head && receive_command);
  assign wait_pop = present_wait && !cut_wait && stream_ready;
  assign receive_ready = divert ? !full : (!present_wait && !cut_wait && stream_ready);
  assign receive_pop = receive_valid && receive_ready;
  assign direct_header = receive_pop && receive_head && !divert;

  // The front is loaded from the local queue's head when the moved flit becomes the head at once, and from the
  // body when the head is popped with more behind it. Its load follows the dispatch's ready late in the cycle, so
  // it has enable multiplexers, not a clock gate.
  logic                  front_from_receive;
  logic                  front_from_body;
  logic                  body_write;
  logic                  body_store;
  logic [ENTRY_BITS-1:0] body_front;
  logic                  body_front_cut_after;
  logic [ENTRY_BITS-1:0] front_next;

  assign front_from_receive = move && (!held || (wait_pop && !body_held));
  assign front_from_body = wait_pop && body_held;
  assign body_store = move && held;
  assign body_write = body_store && !(wait_pop && !body_held);
  assign front_next = body_held ? body_front : receive_entry;

  always_ff @(posedge clk) begin
    if (front_from_receive || front_from_body) begin
      front <= front_next;
      front_return_hops <= front_next[11:8] - front_next[7:4];
      front_command_header <= front_next[ENTRY_BITS-1] && front_next[64];
      front_node_header <= front_next[ENTRY_BITS-1] && !front_next[64];
    end
  end

  // body
  logic [BODY_FLITS-1:0][ENTRY_BITS-1:0] body_entry;
  logic [BODY_FLITS-1:0]                 body_cut_after;
  logic [2:0]                            body_write_pointer;
  logic [2:0]                            body_read_pointer;
  logic [2:0]                            body_tail_pointer;

  assign body_front = body_entry[body_read_pointer];
  assign body_front_cut_after = body_cut_after[body_read_pointer];
  assign body_tail_pointer = (body_write_pointer == 3'd0) ? 3'(BODY_FLITS - 1) : body_write_pointer - 3'd1;

  // A moved flit is stored in the body whenever the queue holds anything, even when a pop in the same cycle sends
  // it to the front instead, so the entry gates never wait for the dispatch's ready. The pointer does not advance
  // then, and the entry is written again later.
  for (genvar slot = 0; slot < BODY_FLITS; slot++) begin : g_entry
    logic                  entry_write;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    assign entry_write = body_store && (body_write_pointer == 3'(slot));

    emt_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= receive_entry;
    end

    assign body_entry[slot] = entry;
  end

  // The queue is emptied with the local queue while the link is not live.
  assign queue_count_next = queue_count + 4'(move) - 4'(wait_pop);

  always_ff @(posedge clk) begin
    if (!rst_n || !live) begin
      queue_count <= 4'd0;
      held <= 1'b0;
      full <= 1'b0;
      body_held <= 1'b0;
      body_write_pointer <= 3'd0;
      body_read_pointer <= 3'd0;
    end else begin
      queue_count <= queue_count_next;
      held <= (queue_count_next != 4'd0);
      full <= (queue_count_next == 4'(BUFFER_FLITS));
      body_held <= (queue_count_next > 4'd1);
      if (body_write)
        body_write_pointer <= (body_write_pointer == 3'(BODY_FLITS - 1)) ? 3'd0 : body_write_pointer + 3'd1;
      if (front_from_body)
        body_read_pointer <= (body_read_pointer == 3'(BODY_FLITS - 1)) ? 3'd0 : body_read_pointer + 3'd1;
    end
  end

  // Stream source and framing. A header that leaves the local queue straight for the dispatch while the packet
  // moved before it is still incomplete cuts that packet, so its last moved flit is marked and the dispatch is shown
  // a cut after taking it. The last moved flit is the front when the body is empty.
  logic mark_cut;

  assign mark_cut = direct_header && diverted && held;

  always_ff @(posedge clk) begin
    if (!rst_n || !live) begin
      from_wait <= 1'b0;
      diverted <= 1'b0;
      cut_pending <= 1'b0;
      front_cut_after <= 1'b0;
      body_cut_after <= '0;
    end else begin
      if (stream_valid && stream_head && stream_ready && !cut_wait)
        from_wait <= present_wait;
      if (receive_pop && receive_head)
        diverted <= divert;
      cut_pending <= wait_pop && front_cut_after;
      if (front_from_receive)
        front_cut_after <= 1'b0;
      else if (front_from_body)
        front_cut_after <= body_front_cut_after;
      else if (mark_cut && !body_held)
        front_cut_after <= 1'b1;
      for (int slot = 0; slot < BODY_FLITS; slot++) begin
        if (body_store && (body_write_pointer == 3'(slot)))
          body_cut_after[slot] <= 1'b0;
        else if (mark_cut && body_held && (body_tail_pointer == 3'(slot)))
          body_cut_after[slot] <= 1'b1;
      end
    end
  end

  // a packet lost here when the link stops being live
  always_ff @(posedge clk) begin
    if (!rst_n)
      cut <= 1'b0;
    else
      cut <= !live && held;
  end

  // queue invariants
  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !move || (queue_count < 4'(BUFFER_FLITS)));
  a_count_within_buffer: assert property (@(posedge clk) disable iff (!rst_n) queue_count <= 4'(BUFFER_FLITS));
  a_flags_follow_count: assert property (@(posedge clk) disable iff (!rst_n)
                                         (held == (queue_count != 4'd0)) && (full == (queue_count == 4'(BUFFER_FLITS)))
                                         && (body_held == (queue_count > 4'd1)));
  a_body_follows_count: assert property (@(posedge clk) disable iff (!rst_n)
                                         !held || ((4'(body_write_pointer) + 4'(BODY_FLITS) - 4'(body_read_pointer))
                                                   % 4'(BODY_FLITS) == 4'(queue_count - 4'd1) % 4'(BODY_FLITS)));
  a_pointers_in_body: assert property (@(posedge clk) disable iff (!rst_n)
                                       (body_write_pointer < 3'(BODY_FLITS)) && (body_read_pointer < 3'(BODY_FLITS)));
  a_front_class: assert property (@(posedge clk) disable iff (!rst_n)
                                  !held || ((front_command_header == (front_head && front_class[0]))
                                            && (front_node_header == (front_head && !front_class[0]))
                                            && (front_return_hops == 4'(front_data[11:8] - front_data[7:4]))));
  a_no_sum_moved: assert property (@(posedge clk) disable iff (!rst_n)
                                   !(move && receive_head && (receive_data[3:0] == PKT_HALO_SUM)));
  a_no_pop_when_empty: assert property (@(posedge clk) disable iff (!rst_n) !wait_pop || held);
  // arrival order per edge: no packet of a waiting class passes one held here
  a_order_kept: assert property (@(posedge clk) disable iff (!rst_n) !(direct_header && receive_waits && held));
  // a packet that may go at once never enters
  a_taken_at_once: assert property (@(posedge clk) disable iff (!rst_n)
                                    !(move && receive_head && !held && receive_allowed));
  // one source at a time for the dispatch
  a_one_source: assert property (@(posedge clk) disable iff (!rst_n) !(wait_pop && receive_pop && !move));
  // a cut mark never meets a load of the front
  a_mark_alone: assert property (@(posedge clk) disable iff (!rst_n) !(mark_cut && (move || wait_pop)));

endmodule
