// Edge FIFO between the pair test and the MLP array. Each entry sits behind its own clock gate,
// which opens only for a write to that entry, so the storage needs no hold multiplexer. The count
// feeds the tile's hold level.
module emt_edge_fifo
  import emt_pkg::*;
#(
  parameter int DEPTH = 16  // a power of two, so the pointers wrap by themselves
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // write port from the pair test
  input  logic                 write_valid,
  input  logic                 write_accept,
  input  logic                 write_switch,
  input  logic                 write_home_valid,
  input  logic [DIFF_BITS-1:0] write_dx,
  input  logic [DIFF_BITS-1:0] write_dy,
  input  logic [DIFF_BITS-1:0] write_dz,
  input  logic [7:0]           write_r2_feature,
  input  logic [15:0]          write_embedding,
  input  logic [ID_BITS-1:0]   write_index,

  // head entry and pop
  input  logic                 pop,
  output logic                 head_valid,
  output logic                 head_switch,
  output logic                 head_home_valid,
  output logic [DIFF_BITS-1:0] head_dx,
  output logic [DIFF_BITS-1:0] head_dy,
  output logic [DIFF_BITS-1:0] head_dz,
  output logic [7:0]           head_r2_feature,
  output logic [15:0]          head_embedding,
  output logic [ID_BITS-1:0]   head_index,

  output logic [$clog2(DEPTH + 1)-1:0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int ENTRY_BITS = 2 + 3 * DIFF_BITS + 8 + 16 + ID_BITS;

  logic [DEPTH-1:0][ENTRY_BITS-1:0] stored;
  logic [POINTER_BITS-1:0]          write_pointer;
  logic [POINTER_BITS-1:0]          read_pointer;
  logic                             full;
  logic [ENTRY_BITS-1:0]            write_entry;
  logic [ENTRY_BITS-1:0]            head_entry;

  assign full = (count == COUNT_BITS'(DEPTH));

  // We store every arriving word in the free slot at the write pointer and advance the pointer
  // only when the pair test accepts it, so the late cutoff result drives the pointer and the
  // count but never the entry clock gates.
  assign write_entry = {write_switch, write_home_valid, write_index, write_embedding,
                        write_r2_feature, write_dz, write_dy, write_dx};

  // entries
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic                  entry_write;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    assign entry_write = write_valid && !full && (write_pointer == POINTER_BITS'(slot));

    emt_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_entry;
    end

    assign stored[slot] = entry;
  end

  // pointers and count
  // The pair test decides late in the cycle, so the decision is registered here and added to the
  // write pointer and the count in the next cycle. The sums give the same pointer and count in
  // every cycle as an immediate update would, while the late input ends at a flop.
  logic                    accepted;
  logic [POINTER_BITS-1:0] write_base;
  logic [COUNT_BITS-1:0]   count_base;

  assign write_pointer = write_base + POINTER_BITS'(accepted);
  assign count = count_base + COUNT_BITS'(accepted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      write_base <= '0;
      read_pointer <= '0;
      count_base <= '0;
    end else begin
      accepted <= write_accept;
      write_base <= write_pointer;
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count_base <= count - COUNT_BITS'(pop);
    end
  end

  // head entry
  assign head_entry = stored[read_pointer];
  assign head_valid = accepted || (count_base != '0);
  assign {head_switch, head_home_valid, head_index, head_embedding, head_r2_feature,
          head_dz, head_dy, head_dx} = head_entry;

  // The checks start at the first reset. Inside the macro the tile's state is random until its reset arrives,
  // and a gate-level run of the top from random flops fired them at time 0 (run 018).
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // Hold must keep every accepted word inside the FIFO.
  fifo_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !write_accept || !full);

  fifo_underflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !pop || head_valid);

endmodule
