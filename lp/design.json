{
  "top": "renderer",
  "files": [
    "build/lp/rtl/sram_128x64.v",
    "build/lp/rtl/sram_256x128.v",
    "build/lp/rtl/sram_128x64_gated.v",
    "build/lp/rtl/clock_gate.v",
    "build/lp/rtl/clock_mux.v",
    "build/lp/rtl/stream_input.v",
    "build/lp/rtl/config_registers.v",
    "build/lp/rtl/diffusion_lane.v",
    "build/lp/rtl/diffusion_across.v",
    "build/lp/rtl/line_bank_ring.v",
    "build/lp/rtl/diffusion_along.v",
    "build/lp/rtl/density_decimator.v",
    "build/lp/rtl/pyramid_cascade.v",
    "build/lp/rtl/pyramid_fine_rows.v",
    "build/lp/rtl/pyramid_coarse_rows.v",
    "build/lp/rtl/pyramid_blur.v",
    "build/lp/rtl/pyramid_window.v",
    "build/lp/rtl/pyramid_engine.v",
    "build/lp/rtl/delay_store.v",
    "build/lp/rtl/lane_evaluator.v",
    "build/lp/rtl/lane_control.v",
    "build/lp/rtl/stream_output.v",
    "build/lp/rtl/renderer.v"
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
      "build/lp/tb/renderer_tb.sv"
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
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_lp.mk",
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
