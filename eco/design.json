{
  "top": "vffn",
  "files": [
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/requant.sv",
    "build/eco/rtl/sram_1rw_128x64.sv",
    "build/eco/rtl/sram_1rw_256x64.sv",
    "build/eco/rtl/rf_2p_128x64.sv",
    "build/eco/rtl/gate_lane.sv",
    "build/eco/rtl/gate_engine.sv",
    "build/eco/rtl/act_ingress.sv",
    "build/eco/rtl/token_ctrl.sv",
    "build/eco/rtl/survivor_select.sv",
    "build/eco/rtl/row_request.sv",
    "build/eco/rtl/row_buffer.sv",
    "build/eco/rtl/up_engine.sv",
    "build/eco/rtl/down_engine.sv",
    "build/eco/rtl/result_egress.sv",
    "build/eco/rtl/vffn.sv"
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
      "build/eco/tb/vffn_model.sv",
      "build/eco/tb/vffn_scenarios.sv",
      "build/eco/tb/vffn_tb.sv"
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
  "model": "build/eco/tb/vffn_model.sv",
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
