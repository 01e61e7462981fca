# Stage partition, functional mode

# core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
if {![info exists ::env(HHT_SCAN_FREE)]} {
  # Hold scan_en low in functional mode. The flow sets HHT_SCAN_FREE so that shift paths get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

# port environment and derates
source constraints/common.sdc
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# lanes from the previous stage and to the next, with hold margin for the hop
set_input_delay {*}$core -max 650 [get_ports lane_in_*]
set_input_delay {*}$core -min -20 [get_ports lane_in_*]
set_output_delay {*}$core -max 650 [get_ports lane_out_*]
set_output_delay {*}$core -min -25 [get_ports lane_out_*]

# configuration bus and reset from the top's north strip
set north_inputs [get_ports {rst_n stage_first epoch[*] cfg_sel cfg_valid cfg_write cfg_table cfg_addr[*] cfg_wdata[*] cfg_clear}]
set_input_delay {*}$core -max 500 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max 500 [get_ports {cfg_done cfg_rdata[*] cfg_busy}]
set_output_delay {*}$core -min 0 [get_ports {cfg_done cfg_rdata[*] cfg_busy}]

# scan
set_input_delay {*}$core -max 470 [get_ports scan_in[*]]
set_input_delay {*}$core -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core -max 470 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]

# Give scan_en the whole cycle. It is held by case analysis at sign-off, and
# in the flow, where it is free, its tree then only needs buffering for slew.
set_input_delay {*}$core 0 [get_ports scan_en]
