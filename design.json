{
  "top": "occlusion_blender",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/skid_buffer.sv",
    "rtl/stripe_control.sv",
    "rtl/settings_copy.sv",
    "rtl/compare_stage.sv",
    "rtl/line_buffer.sv",
    "rtl/rendered_buffer.sv",
    "rtl/column_feed.sv",
    "rtl/output_fifo.sv",
    "rtl/csr_regfile.sv",
    "rtl/lane_delay.sv",
    "rtl/lane_window.sv",
    "rtl/lane_tap.sv",
    "rtl/lane_weight_sum.sv",
    "rtl/lane_class_sum.sv",
    "rtl/lane_class_mean.sv",
    "rtl/lane_divider_digit.sv",
    "rtl/lane_divider.sv",
    "rtl/lane_blend.sv",
    "rtl/pixel_lane.sv",
    "rtl/occlusion_blender.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "csr_clk",
      "period_ns": 1.418,
      "target_ns": 1.418
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "occlusion_blender_tb",
    "files": [
      "tb/occlusion_blender_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bubbles +seed=1",
      "+test=gaps +seed=2",
      "+test=backpressure +seed=3",
      "+test=stripes",
      "+test=flat_edge",
      "+test=framing",
      "+test=errors +seed=5",
      "+test=core_reset",
      "+test=csr_reset",
      "+test=registers",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/occlusion_blender.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
