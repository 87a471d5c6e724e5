include = "signoff/scu.limits.toml"
design = "designs/scu.json"
patience = 3

# final layout, or the placed one before routing (-D def=build/flow/scu/placed.def)
[vars]
def = "build/flow/scu/final.def"

[files]
synth = "build/flow/scu/synth/scu.v"
def = "$def"
gds = "build/flow/scu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scu_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "analog_pll"
lef = "views/pll/analog_pll.lef"
lib = { slow = "views/pll/analog_pll_ss.lib", typical = "views/pll/analog_pll_tt.lib", fast = "views/pll/analog_pll_ff.lib" }
model = ["models/pll_model_pkg.sv", "models/analog_pll.sv"]

[[macro]]
name = "scu_engine"
lef = "build/flow/scu_engine/views/scu_engine.lef"
gds = "build/flow/scu_engine/final.gds"
lib = { slow = "build/flow/scu_engine/views/scu_engine_ss.lib", typical = "build/flow/scu_engine/views/scu_engine_tt.lib", fast = "build/flow/scu_engine/views/scu_engine_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into twelve chains after placement"

# lock-up latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "chains 8 and 9 pass from the reference flops to the core tree, which is clocked about 500 ps later in shift, through a lock-up latch"

# AXI fields that the refill engine never changes
[[allow]]
what = "constant_output"
names = ["axi_awid", "axi_arid"]
reason = "every burst uses ID 0"

[[allow]]
what = "constant_output"
names = ["axi_awsize", "axi_arsize", "axi_awburst", "axi_arburst", "axi_wstrb"]
reason = "every beat is one whole 32-byte line of an INCR burst, so the size is always 5, the burst type INCR and every strobe high"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]",
         "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]"]
reason = "bursts start on a 32-byte line, since REFILL_ADDR_LO holds only address bits 31:5"

