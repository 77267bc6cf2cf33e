// Good case: the input goes straight into its register, and the output register's complement drives the pin
module emt_top (
  input  logic clk,
  input  logic rst_n,
  input  logic link_n_in_valid,
  output logic link_n_out_valid
);

  logic valid;
  logic out_valid_n;

  always_ff @(posedge clk) begin
    valid <= link_n_in_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid_n <= 1'b1;
    else
      out_valid_n <= !(valid && rst_n);
  end

  assign link_n_out_valid = !out_valid_n;

endmodule
