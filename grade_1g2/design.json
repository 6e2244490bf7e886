{
  "top": "renderer",
  "files": [
    "build/1g2/rtl/sram_128x64.v",
    "build/1g2/rtl/sram_256x128.v",
    "build/1g2/rtl/clock_gate.v",
    "build/1g2/rtl/clock_mux.v",
    "build/1g2/rtl/stream_input.v",
    "build/1g2/rtl/config_registers.v",
    "build/1g2/rtl/diffusion_lane.v",
    "build/1g2/rtl/diffusion_across.v",
    "build/1g2/rtl/line_bank_ring.v",
    "build/1g2/rtl/diffusion_along.v",
    "build/1g2/rtl/density_decimator.v",
    "build/1g2/rtl/pyramid_cascade.v",
    "build/1g2/rtl/pyramid_fine_rows.v",
    "build/1g2/rtl/pyramid_coarse_rows.v",
    "build/1g2/rtl/pyramid_blur.v",
    "build/1g2/rtl/pyramid_window.v",
    "build/1g2/rtl/pyramid_engine.v",
    "build/1g2/rtl/delay_store.v",
    "build/1g2/rtl/lane_evaluator.v",
    "build/1g2/rtl/lane_control.v",
    "build/1g2/rtl/stream_output.v",
    "build/1g2/rtl/renderer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/1g2/tb/renderer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +respin=B1",
      "+test=backpressure +seed=1 +respin=B1",
      "+test=backpressure +seed=2 +respin=B1",
      "+test=stalls +respin=B1",
      "+test=config +case=b1_config +respin=B1",
      "+test=malformed +case=b1_malformed +respin=B1",
      "+test=lengths +respin=B1",
      "+test=resets +respin=B1",
      "+test=saturation +case=b1_saturation +respin=B1",
      "+test=test_clock +case=b1_test_clock +respin=B1",
      "+test=b0_credits +case=b1_credits +respin=B1",
      "+test=b0_flag +case=b1_flag +respin=B1"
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
    "config": "flow/config_1g2.mk",
    "sdc": [
      "constraints/renderer_1g2_flow.sdc"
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