[[allow]]
what = "constant_output"
names = ["axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]",
         "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "a burst has at most 16 beats, so the upper length bits stay 0"

# AHB transfer type
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[1] alone marks a NONSEQ or SEQ transfer, and BUSY is answered like IDLE, with OKAY and no wait state"

# clocks that the limits leave out
[[timing.clock]]
name = ["core_ref_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["axi_aclk"]
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.025]

# bumps on M9
# Each rail has a bump every 50 um, VSS 25 um from VDD in both directions,
# with the grid aligned to the PLL (VDD 6 um east and north of its south-west
# corner). A bump is a 16 um pad over the M9 strap of its rail, so it feeds
# five points along that strap across the pad. The engines draw the power of
# their own runs.
[power]
sources.VDD = [
  ["M9", 16.000, 19.024], ["M9", 16.000, 23.024], ["M9", 16.000, 27.024], ["M9", 16.000, 31.024], ["M9", 16.000, 35.024],
  ["M9", 66.000, 19.024], ["M9", 66.000, 23.024], ["M9", 66.000, 27.024], ["M9", 66.000, 31.024], ["M9", 66.000, 35.024],
  ["M9", 116.000, 19.024], ["M9", 116.000, 23.024], ["M9", 116.000, 27.024], ["M9", 116.000, 31.024], ["M9", 116.000, 35.024],
  ["M9", 166.000, 19.024], ["M9", 166.000, 23.024], ["M9", 166.000, 27.024], ["M9", 166.000, 31.024], ["M9", 166.000, 35.024],
  ["M9", 216.000, 19.024], ["M9", 216.000, 23.024], ["M9", 216.000, 27.024], ["M9", 216.000, 31.024], ["M9", 216.000, 35.024],
  ["M9", 266.000, 19.024], ["M9", 266.000, 23.024], ["M9", 266.000, 27.024], ["M9", 266.000, 31.024], ["M9", 266.000, 35.024],
  ["M9", 316.000, 19.024], ["M9", 316.000, 23.024], ["M9", 316.000, 27.024], ["M9", 316.000, 31.024], ["M9", 316.000, 35.024],
  ["M9", 366.000, 19.024], ["M9", 366.000, 23.024], ["M9", 366.000, 27.024], ["M9", 366.000, 31.024], ["M9", 366.000, 35.024],
  ["M9", 416.000, 19.024], ["M9", 416.000, 23.024], ["M9", 416.000, 27.024], ["M9", 416.000, 31.024], ["M9", 416.000, 35.024],
  ["M9", 466.000, 19.024], ["M9", 466.000, 23.024], ["M9", 466.000, 27.024], ["M9", 466.000, 31.024], ["M9", 466.000, 35.024],
  ["M9", 516.000, 19.024], ["M9", 516.000, 23.024], ["M9", 516.000, 27.024], ["M9", 516.000, 31.024], ["M9", 516.000, 35.024],
  ["M9", 16.000, 69.024], ["M9", 16.000, 73.024], ["M9", 16.000, 77.024], ["M9", 16.000, 81.024], ["M9", 16.000, 85.024],
  ["M9", 66.000, 69.024], ["M9", 66.000, 73.024], ["M9", 66.000, 77.024], ["M9", 66.000, 81.024], ["M9", 66.000, 85.024],
  ["M9", 116.000, 69.024], ["M9", 116.000, 73.024], ["M9", 116.000, 77.024], ["M9", 116.000, 81.024], ["M9", 116.000, 85.024],
  ["M9", 166.000, 69.024], ["M9", 166.000, 73.024], ["M9", 166.000, 77.024], ["M9", 166.000, 81.024], ["M9", 166.000, 85.024],
  ["M9", 216.000, 69.024], ["M9", 216.000, 73.024], ["M9", 216.000, 77.024], ["M9", 216.000, 81.024], ["M9", 216.000, 85.024],
  ["M9", 266.000, 69.024], ["M9", 266.000, 73.024], ["M9", 266.000, 77.024], ["M9", 266.000, 81.024], ["M9", 266.000, 85.024],
  ["M9", 316.000, 69.024], ["M9", 316.000, 73.024], ["M9", 316.000, 77.024], ["M9", 316.000, 81.024], ["M9", 316.000, 85.024],
  ["M9", 366.000, 69.024], ["M9", 366.000, 73.024], ["M9", 366.000, 77.024], ["M9", 366.000, 81.024], ["M9", 366.000, 85.024],
  ["M9", 416.000, 69.024], ["M9", 416.000, 73.024], ["M9", 416.000, 77.024], ["M9", 416.000, 81.024], ["M9", 416.000, 85.024],
  ["M9", 466.000, 69.024], ["M9", 466.000, 73.024], ["M9", 466.000, 77.024], ["M9", 466.000, 81.024], ["M9", 466.000, 85.024],
  ["M9", 516.000, 69.024], ["M9", 516.000, 73.024], ["M9", 516.000, 77.024], ["M9", 516.000, 81.024], ["M9", 516.000, 85.024],
  ["M9", 16.000, 119.024], ["M9", 16.000, 123.024], ["M9", 16.000, 127.024], ["M9", 16.000, 131.024], ["M9", 16.000, 135.024],
  ["M9", 66.000, 119.024], ["M9", 66.000, 123.024], ["M9", 66.000, 127.024], ["M9", 66.000, 131.024], ["M9", 66.000, 135.024],
  ["M9", 116.000, 119.024], ["M9", 116.000, 123.024], ["M9", 116.000, 127.024], ["M9", 116.000, 131.024], ["M9", 116.000, 135.024],
  ["M9", 166.000, 119.024], ["M9", 166.000, 123.024], ["M9", 166.000, 127.024], ["M9", 166.000, 131.024], ["M9", 166.000, 135.024],
  ["M9", 216.000, 119.024], ["M9", 216.000, 123.024], ["M9", 216.000, 127.024], ["M9", 216.000, 131.024], ["M9", 216.000, 135.024],
  ["M9", 266.000, 119.024], ["M9", 266.000, 123.024], ["M9", 266.000, 127.024], ["M9", 266.000, 131.024], ["M9", 266.000, 135.024],
  ["M9", 316.000, 119.024], ["M9", 316.000, 123.024], ["M9", 316.000, 127.024], ["M9", 316.000, 131.024], ["M9", 316.000, 135.024],
  ["M9", 366.000, 119.024], ["M9", 366.000, 123.024], ["M9", 366.000, 127.024], ["M9", 366.000, 131.024], ["M9", 366.000, 135.024],
  ["M9", 416.000, 119.024], ["M9", 416.000, 123.024], ["M9", 416.000, 127.024], ["M9", 416.000, 131.024], ["M9", 416.000, 135.024],
  ["M9", 466.000, 119.024], ["M9", 466.000, 123.024], ["M9", 466.000, 127.024], ["M9", 466.000, 131.024], ["M9", 466.000, 135.024],
  ["M9", 516.000, 119.024], ["M9", 516.000, 123.024], ["M9", 516.000, 127.024], ["M9", 516.000, 131.024], ["M9", 516.000, 135.024],
  ["M9", 16.000, 169.024], ["M9", 16.000, 173.024], ["M9", 16.000, 177.024], ["M9", 16.000, 181.024], ["M9", 16.000, 185.024],
  ["M9", 66.000, 169.024], ["M9", 66.000, 173.024], ["M9", 66.000, 177.024], ["M9", 66.000, 181.024], ["M9", 66.000, 185.024],
  ["M9", 116.000, 169.024], ["M9", 116.000, 173.024], ["M9", 116.000, 177.024], ["M9", 116.000, 181.024], ["M9", 116.000, 185.024],
  ["M9", 166.000, 169.024], ["M9", 166.000, 173.024], ["M9", 166.000, 177.024], ["M9", 166.000, 181.024], ["M9", 166.000, 185.024],
  ["M9", 216.000, 169.024], ["M9", 216.000, 173.024], ["M9", 216.000, 177.024], ["M9", 216.000, 181.024], ["M9", 216.000, 185.024],
  ["M9", 266.000, 169.024], ["M9", 266.000, 173.024], ["M9", 266.000, 177.024], ["M9", 266.000, 181.024], ["M9", 266.000, 185.024],
  ["M9", 316.000, 169.024], ["M9", 316.000, 173.024], ["M9", 316.000, 177.024], ["M9", 316.000, 181.024], ["M9", 316.000, 185.024],
  ["M9", 366.000, 169.024], ["M9", 366.000, 173.024], ["M9", 366.000, 177.024], ["M9", 366.000, 181.024], ["M9", 366.000, 185.024],
  ["M9", 416.000, 169.024], ["M9", 416.000, 173.024], ["M9", 416.000, 177.024], ["M9", 416.000, 181.024], ["M9", 416.000, 185.024],
  ["M9", 466.000, 169.024], ["M9", 466.000, 173.024], ["M9", 466.000, 177.024], ["M9", 466.000, 181.024], ["M9", 466.000, 185.024],
  ["M9", 516.000, 169.024], ["M9", 516.000, 173.024], ["M9", 516.000, 177.024], ["M9", 516.000, 181.024], ["M9", 516.000, 185.024],
  ["M9", 16.000, 219.024], ["M9", 16.000, 223.024], ["M9", 16.000, 227.024], ["M9", 16.000, 231.024], ["M9", 16.000, 235.024],
  ["M9", 66.000, 219.024], ["M9", 66.000, 223.024], ["M9", 66.000, 227.024], ["M9", 66.000, 231.024], ["M9", 66.000, 235.024],
  ["M9", 116.000, 219.024], ["M9", 116.000, 223.024], ["M9", 116.000, 227.024], ["M9", 116.000, 231.024], ["M9", 116.000, 235.024],
  ["M9", 166.000, 219.024], ["M9", 166.000, 223.024], ["M9", 166.000, 227.024], ["M9", 166.000, 231.024], ["M9", 166.000, 235.024],
  ["M9", 216.000, 219.024], ["M9", 216.000, 223.024], ["M9", 216.000, 227.024], ["M9", 216.000, 231.024], ["M9", 216.000, 235.024],
  ["M9", 266.000, 219.024], ["M9", 266.000, 223.024], ["M9", 266.000, 227.024], ["M9", 266.000, 231.024], ["M9", 266.000, 235.024],
  ["M9", 316.000, 219.024], ["M9", 316.000, 223.024], ["M9", 316.000, 227.024], ["M9", 316.000, 231.024], ["M9", 316.000, 235.024],
  ["M9", 366.000, 219.024], ["M9", 366.000, 223.024], ["M9", 366.000, 227.024], ["M9", 366.000, 231.024], ["M9", 366.000, 235.024],
  ["M9", 416.000, 219.024], ["M9", 416.000, 223.024], ["M9", 416.000, 227.024], ["M9", 416.000, 231.024], ["M9", 416.000, 235.024],
  ["M9", 466.000, 219.024], ["M9", 466.000, 223.024], ["M9", 466.000, 227.024], ["M9", 466.000, 231.024], ["M9", 466.000, 235.024],
  ["M9", 516.000, 219.024], ["M9", 516.000, 223.024], ["M9", 516.000, 227.024], ["M9", 516.000, 231.024], ["M9", 516.000, 235.024],
  ["M9", 16.000, 269.024], ["M9", 16.000, 273.024], ["M9", 16.000, 277.024], ["M9", 16.000, 281.024], ["M9", 16.000, 285.024],
  ["M9", 66.000, 269.024], ["M9", 66.000, 273.024], ["M9", 66.000, 277.024], ["M9", 66.000, 281.024], ["M9", 66.000, 285.024],
  ["M9", 116.000, 269.024], ["M9", 116.000, 273.024], ["M9", 116.000, 277.024], ["M9", 116.000, 281.024], ["M9", 116.000, 285.024],
  ["M9", 166.000, 269.024], ["M9", 166.000, 273.024], ["M9", 166.000, 277.024], ["M9", 166.000, 281.024], ["M9", 166.000, 285.024],
  ["M9", 216.000, 269.024], ["M9", 216.000, 273.024], ["M9", 216.000, 277.024], ["M9", 216.000, 281.024], ["M9", 216.000, 285.024],
  ["M9", 266.000, 269.024], ["M9", 266.000, 273.024], ["M9", 266.000, 277.024], ["M9", 266.000, 281.024], ["M9", 266.000, 285.024],
  ["M9", 316.000, 269.024], ["M9", 316.000, 273.024], ["M9", 316.000, 277.024], ["M9", 316.000, 281.024], ["M9", 316.000, 285.024],
  ["M9", 366.000, 269.024], ["M9", 366.000, 273.024], ["M9", 366.000, 277.024], ["M9", 366.000, 281.024], ["M9", 366.000, 285.024],
  ["M9", 416.000, 269.024], ["M9", 416.000, 273.024], ["M9", 416.000, 277.024], ["M9", 416.000, 281.024], ["M9", 416.000, 285.024],
  ["M9", 466.000, 269.024], ["M9", 466.000, 273.024], ["M9", 466.000, 277.024], ["M9", 466.000, 281.024], ["M9", 466.000, 285.024],
  ["M9", 516.000, 269.024], ["M9", 516.000, 273.024], ["M9", 516.000, 277.024], ["M9", 516.000, 281.024], ["M9", 516.000, 285.024],
  ["M9", 16.000, 319.024], ["M9", 16.000, 323.024], ["M9", 16.000, 327.024], ["M9", 16.000, 331.024], ["M9", 16.000, 335.024],
  ["M9", 66.000, 319.024], ["M9", 66.000, 323.024], ["M9", 66.000, 327.024], ["M9", 66.000, 331.024], ["M9", 66.000, 335.024],
  ["M9", 116.000, 319.024], ["M9", 116.000, 323.024], ["M9", 116.000, 327.024], ["M9", 116.000, 331.024], ["M9", 116.000, 335.024],
  ["M9", 166.000, 319.024], ["M9", 166.000, 323.024], ["M9", 166.000, 327.024], ["M9", 166.000, 331.024], ["M9", 166.000, 335.024],
  ["M9", 216.000, 319.024], ["M9", 216.000, 323.024], ["M9", 216.000, 327.024], ["M9", 216.000, 331.024], ["M9", 216.000, 335.024],
  ["M9", 266.000, 319.024], ["M9", 266.000, 323.024], ["M9", 266.000, 327.024], ["M9", 266.000, 331.024], ["M9", 266.000, 335.024],
  ["M9", 316.000, 319.024], ["M9", 316.000, 323.024], ["M9", 316.000, 327.024], ["M9", 316.000, 331.024], ["M9", 316.000, 335.024],
  ["M9", 366.000, 319.024], ["M9", 366.000, 323.024], ["M9", 366.000, 327.024], ["M9", 366.000, 331.024], ["M9", 366.000, 335.024],
  ["M9", 416.000, 319.024], ["M9", 416.000, 323.024], ["M9", 416.000, 327.024], ["M9", 416.000, 331.024], ["M9", 416.000, 335.024],
  ["M9", 466.000, 319.024], ["M9", 466.000, 323.024], ["M9", 466.000, 327.024], ["M9", 466.000, 331.024], ["M9", 466.000, 335.024],
  ["M9", 516.000, 319.024], ["M9", 516.000, 323.024], ["M9", 516.000, 327.024], ["M9", 516.000, 331.024], ["M9", 516.000, 335.024],
  ["M9", 16.000, 369.024], ["M9", 16.000, 373.024], ["M9", 16.000, 377.024], ["M9", 16.000, 381.024], ["M9", 16.000, 385.024],
  ["M9", 66.000, 369.024], ["M9", 66.000, 373.024], ["M9", 66.000, 377.024], ["M9", 66.000, 381.024], ["M9", 66.000, 385.024],
  ["M9", 116.000, 369.024], ["M9", 116.000, 373.024], ["M9", 116.000, 377.024], ["M9", 116.000, 381.024], ["M9", 116.000, 385.024],
  ["M9", 166.000, 369.024], ["M9", 166.000, 373.024], ["M9", 166.000, 377.024], ["M9", 166.000, 381.024], ["M9", 166.000, 385.024],
  ["M9", 216.000, 369.024], ["M9", 216.000, 373.024], ["M9", 216.000, 377.024], ["M9", 216.000, 381.024], ["M9", 216.000, 385.024],
  ["M9", 266.000, 369.024], ["M9", 266.000, 373.024], ["M9", 266.000, 377.024], ["M9", 266.000, 381.024], ["M9", 266.000, 385.024],
  ["M9", 316.000, 369.024], ["M9", 316.000, 373.024], ["M9", 316.000, 377.024], ["M9", 316.000, 381.024], ["M9", 316.000, 385.024],
  ["M9", 366.000, 369.024], ["M9", 366.000, 373.024], ["M9", 366.000, 377.024], ["M9", 366.000, 381.024], ["M9", 366.000, 385.024],
  ["M9", 416.000, 369.024], ["M9", 416.000, 373.024], ["M9", 416.000, 377.024], ["M9", 416.000, 381.024], ["M9", 416.000, 385.024],
  ["M9", 466.000, 369.024], ["M9", 466.000, 373.024], ["M9", 466.000, 377.024], ["M9", 466.000, 381.024], ["M9", 466.000, 385.024],
  ["M9", 516.000, 369.024], ["M9", 516.000, 373.024], ["M9", 516.000, 377.024], ["M9", 516.000, 381.024], ["M9", 516.000, 385.024],
]
sources.VSS = [
  ["M9", 41.000, 44.024], ["M9", 41.000, 48.024], ["M9", 41.000, 52.024], ["M9", 41.000, 56.024], ["M9", 41.000, 60.024],
  ["M9", 91.000, 44.024], ["M9", 91.000, 48.024], ["M9", 91.000, 52.024], ["M9", 91.000, 56.024], ["M9", 91.000, 60.024],
  ["M9", 141.000, 44.024], ["M9", 141.000, 48.024], ["M9", 141.000, 52.024], ["M9", 141.000, 56.024], ["M9", 141.000, 60.024],
  ["M9", 191.000, 44.024], ["M9", 191.000, 48.024], ["M9", 191.000, 52.024], ["M9", 191.000, 56.024], ["M9", 191.000, 60.024],
  ["M9", 241.000, 44.024], ["M9", 241.000, 48.024], ["M9", 241.000, 52.024], ["M9", 241.000, 56.024], ["M9", 241.000, 60.024],
  ["M9", 291.000, 44.024], ["M9", 291.000, 48.024], ["M9", 291.000, 52.024], ["M9", 291.000, 56.024], ["M9", 291.000, 60.024],
  ["M9", 341.000, 44.024], ["M9", 341.000, 48.024], ["M9", 341.000, 52.024], ["M9", 341.000, 56.024], ["M9", 341.000, 60.024],
  ["M9", 391.000, 44.024], ["M9", 391.000, 48.024], ["M9", 391.000, 52.024], ["M9", 391.000, 56.024], ["M9", 391.000, 60.024],
  ["M9", 441.000, 44.024], ["M9", 441.000, 48.024], ["M9", 441.000, 52.024], ["M9", 441.000, 56.024], ["M9", 441.000, 60.024],
  ["M9", 491.000, 44.024], ["M9", 491.000, 48.024], ["M9", 491.000, 52.024], ["M9", 491.000, 56.024], ["M9", 491.000, 60.024],
  ["M9", 41.000, 94.024], ["M9", 41.000, 98.024], ["M9", 41.000, 102.024], ["M9", 41.000, 106.024], ["M9", 41.000, 110.024],
  ["M9", 91.000, 94.024], ["M9", 91.000, 98.024], ["M9", 91.000, 102.024], ["M9", 91.000, 106.024], ["M9", 91.000, 110.024],
  ["M9", 141.000, 94.024], ["M9", 141.000, 98.024], ["M9", 141.000, 102.024], ["M9", 141.000, 106.024], ["M9", 141.000, 110.024],
  ["M9", 191.000, 94.024], ["M9", 191.000, 98.024], ["M9", 191.000, 102.024], ["M9", 191.000, 106.024], ["M9", 191.000, 110.024],
  ["M9", 241.000, 94.024], ["M9", 241.000, 98.024], ["M9", 241.000, 102.024], ["M9", 241.000, 106.024], ["M9", 241.000, 110.024],
  ["M9", 291.000, 94.024], ["M9", 291.000, 98.024], ["M9", 291.000, 102.024], ["M9", 291.000, 106.024], ["M9", 291.000, 110.024],
  ["M9", 341.000, 94.024], ["M9", 341.000, 98.024], ["M9", 341.000, 102.024], ["M9", 341.000, 106.024], ["M9", 341.000, 110.024],
  ["M9", 391.000, 94.024], ["M9", 391.000, 98.024], ["M9", 391.000, 102.024], ["M9", 391.000, 106.024], ["M9", 391.000, 110.024],
  ["M9", 441.000, 94.024], ["M9", 441.000, 98.024], ["M9", 441.000, 102.024], ["M9", 441.000, 106.024], ["M9", 441.000, 110.024],
  ["M9", 491.000, 94.024], ["M9", 491.000, 98.024], ["M9", 491.000, 102.024], ["M9", 491.000, 106.024], ["M9", 491.000, 110.024],
  ["M9", 41.000, 144.024], ["M9", 41.000, 148.024], ["M9", 41.000, 152.024], ["M9", 41.000, 156.024], ["M9", 41.000, 160.024],
  ["M9", 91.000, 144.024], ["M9", 91.000, 148.024], ["M9", 91.000, 152.024], ["M9", 91.000, 156.024], ["M9", 91.000, 160.024],
  ["M9", 141.000, 144.024], ["M9", 141.000, 148.024], ["M9", 141.000, 152.024], ["M9", 141.000, 156.024], ["M9", 141.000, 160.024],
  ["M9", 191.000, 144.024], ["M9", 191.000, 148.024], ["M9", 191.000, 152.024], ["M9", 191.000, 156.024], ["M9", 191.000, 160.024],
  ["M9", 241.000, 144.024], ["M9", 241.000, 148.024], ["M9", 241.000, 152.024], ["M9", 241.000, 156.024], ["M9", 241.000, 160.024],
  ["M9", 291.000, 144.024], ["M9", 291.000, 148.024], ["M9", 291.000, 152.024], ["M9", 291.000, 156.024], ["M9", 291.000, 160.024],
  ["M9", 341.000, 144.024], ["M9", 341.000, 148.024], ["M9", 341.000, 152.024], ["M9", 341.000, 156.024], ["M9", 341.000, 160.024],
  ["M9", 391.000, 144.024], ["M9", 391.000, 148.024], ["M9", 391.000, 152.024], ["M9", 391.000, 156.024], ["M9", 391.000, 160.024],
  ["M9", 441.000, 144.024], ["M9", 441.000, 148.024], ["M9", 441.000, 152.024], ["M9", 441.000, 156.024], ["M9", 441.000, 160.024],
  ["M9", 491.000, 144.024], ["M9", 491.000, 148.024], ["M9", 491.000, 152.024], ["M9", 491.000, 156.024], ["M9", 491.000, 160.024],
  ["M9", 41.000, 194.024], ["M9", 41.000, 198.024], ["M9", 41.000, 202.024], ["M9", 41.000, 206.024], ["M9", 41.000, 210.024],
  ["M9", 91.000, 194.024], ["M9", 91.000, 198.024], ["M9", 91.000, 202.024], ["M9", 91.000, 206.024], ["M9", 91.000, 210.024],
  ["M9", 141.000, 194.024], ["M9", 141.000, 198.024], ["M9", 141.000, 202.024], ["M9", 141.000, 206.024], ["M9", 141.000, 210.024],
  ["M9", 191.000, 194.024], ["M9", 191.000, 198.024], ["M9", 191.000, 202.024], ["M9", 191.000, 206.024], ["M9", 191.000, 210.024],
  ["M9", 241.000, 194.024], ["M9", 241.000, 198.024], ["M9", 241.000, 202.024], ["M9", 241.000, 206.024], ["M9", 241.000, 210.024],
  ["M9", 291.000, 194.024], ["M9", 291.000, 198.024], ["M9", 291.000, 202.024], ["M9", 291.000, 206.024], ["M9", 291.000, 210.024],
  ["M9", 341.000, 194.024], ["M9", 341.000, 198.024], ["M9", 341.000, 202.024], ["M9", 341.000, 206.024], ["M9", 341.000, 210.024],
  ["M9", 391.000, 194.024], ["M9", 391.000, 198.024], ["M9", 391.000, 202.024], ["M9", 391.000, 206.024], ["M9", 391.000, 210.024],
  ["M9", 441.000, 194.024], ["M9", 441.000, 198.024], ["M9", 441.000, 202.024], ["M9", 441.000, 206.024], ["M9", 441.000, 210.024],
  ["M9", 491.000, 194.024], ["M9", 491.000, 198.024], ["M9", 491.000, 202.024], ["M9", 491.000, 206.024], ["M9", 491.000, 210.024],
  ["M9", 41.000, 244.024], ["M9", 41.000, 248.024], ["M9", 41.000, 252.024], ["M9", 41.000, 256.024], ["M9", 41.000, 260.024],
  ["M9", 91.000, 244.024], ["M9", 91.000, 248.024], ["M9", 91.000, 252.024], ["M9", 91.000, 256.024], ["M9", 91.000, 260.024],
  ["M9", 141.000, 244.024], ["M9", 141.000, 248.024], ["M9", 141.000, 252.024], ["M9", 141.000, 256.024], ["M9", 141.000, 260.024],
  ["M9", 191.000, 244.024], ["M9", 191.000, 248.024], ["M9", 191.000, 252.024], ["M9", 191.000, 256.024], ["M9", 191.000, 260.024],
  ["M9", 241.000, 244.024], ["M9", 241.000, 248.024], ["M9", 241.000, 252.024], ["M9", 241.000, 256.024], ["M9", 241.000, 260.024],
  ["M9", 291.000, 244.024], ["M9", 291.000, 248.024], ["M9", 291.000, 252.024], ["M9", 291.000, 256.024], ["M9", 291.000, 260.024],
  ["M9", 341.000, 244.024], ["M9", 341.000, 248.024], ["M9", 341.000, 252.024], ["M9", 341.000, 256.024], ["M9", 341.000, 260.024],
  ["M9", 391.000, 244.024], ["M9", 391.000, 248.024], ["M9", 391.000, 252.024], ["M9", 391.000, 256.024], ["M9", 391.000, 260.024],
  ["M9", 441.000, 244.024], ["M9", 441.000, 248.024], ["M9", 441.000, 252.024], ["M9", 441.000, 256.024], ["M9", 441.000, 260.024],
  ["M9", 491.000, 244.024], ["M9", 491.000, 248.024], ["M9", 491.000, 252.024], ["M9", 491.000, 256.024], ["M9", 491.000, 260.024],
  ["M9", 41.000, 294.024], ["M9", 41.000, 298.024], ["M9", 41.000, 302.024], ["M9", 41.000, 306.024], ["M9", 41.000, 310.024],
  ["M9", 91.000, 294.024], ["M9", 91.000, 298.024], ["M9", 91.000, 302.024], ["M9", 91.000, 306.024], ["M9", 91.000, 310.024],
  ["M9", 141.000, 294.024], ["M9", 141.000, 298.024], ["M9", 141.000, 302.024], ["M9", 141.000, 306.024], ["M9", 141.000, 310.024],
  ["M9", 191.000, 294.024], ["M9", 191.000, 298.024], ["M9", 191.000, 302.024], ["M9", 191.000, 306.024], ["M9", 191.000, 310.024],
  ["M9", 241.000, 294.024], ["M9", 241.000, 298.024], ["M9", 241.000, 302.024], ["M9", 241.000, 306.024], ["M9", 241.000, 310.024],
  ["M9", 291.000, 294.024], ["M9", 291.000, 298.024], ["M9", 291.000, 302.024], ["M9", 291.000, 306.024], ["M9", 291.000, 310.024],
  ["M9", 341.000, 294.024], ["M9", 341.000, 298.024], ["M9", 341.000, 302.024], ["M9", 341.000, 306.024], ["M9", 341.000, 310.024],
  ["M9", 391.000, 294.024], ["M9", 391.000, 298.024], ["M9", 391.000, 302.024], ["M9", 391.000, 306.024], ["M9", 391.000, 310.024],
  ["M9", 441.000, 294.024], ["M9", 441.000, 298.024], ["M9", 441.000, 302.024], ["M9", 441.000, 306.024], ["M9", 441.000, 310.024],
  ["M9", 491.000, 294.024], ["M9", 491.000, 298.024], ["M9", 491.000, 302.024], ["M9", 491.000, 306.024], ["M9", 491.000, 310.024],
  ["M9", 41.000, 344.024], ["M9", 41.000, 348.024], ["M9", 41.000, 352.024], ["M9", 41.000, 356.024], ["M9", 41.000, 360.024],
  ["M9", 91.000, 344.024], ["M9", 91.000, 348.024], ["M9", 91.000, 352.024], ["M9", 91.000, 356.024], ["M9", 91.000, 360.024],
  ["M9", 141.000, 344.024], ["M9", 141.000, 348.024], ["M9", 141.000, 352.024], ["M9", 141.000, 356.024], ["M9", 141.000, 360.024],
  ["M9", 191.000, 344.024], ["M9", 191.000, 348.024], ["M9", 191.000, 352.024], ["M9", 191.000, 356.024], ["M9", 191.000, 360.024],
  ["M9", 241.000, 344.024], ["M9", 241.000, 348.024], ["M9", 241.000, 352.024], ["M9", 241.000, 356.024], ["M9", 241.000, 360.024],
  ["M9", 291.000, 344.024], ["M9", 291.000, 348.024], ["M9", 291.000, 352.024], ["M9", 291.000, 356.024], ["M9", 291.000, 360.024],
  ["M9", 341.000, 344.024], ["M9", 341.000, 348.024], ["M9", 341.000, 352.024], ["M9", 341.000, 356.024], ["M9", 341.000, 360.024],
  ["M9", 391.000, 344.024], ["M9", 391.000, 348.024], ["M9", 391.000, 352.024], ["M9", 391.000, 356.024], ["M9", 391.000, 360.024],
  ["M9", 441.000, 344.024], ["M9", 441.000, 348.024], ["M9", 441.000, 352.024], ["M9", 441.000, 356.024], ["M9", 441.000, 360.024],
  ["M9", 491.000, 344.024], ["M9", 491.000, 348.024], ["M9", 491.000, 352.024], ["M9", 491.000, 356.024], ["M9", 491.000, 360.024],
]

# test mode
# With test_mode high the reset synchronizers are bypassed, so each reset port
# drives its domain's resets as data from scan. The shift constraints time
# the ports against their own clocks.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "ref_rst_n", "fab_rst_n"]
reason = "test mode bypasses the reset synchronizers, and scan controls each domain's reset from its port"

# register bridge to the core
[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.request", "u_register_bridge.clear_request"]
reason = "four-phase request and the reset handshake's clear request, each into a two-flop synchronizer on the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.ack", "u_register_bridge.clear_ack", "u_register_bridge.linked"]
reason = "acknowledge, clear acknowledge and link state of the core side, each into a two-flop synchronizer on the fabric clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.second"]
to = ["u_register_bridge.u_far_awake_sync.first"]
reason = "the fabric side sees the core domain's synchronized reset through a two-flop synchronizer, to answer ERROR while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.addr_q", "u_register_bridge.wdata_q", "u_register_bridge.write_q"]
reason = "held without reset from the request until the acknowledge returns, and read by the core side only once its request synchronizer shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.far_rdata_q", "u_register_bridge.far_error_q"]
reason = "loaded before the acknowledge rises and held until the next request, and read by the fabric side only once its acknowledge synchronizer shows the acknowledge"

