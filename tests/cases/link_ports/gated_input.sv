// Bad case: a synchronous reset puts a gate between link_n_in_valid and its register
module emt_top (
  input  logic clk,
  input  logic rst_n,
  input  logic link_n_in_valid,
  output logic link_n_out_valid
);

  logic valid;
  logic out_valid_n;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= 1'b0;
    else
      valid <= link_n_in_valid;
  end

  always_ff @(posedge clk) begin
    out_valid_n <= !valid;
  end

  assign link_n_out_valid = !out_valid_n;

endmodule
