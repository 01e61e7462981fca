// Bank arbiter
module hht_stage_arbiter
  import hht_pkg::*;
(
  input  logic [LANES-1:0]                lane_valid,
  input  logic [LANES-1:0][BANK_BITS-1:0] lane_bank,
  input  logic [BANKS-1:0]                priority_valid,
  output logic [BANKS-1:0][LANES-1:0]     grant,
  output logic [LANES-1:0]                lane_won,
  output logic [LANES-1:0]                lane_lost
);

  // grant the priority requester, then the lowest lane
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [LANES-1:0] demand;
    logic [LANES-1:0] taken;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign demand[l] = lane_valid[l] && (lane_bank[l] == BANK_BITS'(b));
      assign grant[b][l] = demand[l] && !taken[l];

      if (l == 0) begin : g_first
        assign taken[l] = priority_valid[b];
      end else begin : g_later
        assign taken[l] = taken[l-1] || demand[l-1];
      end
    end
  end

  // collect lane results
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [BANKS-1:0] granted;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign granted[b] = grant[b][l];
    end

    assign lane_won[l] = granted != '0;
    assign lane_lost[l] = lane_valid[l] && !lane_won[l];
  end

endmodule