# register bridge to the PLL control
[[crossing]]
scheme = "synchroniser"
from = ["u_pll_bridge.request", "u_pll_bridge.clear_request"]
reason = "four-phase request and the reset handshake's clear request, each into a two-flop synchronizer on the reference clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll_bridge.ack", "u_pll_bridge.clear_ack", "u_pll_bridge.linked"]
reason = "acknowledge, clear acknowledge and link state of the reference side, each into a two-flop synchronizer on the fabric clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ref_reset_sync.second"]
to = ["u_pll_bridge.u_far_awake_sync.first"]
reason = "the fabric side sees the reference domain's synchronized reset through a two-flop synchronizer, to answer ERROR while it is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_pll_bridge.addr_q", "u_pll_bridge.wdata_q", "u_pll_bridge.write_q"]
reason = "held without reset from the request until the acknowledge returns, and read by the PLL control only once its request synchronizer shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_pll_bridge.far_rdata_q", "u_pll_bridge.far_error_q"]
reason = "loaded before the acknowledge rises and held until the next request, and read by the fabric side only once its acknowledge synchronizer shows the acknowledge"

# core clock switch
[[crossing]]
scheme = "synchroniser"
from = ["u_core_clock_mux.pll_request"]
to = ["u_core_clock_mux.u_pll_enable_sync.first"]
reason = "the request for the CLKOUT branch is synchronized to CLKOUT before it opens that branch's gate"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_clock_mux.u_pll_enable_sync.second"]
to = ["u_core_clock_mux.u_pll_enable_seen_sync.first"]
reason = "the CLKOUT branch's enable is synchronized back to the reference clock before the switch reports the core on CLKOUT"

