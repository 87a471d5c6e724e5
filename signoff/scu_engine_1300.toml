include = ["signoff/scu_engine.limits.toml", "signoff/scu_engine.common.toml"]
name = "scu_engine_1300"
design = "designs/scu_engine_1300.json"

# the 1.3 GHz grade: release 1.0's routed engine after the threshold swap
[files]
synth = "build/flow/scu_engine/synth/scu_engine.v"
def = "build/flow/scu_engine/grade1300/final.def"
gds = "build/flow/scu_engine/grade1300/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scu_engine_func.sdc"]
vars = { CORE_PERIOD_PS = "769" }

[[mode]]
name = "shift"
sdc = ["constraints/scu_engine_shift.sdc"]

# the grade's core clock, tighter than the limits' longest period
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.769
uncertainty_ns = [0.008, 0.025]

# The swap changes only the threshold flavour of cells, which share outline,
# pins and metal across flavours, so every cell keeps its place and every
# wire and via stays as the 1.175 GHz layout has it.
[frozen]
start = "build/flow/scu_engine/final.def"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "V1", "V2", "V3", "V4", "V5", "V6"]
reason = "the 1.3 GHz grade is a threshold swap on the routed 1.175 GHz engine"

# functional port budgets of the 1.3 GHz grade, as its constraints set them
[[timing.port]]
name = ["xbar_req_valid", "xbar_req_write", "xbar_req_addr*"]
modes = ["func"]
output_ns = [0.0, 0.584]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["xbar_req_ready"]
modes = ["func"]
input_ns = [0.0, 0.534]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["xbar_req_wdata*"]
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["xbar_rsp_valid", "xbar_rsp_rdata*", "csr_valid", "csr_write", "csr_addr*", "csr_wdata*"]
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["csr_ready", "csr_rvalid", "csr_rdata*", "csr_done"]
modes = ["func"]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.193]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.193]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
