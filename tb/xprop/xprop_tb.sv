// Four-state reset testbench
`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD_NS = 0.943;
  localparam real REG_PERIOD_NS = 4.0;
  localparam real REG_PHASE_NS = 1.37;
  localparam int RESET_EDGES = 8;
  localparam int SETTLE_EDGES = 3;
  localparam int CHECK_CYCLES = 2000;
  localparam int SIGNALS = 11;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         exp_valid;
  logic [63:0]  exp_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [27:0]  scan_out;
  logic         checking = 1'b0;
  int           unknown_count = 0;
  bit           reported [SIGNALS];

  // Control inputs are idle and every data input is X.
  hht dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .desc_valid (4'b0000),
    .desc_key   ('x),
    .exp_valid  (exp_valid),
    .exp_ready  (1'b0),
    .exp_data   (exp_data),
    .reg_req    (1'b0),
    .reg_write  (1'bx),
    .reg_addr   ('x),
    .reg_wdata  ('x),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    ('x),
    .scan_out   (scan_out)
  );

  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2) reg_clk = ~reg_clk;
  end

  // report the first unknown of each signal, and count them all
  task automatic note_unknown(input int index, input string name, input string value);
    unknown_count++;
    if (!reported[index]) begin
      reported[index] = 1'b1;
      $display("xprop_tb: %.3f ns: %s is %s", $realtime, name, value);
    end
  endtask

  // sample each control output mid-cycle of its own clock
  always @(negedge clk) begin
    if (checking && $isunknown(exp_valid)) note_unknown(0, "exp_valid", $sformatf("%b", exp_valid));
    if (checking && $isunknown(scan_out)) note_unknown(1, "scan_out", $sformatf("%b", scan_out));
  end

  always @(negedge reg_clk) begin
    if (checking && $isunknown(reg_ack)) note_unknown(2, "reg_ack", $sformatf("%b", reg_ack));
  end

  // The partition ports between the stages are checked as well, because
  // each partition is signed off as a block of its own.
  always @(negedge clk) begin
    if (checking && $isunknown(dut.cfg_done)) note_unknown(3, "cfg_done", $sformatf("%b", dut.cfg_done));
    if (checking && $isunknown(dut.cfg_busy)) note_unknown(4, "cfg_busy", $sformatf("%b", dut.cfg_busy));
    for (int stage = 1; stage <= 6; stage++) begin
      if (checking && $isunknown(dut.lane_valid[stage])) begin
        note_unknown(4 + stage, $sformatf("lane_out_valid of u_stage%0d", stage), $sformatf("%b", dut.lane_valid[stage]));
      end
    end
  end

  // catch an unknown between the samples too
  always @(exp_valid) if (checking && $isunknown(exp_valid)) note_unknown(0, "exp_valid", $sformatf("%b", exp_valid));
  always @(scan_out) if (checking && $isunknown(scan_out)) note_unknown(1, "scan_out", $sformatf("%b", scan_out));
  always @(reg_ack) if (checking && $isunknown(reg_ack)) note_unknown(2, "reg_ack", $sformatf("%b", reg_ack));

  // Hold both resets over RESET_EDGES rising edges of each clock, release
  // them, and start checking at the third edge of each clock after release,
  // when each domain leaves reset.
  initial begin
    $display("xprop_tb: both resets low for %0d edges of each clock", RESET_EDGES);
    fork
      repeat (RESET_EDGES) @(posedge clk);
      repeat (RESET_EDGES) @(posedge reg_clk);
    join
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    fork
      repeat (SETTLE_EDGES) @(posedge clk);
      repeat (SETTLE_EDGES) @(posedge reg_clk);
    join
    #0.1;
    checking = 1'b1;
    $display("xprop_tb: %.3f ns: resets done, checking the control outputs for %0d clk cycles",
             $realtime, CHECK_CYCLES);
    if ($isunknown(exp_valid)) note_unknown(0, "exp_valid", $sformatf("%b", exp_valid));
    if ($isunknown(scan_out)) note_unknown(1, "scan_out", $sformatf("%b", scan_out));
    if ($isunknown(reg_ack)) note_unknown(2, "reg_ack", $sformatf("%b", reg_ack));
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(posedge clk);
      if (cycle % 500 == 0) begin
        $display("xprop_tb: %0d of %0d clk cycles, %0d unknown samples", cycle, CHECK_CYCLES, unknown_count);
      end
    end
    if (unknown_count == 0) begin
      $display("XPROP PASS every control output known for %0d clk cycles after reset", CHECK_CYCLES);
    end else begin
      $display("XPROP FAIL %0d unknown samples of control outputs after reset", unknown_count);
    end
    $finish;
  end

endmodule
