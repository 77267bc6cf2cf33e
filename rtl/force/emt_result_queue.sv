// Eight-entry result buffer of one tile, with its credit return.
// The buffer is a body of six entries and an output stage of two, which the update arbiter reads through a 2:1
// select between flops. A result is offered in the cycle after its push, as from a plain buffer: it is written
// straight into the output stage when the body is empty and the stage has room, and otherwise into the body,
// whose head moves into the stage whenever the stage has room. That room is a flop, so the arbiter's pop, which
// comes late in the cycle, reaches only the stage's count and read pointer, and never an entry's clock gate.
module emt_result_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic        push_home,
  input  logic [9:0]  push_index,
  input  logic [62:0] push_force,
  output logic        head_valid,
  output logic        head_home,
  output logic [9:0]  head_index,
  output logic [62:0] head_force,
  input  logic        pop,
  output logic        credit
);

  localparam int BODY_ENTRIES = 6;

  logic [73:0] push_entry;

  assign push_entry = {push_home, push_index, push_force};

  // body
  logic [BODY_ENTRIES-1:0][73:0] body;
  logic [2:0]                    body_write_pointer;
  logic [2:0]                    body_read_pointer;
  logic [2:0]                    body_count;
  logic                          body_held;

  // output stage
  logic [1:0][73:0] stage;
  logic             stage_write_pointer;
  logic             stage_read_pointer;
  logic [1:0]       stage_count;
  logic [1:0]       stage_count_next;
  logic             stage_room;

  // A push goes to the stage when the body is empty and the stage has room; else the body's head moves there when
  // the stage has room. Neither choice waits for the pop.
  logic        push_to_stage;
  logic        body_write;
  logic        body_move;
  logic        stage_write;
  logic [73:0] stage_in;

  assign push_to_stage = push && !body_held && stage_room;
  assign body_move = body_held && stage_room;
  assign body_write = push && !push_to_stage;
  assign stage_write = push_to_stage || body_move;
  assign stage_in = body_held ? body[body_read_pointer] : push_entry;

  assign stage_count_next = stage_count + 2'(stage_write) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      body_write_pointer <= '0;
      body_read_pointer <= '0;
      body_count <= '0;
      body_held <= 1'b0;
      stage_write_pointer <= 1'b0;
      stage_read_pointer <= 1'b0;
      stage_count <= '0;
      stage_room <= 1'b1;
      credit <= 1'b0;
    end else begin
      if (body_write)
        body_write_pointer <= (body_write_pointer == 3'(BODY_ENTRIES - 1)) ? 3'd0 : body_write_pointer + 3'd1;
      if (body_move)
        body_read_pointer <= (body_read_pointer == 3'(BODY_ENTRIES - 1)) ? 3'd0 : body_read_pointer + 3'd1;
      body_count <= body_count + 3'(body_write) - 3'(body_move);
      body_held <= (body_count + 3'(body_write) - 3'(body_move)) != 3'd0;
      stage_write_pointer <= stage_write_pointer ^ stage_write;
      stage_read_pointer <= stage_read_pointer ^ pop;
      stage_count <= stage_count_next;
      stage_room <= (stage_count_next != 2'd2);
      credit <= pop;
    end
  end

  // Each entry loads on its own gated clock, so the storage needs no hold multiplexer.
  for (genvar slot = 0; slot < BODY_ENTRIES; slot++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [73:0] entry;

    assign entry_write = body_write && (body_write_pointer == 3'(slot));

    emt_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_entry;
    end

    assign body[slot] = entry;
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_stage
    logic        entry_write;
    logic        entry_clk;
    logic [73:0] entry;

    assign entry_write = stage_write && (stage_write_pointer == 1'(slot));

    emt_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= stage_in;
    end

    assign stage[slot] = entry;
  end

  assign head_valid = (stage_count != 2'd0);
  assign {head_home, head_index, head_force} = stage[stage_read_pointer];

  // The tile sends only against credits, so the entries plus the credit still on its way back never exceed eight.
  overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(push && ((4'(body_count) + 4'(stage_count)) == 4'd8)));

  credit_bound : assert property (@(posedge clk) disable iff (!rst_n)
    (4'(body_count) + 4'(stage_count) + 4'(credit)) <= 4'd8);

  pop_when_empty : assert property (@(posedge clk) disable iff (!rst_n) !pop || head_valid);

  // The stage holds the oldest results, so it is never empty while the body holds any.
  stage_first : assert property (@(posedge clk) disable iff (!rst_n) !body_held || (stage_count != 2'd0));

  stage_flags : assert property (@(posedge clk) disable iff (!rst_n)
    (stage_count <= 2'd2) && (stage_room == (stage_count != 2'd2)) && (body_held == (body_count != 3'd0))
    && (body_count <= 3'(BODY_ENTRIES))
    && ((2'(stage_write_pointer) + 2'd2 - 2'(stage_read_pointer)) % 2'd2 == stage_count % 2'd2));

endmodule
