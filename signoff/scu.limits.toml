# Top level (scu): the specification's limits
kind = "block"
kit = "asap7"
cells = 56000           # ceiling: twice the planned 28,000 cells

[limits]
ir_drop_pct = 2.2       # share of the 3% rail limit; each engine takes 0.8%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# scan shift at 100 MHz on every clock, PLL bypassed
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# core clock from the PLL, 1.175 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.025]

# fabric clock, asynchronous to the core clock
[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.025]

# PLL reference, asynchronous to both
[[timing.clock]]
name = ["ref_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# AXI4 manager, north edge, timed at the pin of the forwarded axi_aclk
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
against = "pin"

# AHB-Lite register port, south edge
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

# passing ring bus, west in and east out
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# scan ports and any other port in shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# any other port in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# static IR drop is taken at these powers
[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.analog_pll = 3.0

# frozen outline: two engine rows of 260 x 103 um, 12 um channel, 190 um spine
[[goal]]
figure = "die_area_um2"
max = 223584

# sustained rate over all four engines
[[goal]]
figure = "bench_match_rate_permille"
min = 990

# uncontended read from the farthest shared bank to any engine
[[goal]]
figure = "bench_read_latency_cycles"
max = 7
