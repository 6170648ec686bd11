{
  "top": "bary_top",
  "files": [
    "build/reset/src/rtl/bary_pkg.sv",
    "build/reset/src/rtl/bary_sync.sv",
    "build/reset/src/rtl/bary_reset_sync.sv",
    "build/reset/src/rtl/bary_clock_gate.sv",
    "build/reset/src/rtl/bary_plane_eval.sv",
    "build/reset/src/rtl/bary_divide.sv",
    "build/reset/src/rtl/bary_point_unit.sv",
    "build/reset/src/rtl/bary_centroid.sv",
    "build/reset/src/rtl/bary_packet_hop.sv",
    "build/reset/src/rtl/bary_packet_buffer.sv",
    "build/reset/src/rtl/bary_point_walker.sv",
    "build/reset/src/rtl/bary_point_issue.sv",
    "build/reset/src/rtl/bary_result_queue.sv",
    "build/reset/src/rtl/bary_sample_table.sv",
    "build/reset/src/rtl/bary_ring_node.sv",
    "build/reset/src/rtl/bary_tile.sv",
    "build/reset/src/rtl/bary_sram.sv",
    "build/reset/src/rtl/bary_coef_store.sv",
    "build/reset/src/rtl/bary_setup_queue.sv",
    "build/reset/src/rtl/bary_quad_queue.sv",
    "build/reset/src/rtl/bary_scheduler.sv",
    "build/reset/src/rtl/bary_launcher.sv",
    "build/reset/src/rtl/bary_tile_enable.sv",
    "build/reset/src/rtl/bary_top_ring.sv",
    "build/reset/src/rtl/bary_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.694,
      "target_ns": 0.694
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bary_top_tb",
    "files": [
      "build/reset/src/tb/bary_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=ordering",
      "+test=noreq",
      "+test=table_traffic",
      "+test=ring",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=numeric"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bary_model.py",
  "macros": [
    "fakeram_256x64",
    "bary_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bary_top/config.mk",
    "sdc": [
      "constraints/bary_top.sdc",
      "constraints/bary_top_eco.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
