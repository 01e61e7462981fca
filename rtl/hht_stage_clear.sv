// Clear sequencer
module hht_stage_clear
  import hht_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                start,
  output logic                busy,
  output logic                walk_valid,
  output logic [ROW_BITS-1:0] walk_row
);

  localparam int DRAIN_LAST = CLEAR_DRAIN_CYCLES - 1;

  logic [ROW_BITS-1:0] step;

  // Hold the sequence at its first drain cycle through reset, so the clear
  // after reset starts as the reset ends. A new start restarts the drain.
  always_ff @(posedge clk) begin
    if (reset || start) begin
      busy <= 1'b1;
      walk_valid <= 1'b0;
      step <= '0;
    end else if (busy && !walk_valid && step == ROW_BITS'(DRAIN_LAST)) begin
      walk_valid <= 1'b1;
      step <= '0;
    end else if (walk_valid && step == ROW_BITS'(ROWS - 1)) begin
      busy <= 1'b0;
      walk_valid <= 1'b0;
      step <= '0;
    end else if (busy) begin
      step <= step + 1'b1;
    end
  end

  assign walk_row = step;

endmodule
