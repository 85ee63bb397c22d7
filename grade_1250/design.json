{
  "top": "vffn",
  "files": [
    "build/g1250/rtl/clock_gate.sv",
    "build/g1250/rtl/reset_sync.sv",
    "build/g1250/rtl/requant.sv",
    "build/g1250/rtl/sram_1rw_128x64.sv",
    "build/g1250/rtl/sram_1rw_256x64.sv",
    "build/g1250/rtl/rf_2p_128x64.sv",
    "build/g1250/rtl/gate_lane.sv",
    "build/g1250/rtl/gate_engine.sv",
    "build/g1250/rtl/act_ingress.sv",
    "build/g1250/rtl/token_ctrl.sv",
    "build/g1250/rtl/survivor_select.sv",
    "build/g1250/rtl/row_request.sv",
    "build/g1250/rtl/row_buffer.sv",
    "build/g1250/rtl/up_engine.sv",
    "build/g1250/rtl/down_engine.sv",
    "build/g1250/rtl/result_egress.sv",
    "build/g1250/rtl/vffn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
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
      "build/g1250/tb/vffn_model.sv",
      "build/g1250/tb/vffn_scenarios.sv",
      "build/g1250/tb/vffn_tb.sv"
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
  "model": "build/g1250/tb/vffn_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "grade_1250/func.sdc"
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
