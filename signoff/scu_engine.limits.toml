# Engine partition (scu_engine): the specification's limits, placed four times at the top
kind = "block"
kit = "asap7"
cells = 136000          # ceiling: twice the planned 68,000 cells

[limits]
ir_drop_pct = 0.8       # share of the 3% rail limit; the top level takes 2.2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# scan shift, core clock through the PLL bypass
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# functional core clock, 1.175 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.025]

# static IR drop is taken at these SRAM powers
[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 3.0

# frozen outline at 63% starting utilization: 260 x 103 um
[[goal]]
figure = "die_area_um2"
max = 26780

# sustained rate: one matched coordinate, one MAC per lane, per cycle
[[goal]]
figure = "bench_match_rate_permille"
min = 990
