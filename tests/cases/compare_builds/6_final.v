// Small stand-in netlist for the bad-input case of scripts/compare_builds.py
module hht_small (clk, d, q);
  input clk;
  input d;
  output q;
  DFFHQNx1_ASAP7_75t_L r0 (.CLK(clk), .D(d), .QN(q));
endmodule
