// Table bank
module hht_bank
  import hht_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,
  input  logic                   first_stage,

  input  logic                   request_valid,
  input  logic                   request_read,
  input  logic                   request_clear,
  input  logic [ROW_BITS-1:0]    request_row,
  input  logic [DIGEST_BITS-1:0] request_digest,
  input  logic [COUNT_BITS-1:0]  request_count,

  output logic                   carry_valid,
  output logic [DIGEST_BITS-1:0] carry_digest,
  output logic [COUNT_BITS-1:0]  carry_count
);

  localparam int CANDIDATES = 3;
  localparam int FROM_WRITE = 0;
  localparam int FROM_OLDER = 1;
  localparam int FROM_MEMORY = 2;

  // address step (S2 register, S3 read)
  logic                   address_valid;
  logic                   address_read;
  logic                   address_clear;
  logic [ROW_BITS-1:0]    address_row;
  logic [DIGEST_BITS-1:0] address_digest;
  logic [COUNT_BITS-1:0]  address_count;
  logic                   address_clock;

  hht_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (test_enable),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      address_valid <= 1'b0;
      address_read <= 1'b0;
      address_clear <= 1'b0;
    end else begin
      address_valid <= request_valid;
      address_read <= request_read;
      address_clear <= request_clear;
    end
  end

  always_ff @(posedge address_clock) begin
    address_row <= request_row;
    address_digest <= request_digest;
    address_count <= request_count;
  end

  // update step (S4)
  logic                   update_valid;
  logic                   update_read;
  logic                   update_clear;
  logic [ROW_BITS-1:0]    update_row;
  logic [DIGEST_BITS-1:0] update_digest;
  logic [COUNT_BITS-1:0]  update_count;
  logic                   update_clock;

  // write-back register and its one-cycle-older copy
  logic                   write_valid;
  logic [ROW_BITS-1:0]    write_row;
  logic [DIGEST_BITS-1:0] write_digest;
  logic [COUNT_BITS-1:0]  write_count;
  logic [DIGEST_BITS-1:0] older_digest;
  logic [COUNT_BITS-1:0]  older_count;

  // The macro commits a write one edge after the write-back register loads,
  // and a read of the same row on that edge is not relied on, so the last two
  // updates are forwarded. Every request writes its row back (a table read
  // unchanged), which lets one row compare cover every kind. The source is
  // decided while the address is in S3, so the loop from the write-back
  // register starts at a registered select.
  logic                  forward_write;
  logic                  forward_older;
  logic [CANDIDATES-1:0] source_next;
  logic [CANDIDATES-1:0] source;

  assign forward_write = update_valid && (address_row == update_row);
  assign forward_older = write_valid && (address_row == write_row);
  assign source_next[FROM_WRITE] = forward_write;
  assign source_next[FROM_OLDER] = !forward_write && forward_older;
  assign source_next[FROM_MEMORY] = !forward_write && !forward_older;

  hht_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (address_valid),
    .test_enable (test_enable),
    .gated_clk   (update_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
      update_read <= 1'b0;
      update_clear <= 1'b0;
      source <= '0;
    end else begin
      update_valid <= address_valid;
      update_read <= address_read;
      update_clear <= address_clear;
      source <= source_next;
    end
  end

  always_ff @(posedge update_clock) begin
    update_row <= address_row;
    update_digest <= address_digest;
    update_count <= address_count;
  end

  // Drive the write pins straight from the write-back register, so that
  // hold padding for the macro stays off the update loop.
  logic [WORD_BITS-1:0] memory_data;

  hht_bank_ram u_ram (
    .clk          (clk),
    .read_enable  (address_valid && !address_clear),
    .read_row     (address_row),
    .read_data    (memory_data),
    .write_enable (write_valid),
    .write_row    (write_row),
    .write_data   ({write_digest, write_count})
  );

  // candidate entries
  logic [CANDIDATES-1:0][DIGEST_BITS-1:0] candidate_digest;
  logic [CANDIDATES-1:0][COUNT_BITS-1:0]  candidate_count;

  assign candidate_digest[FROM_WRITE] = write_digest;
  assign candidate_count[FROM_WRITE] = write_count;
  assign candidate_digest[FROM_OLDER] = older_digest;
  assign candidate_count[FROM_OLDER] = older_count;
  assign candidate_digest[FROM_MEMORY] = memory_data[WORD_BITS-1:COUNT_BITS];
  assign candidate_count[FROM_MEMORY] = memory_data[COUNT_BITS-1:0];

  // Compare and add against every candidate in parallel. The registered
  // source then picks one set of results, so only an AND-OR and the final
  // mux sit between the adders and the write-back register.
  logic [CANDIDATES-1:0]                 candidate_match;
  logic [CANDIDATES-1:0]                 candidate_larger;
  logic [CANDIDATES-1:0][COUNT_BITS:0]   candidate_total;
  logic [CANDIDATES-1:0][COUNT_BITS-1:0] candidate_sum;

  for (genvar k = 0; k < CANDIDATES; k++) begin : g_candidate
    assign candidate_match[k] = candidate_digest[k] == update_digest;
    assign candidate_larger[k] = candidate_count[k] >= update_count;
    assign candidate_total[k] = {1'b0, candidate_count[k]} + {1'b0, update_count};
    assign candidate_sum[k] = candidate_total[k][COUNT_BITS] ? COUNT_MAX : candidate_total[k][COUNT_BITS-1:0];
  end

  // select the current row
  logic [DIGEST_BITS-1:0] stored_digest;
  logic [COUNT_BITS-1:0]  stored_count;
  logic [COUNT_BITS-1:0]  stored_sum;
  logic                   stored_match;
  logic                   stored_larger;

  always_comb begin
    stored_digest = '0;
    stored_count = '0;
    stored_sum = '0;
    stored_match = 1'b0;
    stored_larger = 1'b0;
    for (int k = 0; k < CANDIDATES; k++) begin
      stored_digest |= {DIGEST_BITS{source[k]}} & candidate_digest[k];
      stored_count |= {COUNT_BITS{source[k]}} & candidate_count[k];
      stored_sum |= {COUNT_BITS{source[k]}} & candidate_sum[k];
      stored_match |= source[k] && candidate_match[k];
      stored_larger |= source[k] && candidate_larger[k];
    end
  end

  // apply the update rules
  logic update_lane;
  logic add_counts;
  logic keep_stored;
  logic take_incoming;
  logic keep_digest;
  logic take_digest;
  logic displace;
  logic carry_stored;

  assign update_lane = update_valid && !update_read && !update_clear;

  // The written entry needs no empty test: an empty row is never larger
  // than an incoming count of at least 1, and 0 + c is c. The carried
  // entry drops an empty row one cycle later, off the loop.
  assign add_counts = update_lane && stored_match;
  assign keep_stored = update_read || (update_lane && !first_stage && !stored_match && stored_larger);
  assign take_incoming = update_lane && !stored_match && (first_stage || !stored_larger);

  // A matching row has the incoming digest, so the digest needs no compare.
  assign keep_digest = update_read || (update_lane && !first_stage && stored_larger);
  assign take_digest = update_lane && !keep_digest;

  assign displace = update_lane && !stored_match;
  assign carry_stored = update_read || first_stage || !stored_larger;

  logic [DIGEST_BITS-1:0] write_digest_next;
  logic [COUNT_BITS-1:0]  write_count_next;

  assign write_digest_next = ({DIGEST_BITS{keep_digest}} & stored_digest) | ({DIGEST_BITS{take_digest}} & update_digest);
  assign write_count_next = ({COUNT_BITS{add_counts}} & stored_sum) | ({COUNT_BITS{keep_stored}} & stored_count) | ({COUNT_BITS{take_incoming}} & update_count);

  // write-back register
  logic write_clock;

  hht_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (update_valid),
    .test_enable (test_enable),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= update_valid;
    end
  end

  always_ff @(posedge write_clock) begin
    write_row <= update_row;
    write_digest <= write_digest_next;
    write_count <= write_count_next;
  end

  // The older copy needs no valid bit or row, because its flag was taken
  // from the write-back register a cycle earlier.
  logic older_clock;

  hht_clock_gate u_older_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (test_enable),
    .gated_clk   (older_clock)
  );

  always_ff @(posedge older_clock) begin
    older_digest <= write_digest;
    older_count <= write_count;
  end

  // carried entry, or the row for a table read
  logic carry_clock;

  hht_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (update_valid && !update_clear),
    .test_enable (test_enable),
    .gated_clk   (carry_clock)
  );

  logic carry_displace;

  always_ff @(posedge clk) begin
    if (reset) begin
      carry_displace <= 1'b0;
    end else begin
      carry_displace <= displace;
    end
  end

  assign carry_valid = carry_displace && carry_count != '0;

  always_ff @(posedge carry_clock) begin
    carry_digest <= carry_stored ? stored_digest : update_digest;
    carry_count <= carry_stored ? stored_count : update_count;
  end

endmodule
