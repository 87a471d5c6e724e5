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
# on the top's M9 straps (VDD at x 38.58 + 50 k, VSS at x 13.58 + 50 k, as
# flow/scu/pdn.tcl lays them). A bump is a 16 um pad over the M9 strap of its
# rail, so it feeds five points along that strap across the pad. The engines
# draw the power of their own runs.
[power]
# each engine draws the power of its own sign-off run (engine-signoff-2 in
# runs/signoff.csv), so that the top's drop does not hang on that run's folder
macro_mw.scu_engine = 65.2
sources.VDD = [
  ["M9", 38.580, 19.024], ["M9", 38.580, 23.024], ["M9", 38.580, 27.024], ["M9", 38.580, 31.024], ["M9", 38.580, 35.024],
  ["M9", 88.580, 19.024], ["M9", 88.580, 23.024], ["M9", 88.580, 27.024], ["M9", 88.580, 31.024], ["M9", 88.580, 35.024],
  ["M9", 138.580, 19.024], ["M9", 138.580, 23.024], ["M9", 138.580, 27.024], ["M9", 138.580, 31.024], ["M9", 138.580, 35.024],
  ["M9", 188.580, 19.024], ["M9", 188.580, 23.024], ["M9", 188.580, 27.024], ["M9", 188.580, 31.024], ["M9", 188.580, 35.024],
  ["M9", 238.580, 19.024], ["M9", 238.580, 23.024], ["M9", 238.580, 27.024], ["M9", 238.580, 31.024], ["M9", 238.580, 35.024],
  ["M9", 288.580, 19.024], ["M9", 288.580, 23.024], ["M9", 288.580, 27.024], ["M9", 288.580, 31.024], ["M9", 288.580, 35.024],
  ["M9", 338.580, 19.024], ["M9", 338.580, 23.024], ["M9", 338.580, 27.024], ["M9", 338.580, 31.024], ["M9", 338.580, 35.024],
  ["M9", 388.580, 19.024], ["M9", 388.580, 23.024], ["M9", 388.580, 27.024], ["M9", 388.580, 31.024], ["M9", 388.580, 35.024],
  ["M9", 438.580, 19.024], ["M9", 438.580, 23.024], ["M9", 438.580, 27.024], ["M9", 438.580, 31.024], ["M9", 438.580, 35.024],
  ["M9", 488.580, 19.024], ["M9", 488.580, 23.024], ["M9", 488.580, 27.024], ["M9", 488.580, 31.024], ["M9", 488.580, 35.024],
  ["M9", 538.580, 19.024], ["M9", 538.580, 23.024], ["M9", 538.580, 27.024], ["M9", 538.580, 31.024], ["M9", 538.580, 35.024],
  ["M9", 38.580, 69.024], ["M9", 38.580, 73.024], ["M9", 38.580, 77.024], ["M9", 38.580, 81.024], ["M9", 38.580, 85.024],
  ["M9", 88.580, 69.024], ["M9", 88.580, 73.024], ["M9", 88.580, 77.024], ["M9", 88.580, 81.024], ["M9", 88.580, 85.024],
  ["M9", 138.580, 69.024], ["M9", 138.580, 73.024], ["M9", 138.580, 77.024], ["M9", 138.580, 81.024], ["M9", 138.580, 85.024],
  ["M9", 188.580, 69.024], ["M9", 188.580, 73.024], ["M9", 188.580, 77.024], ["M9", 188.580, 81.024], ["M9", 188.580, 85.024],
  ["M9", 238.580, 69.024], ["M9", 238.580, 73.024], ["M9", 238.580, 77.024], ["M9", 238.580, 81.024], ["M9", 238.580, 85.024],
  ["M9", 288.580, 69.024], ["M9", 288.580, 73.024], ["M9", 288.580, 77.024], ["M9", 288.580, 81.024], ["M9", 288.580, 85.024],
  ["M9", 338.580, 69.024], ["M9", 338.580, 73.024], ["M9", 338.580, 77.024], ["M9", 338.580, 81.024], ["M9", 338.580, 85.024],
  ["M9", 388.580, 69.024], ["M9", 388.580, 73.024], ["M9", 388.580, 77.024], ["M9", 388.580, 81.024], ["M9", 388.580, 85.024],
  ["M9", 438.580, 69.024], ["M9", 438.580, 73.024], ["M9", 438.580, 77.024], ["M9", 438.580, 81.024], ["M9", 438.580, 85.024],
  ["M9", 488.580, 69.024], ["M9", 488.580, 73.024], ["M9", 488.580, 77.024], ["M9", 488.580, 81.024], ["M9", 488.580, 85.024],
  ["M9", 538.580, 69.024], ["M9", 538.580, 73.024], ["M9", 538.580, 77.024], ["M9", 538.580, 81.024], ["M9", 538.580, 85.024],
  ["M9", 38.580, 119.024], ["M9", 38.580, 123.024], ["M9", 38.580, 127.024], ["M9", 38.580, 131.024], ["M9", 38.580, 135.024],
  ["M9", 88.580, 119.024], ["M9", 88.580, 123.024], ["M9", 88.580, 127.024], ["M9", 88.580, 131.024], ["M9", 88.580, 135.024],
  ["M9", 138.580, 119.024], ["M9", 138.580, 123.024], ["M9", 138.580, 127.024], ["M9", 138.580, 131.024], ["M9", 138.580, 135.024],
  ["M9", 188.580, 119.024], ["M9", 188.580, 123.024], ["M9", 188.580, 127.024], ["M9", 188.580, 131.024], ["M9", 188.580, 135.024],
  ["M9", 238.580, 119.024], ["M9", 238.580, 123.024], ["M9", 238.580, 127.024], ["M9", 238.580, 131.024], ["M9", 238.580, 135.024],
  ["M9", 288.580, 119.024], ["M9", 288.580, 123.024], ["M9", 288.580, 127.024], ["M9", 288.580, 131.024], ["M9", 288.580, 135.024],
  ["M9", 338.580, 119.024], ["M9", 338.580, 123.024], ["M9", 338.580, 127.024], ["M9", 338.580, 131.024], ["M9", 338.580, 135.024],
  ["M9", 388.580, 119.024], ["M9", 388.580, 123.024], ["M9", 388.580, 127.024], ["M9", 388.580, 131.024], ["M9", 388.580, 135.024],
  ["M9", 438.580, 119.024], ["M9", 438.580, 123.024], ["M9", 438.580, 127.024], ["M9", 438.580, 131.024], ["M9", 438.580, 135.024],
  ["M9", 488.580, 119.024], ["M9", 488.580, 123.024], ["M9", 488.580, 127.024], ["M9", 488.580, 131.024], ["M9", 488.580, 135.024],
  ["M9", 538.580, 119.024], ["M9", 538.580, 123.024], ["M9", 538.580, 127.024], ["M9", 538.580, 131.024], ["M9", 538.580, 135.024],
  ["M9", 38.580, 169.024], ["M9", 38.580, 173.024], ["M9", 38.580, 177.024], ["M9", 38.580, 181.024], ["M9", 38.580, 185.024],
  ["M9", 88.580, 169.024], ["M9", 88.580, 173.024], ["M9", 88.580, 177.024], ["M9", 88.580, 181.024], ["M9", 88.580, 185.024],
  ["M9", 138.580, 169.024], ["M9", 138.580, 173.024], ["M9", 138.580, 177.024], ["M9", 138.580, 181.024], ["M9", 138.580, 185.024],
  ["M9", 188.580, 169.024], ["M9", 188.580, 173.024], ["M9", 188.580, 177.024], ["M9", 188.580, 181.024], ["M9", 188.580, 185.024],
  ["M9", 238.580, 169.024], ["M9", 238.580, 173.024], ["M9", 238.580, 177.024], ["M9", 238.580, 181.024], ["M9", 238.580, 185.024],
  ["M9", 288.580, 169.024], ["M9", 288.580, 173.024], ["M9", 288.580, 177.024], ["M9", 288.580, 181.024], ["M9", 288.580, 185.024],
  ["M9", 338.580, 169.024], ["M9", 338.580, 173.024], ["M9", 338.580, 177.024], ["M9", 338.580, 181.024], ["M9", 338.580, 185.024],
  ["M9", 388.580, 169.024], ["M9", 388.580, 173.024], ["M9", 388.580, 177.024], ["M9", 388.580, 181.024], ["M9", 388.580, 185.024],
  ["M9", 438.580, 169.024], ["M9", 438.580, 173.024], ["M9", 438.580, 177.024], ["M9", 438.580, 181.024], ["M9", 438.580, 185.024],
  ["M9", 488.580, 169.024], ["M9", 488.580, 173.024], ["M9", 488.580, 177.024], ["M9", 488.580, 181.024], ["M9", 488.580, 185.024],
  ["M9", 538.580, 169.024], ["M9", 538.580, 173.024], ["M9", 538.580, 177.024], ["M9", 538.580, 181.024], ["M9", 538.580, 185.024],
  ["M9", 38.580, 219.024], ["M9", 38.580, 223.024], ["M9", 38.580, 227.024], ["M9", 38.580, 231.024], ["M9", 38.580, 235.024],
  ["M9", 88.580, 219.024], ["M9", 88.580, 223.024], ["M9", 88.580, 227.024], ["M9", 88.580, 231.024], ["M9", 88.580, 235.024],
  ["M9", 138.580, 219.024], ["M9", 138.580, 223.024], ["M9", 138.580, 227.024], ["M9", 138.580, 231.024], ["M9", 138.580, 235.024],
  ["M9", 188.580, 219.024], ["M9", 188.580, 223.024], ["M9", 188.580, 227.024], ["M9", 188.580, 231.024], ["M9", 188.580, 235.024],
  ["M9", 238.580, 219.024], ["M9", 238.580, 223.024], ["M9", 238.580, 227.024], ["M9", 238.580, 231.024], ["M9", 238.580, 235.024],
  ["M9", 288.580, 219.024], ["M9", 288.580, 223.024], ["M9", 288.580, 227.024], ["M9", 288.580, 231.024], ["M9", 288.580, 235.024],
  ["M9", 338.580, 219.024], ["M9", 338.580, 223.024], ["M9", 338.580, 227.024], ["M9", 338.580, 231.024], ["M9", 338.580, 235.024],
  ["M9", 388.580, 219.024], ["M9", 388.580, 223.024], ["M9", 388.580, 227.024], ["M9", 388.580, 231.024], ["M9", 388.580, 235.024],
  ["M9", 438.580, 219.024], ["M9", 438.580, 223.024], ["M9", 438.580, 227.024], ["M9", 438.580, 231.024], ["M9", 438.580, 235.024],
  ["M9", 488.580, 219.024], ["M9", 488.580, 223.024], ["M9", 488.580, 227.024], ["M9", 488.580, 231.024], ["M9", 488.580, 235.024],
  ["M9", 538.580, 219.024], ["M9", 538.580, 223.024], ["M9", 538.580, 227.024], ["M9", 538.580, 231.024], ["M9", 538.580, 235.024],
  ["M9", 38.580, 269.024], ["M9", 38.580, 273.024], ["M9", 38.580, 277.024], ["M9", 38.580, 281.024], ["M9", 38.580, 285.024],
  ["M9", 88.580, 269.024], ["M9", 88.580, 273.024], ["M9", 88.580, 277.024], ["M9", 88.580, 281.024], ["M9", 88.580, 285.024],
  ["M9", 138.580, 269.024], ["M9", 138.580, 273.024], ["M9", 138.580, 277.024], ["M9", 138.580, 281.024], ["M9", 138.580, 285.024],
  ["M9", 188.580, 269.024], ["M9", 188.580, 273.024], ["M9", 188.580, 277.024], ["M9", 188.580, 281.024], ["M9", 188.580, 285.024],
  ["M9", 238.580, 269.024], ["M9", 238.580, 273.024], ["M9", 238.580, 277.024], ["M9", 238.580, 281.024], ["M9", 238.580, 285.024],
  ["M9", 288.580, 269.024], ["M9", 288.580, 273.024], ["M9", 288.580, 277.024], ["M9", 288.580, 281.024], ["M9", 288.580, 285.024],
  ["M9", 338.580, 269.024], ["M9", 338.580, 273.024], ["M9", 338.580, 277.024], ["M9", 338.580, 281.024], ["M9", 338.580, 285.024],
  ["M9", 388.580, 269.024], ["M9", 388.580, 273.024], ["M9", 388.580, 277.024], ["M9", 388.580, 281.024], ["M9", 388.580, 285.024],
  ["M9", 438.580, 269.024], ["M9", 438.580, 273.024], ["M9", 438.580, 277.024], ["M9", 438.580, 281.024], ["M9", 438.580, 285.024],
  ["M9", 488.580, 269.024], ["M9", 488.580, 273.024], ["M9", 488.580, 277.024], ["M9", 488.580, 281.024], ["M9", 488.580, 285.024],
  ["M9", 538.580, 269.024], ["M9", 538.580, 273.024], ["M9", 538.580, 277.024], ["M9", 538.580, 281.024], ["M9", 538.580, 285.024],
  ["M9", 38.580, 319.024], ["M9", 38.580, 323.024], ["M9", 38.580, 327.024], ["M9", 38.580, 331.024], ["M9", 38.580, 335.024],
  ["M9", 88.580, 319.024], ["M9", 88.580, 323.024], ["M9", 88.580, 327.024], ["M9", 88.580, 331.024], ["M9", 88.580, 335.024],
  ["M9", 138.580, 319.024], ["M9", 138.580, 323.024], ["M9", 138.580, 327.024], ["M9", 138.580, 331.024], ["M9", 138.580, 335.024],
  ["M9", 188.580, 319.024], ["M9", 188.580, 323.024], ["M9", 188.580, 327.024], ["M9", 188.580, 331.024], ["M9", 188.580, 335.024],
  ["M9", 238.580, 319.024], ["M9", 238.580, 323.024], ["M9", 238.580, 327.024], ["M9", 238.580, 331.024], ["M9", 238.580, 335.024],
  ["M9", 288.580, 319.024], ["M9", 288.580, 323.024], ["M9", 288.580, 327.024], ["M9", 288.580, 331.024], ["M9", 288.580, 335.024],
  ["M9", 338.580, 319.024], ["M9", 338.580, 323.024], ["M9", 338.580, 327.024], ["M9", 338.580, 331.024], ["M9", 338.580, 335.024],
  ["M9", 388.580, 319.024], ["M9", 388.580, 323.024], ["M9", 388.580, 327.024], ["M9", 388.580, 331.024], ["M9", 388.580, 335.024],
  ["M9", 438.580, 319.024], ["M9", 438.580, 323.024], ["M9", 438.580, 327.024], ["M9", 438.580, 331.024], ["M9", 438.580, 335.024],
  ["M9", 488.580, 319.024], ["M9", 488.580, 323.024], ["M9", 488.580, 327.024], ["M9", 488.580, 331.024], ["M9", 488.580, 335.024],
  ["M9", 538.580, 319.024], ["M9", 538.580, 323.024], ["M9", 538.580, 327.024], ["M9", 538.580, 331.024], ["M9", 538.580, 335.024],
  ["M9", 38.580, 369.024], ["M9", 38.580, 373.024], ["M9", 38.580, 377.024], ["M9", 38.580, 381.024], ["M9", 38.580, 385.024],
  ["M9", 88.580, 369.024], ["M9", 88.580, 373.024], ["M9", 88.580, 377.024], ["M9", 88.580, 381.024], ["M9", 88.580, 385.024],
  ["M9", 138.580, 369.024], ["M9", 138.580, 373.024], ["M9", 138.580, 377.024], ["M9", 138.580, 381.024], ["M9", 138.580, 385.024],
  ["M9", 188.580, 369.024], ["M9", 188.580, 373.024], ["M9", 188.580, 377.024], ["M9", 188.580, 381.024], ["M9", 188.580, 385.024],
  ["M9", 238.580, 369.024], ["M9", 238.580, 373.024], ["M9", 238.580, 377.024], ["M9", 238.580, 381.024], ["M9", 238.580, 385.024],
  ["M9", 288.580, 369.024], ["M9", 288.580, 373.024], ["M9", 288.580, 377.024], ["M9", 288.580, 381.024], ["M9", 288.580, 385.024],
  ["M9", 338.580, 369.024], ["M9", 338.580, 373.024], ["M9", 338.580, 377.024], ["M9", 338.580, 381.024], ["M9", 338.580, 385.024],
  ["M9", 388.580, 369.024], ["M9", 388.580, 373.024], ["M9", 388.580, 377.024], ["M9", 388.580, 381.024], ["M9", 388.580, 385.024],
  ["M9", 438.580, 369.024], ["M9", 438.580, 373.024], ["M9", 438.580, 377.024], ["M9", 438.580, 381.024], ["M9", 438.580, 385.024],
  ["M9", 488.580, 369.024], ["M9", 488.580, 373.024], ["M9", 488.580, 377.024], ["M9", 488.580, 381.024], ["M9", 488.580, 385.024],
  ["M9", 538.580, 369.024], ["M9", 538.580, 373.024], ["M9", 538.580, 377.024], ["M9", 538.580, 381.024], ["M9", 538.580, 385.024],
]
sources.VSS = [
  ["M9", 13.580, 44.024], ["M9", 13.580, 48.024], ["M9", 13.580, 52.024], ["M9", 13.580, 56.024], ["M9", 13.580, 60.024],
  ["M9", 63.580, 44.024], ["M9", 63.580, 48.024], ["M9", 63.580, 52.024], ["M9", 63.580, 56.024], ["M9", 63.580, 60.024],
  ["M9", 113.580, 44.024], ["M9", 113.580, 48.024], ["M9", 113.580, 52.024], ["M9", 113.580, 56.024], ["M9", 113.580, 60.024],
  ["M9", 163.580, 44.024], ["M9", 163.580, 48.024], ["M9", 163.580, 52.024], ["M9", 163.580, 56.024], ["M9", 163.580, 60.024],
  ["M9", 213.580, 44.024], ["M9", 213.580, 48.024], ["M9", 213.580, 52.024], ["M9", 213.580, 56.024], ["M9", 213.580, 60.024],
  ["M9", 263.580, 44.024], ["M9", 263.580, 48.024], ["M9", 263.580, 52.024], ["M9", 263.580, 56.024], ["M9", 263.580, 60.024],
  ["M9", 313.580, 44.024], ["M9", 313.580, 48.024], ["M9", 313.580, 52.024], ["M9", 313.580, 56.024], ["M9", 313.580, 60.024],
  ["M9", 363.580, 44.024], ["M9", 363.580, 48.024], ["M9", 363.580, 52.024], ["M9", 363.580, 56.024], ["M9", 363.580, 60.024],
  ["M9", 413.580, 44.024], ["M9", 413.580, 48.024], ["M9", 413.580, 52.024], ["M9", 413.580, 56.024], ["M9", 413.580, 60.024],
  ["M9", 463.580, 44.024], ["M9", 463.580, 48.024], ["M9", 463.580, 52.024], ["M9", 463.580, 56.024], ["M9", 463.580, 60.024],
  ["M9", 513.580, 44.024], ["M9", 513.580, 48.024], ["M9", 513.580, 52.024], ["M9", 513.580, 56.024], ["M9", 513.580, 60.024],
  ["M9", 13.580, 94.024], ["M9", 13.580, 98.024], ["M9", 13.580, 102.024], ["M9", 13.580, 106.024], ["M9", 13.580, 110.024],
  ["M9", 63.580, 94.024], ["M9", 63.580, 98.024], ["M9", 63.580, 102.024], ["M9", 63.580, 106.024], ["M9", 63.580, 110.024],
  ["M9", 113.580, 94.024], ["M9", 113.580, 98.024], ["M9", 113.580, 102.024], ["M9", 113.580, 106.024], ["M9", 113.580, 110.024],
  ["M9", 163.580, 94.024], ["M9", 163.580, 98.024], ["M9", 163.580, 102.024], ["M9", 163.580, 106.024], ["M9", 163.580, 110.024],
  ["M9", 213.580, 94.024], ["M9", 213.580, 98.024], ["M9", 213.580, 102.024], ["M9", 213.580, 106.024], ["M9", 213.580, 110.024],
  ["M9", 263.580, 94.024], ["M9", 263.580, 98.024], ["M9", 263.580, 102.024], ["M9", 263.580, 106.024], ["M9", 263.580, 110.024],
  ["M9", 313.580, 94.024], ["M9", 313.580, 98.024], ["M9", 313.580, 102.024], ["M9", 313.580, 106.024], ["M9", 313.580, 110.024],
  ["M9", 363.580, 94.024], ["M9", 363.580, 98.024], ["M9", 363.580, 102.024], ["M9", 363.580, 106.024], ["M9", 363.580, 110.024],
  ["M9", 413.580, 94.024], ["M9", 413.580, 98.024], ["M9", 413.580, 102.024], ["M9", 413.580, 106.024], ["M9", 413.580, 110.024],
  ["M9", 463.580, 94.024], ["M9", 463.580, 98.024], ["M9", 463.580, 102.024], ["M9", 463.580, 106.024], ["M9", 463.580, 110.024],
  ["M9", 513.580, 94.024], ["M9", 513.580, 98.024], ["M9", 513.580, 102.024], ["M9", 513.580, 106.024], ["M9", 513.580, 110.024],
  ["M9", 13.580, 144.024], ["M9", 13.580, 148.024], ["M9", 13.580, 152.024], ["M9", 13.580, 156.024], ["M9", 13.580, 160.024],
  ["M9", 63.580, 144.024], ["M9", 63.580, 148.024], ["M9", 63.580, 152.024], ["M9", 63.580, 156.024], ["M9", 63.580, 160.024],
  ["M9", 113.580, 144.024], ["M9", 113.580, 148.024], ["M9", 113.580, 152.024], ["M9", 113.580, 156.024], ["M9", 113.580, 160.024],
  ["M9", 163.580, 144.024], ["M9", 163.580, 148.024], ["M9", 163.580, 152.024], ["M9", 163.580, 156.024], ["M9", 163.580, 160.024],
  ["M9", 213.580, 144.024], ["M9", 213.580, 148.024], ["M9", 213.580, 152.024], ["M9", 213.580, 156.024], ["M9", 213.580, 160.024],
  ["M9", 263.580, 144.024], ["M9", 263.580, 148.024], ["M9", 263.580, 152.024], ["M9", 263.580, 156.024], ["M9", 263.580, 160.024],
  ["M9", 313.580, 144.024], ["M9", 313.580, 148.024], ["M9", 313.580, 152.024], ["M9", 313.580, 156.024], ["M9", 313.580, 160.024],
  ["M9", 363.580, 144.024], ["M9", 363.580, 148.024], ["M9", 363.580, 152.024], ["M9", 363.580, 156.024], ["M9", 363.580, 160.024],
  ["M9", 413.580, 144.024], ["M9", 413.580, 148.024], ["M9", 413.580, 152.024], ["M9", 413.580, 156.024], ["M9", 413.580, 160.024],
  ["M9", 463.580, 144.024], ["M9", 463.580, 148.024], ["M9", 463.580, 152.024], ["M9", 463.580, 156.024], ["M9", 463.580, 160.024],
  ["M9", 513.580, 144.024], ["M9", 513.580, 148.024], ["M9", 513.580, 152.024], ["M9", 513.580, 156.024], ["M9", 513.580, 160.024],
  ["M9", 13.580, 194.024], ["M9", 13.580, 198.024], ["M9", 13.580, 202.024], ["M9", 13.580, 206.024], ["M9", 13.580, 210.024],
  ["M9", 63.580, 194.024], ["M9", 63.580, 198.024], ["M9", 63.580, 202.024], ["M9", 63.580, 206.024], ["M9", 63.580, 210.024],
  ["M9", 113.580, 194.024], ["M9", 113.580, 198.024], ["M9", 113.580, 202.024], ["M9", 113.580, 206.024], ["M9", 113.580, 210.024],
  ["M9", 163.580, 194.024], ["M9", 163.580, 198.024], ["M9", 163.580, 202.024], ["M9", 163.580, 206.024], ["M9", 163.580, 210.024],
  ["M9", 213.580, 194.024], ["M9", 213.580, 198.024], ["M9", 213.580, 202.024], ["M9", 213.580, 206.024], ["M9", 213.580, 210.024],
  ["M9", 263.580, 194.024], ["M9", 263.580, 198.024], ["M9", 263.580, 202.024], ["M9", 263.580, 206.024], ["M9", 263.580, 210.024],
  ["M9", 313.580, 194.024], ["M9", 313.580, 198.024], ["M9", 313.580, 202.024], ["M9", 313.580, 206.024], ["M9", 313.580, 210.024],
  ["M9", 363.580, 194.024], ["M9", 363.580, 198.024], ["M9", 363.580, 202.024], ["M9", 363.580, 206.024], ["M9", 363.580, 210.024],
  ["M9", 413.580, 194.024], ["M9", 413.580, 198.024], ["M9", 413.580, 202.024], ["M9", 413.580, 206.024], ["M9", 413.580, 210.024],
  ["M9", 463.580, 194.024], ["M9", 463.580, 198.024], ["M9", 463.580, 202.024], ["M9", 463.580, 206.024], ["M9", 463.580, 210.024],
  ["M9", 513.580, 194.024], ["M9", 513.580, 198.024], ["M9", 513.580, 202.024], ["M9", 513.580, 206.024], ["M9", 513.580, 210.024],
  ["M9", 13.580, 244.024], ["M9", 13.580, 248.024], ["M9", 13.580, 252.024], ["M9", 13.580, 256.024], ["M9", 13.580, 260.024],
  ["M9", 63.580, 244.024], ["M9", 63.580, 248.024], ["M9", 63.580, 252.024], ["M9", 63.580, 256.024], ["M9", 63.580, 260.024],
  ["M9", 113.580, 244.024], ["M9", 113.580, 248.024], ["M9", 113.580, 252.024], ["M9", 113.580, 256.024], ["M9", 113.580, 260.024],
  ["M9", 163.580, 244.024], ["M9", 163.580, 248.024], ["M9", 163.580, 252.024], ["M9", 163.580, 256.024], ["M9", 163.580, 260.024],
  ["M9", 213.580, 244.024], ["M9", 213.580, 248.024], ["M9", 213.580, 252.024], ["M9", 213.580, 256.024], ["M9", 213.580, 260.024],
  ["M9", 263.580, 244.024], ["M9", 263.580, 248.024], ["M9", 263.580, 252.024], ["M9", 263.580, 256.024], ["M9", 263.580, 260.024],
  ["M9", 313.580, 244.024], ["M9", 313.580, 248.024], ["M9", 313.580, 252.024], ["M9", 313.580, 256.024], ["M9", 313.580, 260.024],
  ["M9", 363.580, 244.024], ["M9", 363.580, 248.024], ["M9", 363.580, 252.024], ["M9", 363.580, 256.024], ["M9", 363.580, 260.024],
  ["M9", 413.580, 244.024], ["M9", 413.580, 248.024], ["M9", 413.580, 252.024], ["M9", 413.580, 256.024], ["M9", 413.580, 260.024],
  ["M9", 463.580, 244.024], ["M9", 463.580, 248.024], ["M9", 463.580, 252.024], ["M9", 463.580, 256.024], ["M9", 463.580, 260.024],
  ["M9", 513.580, 244.024], ["M9", 513.580, 248.024], ["M9", 513.580, 252.024], ["M9", 513.580, 256.024], ["M9", 513.580, 260.024],
  ["M9", 13.580, 294.024], ["M9", 13.580, 298.024], ["M9", 13.580, 302.024], ["M9", 13.580, 306.024], ["M9", 13.580, 310.024],
  ["M9", 63.580, 294.024], ["M9", 63.580, 298.024], ["M9", 63.580, 302.024], ["M9", 63.580, 306.024], ["M9", 63.580, 310.024],
  ["M9", 113.580, 294.024], ["M9", 113.580, 298.024], ["M9", 113.580, 302.024], ["M9", 113.580, 306.024], ["M9", 113.580, 310.024],
  ["M9", 163.580, 294.024], ["M9", 163.580, 298.024], ["M9", 163.580, 302.024], ["M9", 163.580, 306.024], ["M9", 163.580, 310.024],
  ["M9", 213.580, 294.024], ["M9", 213.580, 298.024], ["M9", 213.580, 302.024], ["M9", 213.580, 306.024], ["M9", 213.580, 310.024],
  ["M9", 263.580, 294.024], ["M9", 263.580, 298.024], ["M9", 263.580, 302.024], ["M9", 263.580, 306.024], ["M9", 263.580, 310.024],
  ["M9", 313.580, 294.024], ["M9", 313.580, 298.024], ["M9", 313.580, 302.024], ["M9", 313.580, 306.024], ["M9", 313.580, 310.024],
  ["M9", 363.580, 294.024], ["M9", 363.580, 298.024], ["M9", 363.580, 302.024], ["M9", 363.580, 306.024], ["M9", 363.580, 310.024],
  ["M9", 413.580, 294.024], ["M9", 413.580, 298.024], ["M9", 413.580, 302.024], ["M9", 413.580, 306.024], ["M9", 413.580, 310.024],
  ["M9", 463.580, 294.024], ["M9", 463.580, 298.024], ["M9", 463.580, 302.024], ["M9", 463.580, 306.024], ["M9", 463.580, 310.024],
  ["M9", 513.580, 294.024], ["M9", 513.580, 298.024], ["M9", 513.580, 302.024], ["M9", 513.580, 306.024], ["M9", 513.580, 310.024],
  ["M9", 13.580, 344.024], ["M9", 13.580, 348.024], ["M9", 13.580, 352.024], ["M9", 13.580, 356.024], ["M9", 13.580, 360.024],
  ["M9", 63.580, 344.024], ["M9", 63.580, 348.024], ["M9", 63.580, 352.024], ["M9", 63.580, 356.024], ["M9", 63.580, 360.024],
  ["M9", 113.580, 344.024], ["M9", 113.580, 348.024], ["M9", 113.580, 352.024], ["M9", 113.580, 356.024], ["M9", 113.580, 360.024],
  ["M9", 163.580, 344.024], ["M9", 163.580, 348.024], ["M9", 163.580, 352.024], ["M9", 163.580, 356.024], ["M9", 163.580, 360.024],
  ["M9", 213.580, 344.024], ["M9", 213.580, 348.024], ["M9", 213.580, 352.024], ["M9", 213.580, 356.024], ["M9", 213.580, 360.024],
  ["M9", 263.580, 344.024], ["M9", 263.580, 348.024], ["M9", 263.580, 352.024], ["M9", 263.580, 356.024], ["M9", 263.580, 360.024],
  ["M9", 313.580, 344.024], ["M9", 313.580, 348.024], ["M9", 313.580, 352.024], ["M9", 313.580, 356.024], ["M9", 313.580, 360.024],
  ["M9", 363.580, 344.024], ["M9", 363.580, 348.024], ["M9", 363.580, 352.024], ["M9", 363.580, 356.024], ["M9", 363.580, 360.024],
  ["M9", 413.580, 344.024], ["M9", 413.580, 348.024], ["M9", 413.580, 352.024], ["M9", 413.580, 356.024], ["M9", 413.580, 360.024],
  ["M9", 463.580, 344.024], ["M9", 463.580, 348.024], ["M9", 463.580, 352.024], ["M9", 463.580, 356.024], ["M9", 463.580, 360.024],
  ["M9", 513.580, 344.024], ["M9", 513.580, 348.024], ["M9", 513.580, 352.024], ["M9", 513.580, 356.024], ["M9", 513.580, 360.024],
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
