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
  "clocks": [{"port": "clk", "period_ns": 0.851, "target_ns": 0.851}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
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
    "data": ["tests/cases/engine"],
    "seconds": 40,
    "plusargs": ["+test=cases"]
  },
  "spec": "doc/engine.rst",
  "model": "model/engine.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/scu_engine/config.mk", "sdc": ["constraints/scu_engine_func.sdc"]},
  "goal": {"figure": "bench_match_rate_permille", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
