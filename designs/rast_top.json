{
  "top": "rast_top",
  "files": [
    "rtl/rast_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/tile/mask_build.sv",
    "rtl/tile/pixel_queue.sv",
    "rtl/tile/pop_gray.sv",
    "rtl/tile/rast_tile.sv",
    "rtl/tile/span_gen.sv",
    "rtl/tile/tile_intake.sv",
    "rtl/tile/window_buf.sv",
    "rtl/common/skid_buffer.sv",
    "rtl/top/die_input.sv",
    "rtl/top/figure_binner.sv",
    "rtl/top/figure_broadcast.sv",
    "rtl/top/figure_spine.sv",
    "rtl/top/pixel_gather.sv",
    "rtl/top/pixel_output.sv",
    "rtl/top/rast_top.sv",
    "rtl/top/reset_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rast_tb",
    "files": [
      "tb/rast_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random_mix",
      "+test=random_edges +seed=2",
      "+test=random_dense +seed=3",
      "+test=backpressure +seed=4",
      "+test=backpressure +seed=5",
      "+test=r1_closes",
      "+test=r2_dose",
      "+test=r3_stripes",
      "+test=reset +seed=6 +capture",
      "+test=edges",
      "+test=queue"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rast_model.py",
  "macros": [
    "rast_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rast_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}