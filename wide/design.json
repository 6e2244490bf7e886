{
  "top": "renderer",
  "files": [
    "build/wide/rtl/sram_128x64.v",
    "build/wide/rtl/sram_256x256.v",
    "build/wide/rtl/clock_gate.v",
    "build/wide/rtl/clock_mux.v",
    "build/wide/rtl/stream_input.v",
    "build/wide/rtl/config_registers.v",
    "build/wide/rtl/diffusion_lane.v",
    "build/wide/rtl/diffusion_across.v",
    "build/wide/rtl/line_bank_ring.v",
    "build/wide/rtl/diffusion_along.v",
    "build/wide/rtl/density_decimator.v",
    "build/wide/rtl/pyramid_cascade.v",
    "build/wide/rtl/pyramid_fine_rows.v",
    "build/wide/rtl/pyramid_coarse_rows.v",
    "build/wide/rtl/pyramid_blur.v",
    "build/wide/rtl/pyramid_window.v",
    "build/wide/rtl/pyramid_engine.v",
    "build/wide/rtl/delay_store.v",
    "build/wide/rtl/lane_evaluator.v",
    "build/wide/rtl/lane_control.v",
    "build/wide/rtl/stream_output.v",
    "build/wide/rtl/renderer.v"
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
      "build/wide/tb/renderer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +respin=B0",
      "+test=backpressure +seed=1 +respin=B0",
      "+test=backpressure +seed=2 +respin=B0",
      "+test=stalls +respin=B0",
      "+test=config +case=b0_config +respin=B0",
      "+test=malformed +case=b0_malformed +respin=B0",
      "+test=lengths +respin=B0",
      "+test=resets +respin=B0",
      "+test=saturation +case=b0_saturation +respin=B0",
      "+test=test_clock +case=b0_test_clock +respin=B0",
      "+test=b0_credits +respin=B0",
      "+test=b0_flag +respin=B0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/renderer_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_wide.mk",
    "sdc": [
      "constraints/renderer_wide_flow.sdc"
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
