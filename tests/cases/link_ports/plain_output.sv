// Bad case: the output register holds the true value, so the kit's QN-only flop needs an inverter before the pin
module emt_top (
  input  logic clk,
  input  logic link_n_in_valid,
  output logic link_n_out_valid
);

  logic valid;

  always_ff @(posedge clk) begin
    valid <= link_n_in_valid;
    link_n_out_valid <= valid;
  end

endmodule
