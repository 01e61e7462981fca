# Top level, scan shift mode

# shift clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# mode
# Hold scan_en high, so every chain shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# port environment and derates
source constraints/common.sdc

# budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# core clock ports
set core_inputs [get_ports {desc_valid[*] desc_key[*] exp_ready scan_en scan_in[0:26]}]
set core_outputs [get_ports {exp_valid exp_data[*] scan_out[0:26]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# register clock ports
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[27]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[27]}]
set_input_delay {*}$register -max 3000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 3000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# asynchronous resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports reg_rst_n]
# Bound each raw reset to its two-flop synchronizer within one core period. Hold is not checked, because the synchronizer samples the pin at any time.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] 943
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# register port crossing
# Bound both directions of the handshake to one core period, as in functional mode. Hold is not checked between the two clocks, which the tester drives independently.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 943
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Same bound and reason for the return direction.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 943
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
