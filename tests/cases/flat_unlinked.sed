# Bad input: u_stage5 names a partition module that no netlist defines
s/^\( *\)hht_stage u_stage5 /\1hht_stage_old u_stage5 /
