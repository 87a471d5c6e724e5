include = "signoff/scu_engine.limits.toml"
design = "designs/scu_engine.json"

[files]
synth = "build/flow/scu_engine/synth/scu_engine.v"
def = "build/flow/scu_engine/final.def"
gds = "build/flow/scu_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scu_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scu_engine_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into eight chains after placement"
