# Top level, functional mode

# core and register port clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# mode
if {![info exists ::env(HHT_SCAN_FREE)]} {
  # Hold scan_en low in functional mode. The flow sets HHT_SCAN_FREE so that shift paths get hold repair.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # In the flow only, scan_en is timed like a clk input, and the budget of
  # the register port crossings ignores clock latency, so its path to the
  # reg_clk flops would be charged the core clock's mean arrival twice. Shift
  # mode times that path at sign-off.
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks reg_clk]
}

# port environment and derates
source constraints/common.sdc

# budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# descriptors
set_input_delay {*}$core -max 425 [get_ports {desc_valid[*] desc_key[*]}]
set_input_delay {*}$core -min 0 [get_ports {desc_valid[*] desc_key[*]}]

# export stream
set_input_delay {*}$core -max 470 [get_ports exp_ready]
set_input_delay {*}$core -min 0 [get_ports exp_ready]
set_output_delay {*}$core -max 470 [get_ports {exp_valid exp_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {exp_valid exp_data[*]}]

# register port
set_input_delay {*}$register -max 1600 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register -max 1600 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan ports on clk get 250 ps outside, so the partitions' chains keep
# 220 ps for the top's wires to the partition scan pins, whose budgets are
# 470 ps. Functional mode holds scan_en low, so these paths only matter
# while the flow leaves scan_en free.
set_input_delay {*}$core -max 250 [get_ports {scan_in[0:26]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0:26]}]
set_output_delay {*}$core -max 250 [get_ports {scan_out[0:26]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0:26]}]
set_input_delay {*}$register -max 2000 [get_ports {scan_in[27]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[27]}]
set_output_delay {*}$register -max 2000 [get_ports {scan_out[27]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[27]}]

# asynchronous resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports reg_rst_n]
# Bound each raw reset to its two-flop synchronizer within one period of that clock. Hold is not checked, because the synchronizer samples the pin at any time.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 943
set_false_path -hold -from [get_ports rst_n]
# Same bound and reason for the register port reset, on reg_clk.
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] 4000
set_false_path -hold -from [get_ports reg_rst_n]

# register port crossing
# Bound both directions of the handshake to one core period, so held address and data settle before their qualifier leaves the level synchronizer. Hold is not checked between the asynchronous clocks.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 943
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Same bound and reason for the acknowledge, read data and reset state returning to reg_clk.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 943
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Give scan_en the whole cycle. It is held by case analysis at sign-off, and
# in the flow, where it is free, its tree then only needs buffering for slew.
set_input_delay {*}$core 0 [get_ports scan_en]
