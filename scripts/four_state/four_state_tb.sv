// Four-state reset bench: from power-up with every flop unknown, control outputs must be known once reset acts
`timescale 1ns/1ps

module four_state_tb;

  localparam int RESET_EDGES = 4;
  localparam int EDGES_AFTER_RELEASE = 50;

  logic clk;
  logic rst_n;
  int edges;

  // CHECKED, the unknown flags, each output's first checked edge and report_signals come with the instance
  // written for the netlist
  `include "four_state_dut.svh"

  int unknown_cycles [CHECKED];
  int first_unknown [CHECKED];

  task automatic report_signal(string name, int index);
    if (unknown_cycles[index] == 0)
      $display("SIGNAL %s PASS", name);
    else
      $display("SIGNAL %s FAIL unknown in %0d cycles, first after edge %0d", name, unknown_cycles[index],
               first_unknown[index]);
  endtask

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    edges = 0;
    for (int index = 0; index < CHECKED; index++) begin
      unknown_cycles[index] = 0;
      first_unknown[index] = -1;
    end
  end

  // Power-up state before the first edge, to show that the flops start unknown
  initial begin
    #1;
    $display("POWER-UP %0d of %0d checked outputs unknown", $countones(unknown), CHECKED);
  end

  always #5 clk = ~clk;

  always @(posedge clk)
    edges = edges + 1;

  // Check between edges, then release reset after its fourth edge
  always @(negedge clk) begin
    for (int index = 0; index < CHECKED; index++) begin
      if (edges >= first_checked[index]) begin
        if (unknown[index]) begin
          if (unknown_cycles[index] == 0)
            first_unknown[index] = edges;
          unknown_cycles[index] = unknown_cycles[index] + 1;
        end
      end
    end
    if (edges == RESET_EDGES)
      rst_n = 1'b1;
    if (edges == RESET_EDGES + EDGES_AFTER_RELEASE) begin
      report_signals();
      $display("FOUR STATE DONE %0d edges, reset low for %0d", edges, RESET_EDGES);
      $finish;
    end
  end

endmodule
