{
  "top": "bary_tile",
  "files": [
    "rtl/bary_pkg.sv",
    "rtl/bary_sync.sv",
    "rtl/bary_reset_sync.sv",
    "rtl/bary_clock_gate.sv",
    "rtl/bary_plane_eval.sv",
    "rtl/bary_divide.sv",
    "rtl/bary_point_unit.sv",
    "rtl/bary_centroid.sv",
    "rtl/bary_packet_hop.sv",
    "rtl/bary_packet_buffer.sv",
    "rtl/bary_point_walker.sv",
    "rtl/bary_point_issue.sv",
    "rtl/bary_result_queue.sv",
    "rtl/bary_sample_table.sv",
    "rtl/bary_ring_node.sv",
    "rtl/bary_tile.sv"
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
    "top": "bary_tile_tb",
    "files": [
      "tb/bary_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=tile_basic",
      "+test=tile_ring",
      "+test=tile_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bary_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/bary_tile/config.mk",
    "sdc": [
      "constraints/bary_tile.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
