{
  "top": "sdm",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/regs.sv",
    "rtl/cfg_bridge.sv",
    "rtl/resolver.sv",
    "rtl/weight_fetch.sv",
    "rtl/detector.sv",
    "rtl/scaler.sv",
    "rtl/demapper.sv",
    "rtl/cw_writer.sv",
    "rtl/cw_reader.sv",
    "rtl/sdm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sdm_tb",
    "files": [
      "tb/sdm_tb_pkg.sv",
      "tb/sdm_tb_model.sv",
      "tb/sdm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=classes",
      "+test=overlap",
      "+test=stall0",
      "+test=stall1",
      "+test=tables",
      "+test=regs",
      "+test=reset_clk",
      "+test=reset_cfg",
      "+test=illegal",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sdm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
