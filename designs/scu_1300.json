{
  "top": "scu",
  "files": [
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/common/sram_256x256.sv",
    "rtl/engine/fp32_adder.sv",
    "rtl/engine/bf16_multiplier.sv",
    "rtl/engine/value_lane.sv",
    "rtl/engine/level_scanner.sv",
    "rtl/engine/coiterator.sv",
    "rtl/engine/value_fetch.sv",
    "rtl/engine/chunk_loader.sv",
    "rtl/engine/level_writer.sv",
    "rtl/engine/engine_csr.sv",
    "rtl/engine/scu_engine.sv",
    "rtl/top/ring_station.sv",
    "rtl/top/core_clock_mux.sv",
    "rtl/top/pll_control.sv",
    "rtl/top/register_bridge.sv",
    "rtl/top/ahb_port.sv",
    "rtl/top/scu_regs.sv",
    "rtl/top/refill_engine.sv",
    "rtl/top/bank_crossbar.sv",
    "rtl/top/scu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scu_tb",
    "files": [
      "models/pll_model_pkg.sv",
      "models/analog_pll.sv",
      "models/fakeram_256x64.sv",
      "models/fakeram_256x128.sv",
      "models/fakeram7_64x256.sv",
      "models/fakeram7_256x256.sv",
      "tb/scu_tb_pkg.sv",
      "tb/scu_tb_ahb_manager.sv",
      "tb/scu_tb_ahb_checker.sv",
      "tb/scu_tb_axi_memory.sv",
      "tb/scu_tb_axi_checker.sv",
      "tb/scu_tb_ring.sv",
      "tb/scu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top",
      "tests/cases/engine"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload +seed=1",
      "+test=case +case=mixed +seed=2",
      "+test=latency +seed=3",
      "+test=contention +seed=4",
      "+test=refill +seed=5",
      "+test=registers +seed=6",
      "+test=resets +seed=7",
      "+test=pll +seed=8",
      "+test=engine_cases +shift=0 +seed=9",
      "+test=engine_cases +shift=1 +seed=10"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/top.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_256x256",
    "analog_pll",
    "scu_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/scu/config.mk",
    "sdc": [
      "constraints/scu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_match_rate_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "SCU_PLL_DIV_MAX=52"
  ]
}
