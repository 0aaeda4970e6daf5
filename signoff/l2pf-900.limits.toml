kind = "block"
kit = "asap7"
cells = 94000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 3.0

[timing]
max_delay_ns = 1.111

# main clock, 900 MHz speed grade: one-eighth of the DDR5-7200 rate
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

# register port clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# training port: tr_valid, tr_addr, tr_type in; tr_ready out; the same shares of the period as at 850 MHz
[[timing.port]]
name = "tr_*"
modes = ["func"]
input_ns = [0.0, 0.557]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# credit returns from the L2 request queue
[[timing.port]]
name = "pf_credit*"
modes = ["func"]
input_ns = [0.0, 0.387]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# request port into the L2 request queue
[[timing.port]]
name = "pf_req_*"
modes = ["func"]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# register port, 45% of the reg_clk period
[[timing.port]]
name = "reg_req"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "reg_write"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "reg_addr*"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "reg_wdata*"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "reg_ack"
modes = ["func"]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# scan ports in shift mode, 40% of the shift period each side
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# sustained training throughput: events accepted per 1000 cycles
[[goal]]
figure = "bench_train_events_per_kcycle"
min = 1000

# training event to request port, no contention
[[goal]]
figure = "bench_train_to_request_cycles"
max = 9

# the same outline as the 850 MHz grade: core 124.3 x 199.0 um (1.60:1)
[[goal]]
figure = "die_area_um2"
max = 26200
