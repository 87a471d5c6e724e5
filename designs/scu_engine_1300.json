{
  "top": "scu_engine",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/engine/fp32_adder.sv",
    "rtl/engine/bf16_multiplier.sv",
    "rtl/engine/value_lane.sv",
    "rtl/engine/level_scanner.sv",
    "rtl/engine/coiterator.sv",
    "rtl/engine/value_fetch.sv",
    "rtl/engine/chunk_loader.sv",
    "rtl/engine/level_writer.sv",
    "rtl/engine/engine_csr.sv",
    "rtl/engine/scu_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.769,
      "target_ns": 0.769
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "scu_engine_tb",
    "files": [
      "models/fakeram_256x64.sv",
      "models/fakeram_256x128.sv",
      "models/fakeram7_64x256.sv",
      "tb/scu_engine_bank_model.sv",
      "tb/scu_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/engine"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=workload",
      "+test=rate +cases=all +edge_case=intersect_reduce",
      "+test=rate_disturbed +cases=all +perturb=1 +shuffle=1 +seed=11",
      "+test=contention +cases=all +ready_pct=70 +perturb=1 +shuffle=1 +seed=1 +reset_case=list_of_four",
      "+test=contention +cases=all +ready_pct=40 +perturb=1 +shuffle=1 +seed=2 +reset_case=write_each",
      "+test=contention +cases=all +ready_pct=85 +perturb=1 +shuffle=1 +seed=3 +reset_case=workload",
      "+test=contention +cases=all +ready_pct=55 +shuffle=1 +seed=4 +reset_case=union_reduce",
      "+test=contention +cases=all +ready_pct=25 +perturb=1 +shuffle=1 +seed=5 +reset_case=fp_special",
      "+test=contention +cases=all +ready_pct=95 +perturb=1 +shuffle=1 +seed=6 +reset_case=interleaved",
      "+test=contention +cases=all +ready_pct=60 +perturb=1 +shuffle=1 +seed=7 +reset_case=wide_coordinates"
    ]
  },
  "spec": "doc/engine.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/scu_engine/config.mk",
    "sdc": [
      "constraints/scu_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_match_rate_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