# The switch's output is the core tree's root, which the layout names after
# the tree (clknet_*).
[[crossing]]
scheme = "other"
from = ["u_core_clock_mux.kill_hold", "u_pll_control.force_ref_q", "u_ref_reset_sync.second"]
to = ["clknet_*"]
reason = "a forced switch or a reference reset cuts the CLKOUT branch at once, because its edges may have stopped, and the core domain is held in reset whenever that happens"

# PLL lock
[[crossing]]
scheme = "synchroniser"
from = ["u_pll.LOCK"]
to = ["u_pll_control.u_lock_sync.first"]
reason = "LOCK is asynchronous and enters a two-flop synchronizer on the reference clock, the only domain that reads it"

# interrupt
[[crossing]]
scheme = "synchroniser"
from = ["u_scu_regs.irq_level_q"]
to = ["u_irq_sync.first"]
reason = "the interrupt level from the core register file is synchronized to the fabric clock"

# resets in functional mode
# The core domain's synchronizer also takes the reference domain's reset and
# the PLL control's run signal, so the core stays in reset until the switch
# is on a good CLKOUT.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "ref_rst_n", "fab_rst_n", "u_ref_reset_sync.second", "u_pll_control.core_run_q"]
reason = "every reset is asserted at once and released through its domain's two-flop reset synchronizer"
