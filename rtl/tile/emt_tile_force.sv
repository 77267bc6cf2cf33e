// Force stage: one 16 x 17 Booth multiplier takes m times dx, dy and dz in three consecutive
// cycles, each product is rounded to 21 bits, and the three components then form the reaction
// and enter the home accumulator together. The result register is the tile's result port.
module emt_tile_force
  import emt_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic signed [15:0]        magnitude,
  input  logic [DIFF_BITS-1:0]      operand,
  input  logic [5:0]                shift_force,

  input  logic                      reaction_load,
  input  logic [ID_BITS-1:0]        reaction_index,
  input  logic                      home_sum_load,
  input  logic [ID_BITS-1:0]        home_sum_index,

  output logic                      res_valid,
  output logic                      res_home,
  output logic [ID_BITS-1:0]        res_index,
  output logic [3*FORCE_BITS-1:0]   res_force
);

  localparam int PRODUCT_BITS = 16 + DIFF_BITS;
  localparam int PRODUCT_ROWS = 8 + 2;

  // Booth partial products in carry-save form
  logic [PRODUCT_ROWS-1:0][PRODUCT_BITS-1:0] product_rows;
  logic [PRODUCT_BITS-1:0]                   tree_sum;
  logic [PRODUCT_BITS-1:0]                   tree_carry;
  logic [PRODUCT_BITS-1:0]                   partial_sum;
  logic [PRODUCT_BITS-1:0]                   partial_carry;

  emt_booth_rows #(
    .MULTIPLICAND_BITS (DIFF_BITS),
    .MULTIPLIER_BITS   (16),
    .PRODUCT_BITS      (PRODUCT_BITS)
  ) u_booth (
    .multiplicand (operand),
    .multiplier   (magnitude),
    .rows         (product_rows)
  );

  emt_csa_tree #(
    .ROWS  (PRODUCT_ROWS),
    .WIDTH (PRODUCT_BITS)
  ) u_tree (
    .rows  (product_rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge clk) begin
    partial_sum <= tree_sum;
    partial_carry <= tree_carry;
  end

  // exact product, then R21
  logic [PRODUCT_BITS-1:0]       product;
  logic signed [FORCE_BITS-1:0]  rounded;

  always_ff @(posedge clk) begin
    product <= partial_sum + partial_carry;
  end

  emt_round #(.IN_BITS(PRODUCT_BITS), .OUT_BITS(FORCE_BITS), .SHIFT_BITS(6)) u_round (
    .value   (product),
    .shift   (shift_force),
    .rounded (rounded)
  );

  // components of one edge, x oldest
  logic [FORCE_BITS-1:0] force_x;
  logic [FORCE_BITS-1:0] force_y;
  logic [FORCE_BITS-1:0] force_z;

  always_ff @(posedge clk) begin
    force_z <= rounded;
    force_y <= force_z;
    force_x <= force_y;
  end

  // home accumulator, wrapping 21-bit sums
  logic [FORCE_BITS-1:0] home_x;
  logic [FORCE_BITS-1:0] home_y;
  logic [FORCE_BITS-1:0] home_z;

  always_ff @(posedge clk) begin
    if (!rst_n || home_sum_load) begin
      home_x <= '0;
      home_y <= '0;
      home_z <= '0;
    end else if (reaction_load) begin
      home_x <= home_x + force_x;
      home_y <= home_y + force_y;
      home_z <= home_z + force_z;
    end
  end

  // result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_home <= 1'b0;
      res_index <= '0;
      res_force <= '0;
    end else begin
      res_valid <= reaction_load || home_sum_load;
      if (reaction_load) begin
        res_home <= 1'b0;
        res_index <= reaction_index;
        res_force <= {-force_z, -force_y, -force_x};
      end else if (home_sum_load) begin
        res_home <= 1'b1;
        res_index <= home_sum_index;
        res_force <= {home_z, home_y, home_x};
      end
    end
  end

  // The checks start at the first reset. Inside the macro the tile's state is random until its reset arrives,
  // and a gate-level run of the top from random flops fired them at time 0 (run 018).
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  reaction_or_home_sum: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(reaction_load && home_sum_load));

endmodule
