include = "signoff/l2pf.limits.toml"
design = "design.json"
patience = 4

# signoff run ... -D build=build/OTHER judges a trial's databases
[vars]
build = "build/l2pf"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["flow/constraints/l2pf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/l2pf_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[power]
mode = "func"
workload = "test=workload"

# clock and reset pins are driven like the other inputs; the resets are asynchronous and have no budget
[[timing.port]]
name = ["clk", "reg_clk", "rst_n", "reg_rst_n"]
driver = "BUFx4_ASAP7_75t_L"

# scan ports in functional mode, 40% of the period of their chain's clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# functional ports during shift keep their functional budgets
[[timing.port]]
name = "tr_*"
modes = ["shift"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "pf_credit*"
modes = ["shift"]
input_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "pf_req_*"
modes = ["shift"]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["shift"]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
