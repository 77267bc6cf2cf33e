// Feeder: group walk over the cell tables and broadcast word issue
//
// The feeder takes the home particles eight at a time and broadcasts, one word
// per cycle, every record of the cells around each group from the home region
// and from every halo run, with explicit loads and one switch per group. The
// regions take turns word by word. Group windows and halo ranges are found one
// group ahead of the stream, and read data passes a small skid queue so that
// hold never loses or repeats a word.
module emt_feeder
  import emt_pkg::HALO_RUNS;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // walk control
  input  logic                                  start,
  output logic                                  walking,

  // cell tables
  input  logic [8:0]                            home_count,
  input  logic [15:0][8:0]                      home_cell_end,
  input  logic [3:0][HALO_RUNS-1:0]             run_valid,
  input  logic [3:0][HALO_RUNS-1:0]             run_stack,
  input  logic [3:0][HALO_RUNS-1:0][6:0]        run_first,
  input  logic [3:0][HALO_RUNS-1:0][15:0][7:0]  run_cell_end,

  // position memory reads
  output logic                                  home_read_enable,
  output logic [7:0]                            home_read_address,
  input  logic [63:0]                           home_read_data,
  output logic                                  ne_read_enable,
  output logic [7:0]                            ne_read_address,
  input  logic [63:0]                           ne_read_data,
  output logic                                  sw_read_enable,
  output logic [7:0]                            sw_read_address,
  input  logic [63:0]                           sw_read_data,

  // broadcast
  output logic                                  feed_valid,
  output logic [1:0]                            feed_kind,
  output logic [7:0]                            feed_capture,
  output logic [9:0]                            feed_index,
  output logic [63:0]                           feed_data,
  input  logic                                  feed_hold,

  // configuration words
  input  logic                                  config_valid,
  input  logic [5:0]                            config_address,
  input  logic [63:0]                           config_data,
  output logic                                  config_ready
);

  logic       start_walk;

  // group window
  logic       window_valid;
  logic       window_cells_valid;
  logic [4:0] window_group;
  logic       window_final;
  logic [3:0] window_first_cell;
  logic [3:0] window_last_cell;
  logic [7:0] window_home_start;
  logic [7:0] window_home_span;
  logic       window_home_any;
  logic [7:0] window_load_start;
  logic [7:0] window_load_span;
  logic       window_load_any;
  logic       window_take;

  // halo ranges, one pending run per region
  logic            next_ready;
  logic [3:0]      region_any;
  logic [3:0]      region_stack;
  logic [3:0][7:0] region_start;
  logic [3:0][7:0] region_span;
  logic [3:0]      region_take;
  logic            group_advance;

  // read requests
  logic       request_ready;
  logic       request_take;
  logic       request_valid;
  logic       request_home;
  logic       request_ne;
  logic       request_sw;
  logic [7:0] request_address;
  logic [1:0] request_kind;
  logic [9:0] request_index;
  logic       request_capture;
  logic       stream_done;
  logic       buffer_empty;

  // A start during a walk is ignored.
  assign start_walk = start && !walking;

  always_ff @(posedge clk) begin
    if (!rst_n)
      walking <= 1'b0;
    else if (start_walk)
      walking <= 1'b1;
    else if (stream_done && !request_valid && buffer_empty)
      walking <= 1'b0;
  end

  emt_feeder_window u_window (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (start_walk),
    .home_count        (home_count),
    .home_cell_end     (home_cell_end),
    .window_take       (window_take),
    .window_valid      (window_valid),
    .window_cells_valid (window_cells_valid),
    .window_group      (window_group),
    .window_final      (window_final),
    .window_first_cell (window_first_cell),
    .window_last_cell  (window_last_cell),
    .window_home_start (window_home_start),
    .window_home_span  (window_home_span),
    .window_home_any   (window_home_any),
    .window_load_start (window_load_start),
    .window_load_span  (window_load_span),
    .window_load_any   (window_load_any)
  );

  emt_feeder_halo u_halo (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (start_walk),
    .run_valid         (run_valid),
    .run_stack         (run_stack),
    .run_first         (run_first),
    .run_cell_end      (run_cell_end),
    .window_cells_valid (window_cells_valid),
    .window_first_cell (window_first_cell),
    .window_last_cell  (window_last_cell),
    .region_take       (region_take),
    .group_advance     (group_advance),
    .next_ready        (next_ready),
    .region_any        (region_any),
    .region_stack      (region_stack),
    .region_start      (region_start),
    .region_span       (region_span)
  );

  emt_feeder_stream u_stream (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (start_walk),
    .home_count        (home_count),
    .window_valid      (window_valid),
    .window_group      (window_group),
    .window_final      (window_final),
    .window_home_start (window_home_start),
    .window_home_span  (window_home_span),
    .window_home_any   (window_home_any),
    .window_load_start (window_load_start),
    .window_load_span  (window_load_span),
    .window_load_any   (window_load_any),
    .window_take       (window_take),
    .next_ready        (next_ready),
    .region_any        (region_any),
    .region_stack      (region_stack),
    .region_start      (region_start),
    .region_span       (region_span),
    .region_take       (region_take),
    .group_advance     (group_advance),
    .request_ready     (request_ready),
    .request_take      (request_take),
    .request_valid     (request_valid),
    .request_home      (request_home),
    .request_ne        (request_ne),
    .request_sw        (request_sw),
    .request_address   (request_address),
    .request_kind      (request_kind),
    .request_index     (request_index),
    .request_capture   (request_capture),
    .stream_done       (stream_done)
  );

  // One address register serves all three position memories.
  assign home_read_enable = request_home;
  assign home_read_address = request_address;
  assign ne_read_enable = request_ne;
  assign ne_read_address = request_address;
  assign sw_read_enable = request_sw;
  assign sw_read_address = request_address;

  emt_feeder_issue u_issue (
    .clk             (clk),
    .rst_n           (rst_n),
    .request_take    (request_take),
    .request_valid   (request_valid),
    .request_home    (request_home),
    .request_ne      (request_ne),
    .request_sw      (request_sw),
    .request_kind    (request_kind),
    .request_index   (request_index),
    .request_capture (request_capture),
    .request_ready   (request_ready),
    .buffer_empty    (buffer_empty),
    .home_read_data  (home_read_data),
    .ne_read_data    (ne_read_data),
    .sw_read_data    (sw_read_data),
    .config_enable   (!walking),
    .config_valid    (config_valid),
    .config_address  (config_address),
    .config_data     (config_data),
    .config_ready    (config_ready),
    .feed_valid      (feed_valid),
    .feed_kind       (feed_kind),
    .feed_capture    (feed_capture),
    .feed_index      (feed_index),
    .feed_data       (feed_data),
    .feed_hold       (feed_hold)
  );

endmodule
