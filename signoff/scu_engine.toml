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

# power over the sustained compute window of the workload run
[power]
workload = "test=workload,cases=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# port budgets, as the functional and shift constraints set them
[[timing.port]]
name = ["clk"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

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

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "registers are decoded at word addresses; bits 1:0 are ignored by the interface"

[[allow]]
what = "unread_input"
names = ["csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "no writable register field of the engine lies above bit 9"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the engine has no reset bypass or test mux of its own; the top's test mode acts through the engine's clock and reset"
