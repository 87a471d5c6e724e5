include = ["signoff/scu.limits.toml", "signoff/scu.common.toml"]
name = "scu_1300"
design = "designs/scu_1300.json"

# the 1.3 GHz grade: the top's own layout at 769 ps after the threshold swap
[files]
synth = "build/flow/scu/grade1300/synth/scu.v"
def = "build/flow/scu/grade1300/final.def"
gds = "build/flow/scu/grade1300/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scu_func.sdc"]
vars = { CORE_PERIOD_PS = "769" }

[[mode]]
name = "shift"
sdc = ["constraints/scu_shift.sdc"]

# the engine of this grade, as its own sign-off run judged it
[[macro]]
name = "scu_engine"
lef = "build/flow/scu_engine/grade1300/views/scu_engine.lef"
gds = "build/flow/scu_engine/grade1300/final.gds"
lib = { slow = "build/flow/scu_engine/grade1300/views/scu_engine_ss.lib", typical = "build/flow/scu_engine/grade1300/views/scu_engine_tt.lib", fast = "build/flow/scu_engine/grade1300/views/scu_engine_ff.lib" }

# forwarded AXI clock, at the core period
[[timing.clock]]
name = ["axi_aclk"]
modes = ["func"]
period_ns = 0.769
uncertainty_ns = [0.008, 0.025]

[power]
# each engine draws the power of its own sign-off run at this grade
macro_mw.scu_engine = 70.5

# No [frozen] table: the top is laid out anew for this grade, and its
# closing threshold swap changed no cell, since the layout met setup at SS
# with 21 ps to spare (runs/grade-1300.rst).

# the grade's core clock, tighter than the limits' longest period
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.769
uncertainty_ns = [0.008, 0.025]
