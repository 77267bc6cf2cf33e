// Self-checking testbench of the Strathspey-EMT macro
module emt_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import emt_model_pkg::*;
  import emt_bench_pkg::*;
  import emt_top_runs_pkg::*;

  logic clk;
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
  emt_top_runs runs;

  assign rst_n = bench_reset_n;

  // clock and cycle count
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.937;
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(negedge clk) begin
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

  initial begin
    bench_reset_n = 0;
    bench_cycle = -1;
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
      "dense", "workload": watchdog_cycles = 200000;
      "sparse", "timesteps": watchdog_cycles = 120000;
      default: watchdog_cycles = 80000;
    endcase
    runs.run();
  end

endmodule
