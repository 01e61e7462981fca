# Bad input: a budget on a port that does not exist
source constraints/hht_stage.func.sdc
set_input_delay -clock clk 100 [get_ports lane_in_spare]
