// Table stage partition
module hht_stage
  import hht_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         stage_first,
  input  logic [1:0]                   epoch,

  input  logic [LANES-1:0]             lane_in_valid,
  input  logic [LANES*DIGEST_BITS-1:0] lane_in_digest,
  input  logic [LANES*COUNT_BITS-1:0]  lane_in_count,
  output logic [LANES-1:0]             lane_out_valid,
  output logic [LANES*DIGEST_BITS-1:0] lane_out_digest,
  output logic [LANES*COUNT_BITS-1:0]  lane_out_count,

  input  logic                         cfg_sel,
  input  logic                         cfg_valid,
  input  logic                         cfg_write,
  input  logic                         cfg_table,
  input  logic [INDEX_BITS-1:0]        cfg_addr,
  input  logic [31:0]                  cfg_wdata,
  input  logic                         cfg_clear,
  output logic                         cfg_done,
  output logic [WORD_BITS-1:0]         cfg_rdata,
  output logic                         cfg_busy,

  input  logic                         scan_en,
  input  logic [STAGE_CHAINS-1:0]      scan_in,
  output logic [STAGE_CHAINS-1:0]      scan_out
);

  localparam int PASS_STEPS = 3;

  // Scan chains are stitched after synthesis. The epoch is read only by the
  // aging revision.
  logic unused_inputs;

  assign unused_inputs = ^{epoch, scan_in};
  assign scan_out = '0;

  // reset distribution
  logic [1:0] reset_pipe;
  logic       reset;

  always_ff @(posedge clk) begin
    reset_pipe[0] <= rst_n;
    reset_pipe[1] <= reset_pipe[0];
  end

  assign reset = !reset_pipe[1];

  // stage strap
  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= stage_first;
  end

  // configuration and clear
  logic                            busy;
  logic                            walk_valid;
  logic [ROW_BITS-1:0]             walk_row;
  logic                            clear_start;
  logic [STAGE_KEY_BITS-1:0]       key;
  logic                            table_valid;
  logic [BANK_BITS-1:0]            table_bank;
  logic [ROW_BITS-1:0]             table_row;
  logic [LANES-1:0]                lane_dropped;
  logic [LANES-1:0]                indexed_valid;
  logic [PASS_STEPS-1:0][LANES-1:0] lane_passed;
  logic [BANKS-1:0][WORD_BITS-1:0] bank_entry;

  hht_stage_config u_config (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (scan_en),
    .cfg_sel        (cfg_sel),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_table      (cfg_table),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_clear      (cfg_clear),
    .cfg_done       (cfg_done),
    .cfg_rdata      (cfg_rdata),
    .busy           (busy),
    .lane_requested (indexed_valid),
    .lane_lost      (lane_passed[0]),
    .lane_dropped   (lane_dropped),
    .bank_entry     (bank_entry),
    .key            (key),
    .clear_start    (clear_start),
    .table_valid    (table_valid),
    .table_bank     (table_bank),
    .table_row      (table_row)
  );

  hht_stage_clear u_clear (
    .clk        (clk),
    .reset      (reset),
    .start      (clear_start),
    .busy       (busy),
    .walk_valid (walk_valid),
    .walk_row   (walk_row)
  );

  assign cfg_busy = busy;

  // S0 and S1 per lane
  logic [LANES-1:0][BANK_BITS-1:0]   indexed_bank;
  logic [LANES-1:0][ROW_BITS-1:0]    indexed_row;
  logic [LANES-1:0][DIGEST_BITS-1:0] indexed_digest;
  logic [LANES-1:0][COUNT_BITS-1:0]  indexed_count;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_in
    logic                   input_valid;
    logic [DIGEST_BITS-1:0] input_digest;
    logic [COUNT_BITS-1:0]  input_count;
    logic                   input_clock;
    logic [BANK_BITS-1:0]   fold_bank;
    logic [ROW_BITS-1:0]    fold_row;
    logic                   indexed_clock;
    logic [BANK_BITS-1:0]   bank;
    logic [ROW_BITS-1:0]    row;
    logic [DIGEST_BITS-1:0] digest;
    logic [COUNT_BITS-1:0]  count;

    // register the lane at the pins
    always_ff @(posedge clk) begin
      if (reset) begin
        input_valid <= 1'b0;
      end else begin
        input_valid <= lane_in_valid[l];
      end
    end

    hht_clock_gate u_input_gate (
      .clk         (clk),
      .enable      (lane_in_valid[l]),
      .test_enable (scan_en),
      .gated_clk   (input_clock)
    );

    always_ff @(posedge input_clock) begin
      input_digest <= lane_in_digest[DIGEST_BITS*l +: DIGEST_BITS];
      input_count <= lane_in_count[COUNT_BITS*l +: COUNT_BITS];
    end

    // fold the digest into bank and row
    hht_stage_index u_index (
      .digest (input_digest),
      .key    (key),
      .bank   (fold_bank),
      .row    (fold_row)
    );

    // drop the lane while the stage clears
    always_ff @(posedge clk) begin
      if (reset) begin
        indexed_valid[l] <= 1'b0;
        lane_dropped[l] <= 1'b0;
      end else begin
        indexed_valid[l] <= input_valid && !busy;
        lane_dropped[l] <= input_valid && busy;
      end
    end

    hht_clock_gate u_indexed_gate (
      .clk         (clk),
      .enable      (input_valid),
      .test_enable (scan_en),
      .gated_clk   (indexed_clock)
    );

    always_ff @(posedge indexed_clock) begin
      bank <= fold_bank;
      row <= fold_row;
      digest <= input_digest;
      count <= input_count;
    end

    assign indexed_bank[l] = bank;
    assign indexed_row[l] = row;
    assign indexed_digest[l] = digest;
    assign indexed_count[l] = count;
  end

  // S2 arbitration
  logic [BANKS-1:0]            priority_valid;
  logic [BANKS-1:0]            priority_read;
  logic [ROW_BITS-1:0]         priority_row;
  logic [BANKS-1:0][LANES-1:0] grant;
  logic [LANES-1:0]            lane_won;
  logic [LANES-1:0]            lane_lost;

  for (genvar b = 0; b < BANKS; b++) begin : g_priority
    assign priority_read[b] = table_valid && (table_bank == BANK_BITS'(b));
    assign priority_valid[b] = walk_valid || priority_read[b];
  end

  assign priority_row = walk_valid ? walk_row : table_row;

  hht_stage_arbiter u_arbiter (
    .lane_valid     (indexed_valid),
    .lane_bank      (indexed_bank),
    .priority_valid (priority_valid),
    .grant          (grant),
    .lane_won       (lane_won),
    .lane_lost      (lane_lost)
  );

  // S2 lane-to-bank crossbar
  logic [BANKS-1:0]                  request_valid;
  logic [BANKS-1:0][ROW_BITS-1:0]    request_row;
  logic [BANKS-1:0][DIGEST_BITS-1:0] request_digest;
  logic [BANKS-1:0][COUNT_BITS-1:0]  request_count;

  for (genvar b = 0; b < BANKS; b++) begin : g_request
    logic                   priority_hit;
    logic [LANES-1:0]       lane_grant;
    logic [ROW_BITS-1:0]    row;
    logic [DIGEST_BITS-1:0] digest;
    logic [COUNT_BITS-1:0]  count;

    assign priority_hit = priority_valid[b];
    assign lane_grant = grant[b];

    always_comb begin
      row = {ROW_BITS{priority_hit}} & priority_row;
      digest = '0;
      count = '0;
      for (int l = 0; l < LANES; l++) begin
        row |= {ROW_BITS{lane_grant[l]}} & indexed_row[l];
        digest |= {DIGEST_BITS{lane_grant[l]}} & indexed_digest[l];
        count |= {COUNT_BITS{lane_grant[l]}} & indexed_count[l];
      end
    end

    assign request_valid[b] = priority_hit || (lane_grant != '0);
    assign request_row[b] = row;
    assign request_digest[b] = digest;
    assign request_count[b] = count;
  end

  // S3 to S5 banks
  logic [BANKS-1:0]                  carry_valid;
  logic [BANKS-1:0][DIGEST_BITS-1:0] carry_digest;
  logic [BANKS-1:0][COUNT_BITS-1:0]  carry_count;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    hht_bank u_bank (
      .clk            (clk),
      .reset          (reset),
      .test_enable    (scan_en),
      .first_stage    (first_stage),
      .request_valid  (request_valid[b]),
      .request_read   (priority_read[b]),
      .request_clear  (walk_valid),
      .request_row    (request_row[b]),
      .request_digest (request_digest[b]),
      .request_count  (request_count[b]),
      .carry_valid    (carry_valid[b]),
      .carry_digest   (carry_digest[b]),
      .carry_count    (carry_count[b])
    );

    assign bank_entry[b] = {carry_digest[b], carry_count[b]};
  end

  // S2 to S4 lane tracking
  logic [PASS_STEPS-2:0][LANES-1:0] lane_granted;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_granted <= '0;
      lane_passed <= '0;
    end else begin
      lane_granted <= {lane_granted[PASS_STEPS-3:0], lane_won};
      lane_passed <= {lane_passed[PASS_STEPS-2:0], lane_lost};
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_out
    logic [PASS_STEPS-2:0][BANK_BITS-1:0]   granted_bank;
    logic [BANKS-1:0]                       carry_select;
    logic [PASS_STEPS-1:0][DIGEST_BITS-1:0] passed_digest;
    logic [PASS_STEPS-1:0][COUNT_BITS-1:0]  passed_count;
    logic                                   output_clock;
    logic [DIGEST_BITS-1:0]                 output_digest;
    logic [COUNT_BITS-1:0]                  output_count;
    logic [DIGEST_BITS-1:0]                 output_digest_next;
    logic [COUNT_BITS-1:0]                  output_count_next;

    // Decode the granted bank a cycle early, so that the output crossbar
    // is a one-hot AND-OR.
    always_ff @(posedge clk) begin
      granted_bank <= {granted_bank[PASS_STEPS-3:0], indexed_bank[l]};
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        carry_select <= '0;
      end else begin
        carry_select <= {{(BANKS-1){1'b0}}, lane_granted[PASS_STEPS-2][l]} << granted_bank[PASS_STEPS-2];
      end
    end

    // delay a losing lane beside the banks
    for (genvar s = 0; s < PASS_STEPS; s++) begin : g_step
      logic pass_clock;
      logic pass_enable;

      if (s == 0) begin : g_first
        assign pass_enable = lane_lost[l];
      end else begin : g_later
        assign pass_enable = lane_passed[s-1][l];
      end

      hht_clock_gate u_pass_gate (
        .clk         (clk),
        .enable      (pass_enable),
        .test_enable (scan_en),
        .gated_clk   (pass_clock)
      );

      if (s == 0) begin : g_load
        always_ff @(posedge pass_clock) begin
          passed_digest[s] <= indexed_digest[l];
          passed_count[s] <= indexed_count[l];
        end
      end else begin : g_shift
        always_ff @(posedge pass_clock) begin
          passed_digest[s] <= passed_digest[s-1];
          passed_count[s] <= passed_count[s-1];
        end
      end
    end

    // S5 bank-to-lane crossbar
    logic                   passing;
    logic [DIGEST_BITS-1:0] passing_digest;
    logic [COUNT_BITS-1:0]  passing_count;

    assign passing = lane_passed[PASS_STEPS-1][l];
    assign passing_digest = passed_digest[PASS_STEPS-1];
    assign passing_count = passed_count[PASS_STEPS-1];

    always_comb begin
      output_digest_next = {DIGEST_BITS{passing}} & passing_digest;
      output_count_next = {COUNT_BITS{passing}} & passing_count;
      for (int b = 0; b < BANKS; b++) begin
        output_digest_next |= {DIGEST_BITS{carry_select[b]}} & carry_digest[b];
        output_count_next |= {COUNT_BITS{carry_select[b]}} & carry_count[b];
      end
    end

    // east pins
    always_ff @(posedge clk) begin
      if (reset) begin
        lane_out_valid[l] <= 1'b0;
      end else begin
        lane_out_valid[l] <= passing || ((carry_select & carry_valid) != '0);
      end
    end

    hht_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (passing || (carry_select != '0)),
      .test_enable (scan_en),
      .gated_clk   (output_clock)
    );

    always_ff @(posedge output_clock) begin
      output_digest <= output_digest_next;
      output_count <= output_count_next;
    end

    assign lane_out_digest[DIGEST_BITS*l +: DIGEST_BITS] = output_digest;
    assign lane_out_count[COUNT_BITS*l +: COUNT_BITS] = output_count;
  end

endmodule
