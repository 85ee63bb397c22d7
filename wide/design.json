{
  "top": "vffn",
  "files": [
    "build/wide/rtl/clock_gate.sv",
    "build/wide/rtl/reset_sync.sv",
    "build/wide/rtl/requant.sv",
    "build/wide/rtl/sram_1rw_128x64.sv",
    "build/wide/rtl/sram_1rw_256x128.sv",
    "build/wide/rtl/rf_2p_128x64.sv",
    "build/wide/rtl/gate_lane.sv",
    "build/wide/rtl/gate_engine.sv",
    "build/wide/rtl/act_ingress.sv",
    "build/wide/rtl/token_ctrl.sv",
    "build/wide/rtl/survivor_select.sv",
    "build/wide/rtl/row_request.sv",
    "build/wide/rtl/row_buffer.sv",
    "build/wide/rtl/up_engine.sv",
    "build/wide/rtl/down_engine.sv",
    "build/wide/rtl/result_egress.sv",
    "build/wide/rtl/vffn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vffn_tb",
    "files": [
      "build/wide/tb/vffn_model.sv",
      "build/wide/tb/vffn_scenarios.sv",
      "build/wide/tb/vffn_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=density10",
      "+test=idle",
      "+test=random",
      "+test=config_change",
      "+test=short_tokens",
      "+test=all_survive",
      "+test=malformed",
      "+test=arith",
      "+test=reset",
      "+test=long_token",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/wide/tb/vffn_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_group",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
