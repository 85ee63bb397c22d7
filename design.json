{
  "top": "vffn",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/requant.sv",
    "rtl/sram_1rw_128x64.sv",
    "rtl/sram_1rw_256x64.sv",
    "rtl/rf_2p_128x64.sv",
    "rtl/gate_lane.sv",
    "rtl/gate_engine.sv",
    "rtl/act_ingress.sv",
    "rtl/token_ctrl.sv",
    "rtl/survivor_select.sv",
    "rtl/row_request.sv",
    "rtl/row_buffer.sv",
    "rtl/up_engine.sv",
    "rtl/down_engine.sv",
    "rtl/result_egress.sv",
    "rtl/vffn.sv"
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
      "tb/vffn_model.sv",
      "tb/vffn_scenarios.sv",
      "tb/vffn_tb.sv"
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
  "model": "tb/vffn_model.sv",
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
