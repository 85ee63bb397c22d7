{
  "top": "vffn",
  "files": [
    "build/compact/rtl/clock_gate.sv",
    "build/compact/rtl/reset_sync.sv",
    "build/compact/rtl/requant.sv",
    "build/compact/rtl/sram_1rw_128x64.sv",
    "build/compact/rtl/sram_1rw_256x64.sv",
    "build/compact/rtl/rf_2p_128x64.sv",
    "build/compact/rtl/gate_lane.sv",
    "build/compact/rtl/gate_engine.sv",
    "build/compact/rtl/act_ingress.sv",
    "build/compact/rtl/token_ctrl.sv",
    "build/compact/rtl/survivor_select.sv",
    "build/compact/rtl/row_request.sv",
    "build/compact/rtl/row_buffer.sv",
    "build/compact/rtl/up_engine.sv",
    "build/compact/rtl/down_engine.sv",
    "build/compact/rtl/result_egress.sv",
    "build/compact/rtl/vffn.sv"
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
      "build/compact/tb/vffn_model.sv",
      "build/compact/tb/vffn_scenarios.sv",
      "build/compact/tb/vffn_tb.sv"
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
  "model": "build/compact/tb/vffn_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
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
