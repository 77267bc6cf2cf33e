{
  "top": "emt_top",
  "files": [
    "rtl/common/emt_pkg.sv",
    "rtl/common/emt_clock_gate.sv",
    "rtl/common/emt_regfile_128x64.sv",
    "rtl/common/emt_sram_256x64.sv",
    "rtl/feeder/emt_feeder.sv",
    "rtl/feeder/emt_feeder_halo.sv",
    "rtl/feeder/emt_feeder_issue.sv",
    "rtl/feeder/emt_feeder_stream.sv",
    "rtl/feeder/emt_feeder_window.sv",
    "rtl/force/emt_force_unit.sv",
    "rtl/force/emt_result_queue.sv",
    "rtl/force/emt_round_robin.sv",
    "rtl/force/emt_scatter_add.sv",
    "rtl/force/emt_update_arbiter.sv",
    "rtl/link/emt_link.sv",
    "rtl/link/emt_link_receiver.sv",
    "rtl/link/emt_link_transmitter.sv",
    "rtl/spine/emt_spine.sv",
    "rtl/tile/emt_booth_rows.sv",
    "rtl/tile/emt_csa_tree.sv",
    "rtl/tile/emt_edge_fifo.sv",
    "rtl/tile/emt_mac_cell.sv",
    "rtl/tile/emt_mlp_array.sv",
    "rtl/tile/emt_round.sv",
    "rtl/tile/emt_square_sum.sv",
    "rtl/tile/emt_tile.sv",
    "rtl/tile/emt_tile_config.sv",
    "rtl/tile/emt_tile_features.sv",
    "rtl/tile/emt_tile_force.sv",
    "rtl/tile/emt_tile_front.sv",
    "rtl/tile/emt_tile_sequencer.sv",
    "rtl/top/emt_command_arbiter.sv",
    "rtl/top/emt_dispatch.sv",
    "rtl/top/emt_drain_engine.sv",
    "rtl/top/emt_load_register.sv",
    "rtl/top/emt_position_arbiter.sv",
    "rtl/top/emt_queue.sv",
    "rtl/top/emt_region_tables.sv",
    "rtl/top/emt_send_engine.sv",
    "rtl/top/emt_sequencer.sv",
    "rtl/top/emt_top.sv",
    "rtl/top/emt_transmit_mux.sv",
    "rtl/top/emt_unit_gate.sv",
    "rtl/top/emt_waiting_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "emt_top_tb",
    "files": [
      "model/emt_model_pkg.sv",
      "tb/emt_bench_pkg.sv",
      "tb/emt_top_runs_pkg.sv",
      "tb/emt_link_bfm.sv",
      "tb/emt_top_tb.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeregfile_128x64.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=dense",
      "+test=sparse",
      "+test=same_particle",
      "+test=boundary",
      "+test=relay",
      "+test=credit",
      "+test=reset",
      "+test=idle",
      "+test=timesteps",
      "+test=config",
      "+test=done_wait",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/emt_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "emt_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/emt_top/config.mk",
    "sdc": [
      "flow/emt_top/emt_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_edges_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
