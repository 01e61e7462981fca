// Scan shift testbench
`timescale 1ns/1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 28;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 1 << 16;

  logic              clk = 1'b0;
  logic              reg_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  int                cycles;
  string             pattern_file;
  string             trace_file;
  int                trace;

  // Functional inputs are driven X, so scan_out must not depend on them.
`ifdef SCAN_TOP
  hht dut (
    .clk        (clk),
    .rst_n      (1'bx),
    .reg_clk    (reg_clk),
    .reg_rst_n  (1'bx),
    .desc_valid ('x),
    .desc_key   ('x),
    .exp_valid  (),
    .exp_ready  (1'bx),
    .exp_data   (),
    .reg_req    (1'bx),
    .reg_write  (1'bx),
    .reg_addr   ('x),
    .reg_wdata  ('x),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  hht_stage dut (
    .clk             (clk),
    .rst_n           (1'bx),
    .stage_first     (1'bx),
    .epoch           ('x),
    .lane_in_valid   ('x),
    .lane_in_digest  ('x),
    .lane_in_count   ('x),
    .lane_out_valid  (),
    .lane_out_digest (),
    .lane_out_count  (),
    .cfg_sel         (1'bx),
    .cfg_valid       (1'bx),
    .cfg_write       (1'bx),
    .cfg_table       (1'bx),
    .cfg_addr        ('x),
    .cfg_wdata       ('x),
    .cfg_clear       (1'bx),
    .cfg_done        (),
    .cfg_rdata       (),
    .cfg_busy        (),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file) ||
        !$value$plusargs("trace=%s", trace_file)) begin
      $display("scan_tb: ERROR needs +cycles, +pattern and +trace");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan_tb: ERROR %0d cycles is more than %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("scan_tb: ERROR cannot write %s", trace_file);
      $finish;
    end

    // Sample scan_out after scan_in has changed and before either clock
    // rises, so a chain of length L shows scan_in of L cycles earlier. The
    // two shift clocks run at 10 ns, reg_clk 2 ns after clk.
    for (int t = 0; t < cycles; t++) begin
      scan_in = pattern[t];
      #1 $fdisplay(trace, "%b", scan_out);
      #1 clk = 1'b1;
      #2 reg_clk = 1'b1;
      #2 clk = 1'b0;
      #2 reg_clk = 1'b0;
      #2;
      if ((t + 1) % 1000 == 0) begin
        $display("scan_tb: %0d of %0d shift cycles", t + 1, cycles);
      end
    end
    $fclose(trace);
    $display("scan_tb: done after %0d shift cycles", cycles);
    $finish;
  end

endmodule
