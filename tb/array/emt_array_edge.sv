// Facing link ports of two abutted copies, wired pin to pin, with a monitor for each direction
module emt_array_edge
  import emt_array_pkg::*;
#(
  parameter int LOWER_COPY = 0,
  parameter int LOWER_EDGE = 1,
  parameter int UPPER_COPY = 2,
  parameter int UPPER_EDGE = 3
) (
  input  logic        clk,
  input  logic        lower_reset_n,
  input  logic        upper_reset_n,
  input  int          fault,

  input  logic        lower_out_valid,
  input  logic        lower_out_head,
  input  logic [63:0] lower_out_data,
  input  logic        lower_out_credit,
  input  logic        lower_out_ready,
  output logic        lower_in_valid,
  output logic        lower_in_head,
  output logic [63:0] lower_in_data,
  output logic        lower_in_credit,
  output logic        lower_in_ready,

  input  logic        upper_out_valid,
  input  logic        upper_out_head,
  input  logic [63:0] upper_out_data,
  input  logic        upper_out_credit,
  input  logic        upper_out_ready,
  output logic        upper_in_valid,
  output logic        upper_in_head,
  output logic [63:0] upper_in_data,
  output logic        upper_in_credit,
  output logic        upper_in_ready
);
  timeunit 1ns;
  timeprecision 1ps;

  emt_channel_monitor upward;
  emt_channel_monitor downward;

  // lower copy to upper copy, where a bad input lets the ready fall with the lower copy's rst_n
  assign upper_in_valid = lower_out_valid;
  assign upper_in_head = lower_out_head;
  assign upper_in_data = lower_out_data;
  assign upper_in_credit = lower_out_credit;
  assign upper_in_ready = (fault == FAULT_EARLY_READY) ? lower_out_ready && lower_reset_n : lower_out_ready;

  // upper copy to lower copy, where the bad-input runs place their faults
  logic [63:0] swapped_data;

  always_comb begin
    swapped_data = upper_out_data;
    swapped_data[40] = upper_out_data[41];
    swapped_data[41] = upper_out_data[40];
  end

  // Faults on the flits that follow a reset of the lower copy, from the rise of its ready: one payload flit
  // dropped, one header flag cleared, every flit three cycles late, or every flit dropped. The first reset does
  // not count.
  bit lower_reset_previous = 0;
  bit lower_reset_fell = 0;
  bit lower_ready_fell = 0;
  bit fault_spent = 0;
  bit delayed_valid[3] = '{0, 0, 0};
  bit delayed_head[3] = '{0, 0, 0};
  logic [63:0] delayed_data[3] = '{'0, '0, '0};
  logic after_cut;
  logic drop_flit;
  logic clear_head;
  logic delay_flits;

  assign after_cut = lower_ready_fell && lower_out_ready;
  assign drop_flit = after_cut && upper_out_valid && (fault == FAULT_STOP_AFTER_CUT ||
                                                      fault == FAULT_DROP_AFTER_CUT && !fault_spent && !upper_out_head);
  assign clear_head = fault == FAULT_HEAD_AFTER_CUT && after_cut && !fault_spent && upper_out_valid && upper_out_head;
  assign delay_flits = fault == FAULT_DELAY_AFTER_CUT && after_cut;

  always @(posedge clk) begin
    if (lower_reset_previous && !lower_reset_n)
      lower_reset_fell <= 1;
    if (lower_reset_fell && !lower_out_ready)
      lower_ready_fell <= 1;
    lower_reset_previous <= lower_reset_n;
    if (drop_flit || clear_head)
      fault_spent <= 1;
    delayed_valid <= '{upper_out_valid, delayed_valid[0], delayed_valid[1]};
    delayed_head <= '{upper_out_head, delayed_head[0], delayed_head[1]};
    delayed_data <= '{upper_out_data, delayed_data[0], delayed_data[1]};
  end

  assign lower_in_valid = delay_flits ? delayed_valid[2] : upper_out_valid && !drop_flit;
  assign lower_in_head = delay_flits ? delayed_head[2] : upper_out_head && !clear_head;
  assign lower_in_data = delay_flits ? delayed_data[2] : (fault == FAULT_SWAP_DATA) ? swapped_data : upper_out_data;
  assign lower_in_credit = (fault == FAULT_STUCK_CREDIT) ? 1'b0 : upper_out_credit;
  assign lower_in_ready = upper_out_ready;

  // the runs name the monitors once they hold them
  initial begin
    upward = new("upward");
    downward = new("downward");
  end

  // both monitors see the wires as the receiving copy does
  always @(posedge clk) begin
    upward.step(upper_in_valid, upper_in_head, upper_in_data, upper_in_ready, lower_reset_n, lower_in_credit,
                lower_in_ready, upper_reset_n);
    downward.step(lower_in_valid, lower_in_head, lower_in_data, lower_in_ready, upper_reset_n, upper_in_credit,
                  upper_in_ready, lower_reset_n);
  end

endmodule
