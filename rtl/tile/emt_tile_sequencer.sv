// Frame sequencer of the MLP array. A one-hot slot counter runs the fixed frame of FRAME_CYCLES
// cycles: an edge is fetched from the FIFO head two cycles before its frame starts, and its
// metadata moves one stage per frame until the force stage has sent its reaction. A switch
// marker is popped in any other cycle and rides with the frame fetched before it, so the home
// sum leaves right after that frame's reaction. Every result has a credit reserved when its edge
// or switch leaves the FIFO, so results never wait for credits.
module emt_tile_sequencer
  import emt_pkg::*;
#(
  parameter int ARRAY_LATENCY = 10,  // pass entry to activation result, in cycles
  parameter int FORCE_STAGES = 3     // force operand to rounded component, in cycles
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // FIFO head
  input  logic                   head_valid,
  input  logic                   head_switch,
  input  logic                   head_home_valid,
  input  logic [DIFF_BITS-1:0]   head_dx,
  input  logic [DIFF_BITS-1:0]   head_dy,
  input  logic [DIFF_BITS-1:0]   head_dz,
  input  logic [7:0]             head_r2_feature,
  input  logic [15:0]            head_embedding,
  input  logic [ID_BITS-1:0]     head_index,
  output logic                   pop,

  // result credits
  input  logic [3:0]             credits_held,
  input  logic                   result_sent,

  output logic [FRAME_CYCLES-1:0] slot,

  // edge register for the features
  output logic                   feature_load,
  output logic [DIFF_BITS-1:0]   edge_dx,
  output logic [DIFF_BITS-1:0]   edge_dy,
  output logic [DIFF_BITS-1:0]   edge_dz,
  output logic [7:0]             edge_r2_feature,
  output logic [15:0]            edge_embedding,
  output logic [15:0]            home_embedding,

  // force stage
  output logic [DIFF_BITS-1:0]   force_operand,
  output logic                   reaction_load,
  output logic [ID_BITS-1:0]     reaction_index,
  output logic                   home_sum_load,
  output logic [ID_BITS-1:0]     home_sum_index,

  output logic                   busy
);

  // Cycles below count from the frame start, when layer-1 pass 0 enters row 0 of the array.
  // Frame stage k holds an edge's metadata from cycle k*F - 1 to k*F + F - 2.
  localparam int F = FRAME_CYCLES;
  localparam int FETCH_SLOT = F - 2;
  localparam int FEATURE_SLOT = F - 1;
  localparam int MAGNITUDE_CYCLE = 2 * F + 2 * HIDDEN_PASSES + ARRAY_LATENCY;
  localparam int REACTION_CYCLE = MAGNITUDE_CYCLE + 2 + FORCE_STAGES;
  localparam int HOME_SUM_CYCLE = REACTION_CYCLE + 1;

  localparam int X_SLOT = MAGNITUDE_CYCLE % F;
  localparam int Y_SLOT = (MAGNITUDE_CYCLE + 1) % F;
  localparam int REACTION_SLOT = REACTION_CYCLE % F;
  localparam int HOME_SUM_SLOT = HOME_SUM_CYCLE % F;

  localparam int X_STAGE = (MAGNITUDE_CYCLE + 1) / F;
  localparam int Y_STAGE = (MAGNITUDE_CYCLE + 2) / F;
  localparam int Z_STAGE = (MAGNITUDE_CYCLE + 3) / F;
  localparam int REACTION_STAGE = (REACTION_CYCLE + 1) / F;
  localparam int HOME_SUM_STAGE = (HOME_SUM_CYCLE + 1) / F;

  // slot counter
  logic in_flight;
  logic advance;
  logic frame_shift;

  // The counter waits at the fetch slot while the array and the FIFO are empty, so an edge that
  // meets an idle array starts at once and always takes the same number of cycles.
  assign advance = !(slot[FETCH_SLOT] && !in_flight && !head_valid);
  assign frame_shift = slot[FETCH_SLOT] && advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= F'(1) << FETCH_SLOT;
    end else if (advance) begin
      slot <= {slot[F-2:0], slot[F-1]};
    end
  end

  // credit reservation
  logic [4:0] reserved;
  logic       home_pending;
  logic       edge_credit;
  logic       home_credit;
  logic       fetch;
  logic       pop_switch;
  logic       reserve_home;

  // The new edge and one credit kept for a home sum must both fit in the credits held.
  assign edge_credit = (reserved + 5'd2) <= {1'b0, credits_held};
  assign home_credit = (reserved + 5'd1) <= {1'b0, credits_held};

  // back-side home: the group whose edges are leaving the FIFO
  logic                back_home_valid;
  logic [ID_BITS-1:0]  back_home_index;
  logic [15:0]         back_home_embedding;

  assign fetch = slot[FETCH_SLOT] && head_valid && !head_switch && edge_credit;
  assign pop_switch = !slot[FETCH_SLOT] && head_valid && head_switch
                   && (!back_home_valid || (!home_pending && home_credit));
  assign reserve_home = pop_switch && back_home_valid;
  assign pop = fetch || pop_switch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + (fetch ? 5'd1 : 5'd0) + (reserve_home ? 5'd1 : 5'd0)
                - (result_sent ? 5'd1 : 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_home_valid <= 1'b0;
    end else if (pop_switch) begin
      back_home_valid <= head_home_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_switch) begin
      back_home_index <= head_index;
      back_home_embedding <= head_embedding;
    end
  end

  // frame stages
  logic [REACTION_STAGE:0]                edge_valid;
  logic [REACTION_STAGE:0][ID_BITS-1:0]   edge_index;
  logic [Z_STAGE:0][DIFF_BITS-1:0]        stage_dx;
  logic [Z_STAGE:0][DIFF_BITS-1:0]        stage_dy;
  logic [Z_STAGE:0][DIFF_BITS-1:0]        stage_dz;
  logic [HOME_SUM_STAGE:0]                switch_valid;
  logic [HOME_SUM_STAGE:0][ID_BITS-1:0]   switch_index;

  assign home_pending = switch_valid[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= '0;
      switch_valid <= '0;
    end else if (frame_shift) begin
      edge_valid <= {edge_valid[REACTION_STAGE-1:0], fetch};
      switch_valid <= {switch_valid[HOME_SUM_STAGE-1:0], 1'b0};
    end else if (reserve_home) begin
      switch_valid[0] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_shift) begin
      edge_index <= {edge_index[REACTION_STAGE-1:0], head_index};
      stage_dx <= {stage_dx[Z_STAGE-1:0], head_dx};
      stage_dy <= {stage_dy[Z_STAGE-1:0], head_dy};
      stage_dz <= {stage_dz[Z_STAGE-1:0], head_dz};
      switch_index <= {switch_index[HOME_SUM_STAGE-1:0], switch_index[0]};
    end else if (reserve_home) begin
      switch_index[0] <= back_home_index;
    end
  end

  assign in_flight = (edge_valid != '0) || (switch_valid != '0);

  // edge register fields for the features
  logic [7:0]  fetched_r2_feature;
  logic [15:0] fetched_embedding;

  always_ff @(posedge clk) begin
    if (frame_shift) begin
      fetched_r2_feature <= head_r2_feature;
      fetched_embedding <= head_embedding;
    end
  end

  assign feature_load = slot[FEATURE_SLOT];
  assign edge_dx = stage_dx[0];
  assign edge_dy = stage_dy[0];
  assign edge_dz = stage_dz[0];
  assign edge_r2_feature = fetched_r2_feature;
  assign edge_embedding = fetched_embedding;
  assign home_embedding = back_home_embedding;

  // force stage operands (z in the remaining cycle) and result strobes
  // The operand selects are registered from the slot that follows in the table. They can differ
  // from the counter only after it has waited, and it waits only while no edge is in flight.
  logic select_x;
  logic select_y;

  always_ff @(posedge clk) begin
    select_x <= slot[(X_SLOT + F - 1) % F];
    select_y <= slot[(Y_SLOT + F - 1) % F];
  end

  assign force_operand = select_x ? stage_dx[X_STAGE]
                       : select_y ? stage_dy[Y_STAGE]
                       : stage_dz[Z_STAGE];

  assign reaction_load = slot[REACTION_SLOT] && edge_valid[REACTION_STAGE];
  assign reaction_index = edge_index[REACTION_STAGE];
  assign home_sum_load = slot[HOME_SUM_SLOT] && switch_valid[HOME_SUM_STAGE];
  assign home_sum_index = switch_index[HOME_SUM_STAGE];

  assign busy = !slot[FETCH_SLOT] || in_flight;

  // The checks start at the first reset. Inside the macro the tile's state is random until its reset arrives,
  // and a gate-level run of the top from random flops fired them at time 0 (run 018).
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // Every result in flight holds a credit.
  credit_reservation: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    reserved <= {1'b0, credits_held});

endmodule
