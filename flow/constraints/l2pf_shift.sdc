# UNITS
# The ASAP7 libraries are in ps and fF; the macro's own view is in ns and pF and must not be read first.
set_units -time ps -capacitance fF

# CLOCKS
# Both clocks run at the 100 MHz shift rate.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: every scan flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# ENVIRONMENT
set training_inputs [get_ports {tr_valid tr_type tr_addr[*]}]
set training_outputs [get_ports tr_ready]
set request_outputs [get_ports {pf_req_valid pf_req_addr[*] pf_req_hint[*]}]
set credit_inputs [get_ports pf_credit]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set clk_scan_inputs {}
set clk_scan_outputs {}
for { set chain 0 } { $chain < 15 } { incr chain } {
  lappend clk_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set reg_scan_input [get_ports {scan_in[15]}]
set reg_scan_output [get_ports {scan_out[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register file has only a typical view, so it is derated twice as far.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
# Late side of the same typical-only derate.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# PORT BUDGETS
# The functional ports keep their functional budgets while the shift clocks run.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

# clk: training port
set_input_delay {*}$clk_outside -max 590 $training_inputs
set_input_delay {*}$clk_outside -min 0 $training_inputs
set_output_delay {*}$clk_outside -max 470 $training_outputs
set_output_delay {*}$clk_outside -min 0 $training_outputs

# clk: request port and credit returns
set_output_delay {*}$clk_outside -max 470 $request_outputs
set_output_delay {*}$clk_outside -min 0 $request_outputs
set_input_delay {*}$clk_outside -max 410 $credit_inputs
set_input_delay {*}$clk_outside -min 0 $credit_inputs

# reg_clk: register port, 45% of the period each side
set_input_delay {*}$reg_outside -max 4500 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 4500 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# scan chains 0 to 14 on clk and chain 15 on reg_clk, 40% of the shift period
set_input_delay {*}$clk_outside -max 4000 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$reg_outside -max 4000 $reg_scan_input
set_input_delay {*}$reg_outside -min 0 $reg_scan_input
set_output_delay {*}$reg_outside -max 4000 $reg_scan_output
set_output_delay {*}$reg_outside -min 0 $reg_scan_output

# RESETS
# rst_n reaches its synchroniser and gates tr_ready, pf_req_valid and pf_credit next to their
# pins, and the gated values qualify intake, credit and counter writes. It is asynchronous, so
# these paths are bounded to the functional clk period.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
# An asynchronous assertion has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n] -to [get_clocks clk]

# reg_rst_n reaches its synchroniser. It is asynchronous, so this path is bounded to the functional
# clk period.
set_max_delay 1176 -ignore_clock_latency -from [get_ports reg_rst_n] -to [all_registers -clock reg_clk -data_pins]
# An asynchronous assertion has no hold relation to reg_clk.
set_false_path -hold -from [get_ports reg_rst_n] -to [all_registers -clock reg_clk -data_pins]

# reg_rst_n also forces reg_ack low next to the pin. That pin-to-pin path stays untimed, since no
# bound applies to it. The fall is asynchronous to reg_clk, so whether the requester sees the pulse
# at the next reg_clk edge depends on where the fall lands, not on the delay. By the edge after that
# a whole reg_clk period has passed, and the 4.5 ns output budget leaves 5.5 ns of it for the input
# buffer, the gate and the output buffer. On the port a set_max_delay would count the budget against
# the bound, and one that ends at the port's driver would cut reg_ack's own output check there.

# CLOCK CROSSINGS
# clk and reg_clk are asynchronous. The handshake levels and each domain's synchronised reset
# cross through two-flop synchronisers and the payload and read data are held stable while
# qualified, so each crossing is bounded to the functional clk period instead of being timed
# between unrelated edges.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Bound on the request level and payload into clk, as above.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Unrelated edges have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Unrelated edges have no hold relation.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
