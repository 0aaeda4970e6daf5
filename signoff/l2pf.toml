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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.u_sync.stage_first_reg"]
reason = "reg_clk-domain reset pin into its own two-flop synchroniser; its only other load is the reg_ack pin gate"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_sync.stage_first_reg"]
reason = "clk-domain reset pin into its own two-flop synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "rst_n also gates tr_ready, pf_req_valid and pf_credit next to their pins, and the gated values qualify intake, credit and counter writes (plan, Clocks and resets), so that the block and its neighbours agree on every transfer. Each register it reaches this way is cleared by the synchronised reset two to three edges later, and release waits for that reset to end, so a register disturbed by the asynchronous edge never keeps the disturbed value"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.ack_level_reg", "u_bridge.request_level_reg"]
reason = "four-phase register handshake levels, each through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["reset_reg", "reg_reset_reg"]
reason = "each domain's synchronised reset, seen in the other domain through a two-flop synchroniser: the clk reset holds off new acknowledge pulses, the reg_clk reset cancels a pending write replay"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.payload_address[*]_reg", "u_bridge.payload_wdata[*]_reg", "u_bridge.payload_write_reg"]
reason = "register payload, held from the request level's rise until the acknowledge is seen; the clk side reads it only when the synchronised request level starts an access"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.read_hold[*]_reg"]
to = ["reg_rdata[*]_reg"]
reason = "read data held on the clk side from the access until the request level falls; reg_clk captures it only when the synchronised acknowledge level is seen"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["pf_req_hint[1]"]
reason = "hints 2 and 3 are never sent (interface notes, Ports)"

[[allow]]
what = "unread_input"
names = ["reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the registers hold no bit above 10 (interface notes, Registers)"

# HAND-OFF VIEWS
# make handoff copies these from the views of the build (flow/views.tcl)
[[rebuilt]]
committed = "views/l2pf.lef"
built = "$build/views/l2pf.lef"

[[rebuilt]]
committed = "views/l2pf_*.lib"
built = "$build/views/l2pf_*.lib"
