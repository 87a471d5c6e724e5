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
macro_mw.scu_engine = 72.0

# The swap changes only the threshold flavour of cells, so every cell keeps
# its place and every wire and via stays as the routed top has it before
# the swap.
[frozen]
start = "build/flow/scu/grade1300/start.def"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "the last step of the 1.3 GHz top is a threshold swap on its routed layout"

# the grade's core clock, tighter than the limits' longest period
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.769
uncertainty_ns = [0.008, 0.025]
