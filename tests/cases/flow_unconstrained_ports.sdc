# Bad input: a clock with no port budgets, so every port path is unconstrained
create_clock -name clk -period 943 [get_ports clk]
