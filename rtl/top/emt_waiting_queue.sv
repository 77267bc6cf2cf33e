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
  input  logic        stream_ready,

  // status
  output logic        waiting,
  output logic        command_waiting,
  output logic        cut
);

  localparam int BUFFER_FLITS = 8;

  // local queue head
  logic [3:0] receive_type;
  logic       receive_command;
  logic       receive_waits;
  logic       receive_allowed;

  assign receive_type = receive_data[3:0];
  assign receive_command = (receive_type >= PKT_CONFIG) && (receive_type <= PKT_READOUT);
  assign receive_waits = receive_command || (receive_type == PKT_NODE);
  assign receive_allowed = receive_command ? command_phase : node_phase;

  // queue state
  logic [BUFFER_FLITS-1:0][65:0] queue_entry;
  logic [BUFFER_FLITS-1:0]       read_select;
  logic [BUFFER_FLITS-1:0]       cut_after;
  logic [2:0]                    write_pointer;
  logic [3:0]                    queue_count;
  logic                          held;
  logic                          full;

  assign held = (queue_count != 4'd0);
  assign full = (queue_count == 4'(BUFFER_FLITS));
  assign waiting = held;

  // waiting head
  logic [65:0] front;
  logic        front_head;
  logic        front_command;
  logic [63:0] front_data;
  logic        front_cut_after;
  logic        front_allowed;

  always_comb begin
    front = '0;
    front_cut_after = 1'b0;
    for (int slot = 0; slot < BUFFER_FLITS; slot++) begin
      front = front | ({66{read_select[slot]}} & queue_entry[slot]);
      front_cut_after = front_cut_after | (read_select[slot] & cut_after[slot]);
    end
  end

  assign {front_head, front_command, front_data} = front;
  assign front_allowed = !front_head || (front_command ? command_phase : node_phase);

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
  assign stream_return_hops = present_wait ? (front_data[11:8] - front_data[7:4]) : receive_return_hops;

  // moves and pops
  logic move;
  logic wait_pop;
  logic receive_pop;
  logic direct_header;

  assign move = receive_valid && divert && !full;

  // A command header counts as waiting from the cycle it moves, as it did at the local queue's head.
  assign command_waiting = (held && front_head && front_command) || (move && receive_head && receive_command);
  assign wait_pop = present_wait && !cut_wait && stream_ready;
  assign receive_ready = divert ? !full : (!present_wait && !cut_wait && stream_ready);
  assign receive_pop = receive_valid && receive_ready;
  assign direct_header = receive_pop && receive_head && !divert;

  // Each entry loads on its own gated clock, so the storage needs no hold multiplexer.
  for (genvar slot = 0; slot < BUFFER_FLITS; slot++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [65:0] entry;

    assign entry_write = move && (write_pointer == 3'(slot));

    emt_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {receive_head, receive_command, receive_data};
    end

    assign queue_entry[slot] = entry;
  end

  // The queue is emptied with the local queue while the link is not live.
  always_ff @(posedge clk) begin
    if (!rst_n || !live) begin
      write_pointer <= 3'd0;
      queue_count <= 4'd0;
      read_select <= BUFFER_FLITS'(1);
    end else begin
      write_pointer <= write_pointer + 3'(move);
      queue_count <= queue_count + 4'(move) - 4'(wait_pop);
      if (wait_pop)
        read_select <= {read_select[BUFFER_FLITS-2:0], read_select[BUFFER_FLITS-1]};
    end
  end

  // Stream source and framing. A header that leaves the local queue straight for the dispatch while the packet
  // moved before it is still incomplete cuts that packet, so its last moved flit is marked and the dispatch is shown
  // a cut after taking it.
  always_ff @(posedge clk) begin
    if (!rst_n || !live) begin
      from_wait <= 1'b0;
      diverted <= 1'b0;
      cut_pending <= 1'b0;
      cut_after <= '0;
    end else begin
      if (stream_valid && stream_head && stream_ready && !cut_wait)
        from_wait <= present_wait;
      if (receive_pop && receive_head)
        diverted <= divert;
      cut_pending <= wait_pop && front_cut_after;
      for (int slot = 0; slot < BUFFER_FLITS; slot++) begin
        if (move && (write_pointer == 3'(slot)))
          cut_after[slot] <= 1'b0;
        else if (direct_header && diverted && held && (3'(write_pointer - 3'd1) == 3'(slot)))
          cut_after[slot] <= 1'b1;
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
  a_read_select_one_hot: assert property (@(posedge clk) disable iff (!rst_n) $onehot(read_select));
  a_read_follows_write: assert property (@(posedge clk) disable iff (!rst_n)
                                         read_select == (BUFFER_FLITS'(1) << 3'(write_pointer - 3'(queue_count))));
  a_no_sum_moved: assert property (@(posedge clk) disable iff (!rst_n)
                                   !(move && receive_head && (receive_type == PKT_HALO_SUM)));
  a_no_pop_when_empty: assert property (@(posedge clk) disable iff (!rst_n) !wait_pop || held);
  // arrival order per edge: no packet of a waiting class passes one held here
  a_order_kept: assert property (@(posedge clk) disable iff (!rst_n) !(direct_header && receive_waits && held));
  // a packet that may go at once never enters
  a_taken_at_once: assert property (@(posedge clk) disable iff (!rst_n)
                                    !(move && receive_head && !held && receive_allowed));
  // one source at a time for the dispatch
  a_one_source: assert property (@(posedge clk) disable iff (!rst_n) !(wait_pop && receive_pop && !move));

endmodule
