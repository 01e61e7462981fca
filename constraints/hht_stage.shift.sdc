# Stage partition, scan shift mode

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# Hold scan_en high, so every chain shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# port environment and derates
source constraints/common.sdc
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival clk]
set data_inputs [get_ports {rst_n stage_first epoch[*] lane_in_* cfg_sel cfg_valid cfg_write cfg_table cfg_addr[*] cfg_wdata[*] cfg_clear scan_en scan_in[*]}]
set_input_delay {*}$shift -max 3000 $data_inputs
set_input_delay {*}$shift -min 0 $data_inputs
set_output_delay {*}$shift -max 3000 [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]
