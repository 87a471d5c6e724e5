include = "signoff/scu.limits.toml"
design = "designs/scu.json"
patience = 3

[files]
synth = "build/flow/scu/synth/scu.v"
def = "build/flow/scu/final.def"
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
