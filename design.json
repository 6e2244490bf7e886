{
  "top": "renderer",
  "files": [
    "rtl/sram_128x64.v",
    "rtl/sram_256x128.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/stream_input.v",
    "rtl/config_registers.v",
    "rtl/diffusion_lane.v",
    "rtl/diffusion_across.v",
    "rtl/line_bank_ring.v",
    "rtl/diffusion_along.v",
    "rtl/density_decimator.v",
    "rtl/pyramid_cascade.v",
    "rtl/pyramid_fine_rows.v",
    "rtl/pyramid_coarse_rows.v",
    "rtl/pyramid_blur.v",
    "rtl/pyramid_window.v",
    "rtl/pyramid_engine.v",
    "rtl/delay_store.v",
    "rtl/lane_evaluator.v",
    "rtl/lane_control.v",
    "rtl/stream_output.v",
    "rtl/renderer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "renderer_tb",
    "files": [
      "tb/renderer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=stalls",
      "+test=config",
      "+test=malformed",
      "+test=lengths",
      "+test=resets",
      "+test=saturation",
      "+test=test_clock"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/renderer_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/renderer_flow.sdc"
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
