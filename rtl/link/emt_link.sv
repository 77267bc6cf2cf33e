// Link unit of one macro edge: pin registers, ready level, receive and transmit sides.
// Flits that arrive here for the opposite edge leave on relay_out and come back
// to that edge's unit on its relay_in, which also carries the departures of
// this unit's relayed flits back to it. EDGE (1 n, 2 e, 3 s, 4 w) selects the
// coordinate that the column pitch is added to.
module emt_link #(
  parameter int EDGE = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_head,
  input  logic [63:0] in_data,
  input  logic        in_credit,
  input  logic        in_ready,
  output logic        out_valid,
  output logic        out_head,
  output logic [63:0] out_data,
  output logic        out_credit,
  output logic        out_ready,

  output logic        local_valid,
  output logic        local_head,
  output logic [63:0] local_data,
  output logic [3:0]  local_return_hops,
  output logic [3:0]  local_class,
  input  logic        local_ready,

  input  logic        transmit_valid,
  input  logic        transmit_head,
  input  logic        transmit_last,
  input  logic [63:0] transmit_data,
  output logic        transmit_ready,

  output logic        relay_out_valid,
  output logic        relay_out_head,
  output logic        relay_out_last,
  output logic        relay_out_dual,
  output logic [63:0] relay_out_data,
  output logic        relay_out_cut,
  output logic        relay_out_sent,
  output logic        relay_out_sent_dual,
  input  logic        relay_in_valid,
  input  logic        relay_in_head,
  input  logic        relay_in_last,
  input  logic        relay_in_dual,
  input  logic [63:0] relay_in_data,
  input  logic        relay_in_cut,
  input  logic        relay_in_sent,
  input  logic        relay_in_sent_dual,

  input  logic [15:0] pitch,
  output logic        cut_packet,
  output logic        unexpected_packet,
  output logic        flit_present,
  output logic        live
);

  // Link input registers, never gated. They have no reset, so that only buffers stand between pin and flop. Every
  // use is masked by live, which stays low from reset until our ready rises.
  logic        flit_valid;
  logic        flit_head;
  logic [63:0] flit_data;
  logic        credit;
  logic        peer_ready;

  always_ff @(posedge clk) begin
    flit_valid <= in_valid;
    flit_head <= in_head;
    flit_data <= in_data;
    credit <= in_credit;
    peer_ready <= in_ready;
  end

  // Ready rises on the third edge after reset ends. The two cycles low after
  // the last reset edge let every flit and credit that the peer sent before
  // it saw our ready fall arrive while we still ignore them.
  // The ready register holds the inverted value, so the flop's inverting output drives the pin directly.
  logic [1:0] ready_delay;
  logic       out_ready_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_delay <= 2'b00;
      out_ready_n <= 1'b1;
    end else begin
      ready_delay <= {ready_delay[0], 1'b1};
      out_ready_n <= !ready_delay[1];
    end
  end

  assign out_ready = !out_ready_n;

  assign live = out_ready && peer_ready;
  assign flit_present = flit_valid;

  emt_link_receiver #(
    .EDGE (EDGE)
  ) u_receiver (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .live              (live),
    .flit_valid        (flit_valid),
    .flit_head         (flit_head),
    .flit_data         (flit_data),
    .credit            (out_credit),
    .local_valid       (local_valid),
    .local_head        (local_head),
    .local_data        (local_data),
    .local_return_hops (local_return_hops),
    .local_class       (local_class),
    .local_ready       (local_ready),
    .relay_valid       (relay_out_valid),
    .relay_head        (relay_out_head),
    .relay_last        (relay_out_last),
    .relay_dual        (relay_out_dual),
    .relay_data        (relay_out_data),
    .relay_cut         (relay_out_cut),
    .relay_sent        (relay_in_sent),
    .relay_sent_dual   (relay_in_sent_dual),
    .pitch             (pitch),
    .cut_packet        (cut_packet),
    .unexpected_packet (unexpected_packet)
  );

  emt_link_transmitter u_transmitter (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .live            (live),
    .credit          (credit),
    .out_valid       (out_valid),
    .out_head        (out_head),
    .out_data        (out_data),
    .relay_valid     (relay_in_valid),
    .relay_head      (relay_in_head),
    .relay_last      (relay_in_last),
    .relay_dual      (relay_in_dual),
    .relay_data      (relay_in_data),
    .relay_cut       (relay_in_cut),
    .relay_sent      (relay_out_sent),
    .relay_sent_dual (relay_out_sent_dual),
    .transmit_valid  (transmit_valid),
    .transmit_head   (transmit_head),
    .transmit_last   (transmit_last),
    .transmit_data   (transmit_data),
    .transmit_ready  (transmit_ready)
  );

endmodule
