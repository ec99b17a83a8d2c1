{
  "top": "mxu_cluster",
  "files": [
    "rtl/mxu_pkg.sv",
    "rtl/mxu_sync.sv",
    "rtl/mxu_clock_gate.sv",
    "rtl/mxu_tile_plane_file.sv",
    "rtl/mxu_tile_weight_buffer.sv",
    "rtl/mxu_tile_dot_array.sv",
    "rtl/mxu_tile_scale_accumulate.sv",
    "rtl/mxu_tile_control.sv",
    "rtl/mxu_tile.sv",
    "rtl/mxu_cluster_act_ingress.sv",
    "rtl/mxu_cluster_wgt_ingress.sv",
    "rtl/mxu_cluster_sequencer.sv",
    "rtl/mxu_cluster_result_drain.sv",
    "rtl/mxu_cluster_ring_node.sv",
    "rtl/mxu_cluster_reset.sv",
    "rtl/mxu_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "mxu_cluster_tb",
    "files": [
      "tb/mxu_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=formats",
      "+test=specials",
      "+test=backpressure +seed=3",
      "+test=compute_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=refused",
      "+test=config_race",
      "+test=workload",
      "+test=reset_step",
      "+test=test_mode",
      "+test=status"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mxu_model.py",
  "macros": [
    "mxu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mxu_cluster.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Towards Flexible and Efficient Hardware Architectures for Machine Learning (KU Leuven, 2025), chapter 6"
    ]
  }
}
