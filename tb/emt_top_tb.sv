// Self-checking testbench of the Strathspey-EMT macro
module emt_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import emt_model_pkg::*;
  import emt_bench_pkg::*;
  import emt_top_runs_pkg::*;

  // We start clk at 0 in its declaration. The gate-level runs set every variable to ones at time 0, and a first
  // assignment of 0 would then be a falling edge that moves the cycle count one cycle ahead of the link agents.
  logic clk = 1'b0;
  logic rst_n;
  logic scan_en;
  logic [17:0] scan_in;
  logic [17:0] scan_out;

  logic link_n_in_valid;
  logic link_n_in_head;
  logic [63:0] link_n_in_data;
  logic link_n_in_credit;
  logic link_n_in_ready;
  logic link_n_out_valid;
  logic link_n_out_head;
  logic [63:0] link_n_out_data;
  logic link_n_out_credit;
  logic link_n_out_ready;
  logic link_e_in_valid;
  logic link_e_in_head;
  logic [63:0] link_e_in_data;
  logic link_e_in_credit;
  logic link_e_in_ready;
  logic link_e_out_valid;
  logic link_e_out_head;
  logic [63:0] link_e_out_data;
  logic link_e_out_credit;
  logic link_e_out_ready;
  logic link_s_in_valid;
  logic link_s_in_head;
  logic [63:0] link_s_in_data;
  logic link_s_in_credit;
  logic link_s_in_ready;
  logic link_s_out_valid;
  logic link_s_out_head;
  logic [63:0] link_s_out_data;
  logic link_s_out_credit;
  logic link_s_out_ready;
  logic link_w_in_valid;
  logic link_w_in_head;
  logic [63:0] link_w_in_data;
  logic link_w_in_credit;
  logic link_w_in_ready;
  logic link_w_out_valid;
  logic link_w_out_head;
  logic [63:0] link_w_out_data;
  logic link_w_out_credit;
  logic link_w_out_ready;

  emt_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .link_n_in_valid   (link_n_in_valid),
    .link_n_in_head    (link_n_in_head),
    .link_n_in_data    (link_n_in_data),
    .link_n_in_credit  (link_n_in_credit),
    .link_n_in_ready   (link_n_in_ready),
    .link_n_out_valid  (link_n_out_valid),
    .link_n_out_head   (link_n_out_head),
    .link_n_out_data   (link_n_out_data),
    .link_n_out_credit (link_n_out_credit),
    .link_n_out_ready  (link_n_out_ready),
    .link_e_in_valid   (link_e_in_valid),
    .link_e_in_head    (link_e_in_head),
    .link_e_in_data    (link_e_in_data),
    .link_e_in_credit  (link_e_in_credit),
    .link_e_in_ready   (link_e_in_ready),
    .link_e_out_valid  (link_e_out_valid),
    .link_e_out_head   (link_e_out_head),
    .link_e_out_data   (link_e_out_data),
    .link_e_out_credit (link_e_out_credit),
    .link_e_out_ready  (link_e_out_ready),
    .link_s_in_valid   (link_s_in_valid),
    .link_s_in_head    (link_s_in_head),
    .link_s_in_data    (link_s_in_data),
    .link_s_in_credit  (link_s_in_credit),
    .link_s_in_ready   (link_s_in_ready),
    .link_s_out_valid  (link_s_out_valid),
    .link_s_out_head   (link_s_out_head),
    .link_s_out_data   (link_s_out_data),
    .link_s_out_credit (link_s_out_credit),
    .link_s_out_ready  (link_s_out_ready),
    .link_w_in_valid   (link_w_in_valid),
    .link_w_in_head    (link_w_in_head),
    .link_w_in_data    (link_w_in_data),
    .link_w_in_credit  (link_w_in_credit),
    .link_w_in_ready   (link_w_in_ready),
    .link_w_out_valid  (link_w_out_valid),
    .link_w_out_head   (link_w_out_head),
    .link_w_out_data   (link_w_out_data),
    .link_w_out_credit (link_w_out_credit),
    .link_w_out_ready  (link_w_out_ready)
  );

  emt_link_bfm u_link_n (
    .clk             (clk),
    .rst_n           (rst_n),
    .link_code       (3'd1),
    .peer_in_valid   (link_n_in_valid),
    .peer_in_head    (link_n_in_head),
    .peer_in_data    (link_n_in_data),
    .peer_in_credit  (link_n_in_credit),
    .peer_in_ready   (link_n_in_ready),
    .peer_out_valid  (link_n_out_valid),
    .peer_out_head   (link_n_out_head),
    .peer_out_data   (link_n_out_data),
    .peer_out_credit (link_n_out_credit),
    .peer_out_ready  (link_n_out_ready)
  );

  emt_link_bfm u_link_e (
    .clk             (clk),
    .rst_n           (rst_n),
    .link_code       (3'd2),
    .peer_in_valid   (link_e_in_valid),
    .peer_in_head    (link_e_in_head),
    .peer_in_data    (link_e_in_data),
    .peer_in_credit  (link_e_in_credit),
    .peer_in_ready   (link_e_in_ready),
    .peer_out_valid  (link_e_out_valid),
    .peer_out_head   (link_e_out_head),
    .peer_out_data   (link_e_out_data),
    .peer_out_credit (link_e_out_credit),
    .peer_out_ready  (link_e_out_ready)
  );

  emt_link_bfm u_link_s (
    .clk             (clk),
    .rst_n           (rst_n),
    .link_code       (3'd3),
    .peer_in_valid   (link_s_in_valid),
    .peer_in_head    (link_s_in_head),
    .peer_in_data    (link_s_in_data),
    .peer_in_credit  (link_s_in_credit),
    .peer_in_ready   (link_s_in_ready),
    .peer_out_valid  (link_s_out_valid),
    .peer_out_head   (link_s_out_head),
    .peer_out_data   (link_s_out_data),
    .peer_out_credit (link_s_out_credit),
    .peer_out_ready  (link_s_out_ready)
  );

  emt_link_bfm u_link_w (
    .clk             (clk),
    .rst_n           (rst_n),
    .link_code       (3'd4),
    .peer_in_valid   (link_w_in_valid),
    .peer_in_head    (link_w_in_head),
    .peer_in_data    (link_w_in_data),
    .peer_in_credit  (link_w_in_credit),
    .peer_in_ready   (link_w_in_ready),
    .peer_out_valid  (link_w_out_valid),
    .peer_out_head   (link_w_out_head),
    .peer_out_data   (link_w_out_data),
    .peer_out_credit (link_w_out_credit),
    .peer_out_ready  (link_w_out_ready)
  );

  real period_ns;
  string test_name;
  int watchdog_cycles;
  int first_cycle;
  emt_top_runs runs;

  // start of the link agents' history and what it must hold
  int reset_low_edges = 0;
  int history_first = -100;
  int agent_flits[5] = '{0, 0, 0, 0, 0};
  bit history_wrong[5] = '{0, 0, 0, 0, 0};

  // The link agent keeps one history sample a cycle from the fourth rising edge that samples rst_n low, the first
  // at which the reset has acted on every output, and reads it at the cycle numbers of the flits. That edge must
  // therefore be cycle 0, and entry k the sample of cycle k. Called at each falling edge, before the cycle count
  // moves on.
  function automatic void check_histories();
    emt_link_agent agent[5];
    bit took;
    agent[LINK_N] = u_link_n.agent;
    agent[LINK_E] = u_link_e.agent;
    agent[LINK_S] = u_link_s.agent;
    agent[LINK_W] = u_link_w.agent;
    for (int l = LINK_N; l <= LINK_W; l++) begin
      if (agent[l] == null)
        continue;
      took = agent[l].flits_received != agent_flits[l];
      agent_flits[l] = agent[l].flits_received;
      if (history_wrong[l] || history_first == -100)
        continue;
      if (history_first != 0 || agent[l].history_owner.size() != bench_cycle + 1 ||
          agent[l].history_valid.size() != bench_cycle + 1 || agent[l].history_credit.size() != bench_cycle + 1 ||
          agent[l].history_valid[bench_cycle] != took) begin
        bench_error({$sformatf("link %s: history of %0d samples in cycle %0d, last flit %0b, ", link_name(l),
                               agent[l].history_owner.size(), bench_cycle, agent[l].history_valid[$]),
                     $sformatf("expected %0d, last flit %0b, from cycle 0 at the fourth rising edge with rst_n low ",
                               bench_cycle + 1, took),
                     $sformatf("(here cycle %0d)", history_first)});
        history_wrong[l] = 1;
      end
    end
  endfunction

  assign rst_n = bench_reset_n;

  // clock and cycle count
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.937;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // We count the reset's edges as the link agents do, at the rising edge, so that an extra falling edge shows up
  // as a first history sample away from cycle 0.
  always @(posedge clk) begin
    reset_low_edges = rst_n ? 0 : reset_low_edges + 1;
    if (history_first == -100 && reset_low_edges == 4)
      history_first = bench_cycle;
  end

  always @(negedge clk) begin
    check_histories();
    bench_cycle = bench_cycle + 1;
    -> bench_tick;
  end

  always @(posedge clk) begin
    if (watchdog_cycles > 0 && bench_cycle > watchdog_cycles) begin
      bench_error($sformatf("watchdog: run %s still busy after %0d cycles", test_name, watchdog_cycles));
      runs.report_pending();
      runs.finish_run();
    end
  end

  // The link model keeps its history from its fourth sample on, so we count cycles from -3 to line that history
  // up with the cycle numbers of its flits. A bad input starts the count elsewhere.
  initial begin
    bench_reset_n = 0;
    if (!$value$plusargs("first_cycle=%d", first_cycle))
      first_cycle = -3;
    bench_cycle = first_cycle;
    scan_en = 0;
    scan_in = '0;
    watchdog_cycles = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "dense";
    runs = new(test_name);
    @(negedge clk);
    runs.link[LINK_N] = u_link_n.agent;
    runs.link[LINK_E] = u_link_e.agent;
    runs.link[LINK_S] = u_link_s.agent;
    runs.link[LINK_W] = u_link_w.agent;
    case (test_name)
      "dense": watchdog_cycles = 300000;
      "workload": watchdog_cycles = 200000;
      "same_particle", "boundary", "done_wait": watchdog_cycles = 160000;
      "sparse", "timesteps": watchdog_cycles = 120000;
      default: watchdog_cycles = 80000;
    endcase
    runs.run();
  end

endmodule
