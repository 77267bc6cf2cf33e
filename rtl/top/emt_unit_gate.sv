// Root clock gate of one top unit, kept open for a few cycles after its last activity and throughout reset.
// The gate sits ahead of the buffers that balance the unit to the tiles, so it is clocked several hundred
// picoseconds before the registers that compute the unit's activity. Its enable therefore comes straight from a
// register, and that register looks one cycle ahead through wake, which is high in every cycle before one in
// which the unit's activity can rise from idle.
module emt_unit_gate #(
  parameter int LINGER = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic wake,
  input  logic activity,
  output logic gated_clk
);

  localparam int COUNT_BITS = $clog2(LINGER + 1);

  logic [COUNT_BITS-1:0] linger;
  logic                  open;

  // The linger lets registered outputs and pipeline stages settle before the unit's clock stops.
  always_ff @(posedge clk) begin
    if (!rst_n || activity)
      linger <= COUNT_BITS'(LINGER);
    else if (linger != '0)
      linger <= linger - 1'b1;
  end

  always_ff @(posedge clk) begin
    open <= !rst_n || activity || wake || (linger != '0);
  end

  emt_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (open),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // wake must lead every rise of activity by one cycle
  a_open_when_active: assert property (@(posedge clk) disable iff (!rst_n) !activity || open);

endmodule
