include = ["signoff/scu_engine.limits.toml", "signoff/scu_engine.common.toml"]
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

# functional port budgets of the 1.175 GHz grade, as its constraints set them
[[timing.port]]
name = ["xbar_req_valid", "xbar_req_write", "xbar_req_addr*"]
modes = ["func"]
output_ns = [0.0, 0.626]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["xbar_req_ready"]
modes = ["func"]
input_ns = [0.0, 0.576]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["xbar_req_wdata*"]
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["xbar_rsp_valid", "xbar_rsp_rdata*", "csr_valid", "csr_write", "csr_addr*", "csr_wdata*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.300]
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
input_ns = [0.0, 0.213]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.213]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
