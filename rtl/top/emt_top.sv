// Strathspey-EMT macro: eight tiles, the spine, the feeder, the force unit, four links and the top's control.
// rst_n passes a register stage at mid-south and then one stage beside each tile and one for the top's units, all
// holding the same value, so the whole macro leaves reset on one edge.
module emt_top
  import emt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out,

  // north link
  input  logic        link_n_in_valid,
  input  logic        link_n_in_head,
  input  logic [63:0] link_n_in_data,
  input  logic        link_n_in_credit,
  input  logic        link_n_in_ready,
  output logic        link_n_out_valid,
  output logic        link_n_out_head,
  output logic [63:0] link_n_out_data,
  output logic        link_n_out_credit,
  output logic        link_n_out_ready,

  // east link
  input  logic        link_e_in_valid,
  input  logic        link_e_in_head,
  input  logic [63:0] link_e_in_data,
  input  logic        link_e_in_credit,
  input  logic        link_e_in_ready,
  output logic        link_e_out_valid,
  output logic        link_e_out_head,
  output logic [63:0] link_e_out_data,
  output logic        link_e_out_credit,
  output logic        link_e_out_ready,

  // south link
  input  logic        link_s_in_valid,
  input  logic        link_s_in_head,
  input  logic [63:0] link_s_in_data,
  input  logic        link_s_in_credit,
  input  logic        link_s_in_ready,
  output logic        link_s_out_valid,
  output logic        link_s_out_head,
  output logic [63:0] link_s_out_data,
  output logic        link_s_out_credit,
  output logic        link_s_out_ready,

  // west link
  input  logic        link_w_in_valid,
  input  logic        link_w_in_head,
  input  logic [63:0] link_w_in_data,
  input  logic        link_w_in_credit,
  input  logic        link_w_in_ready,
  output logic        link_w_out_valid,
  output logic        link_w_out_head,
  output logic [63:0] link_w_out_data,
  output logic        link_w_out_credit,
  output logic        link_w_out_ready
);

  // Reset stages. The port stage sits at mid-south. Its copies, one beside each tile and one for the top's units,
  // give the long wires a cycle of their own: from the port stage alone, the reset reached the far tiles 74 ps
  // late after the tree (run 014). The copies hold equal values, so keep stops synthesis from merging them.
  logic       core_rst_n;
  logic [7:0] tile_rst_n;
  logic       unit_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  for (genvar t = 0; t < 8; t++) begin : g_tile_reset
    (* keep *) always_ff @(posedge clk) tile_rst_n[t] <= core_rst_n;
  end

  (* keep *) always_ff @(posedge clk) unit_rst_n <= core_rst_n;

  // link streams, [n e s w]
  logic [3:0]       receive_valid;
  logic [3:0]       receive_head;
  logic [3:0][63:0] receive_data;
  logic [3:0][3:0]  receive_return_hops;
  logic [3:0][3:0]  receive_class;
  logic [3:0]       receive_ready;
  logic [3:0]       local_valid;
  logic [3:0]       local_head;
  logic [3:0][63:0] local_data;
  logic [3:0][3:0]  local_return_hops;
  logic [3:0][3:0]  local_class;
  logic [3:0]       local_ready;
  logic [3:0]       transmit_valid;
  logic [3:0]       transmit_head;
  logic [3:0]       transmit_last;
  logic [3:0][63:0] transmit_data;
  logic [3:0]       transmit_ready;
  logic [3:0]       cut_packet;
  logic [3:0]       unexpected_packet;
  logic [3:0]       flit_present;
  logic [3:0]       link_live;
  logic [63:0]      pitch;

  // relay buses, named by the link that drives them
  logic [3:0]       relay_valid;
  logic [3:0]       relay_head;
  logic [3:0]       relay_last;
  logic [3:0]       relay_dual;
  logic [3:0][63:0] relay_data;
  logic [3:0]       relay_cut;
  logic [3:0]       relay_sent;
  logic [3:0]       relay_sent_dual;

  emt_link #(
    .EDGE (1)
  ) u_link_n (
    .clk                 (clk),
    .rst_n               (unit_rst_n),
    .scan_en             (scan_en),
    .in_valid            (link_n_in_valid),
    .in_head             (link_n_in_head),
    .in_data             (link_n_in_data),
    .in_credit           (link_n_in_credit),
    .in_ready            (link_n_in_ready),
    .out_valid           (link_n_out_valid),
    .out_head            (link_n_out_head),
    .out_data            (link_n_out_data),
    .out_credit          (link_n_out_credit),
    .out_ready           (link_n_out_ready),
    .local_valid         (receive_valid[0]),
    .local_head          (receive_head[0]),
    .local_data          (receive_data[0]),
    .local_return_hops   (receive_return_hops[0]),
    .local_class         (receive_class[0]),
    .local_ready         (receive_ready[0]),
    .transmit_valid      (transmit_valid[0]),
    .transmit_head       (transmit_head[0]),
    .transmit_last       (transmit_last[0]),
    .transmit_data       (transmit_data[0]),
    .transmit_ready      (transmit_ready[0]),
    .relay_out_valid     (relay_valid[0]),
    .relay_out_head      (relay_head[0]),
    .relay_out_last      (relay_last[0]),
    .relay_out_dual      (relay_dual[0]),
    .relay_out_data      (relay_data[0]),
    .relay_out_cut       (relay_cut[0]),
    .relay_out_sent      (relay_sent[0]),
    .relay_out_sent_dual (relay_sent_dual[0]),
    .relay_in_valid      (relay_valid[2]),
    .relay_in_head       (relay_head[2]),
    .relay_in_last       (relay_last[2]),
    .relay_in_dual       (relay_dual[2]),
    .relay_in_data       (relay_data[2]),
    .relay_in_cut        (relay_cut[2]),
    .relay_in_sent       (relay_sent[2]),
    .relay_in_sent_dual  (relay_sent_dual[2]),
    .pitch               (pitch[15:0]),
    .cut_packet          (cut_packet[0]),
    .unexpected_packet   (unexpected_packet[0]),
    .flit_present        (flit_present[0]),
    .live                (link_live[0])
  );

  emt_link #(
    .EDGE (2)
  ) u_link_e (
    .clk                 (clk),
    .rst_n               (unit_rst_n),
    .scan_en             (scan_en),
    .in_valid            (link_e_in_valid),
    .in_head             (link_e_in_head),
    .in_data             (link_e_in_data),
    .in_credit           (link_e_in_credit),
    .in_ready            (link_e_in_ready),
    .out_valid           (link_e_out_valid),
    .out_head            (link_e_out_head),
    .out_data            (link_e_out_data),
    .out_credit          (link_e_out_credit),
    .out_ready           (link_e_out_ready),
    .local_valid         (receive_valid[1]),
    .local_head          (receive_head[1]),
    .local_data          (receive_data[1]),
    .local_return_hops   (receive_return_hops[1]),
    .local_class         (receive_class[1]),
    .local_ready         (receive_ready[1]),
    .transmit_valid      (transmit_valid[1]),
    .transmit_head       (transmit_head[1]),
    .transmit_last       (transmit_last[1]),
    .transmit_data       (transmit_data[1]),
    .transmit_ready      (transmit_ready[1]),
    .relay_out_valid     (relay_valid[1]),
    .relay_out_head      (relay_head[1]),
    .relay_out_last      (relay_last[1]),
    .relay_out_dual      (relay_dual[1]),
    .relay_out_data      (relay_data[1]),
    .relay_out_cut       (relay_cut[1]),
    .relay_out_sent      (relay_sent[1]),
    .relay_out_sent_dual (relay_sent_dual[1]),
    .relay_in_valid      (relay_valid[3]),
    .relay_in_head       (relay_head[3]),
    .relay_in_last       (relay_last[3]),
    .relay_in_dual       (relay_dual[3]),
    .relay_in_data       (relay_data[3]),
    .relay_in_cut        (relay_cut[3]),
    .relay_in_sent       (relay_sent[3]),
    .relay_in_sent_dual  (relay_sent_dual[3]),
    .pitch               (pitch[31:16]),
    .cut_packet          (cut_packet[1]),
    .unexpected_packet   (unexpected_packet[1]),
    .flit_present        (flit_present[1]),
    .live                (link_live[1])
  );

  emt_link #(
    .EDGE (3)
  ) u_link_s (
    .clk                 (clk),
    .rst_n               (unit_rst_n),
    .scan_en             (scan_en),
    .in_valid            (link_s_in_valid),
    .in_head             (link_s_in_head),
    .in_data             (link_s_in_data),
    .in_credit           (link_s_in_credit),
    .in_ready            (link_s_in_ready),
    .out_valid           (link_s_out_valid),
    .out_head            (link_s_out_head),
    .out_data            (link_s_out_data),
    .out_credit          (link_s_out_credit),
    .out_ready           (link_s_out_ready),
    .local_valid         (receive_valid[2]),
    .local_head          (receive_head[2]),
    .local_data          (receive_data[2]),
    .local_return_hops   (receive_return_hops[2]),
    .local_class         (receive_class[2]),
    .local_ready         (receive_ready[2]),
    .transmit_valid      (transmit_valid[2]),
    .transmit_head       (transmit_head[2]),
    .transmit_last       (transmit_last[2]),
    .transmit_data       (transmit_data[2]),
    .transmit_ready      (transmit_ready[2]),
    .relay_out_valid     (relay_valid[2]),
    .relay_out_head      (relay_head[2]),
    .relay_out_last      (relay_last[2]),
    .relay_out_dual      (relay_dual[2]),
    .relay_out_data      (relay_data[2]),
    .relay_out_cut       (relay_cut[2]),
    .relay_out_sent      (relay_sent[2]),
    .relay_out_sent_dual (relay_sent_dual[2]),
    .relay_in_valid      (relay_valid[0]),
    .relay_in_head       (relay_head[0]),
    .relay_in_last       (relay_last[0]),
    .relay_in_dual       (relay_dual[0]),
    .relay_in_data       (relay_data[0]),
    .relay_in_cut        (relay_cut[0]),
    .relay_in_sent       (relay_sent[0]),
    .relay_in_sent_dual  (relay_sent_dual[0]),
    .pitch               (pitch[47:32]),
    .cut_packet          (cut_packet[2]),
    .unexpected_packet   (unexpected_packet[2]),
    .flit_present        (flit_present[2]),
    .live                (link_live[2])
  );

  emt_link #(
    .EDGE (4)
  ) u_link_w (
    .clk                 (clk),
    .rst_n               (unit_rst_n),
    .scan_en             (scan_en),
    .in_valid            (link_w_in_valid),
    .in_head             (link_w_in_head),
    .in_data             (link_w_in_data),
    .in_credit           (link_w_in_credit),
    .in_ready            (link_w_in_ready),
    .out_valid           (link_w_out_valid),
    .out_head            (link_w_out_head),
    .out_data            (link_w_out_data),
    .out_credit          (link_w_out_credit),
    .out_ready           (link_w_out_ready),
    .local_valid         (receive_valid[3]),
    .local_head          (receive_head[3]),
    .local_data          (receive_data[3]),
    .local_return_hops   (receive_return_hops[3]),
    .local_class         (receive_class[3]),
    .local_ready         (receive_ready[3]),
    .transmit_valid      (transmit_valid[3]),
    .transmit_head       (transmit_head[3]),
    .transmit_last       (transmit_last[3]),
    .transmit_data       (transmit_data[3]),
    .transmit_ready      (transmit_ready[3]),
    .relay_out_valid     (relay_valid[3]),
    .relay_out_head      (relay_head[3]),
    .relay_out_last      (relay_last[3]),
    .relay_out_dual      (relay_dual[3]),
    .relay_out_data      (relay_data[3]),
    .relay_out_cut       (relay_cut[3]),
    .relay_out_sent      (relay_sent[3]),
    .relay_out_sent_dual (relay_sent_dual[3]),
    .relay_in_valid      (relay_valid[1]),
    .relay_in_head       (relay_head[1]),
    .relay_in_last       (relay_last[1]),
    .relay_in_dual       (relay_dual[1]),
    .relay_in_data       (relay_data[1]),
    .relay_in_cut        (relay_cut[1]),
    .relay_in_sent       (relay_sent[1]),
    .relay_in_sent_dual  (relay_sent_dual[1]),
    .pitch               (pitch[63:48]),
    .cut_packet          (cut_packet[3]),
    .unexpected_packet   (unexpected_packet[3]),
    .flit_present        (flit_present[3]),
    .live                (link_live[3])
  );

  // unit clocks
  logic dispatch_clk;
  logic table_clk;
  logic send_clk;
  logic force_clk;
  logic feeder_clk;
  logic spine_clk;

  // dispatch
  logic             node_allowed;
  logic             sum_hold;
  logic [4:0]       region_block;
  logic [3:0]       serial_request;
  logic [3:0]       serial_command;
  logic [3:0]       takeable;
  logic [3:0]       grant;
  logic [3:0]       release_grant;
  logic [3:0]       command_take;
  logic [3:0]       config_word_valid;
  logic             config_word_ready;
  logic [3:0]       node_header;
  logic [3:0]       node_home;
  logic [3:0]       node_record;
  logic             home_accept;
  logic [7:0]       home_address;
  logic [3:0]       halo_accept;
  logic [3:0][7:0]  halo_address;
  logic [3:0]       store_valid;
  logic [3:0]       store_home;
  logic [3:0][7:0]  store_address;
  logic [3:0][63:0] store_data;
  logic [3:0]       store_pop;
  logic [3:0]       store_home_pending;
  logic [3:0]       store_halo_pending;
  logic [3:0]       sum_valid;
  logic [3:0][2:0]  sum_region;
  logic [3:0][7:0]  sum_index;
  logic [3:0][62:0] sum_force;
  logic [3:0]       sum_ready;
  logic [3:0]       sum_discard;
  logic [3:0][4:0]  sum_pending_link;
  logic [4:0]       sum_pending_regions;
  logic [3:0]       node_in_progress;
  logic [3:0]       dispatch_active;
  logic [3:0]       dispatch_cut;
  logic [3:0]       dispatch_unexpected;

  // waiting queues
  logic [3:0]       command_phase;
  logic [3:0]       node_phase;
  logic [3:0]       packet_open;
  logic [3:0]       waiting;
  logic [3:0]       waiting_command;
  logic [3:0]       waiting_cut;

  for (genvar link = 0; link < 4; link++) begin : gen_waiting
    emt_waiting_queue u_waiting_queue (
      .clk                 (clk),
      .rst_n               (unit_rst_n),
      .scan_en             (scan_en),
      .live                (link_live[link]),
      .receive_valid       (receive_valid[link]),
      .receive_head        (receive_head[link]),
      .receive_data        (receive_data[link]),
      .receive_return_hops (receive_return_hops[link]),
      .receive_class       (receive_class[link]),
      .receive_ready       (receive_ready[link]),
      .command_phase       (command_phase[link]),
      .node_phase          (node_phase[link]),
      .packet_open         (packet_open[link]),
      .stream_valid        (local_valid[link]),
      .stream_head         (local_head[link]),
      .stream_data         (local_data[link]),
      .stream_return_hops  (local_return_hops[link]),
      .stream_class        (local_class[link]),
      .stream_ready        (local_ready[link]),
      .waiting             (waiting[link]),
      .command_waiting     (waiting_command[link]),
      .cut                 (waiting_cut[link])
    );
  end

  for (genvar link = 0; link < 4; link++) begin : gen_dispatch
    emt_dispatch u_dispatch (
      .clk                 (dispatch_clk),
      .rst_n               (unit_rst_n),
      .scan_en             (scan_en),
      .live                (link_live[link]),
      .local_valid         (local_valid[link]),
      .local_head          (local_head[link]),
      .local_data          (local_data[link]),
      .local_class         (local_class[link]),
      .local_ready         (local_ready[link]),
      .node_allowed        (node_allowed),
      .sum_hold            (sum_hold),
      .region_block        (region_block),
      .serial_request      (serial_request[link]),
      .serial_command      (serial_command[link]),
      .grant               (grant[link]),
      .release_grant       (release_grant[link]),
      .command_take        (command_take[link]),
      .config_word_valid   (config_word_valid[link]),
      .config_word_ready   (config_word_ready),
      .node_header         (node_header[link]),
      .node_home           (node_home[link]),
      .node_record         (node_record[link]),
      .home_accept         (home_accept),
      .home_address        (home_address),
      .halo_accept         (halo_accept[link]),
      .halo_address        (halo_address[link]),
      .store_valid         (store_valid[link]),
      .store_home          (store_home[link]),
      .store_address       (store_address[link]),
      .store_data          (store_data[link]),
      .store_pop           (store_pop[link]),
      .store_home_pending  (store_home_pending[link]),
      .store_halo_pending  (store_halo_pending[link]),
      .sum_valid           (sum_valid[link]),
      .sum_region          (sum_region[link]),
      .sum_index           (sum_index[link]),
      .sum_force           (sum_force[link]),
      .sum_ready           (sum_ready[link]),
      .sum_discard         (sum_discard[link]),
      .sum_pending_regions (sum_pending_link[link]),
      .packet_open         (packet_open[link]),
      .node_in_progress    (node_in_progress[link]),
      .active              (dispatch_active[link]),
      .cut                 (dispatch_cut[link]),
      .unexpected          (dispatch_unexpected[link])
    );
  end

  assign sum_pending_regions = sum_pending_link[0] | sum_pending_link[1] | sum_pending_link[2] | sum_pending_link[3];

  emt_command_arbiter u_command_arbiter (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .request       (takeable),
    .release_grant (release_grant),
    .grant         (grant)
  );

  // region tables
  logic                       table_clear;
  logic [8:0]                 home_count;
  logic [15:0][8:0]           home_cell_end;
  logic [3:0][HALO_RUNS-1:0]            run_valid;
  logic [3:0][HALO_RUNS-1:0]            run_stack;
  logic [3:0][HALO_RUNS-1:0][6:0]       run_first;
  logic [3:0][HALO_RUNS-1:0][15:0][7:0] run_cell_end;
  logic [3:0][HALO_RUNS-1:0][2:0]       run_source;
  logic [3:0][HALO_RUNS-1:0][3:0]       run_return;
  logic [3:0][HALO_RUNS-1:0][7:0]       run_base;
  logic [3:0][HALO_RUNS-1:0][7:0]       run_count;
  logic                       overflow_event;
  logic                       run_table_event;

  emt_region_tables u_region_tables (
    .clk              (table_clk),
    .rst_n            (unit_rst_n),
    .clear            (table_clear),
    .node_header      (node_header),
    .node_home        (node_home),
    .node_record      (node_record),
    .link_data        (local_data),
    .link_return_hops (local_return_hops),
    .home_accept      (home_accept),
    .home_address     (home_address),
    .halo_accept      (halo_accept),
    .halo_address     (halo_address),
    .home_count       (home_count),
    .home_cell_end    (home_cell_end),
    .run_valid        (run_valid),
    .run_stack        (run_stack),
    .run_first        (run_first),
    .run_cell_end     (run_cell_end),
    .run_source       (run_source),
    .run_return       (run_return),
    .run_base         (run_base),
    .run_count        (run_count),
    .overflow         (overflow_event),
    .run_table_full   (run_table_event)
  );

  // position memories, [home ne sw]
  logic             feeder_walking;
  logic [2:0]       feeder_read_enable;
  logic [2:0][7:0]  feeder_read_address;
  logic [2:0]       store_pending;
  logic             send_read_valid;
  logic [1:0]       send_read_memory;
  logic [7:0]       send_read_address;
  logic             send_read_ready;
  logic [2:0]       memory_enable;
  logic [2:0]       memory_write;
  logic [2:0][7:0]  memory_address;
  logic [2:0][63:0] memory_write_data;
  logic [63:0]      home_read_data;
  logic [63:0]      ne_read_data;
  logic [63:0]      sw_read_data;

  assign store_pending[0] = |store_home_pending;
  assign store_pending[1] = store_halo_pending[0] || store_halo_pending[1];
  assign store_pending[2] = store_halo_pending[2] || store_halo_pending[3];

  emt_position_arbiter u_position_arbiter (
    .clk                 (dispatch_clk),
    .rst_n               (unit_rst_n),
    .feeder_walking      (feeder_walking),
    .feeder_read_enable  (feeder_read_enable),
    .feeder_read_address (feeder_read_address),
    .store_valid         (store_valid),
    .store_home          (store_home),
    .store_address       (store_address),
    .store_data          (store_data),
    .store_pop           (store_pop),
    .store_pending       (store_pending),
    .send_read_valid     (send_read_valid),
    .send_read_memory    (send_read_memory),
    .send_read_address   (send_read_address),
    .send_read_ready     (send_read_ready),
    .memory_enable       (memory_enable),
    .memory_write        (memory_write),
    .memory_address      (memory_address),
    .memory_write_data   (memory_write_data)
  );

  emt_sram_256x64 u_home_pos (
    .clk        (clk),
    .enable     (memory_enable[0]),
    .write      (memory_write[0]),
    .address    (memory_address[0]),
    .write_data (memory_write_data[0]),
    .read_data  (home_read_data)
  );

  emt_sram_256x64 u_halo_pos_ne (
    .clk        (clk),
    .enable     (memory_enable[1]),
    .write      (memory_write[1]),
    .address    (memory_address[1]),
    .write_data (memory_write_data[1]),
    .read_data  (ne_read_data)
  );

  emt_sram_256x64 u_halo_pos_sw (
    .clk        (clk),
    .enable     (memory_enable[2]),
    .write      (memory_write[2]),
    .address    (memory_address[2]),
    .write_data (memory_write_data[2]),
    .read_data  (sw_read_data)
  );

  // sequencer
  logic             clear_start;
  logic             clear_busy;
  logic             force_busy;
  logic             feeder_start;
  logic             feeder_config_valid;
  logic [5:0]       feeder_config_address;
  logic [63:0]      feeder_config_data;
  logic             feeder_config_ready;
  logic             send_start;
  logic [3:0]       send_link_mask;
  logic [4:0]       send_source_mask;
  logic [3:0]       send_hop;
  logic             send_busy;
  logic             record_sent;
  logic             drain_start;
  logic             drain_east_west;
  logic             readout_start;
  logic             done_start;
  logic [1:0]       reply_link;
  logic [3:0]       reply_hops;
  logic [3:0]       flags;
  logic             drain_busy;
  logic [3:0]       sum_written;
  logic             home_sum_written;
  logic             phase_compute;
  logic             phase_send;
  logic             phase_force;

  emt_sequencer u_sequencer (
    .clk                   (clk),
    .rst_n                 (unit_rst_n),
    .scan_en               (scan_en),
    .link_data             (local_data),
    .link_return_hops      (local_return_hops),
    .serial_request        (serial_request),
    .serial_command        (serial_command),
    .command_take          (command_take),
    .grant                 (grant),
    .takeable              (takeable),
    .waiting_command       (waiting_command),
    .command_phase         (command_phase),
    .node_phase            (node_phase),
    .node_in_progress      (node_in_progress),
    .config_word_valid     (config_word_valid),
    .config_word_ready     (config_word_ready),
    .node_allowed          (node_allowed),
    .sum_hold              (sum_hold),
    .region_block          (region_block),
    .sum_pending_regions   (sum_pending_regions),
    .store_pending         (|store_pending),
    .cut_event             (cut_packet | dispatch_cut | waiting_cut),
    .unexpected_event      (unexpected_packet | dispatch_unexpected),
    .overflow_event        (overflow_event),
    .run_table_event       (run_table_event),
    .sum_written           (sum_written),
    .sum_discard           (sum_discard),
    .home_sum_written      (home_sum_written),
    .record_sent           (record_sent),
    .home_count            (home_count),
    .table_clear           (table_clear),
    .clear_start           (clear_start),
    .clear_busy            (clear_busy),
    .force_busy            (force_busy),
    .feeder_start          (feeder_start),
    .feeder_walking        (feeder_walking),
    .feeder_config_valid   (feeder_config_valid),
    .feeder_config_address (feeder_config_address),
    .feeder_config_data    (feeder_config_data),
    .feeder_config_ready   (feeder_config_ready),
    .pitch                 (pitch),
    .send_start            (send_start),
    .send_link_mask        (send_link_mask),
    .send_source_mask      (send_source_mask),
    .send_hop              (send_hop),
    .send_busy             (send_busy),
    .drain_start           (drain_start),
    .drain_east_west       (drain_east_west),
    .readout_start         (readout_start),
    .done_start            (done_start),
    .reply_link            (reply_link),
    .reply_hops            (reply_hops),
    .flags                 (flags),
    .drain_busy            (drain_busy),
    .phase_compute         (phase_compute),
    .phase_send            (phase_send),
    .phase_force           (phase_force)
  );

  // send and force packet streams
  logic        send_out_valid;
  logic        send_out_head;
  logic        send_out_last;
  logic [63:0] send_out_data;
  logic [3:0]  send_out_mask;
  logic        send_out_ready;
  logic [1:0]       drain_out_valid;
  logic [1:0]       drain_out_head;
  logic [1:0]       drain_out_last;
  logic [1:0][63:0] drain_out_data;
  logic [1:0][1:0]  drain_out_link;
  logic [1:0]       drain_out_ready;

  emt_send_engine u_send_engine (
    .clk            (send_clk),
    .rst_n          (unit_rst_n),
    .scan_en        (scan_en),
    .start          (send_start),
    .link_mask      (send_link_mask),
    .source_mask    (send_source_mask),
    .hop            (send_hop),
    .home_cell_end  (home_cell_end),
    .run_valid      (run_valid),
    .run_stack      (run_stack),
    .run_first      (run_first),
    .run_cell_end   (run_cell_end),
    .read_valid     (send_read_valid),
    .read_memory    (send_read_memory),
    .read_address   (send_read_address),
    .read_ready     (send_read_ready),
    .home_read_data (home_read_data),
    .ne_read_data   (ne_read_data),
    .sw_read_data   (sw_read_data),
    .out_valid      (send_out_valid),
    .out_head       (send_out_head),
    .out_last       (send_out_last),
    .out_data       (send_out_data),
    .out_mask       (send_out_mask),
    .out_ready      (send_out_ready),
    .record_sent    (record_sent),
    .busy           (send_busy)
  );

  logic [1:0]       read_valid;
  logic [1:0][2:0]  read_region;
  logic [1:0][7:0]  read_index;
  logic             read_ready;
  logic [1:0]       read_data_valid;
  logic [1:0][63:0] read_data;
  logic [1:0]       drain_engine_busy;

  // The first engine drains n or e and sends readouts and done packets, the second drains s or w.
  emt_drain_engine u_drain_engine (
    .clk             (force_clk),
    .rst_n           (unit_rst_n),
    .scan_en         (scan_en),
    .start_drain     (drain_start),
    .drain_east_west (drain_east_west),
    .start_readout   (readout_start),
    .start_done      (done_start),
    .reply_link      (reply_link),
    .reply_hops      (reply_hops),
    .flags           (flags),
    .home_count      (home_count),
    .run_valid       (run_valid),
    .run_stack       (run_stack),
    .run_first       (run_first),
    .run_source      (run_source),
    .run_return      (run_return),
    .run_base        (run_base),
    .run_count       (run_count),
    .read_valid      (read_valid[0]),
    .read_region     (read_region[0]),
    .read_index      (read_index[0]),
    .read_ready      (read_ready),
    .read_data_valid (read_data_valid[0]),
    .read_data       (read_data[0]),
    .out_valid       (drain_out_valid[0]),
    .out_head        (drain_out_head[0]),
    .out_last        (drain_out_last[0]),
    .out_data        (drain_out_data[0]),
    .out_link        (drain_out_link[0]),
    .out_ready       (drain_out_ready[0]),
    .busy            (drain_engine_busy[0])
  );

  emt_drain_engine #(
    .SECOND_REGION (1'b1)
  ) u_drain_engine_second (
    .clk             (force_clk),
    .rst_n           (unit_rst_n),
    .scan_en         (scan_en),
    .start_drain     (drain_start),
    .drain_east_west (drain_east_west),
    .start_readout   (1'b0),
    .start_done      (1'b0),
    .reply_link      (reply_link),
    .reply_hops      (reply_hops),
    .flags           (flags),
    .home_count      (home_count),
    .run_valid       (run_valid),
    .run_stack       (run_stack),
    .run_first       (run_first),
    .run_source      (run_source),
    .run_return      (run_return),
    .run_base        (run_base),
    .run_count       (run_count),
    .read_valid      (read_valid[1]),
    .read_region     (read_region[1]),
    .read_index      (read_index[1]),
    .read_ready      (read_ready),
    .read_data_valid (read_data_valid[1]),
    .read_data       (read_data[1]),
    .out_valid       (drain_out_valid[1]),
    .out_head        (drain_out_head[1]),
    .out_last        (drain_out_last[1]),
    .out_data        (drain_out_data[1]),
    .out_link        (drain_out_link[1]),
    .out_ready       (drain_out_ready[1]),
    .busy            (drain_engine_busy[1])
  );

  assign drain_busy = drain_engine_busy != 2'b00;

  emt_transmit_mux u_transmit_mux (
    .clk            (clk),
    .rst_n          (unit_rst_n),
    .send_valid     (send_out_valid),
    .send_head      (send_out_head),
    .send_last      (send_out_last),
    .send_data      (send_out_data),
    .send_mask      (send_out_mask),
    .send_ready     (send_out_ready),
    .drain_valid    (drain_out_valid),
    .drain_head     (drain_out_head),
    .drain_last     (drain_out_last),
    .drain_data     (drain_out_data),
    .drain_link     (drain_out_link),
    .drain_ready    (drain_out_ready),
    .transmit_valid (transmit_valid),
    .transmit_head  (transmit_head),
    .transmit_last  (transmit_last),
    .transmit_data  (transmit_data),
    .transmit_ready (transmit_ready)
  );

  // feeder
  logic        feed_valid;
  logic [1:0]  feed_kind;
  logic [7:0]  feed_capture;
  logic [9:0]  feed_index;
  logic [63:0] feed_data;
  logic        feed_hold;

  emt_feeder u_feeder (
    .clk               (feeder_clk),
    .rst_n             (unit_rst_n),
    .start             (feeder_start),
    .walking           (feeder_walking),
    .home_count        (home_count),
    .home_cell_end     (home_cell_end),
    .run_valid         (run_valid),
    .run_stack         (run_stack),
    .run_first         (run_first),
    .run_cell_end      (run_cell_end),
    .home_read_enable  (feeder_read_enable[0]),
    .home_read_address (feeder_read_address[0]),
    .home_read_data    (home_read_data),
    .ne_read_enable    (feeder_read_enable[1]),
    .ne_read_address   (feeder_read_address[1]),
    .ne_read_data      (ne_read_data),
    .sw_read_enable    (feeder_read_enable[2]),
    .sw_read_address   (feeder_read_address[2]),
    .sw_read_data      (sw_read_data),
    .feed_valid        (feed_valid),
    .feed_kind         (feed_kind),
    .feed_capture      (feed_capture),
    .feed_index        (feed_index),
    .feed_data         (feed_data),
    .feed_hold         (feed_hold),
    .config_valid      (feeder_config_valid),
    .config_address    (feeder_config_address),
    .config_data       (feeder_config_data),
    .config_ready      (feeder_config_ready)
  );

  // spine
  logic [7:0]       tile_bc_valid;
  logic [7:0][1:0]  tile_bc_kind;
  logic [7:0]       tile_bc_capture;
  logic [7:0][9:0]  tile_bc_index;
  logic [7:0][63:0] tile_bc_data;
  logic [7:0]       tile_hold;
  logic [7:0]       tile_res_valid;
  logic [7:0]       tile_res_home;
  logic [7:0][9:0]  tile_res_index;
  logic [7:0][62:0] tile_res_force;
  logic [7:0]       tile_res_credit;
  logic [7:0]       result_valid;
  logic [7:0]       result_home;
  logic [7:0][9:0]  result_index;
  logic [7:0][62:0] result_force;
  logic [7:0]       result_credit;

  emt_spine u_spine (
    .clk             (spine_clk),
    .rst_n           (unit_rst_n),
    .feed_valid      (feed_valid),
    .feed_kind       (feed_kind),
    .feed_capture    (feed_capture),
    .feed_index      (feed_index),
    .feed_data       (feed_data),
    .feed_hold       (feed_hold),
    .tile_bc_valid   (tile_bc_valid),
    .tile_bc_kind    (tile_bc_kind),
    .tile_bc_capture (tile_bc_capture),
    .tile_bc_index   (tile_bc_index),
    .tile_bc_data    (tile_bc_data),
    .tile_hold       (tile_hold),
    .tile_res_valid  (tile_res_valid),
    .tile_res_home   (tile_res_home),
    .tile_res_index  (tile_res_index),
    .tile_res_force  (tile_res_force),
    .tile_res_credit (tile_res_credit),
    .result_valid    (result_valid),
    .result_home     (result_home),
    .result_index    (result_index),
    .result_force    (result_force),
    .result_credit   (result_credit)
  );

  // force unit and its memories
  logic        home_force_0_read_enable;
  logic [6:0]  home_force_0_read_address;
  logic [63:0] home_force_0_read_data;
  logic        home_force_0_write_enable;
  logic [6:0]  home_force_0_write_address;
  logic [63:0] home_force_0_write_data;
  logic        home_force_1_read_enable;
  logic [6:0]  home_force_1_read_address;
  logic [63:0] home_force_1_read_data;
  logic        home_force_1_write_enable;
  logic [6:0]  home_force_1_write_address;
  logic [63:0] home_force_1_write_data;
  logic        halo_force_n_read_enable;
  logic [6:0]  halo_force_n_read_address;
  logic [63:0] halo_force_n_read_data;
  logic        halo_force_n_write_enable;
  logic [6:0]  halo_force_n_write_address;
  logic [63:0] halo_force_n_write_data;
  logic        halo_force_e_read_enable;
  logic [6:0]  halo_force_e_read_address;
  logic [63:0] halo_force_e_read_data;
  logic        halo_force_e_write_enable;
  logic [6:0]  halo_force_e_write_address;
  logic [63:0] halo_force_e_write_data;
  logic        halo_force_s_read_enable;
  logic [6:0]  halo_force_s_read_address;
  logic [63:0] halo_force_s_read_data;
  logic        halo_force_s_write_enable;
  logic [6:0]  halo_force_s_write_address;
  logic [63:0] halo_force_s_write_data;
  logic        halo_force_w_read_enable;
  logic [6:0]  halo_force_w_read_address;
  logic [63:0] halo_force_w_read_data;
  logic        halo_force_w_write_enable;
  logic [6:0]  halo_force_w_write_address;
  logic [63:0] halo_force_w_write_data;

  emt_force_unit u_force_unit (
    .clk                        (force_clk),
    .rst_n                      (unit_rst_n),
    .scan_en                    (scan_en),
    .result_valid               (result_valid),
    .result_home                (result_home),
    .result_index               (result_index),
    .result_force               (result_force),
    .result_credit              (result_credit),
    .sum_valid                  (sum_valid),
    .sum_region                 (sum_region),
    .sum_index                  (sum_index),
    .sum_force                  (sum_force),
    .sum_ready                  (sum_ready),
    .clear_start                (clear_start),
    .clear_busy                 (clear_busy),
    .read_valid                 (read_valid),
    .read_region                (read_region),
    .read_index                 (read_index),
    .read_ready                 (read_ready),
    .read_data_valid            (read_data_valid),
    .read_data                  (read_data),
    .home_sum_written           (home_sum_written),
    .sum_written                (sum_written),
    .busy                       (force_busy),
    .home_force_0_read_enable   (home_force_0_read_enable),
    .home_force_0_read_address  (home_force_0_read_address),
    .home_force_0_read_data     (home_force_0_read_data),
    .home_force_0_write_enable  (home_force_0_write_enable),
    .home_force_0_write_address (home_force_0_write_address),
    .home_force_0_write_data    (home_force_0_write_data),
    .home_force_1_read_enable   (home_force_1_read_enable),
    .home_force_1_read_address  (home_force_1_read_address),
    .home_force_1_read_data     (home_force_1_read_data),
    .home_force_1_write_enable  (home_force_1_write_enable),
    .home_force_1_write_address (home_force_1_write_address),
    .home_force_1_write_data    (home_force_1_write_data),
    .halo_force_n_read_enable   (halo_force_n_read_enable),
    .halo_force_n_read_address  (halo_force_n_read_address),
    .halo_force_n_read_data     (halo_force_n_read_data),
    .halo_force_n_write_enable  (halo_force_n_write_enable),
    .halo_force_n_write_address (halo_force_n_write_address),
    .halo_force_n_write_data    (halo_force_n_write_data),
    .halo_force_e_read_enable   (halo_force_e_read_enable),
    .halo_force_e_read_address  (halo_force_e_read_address),
    .halo_force_e_read_data     (halo_force_e_read_data),
    .halo_force_e_write_enable  (halo_force_e_write_enable),
    .halo_force_e_write_address (halo_force_e_write_address),
    .halo_force_e_write_data    (halo_force_e_write_data),
    .halo_force_s_read_enable   (halo_force_s_read_enable),
    .halo_force_s_read_address  (halo_force_s_read_address),
    .halo_force_s_read_data     (halo_force_s_read_data),
    .halo_force_s_write_enable  (halo_force_s_write_enable),
    .halo_force_s_write_address (halo_force_s_write_address),
    .halo_force_s_write_data    (halo_force_s_write_data),
    .halo_force_w_read_enable   (halo_force_w_read_enable),
    .halo_force_w_read_address  (halo_force_w_read_address),
    .halo_force_w_read_data     (halo_force_w_read_data),
    .halo_force_w_write_enable  (halo_force_w_write_enable),
    .halo_force_w_write_address (halo_force_w_write_address),
    .halo_force_w_write_data    (halo_force_w_write_data)
  );

  emt_regfile_128x64 u_home_force_0 (
    .clk           (clk),
    .read_enable   (home_force_0_read_enable),
    .read_address  (home_force_0_read_address),
    .read_data     (home_force_0_read_data),
    .write_enable  (home_force_0_write_enable),
    .write_address (home_force_0_write_address),
    .write_data    (home_force_0_write_data)
  );

  emt_regfile_128x64 u_home_force_1 (
    .clk           (clk),
    .read_enable   (home_force_1_read_enable),
    .read_address  (home_force_1_read_address),
    .read_data     (home_force_1_read_data),
    .write_enable  (home_force_1_write_enable),
    .write_address (home_force_1_write_address),
    .write_data    (home_force_1_write_data)
  );

  emt_regfile_128x64 u_halo_force_n (
    .clk           (clk),
    .read_enable   (halo_force_n_read_enable),
    .read_address  (halo_force_n_read_address),
    .read_data     (halo_force_n_read_data),
    .write_enable  (halo_force_n_write_enable),
    .write_address (halo_force_n_write_address),
    .write_data    (halo_force_n_write_data)
  );

  emt_regfile_128x64 u_halo_force_e (
    .clk           (clk),
    .read_enable   (halo_force_e_read_enable),
    .read_address  (halo_force_e_read_address),
    .read_data     (halo_force_e_read_data),
    .write_enable  (halo_force_e_write_enable),
    .write_address (halo_force_e_write_address),
    .write_data    (halo_force_e_write_data)
  );

  emt_regfile_128x64 u_halo_force_s (
    .clk           (clk),
    .read_enable   (halo_force_s_read_enable),
    .read_address  (halo_force_s_read_address),
    .read_data     (halo_force_s_read_data),
    .write_enable  (halo_force_s_write_enable),
    .write_address (halo_force_s_write_address),
    .write_data    (halo_force_s_write_data)
  );

  emt_regfile_128x64 u_halo_force_w (
    .clk           (clk),
    .read_enable   (halo_force_w_read_enable),
    .read_address  (halo_force_w_read_address),
    .read_data     (halo_force_w_read_data),
    .write_enable  (halo_force_w_write_enable),
    .write_address (halo_force_w_write_address),
    .write_data    (halo_force_w_write_data)
  );

  // tiles: 0 to 3 west column south to north, 4 to 7 east column
  emt_tile u_tile_0 (
    .clk        (clk),
    .rst_n      (tile_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0]),
    .bc_valid   (tile_bc_valid[0]),
    .bc_kind    (tile_bc_kind[0]),
    .bc_capture (tile_bc_capture[0]),
    .bc_index   (tile_bc_index[0]),
    .bc_data    (tile_bc_data[0]),
    .hold       (tile_hold[0]),
    .res_valid  (tile_res_valid[0]),
    .res_home   (tile_res_home[0]),
    .res_index  (tile_res_index[0]),
    .res_force  (tile_res_force[0]),
    .res_credit (tile_res_credit[0])
  );

  emt_tile u_tile_1 (
    .clk        (clk),
    .rst_n      (tile_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2]),
    .bc_valid   (tile_bc_valid[1]),
    .bc_kind    (tile_bc_kind[1]),
    .bc_capture (tile_bc_capture[1]),
    .bc_index   (tile_bc_index[1]),
    .bc_data    (tile_bc_data[1]),
    .hold       (tile_hold[1]),
    .res_valid  (tile_res_valid[1]),
    .res_home   (tile_res_home[1]),
    .res_index  (tile_res_index[1]),
    .res_force  (tile_res_force[1]),
    .res_credit (tile_res_credit[1])
  );

  emt_tile u_tile_2 (
    .clk        (clk),
    .rst_n      (tile_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4]),
    .bc_valid   (tile_bc_valid[2]),
    .bc_kind    (tile_bc_kind[2]),
    .bc_capture (tile_bc_capture[2]),
    .bc_index   (tile_bc_index[2]),
    .bc_data    (tile_bc_data[2]),
    .hold       (tile_hold[2]),
    .res_valid  (tile_res_valid[2]),
    .res_home   (tile_res_home[2]),
    .res_index  (tile_res_index[2]),
    .res_force  (tile_res_force[2]),
    .res_credit (tile_res_credit[2])
  );

  emt_tile u_tile_3 (
    .clk        (clk),
    .rst_n      (tile_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6]),
    .bc_valid   (tile_bc_valid[3]),
    .bc_kind    (tile_bc_kind[3]),
    .bc_capture (tile_bc_capture[3]),
    .bc_index   (tile_bc_index[3]),
    .bc_data    (tile_bc_data[3]),
    .hold       (tile_hold[3]),
    .res_valid  (tile_res_valid[3]),
    .res_home   (tile_res_home[3]),
    .res_index  (tile_res_index[3]),
    .res_force  (tile_res_force[3]),
    .res_credit (tile_res_credit[3])
  );

  emt_tile u_tile_4 (
    .clk        (clk),
    .rst_n      (tile_rst_n[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8]),
    .bc_valid   (tile_bc_valid[4]),
    .bc_kind    (tile_bc_kind[4]),
    .bc_capture (tile_bc_capture[4]),
    .bc_index   (tile_bc_index[4]),
    .bc_data    (tile_bc_data[4]),
    .hold       (tile_hold[4]),
    .res_valid  (tile_res_valid[4]),
    .res_home   (tile_res_home[4]),
    .res_index  (tile_res_index[4]),
    .res_force  (tile_res_force[4]),
    .res_credit (tile_res_credit[4])
  );

  emt_tile u_tile_5 (
    .clk        (clk),
    .rst_n      (tile_rst_n[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10]),
    .bc_valid   (tile_bc_valid[5]),
    .bc_kind    (tile_bc_kind[5]),
    .bc_capture (tile_bc_capture[5]),
    .bc_index   (tile_bc_index[5]),
    .bc_data    (tile_bc_data[5]),
    .hold       (tile_hold[5]),
    .res_valid  (tile_res_valid[5]),
    .res_home   (tile_res_home[5]),
    .res_index  (tile_res_index[5]),
    .res_force  (tile_res_force[5]),
    .res_credit (tile_res_credit[5])
  );

  emt_tile u_tile_6 (
    .clk        (clk),
    .rst_n      (tile_rst_n[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12]),
    .bc_valid   (tile_bc_valid[6]),
    .bc_kind    (tile_bc_kind[6]),
    .bc_capture (tile_bc_capture[6]),
    .bc_index   (tile_bc_index[6]),
    .bc_data    (tile_bc_data[6]),
    .hold       (tile_hold[6]),
    .res_valid  (tile_res_valid[6]),
    .res_home   (tile_res_home[6]),
    .res_index  (tile_res_index[6]),
    .res_force  (tile_res_force[6]),
    .res_credit (tile_res_credit[6])
  );

  emt_tile u_tile_7 (
    .clk        (clk),
    .rst_n      (tile_rst_n[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14]),
    .bc_valid   (tile_bc_valid[7]),
    .bc_kind    (tile_bc_kind[7]),
    .bc_capture (tile_bc_capture[7]),
    .bc_index   (tile_bc_index[7]),
    .bc_data    (tile_bc_data[7]),
    .hold       (tile_hold[7]),
    .res_valid  (tile_res_valid[7]),
    .res_home   (tile_res_home[7]),
    .res_index  (tile_res_index[7]),
    .res_force  (tile_res_force[7]),
    .res_credit (tile_res_credit[7])
  );

  // top chains are stitched at scan insertion
  assign scan_out[17:16] = 2'b00;

  // Unit clock gates. Each opens on its unit's own activity and stays open for its linger afterwards, so every
  // valid and credit register of the unit is back at zero before its clock stops. With the links quiet only the
  // links, the sequencer, the arbiters and the tiles' ungated inputs see the clock.
  //
  // A gate's enable is registered, so it opens one cycle after its wake. All work starts either from a flit in a
  // link input register, which reaches the local queues one cycle later, or from the sequencer leaving idle,
  // which a command taken from a local queue causes. A packet held in a waiting queue keeps the dispatch clock
  // open, since a change of phase can release it in any cycle. The region tables see only link traffic.
  logic link_wake;
  logic macro_wake;

  assign link_wake = (flit_present != 4'd0) || (receive_valid != 4'd0) || (waiting != 4'd0) || (local_valid != 4'd0)
                  || (dispatch_active != 4'd0);
  assign macro_wake = link_wake || phase_force || phase_send;

  emt_unit_gate #(
    .LINGER (2)
  ) u_dispatch_gate (
    .clk       (clk),
    .rst_n     (unit_rst_n),
    .scan_en   (scan_en),
    .wake      (macro_wake),
    .activity  ((receive_valid != 4'd0) || (waiting != 4'd0) || (local_valid != 4'd0) || (dispatch_active != 4'd0)),
    .gated_clk (dispatch_clk)
  );

  emt_unit_gate #(
    .LINGER (1)
  ) u_table_gate (
    .clk       (clk),
    .rst_n     (unit_rst_n),
    .scan_en   (scan_en),
    .wake      (link_wake),
    .activity  ((node_header != 4'd0) || (node_record != 4'd0) || table_clear),
    .gated_clk (table_clk)
  );

  // The tables' clear comes a cycle after begin is taken, and no node packet is taken in between.
  a_table_clear_alone: assert property (@(posedge clk) disable iff (!rst_n)
                                        !(table_clear && ((node_header != 4'd0) || (node_record != 4'd0))));

  emt_unit_gate #(
    .LINGER (2)
  ) u_send_gate (
    .clk       (clk),
    .rst_n     (unit_rst_n),
    .scan_en   (scan_en),
    .wake      (macro_wake),
    .activity  (phase_send || send_start || send_busy),
    .gated_clk (send_clk)
  );

  emt_unit_gate #(
    .LINGER (8)
  ) u_force_gate (
    .clk       (clk),
    .rst_n     (unit_rst_n),
    .scan_en   (scan_en),
    .wake      (macro_wake),
    .activity  (phase_force || (result_valid != 8'd0) || (sum_valid != 4'd0) || force_busy || clear_busy
                || drain_busy),
    .gated_clk (force_clk)
  );

  emt_unit_gate #(
    .LINGER (8)
  ) u_feeder_gate (
    .clk       (clk),
    .rst_n     (unit_rst_n),
    .scan_en   (scan_en),
    .wake      (macro_wake),
    .activity  (phase_compute || feeder_start || feeder_walking || feeder_config_valid),
    .gated_clk (feeder_clk)
  );

  emt_unit_gate #(
    .LINGER (8)
  ) u_spine_gate (
    .clk       (clk),
    .rst_n     (unit_rst_n),
    .scan_en   (scan_en),
    .wake      (macro_wake),
    .activity  (phase_compute || feed_valid || (tile_hold != 8'd0) || (tile_res_valid != 8'd0)
                || (result_credit != 8'd0)),
    .gated_clk (spine_clk)
  );

endmodule
