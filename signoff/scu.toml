include = ["signoff/scu.limits.toml", "signoff/scu.common.toml"]
design = "designs/scu.json"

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

# the engine of this grade, as its own sign-off run judged it
[[macro]]
name = "scu_engine"
lef = "build/flow/scu_engine/views/scu_engine.lef"
gds = "build/flow/scu_engine/final.gds"
lib = { slow = "build/flow/scu_engine/views/scu_engine_ss.lib", typical = "build/flow/scu_engine/views/scu_engine_tt.lib", fast = "build/flow/scu_engine/views/scu_engine_ff.lib" }

# forwarded AXI clock, at the core period
[[timing.clock]]
name = ["axi_aclk"]
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.025]

[power]
# each engine draws the power of its own sign-off run (engine-signoff-2 in
# runs/signoff.csv), so that the top's drop does not hang on that run's folder
macro_mw.scu_engine = 65.2
