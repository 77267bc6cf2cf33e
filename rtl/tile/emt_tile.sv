// Strathspey-EMT tile partition. A broadcast record is tested against the tile's home particle,
// accepted edges queue in the edge FIFO, and the MLP array, force stage and home accumulator
// turn each edge into a reaction for the neighbor and, at each group switch, a home sum. The
// input register, the hold output and the result credit counter run on the free clock; all
// other logic sits behind the root clock gate, which closes only when the tile holds no work.
module emt_tile
  import emt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [1:0]              scan_in,
  output logic [1:0]              scan_out,

  // broadcast
  input  logic                    bc_valid,
  input  logic [1:0]              bc_kind,
  input  logic                    bc_capture,
  input  logic [ID_BITS-1:0]      bc_index,
  input  logic [63:0]             bc_data,
  output logic                    hold,

  // results
  output logic                    res_valid,
  output logic                    res_home,
  output logic [ID_BITS-1:0]      res_index,
  output logic [3*FORCE_BITS-1:0] res_force,
  input  logic                    res_credit
);

  // Hold sizing. After the cycle whose FIFO count raises hold, words can still be written from
  // the input register and the two pair-test stages (3), and from the top, where the row and
  // centre OR registers and one more feeder issue let 7 further words reach the input register.
  // We therefore raise hold while 10 or fewer entries are free.
  localparam int FIFO_DEPTH = 16;
  localparam int HOLD_WORDS = 3 + 7;
  localparam int HOLD_LEVEL = FIFO_DEPTH - HOLD_WORDS;
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);

  // Scan chains are stitched after synthesis.
  assign scan_out = 2'b00;

  // root clock gate
  logic root_enable;
  logic gated_clk;

  emt_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // broadcast input register, free clock
  logic               word_valid;
  logic [1:0]         word_kind;
  logic               word_capture;
  logic [ID_BITS-1:0] word_index;
  logic [63:0]        word_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= bc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (bc_valid) begin
      word_kind <= bc_kind;
      word_capture <= bc_capture;
      word_index <= bc_index;
      word_data <= bc_data;
    end
  end

  // configuration registers
  logic               config_write;
  logic [R2_BITS-1:0] cutoff_sq;
  logic [4:0]         shift_displacement;
  logic [2:0]         shift_embedding;
  logic [5:0]         shift_r2;
  logic [4:0]         shift_hidden1;
  logic [4:0]         shift_hidden2;
  logic [4:0]         shift_output;
  logic [5:0]         shift_force;

  assign config_write = word_valid && (word_kind == BC_CONFIG);

  emt_tile_config u_config (
    .clk                (gated_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .config_write       (config_write),
    .config_address     (word_index[5:0]),
    .config_data        (word_data),
    .cutoff_sq          (cutoff_sq),
    .shift_displacement (shift_displacement),
    .shift_embedding    (shift_embedding),
    .shift_r2           (shift_r2),
    .shift_hidden1      (shift_hidden1),
    .shift_hidden2      (shift_hidden2),
    .shift_output       (shift_output),
    .shift_force        (shift_force)
  );

  // pair test
  logic                   front_busy;
  logic                   write_valid;
  logic                   write_accept;
  logic                   write_switch;
  logic                   write_home_valid;
  logic [DIFF_BITS-1:0]   write_dx;
  logic [DIFF_BITS-1:0]   write_dy;
  logic [DIFF_BITS-1:0]   write_dz;
  logic [7:0]             write_r2_feature;
  logic [15:0]            write_embedding;
  logic [ID_BITS-1:0]     write_index;

  emt_tile_front u_front (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .word_valid       (word_valid),
    .word_kind        (word_kind),
    .word_capture     (word_capture),
    .word_index       (word_index),
    .word_data        (word_data),
    .cutoff_sq        (cutoff_sq),
    .shift_r2         (shift_r2),
    .busy             (front_busy),
    .write_valid      (write_valid),
    .write_accept     (write_accept),
    .write_switch     (write_switch),
    .write_home_valid (write_home_valid),
    .write_dx         (write_dx),
    .write_dy         (write_dy),
    .write_dz         (write_dz),
    .write_r2_feature (write_r2_feature),
    .write_embedding  (write_embedding),
    .write_index      (write_index)
  );

  // edge FIFO
  logic                   pop;
  logic                   head_valid;
  logic                   head_switch;
  logic                   head_home_valid;
  logic [DIFF_BITS-1:0]   head_dx;
  logic [DIFF_BITS-1:0]   head_dy;
  logic [DIFF_BITS-1:0]   head_dz;
  logic [7:0]             head_r2_feature;
  logic [15:0]            head_embedding;
  logic [ID_BITS-1:0]     head_index;
  logic [COUNT_BITS-1:0]  fifo_count;

  emt_edge_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .write_valid      (write_valid),
    .write_accept     (write_accept),
    .write_switch     (write_switch),
    .write_home_valid (write_home_valid),
    .write_dx         (write_dx),
    .write_dy         (write_dy),
    .write_dz         (write_dz),
    .write_r2_feature (write_r2_feature),
    .write_embedding  (write_embedding),
    .write_index      (write_index),
    .pop              (pop),
    .head_valid       (head_valid),
    .head_switch      (head_switch),
    .head_home_valid  (head_home_valid),
    .head_dx          (head_dx),
    .head_dy          (head_dy),
    .head_dz          (head_dz),
    .head_r2_feature  (head_r2_feature),
    .head_embedding   (head_embedding),
    .head_index       (head_index),
    .count            (fifo_count)
  );

  // hold, free clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b1;
    end else begin
      hold <= fifo_count >= COUNT_BITS'(HOLD_LEVEL);
    end
  end

  // result credits, free clock
  logic       credit_returned;
  logic [3:0] credits_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
      credits_held <= 4'(RESULT_CREDITS);
    end else begin
      credit_returned <= res_credit;
      credits_held <= credits_held + (credit_returned ? 4'd1 : 4'd0) - (res_valid ? 4'd1 : 4'd0);
    end
  end

  // array sequencer
  logic [FRAME_CYCLES-1:0] slot;
  logic                    sequencer_busy;
  logic                    feature_load;
  logic [DIFF_BITS-1:0]    edge_dx;
  logic [DIFF_BITS-1:0]    edge_dy;
  logic [DIFF_BITS-1:0]    edge_dz;
  logic [7:0]              edge_r2_feature;
  logic [15:0]             edge_embedding;
  logic [15:0]             home_embedding;
  logic [DIFF_BITS-1:0]    force_operand;
  logic                    reaction_load;
  logic [ID_BITS-1:0]      reaction_index;
  logic                    home_sum_load;
  logic [ID_BITS-1:0]      home_sum_index;

  // A pass leaves the array 10 cycles after it enters (product register, 8 row adders and the
  // activation), and the force stage holds three registers from operand to rounded component.
  emt_tile_sequencer #(
    .ARRAY_LATENCY (10),
    .FORCE_STAGES  (3)
  ) u_sequencer (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .head_valid      (head_valid),
    .head_switch     (head_switch),
    .head_home_valid (head_home_valid),
    .head_dx         (head_dx),
    .head_dy         (head_dy),
    .head_dz         (head_dz),
    .head_r2_feature (head_r2_feature),
    .head_embedding  (head_embedding),
    .head_index      (head_index),
    .pop             (pop),
    .credits_held    (credits_held),
    .result_sent     (res_valid),
    .slot            (slot),
    .feature_load    (feature_load),
    .edge_dx         (edge_dx),
    .edge_dy         (edge_dy),
    .edge_dz         (edge_dz),
    .edge_r2_feature (edge_r2_feature),
    .edge_embedding  (edge_embedding),
    .home_embedding  (home_embedding),
    .force_operand   (force_operand),
    .reaction_load   (reaction_load),
    .reaction_index  (reaction_index),
    .home_sum_load   (home_sum_load),
    .home_sum_index  (home_sum_index),
    .busy            (sequencer_busy)
  );

  // features
  logic [7:0][7:0] features;

  emt_tile_features u_features (
    .clk                (gated_clk),
    .load               (feature_load),
    .dx                 (edge_dx),
    .dy                 (edge_dy),
    .dz                 (edge_dz),
    .r2_feature         (edge_r2_feature),
    .home_embedding     (home_embedding),
    .neighbor_embedding (edge_embedding),
    .shift_displacement (shift_displacement),
    .shift_embedding    (shift_embedding),
    .features           (features)
  );

  // MLP array
  logic signed [15:0] magnitude;

  emt_mlp_array u_array (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .slot           (slot),
    .features       (features),
    .config_write   (config_write),
    .config_address (word_index[5:0]),
    .config_data    (word_data),
    .shift_hidden1  (shift_hidden1),
    .shift_hidden2  (shift_hidden2),
    .shift_output   (shift_output),
    .magnitude      (magnitude)
  );

  // force stage and result register
  emt_tile_force u_force (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .magnitude      (magnitude),
    .operand        (force_operand),
    .shift_force    (shift_force),
    .reaction_load  (reaction_load),
    .reaction_index (reaction_index),
    .home_sum_load  (home_sum_load),
    .home_sum_index (home_sum_index),
    .res_valid      (res_valid),
    .res_home       (res_home),
    .res_index      (res_index),
    .res_force      (res_force)
  );

  // The reset reaches the root gate through a register on the free clock, so that every input of the
  // enable is a register clocked with the tile's others and none carries the port's budget. The gate
  // therefore opens on the second edge of a reset, which the macro holds for at least four cycles.
  logic reset_held_n;

  always_ff @(posedge clk) begin
    reset_held_n <= rst_n;
  end

  // The gate stays open in reset and while any word, edge, result or credit is outstanding.
  assign root_enable = !reset_held_n
                    || word_valid
                    || front_busy
                    || (fifo_count != '0)
                    || sequencer_busy
                    || res_valid
                    || (credits_held != 4'(RESULT_CREDITS));

  // The checks start at the first reset. Inside the macro the tile's state is random until its reset arrives,
  // and a gate-level run of the top from random flops fired them at time 0 (run 018).
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  credits_bounded: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    credits_held <= 4'(RESULT_CREDITS));

  result_has_credit: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !res_valid || credits_held != 4'd0);

endmodule
