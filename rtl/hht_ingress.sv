// Descriptor ingress
module hht_ingress
  import hht_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           ingress_open,
  input  logic [LANES-1:0]               desc_valid,
  input  logic [LANES*DESC_KEY_BITS-1:0] desc_key,
  output logic [LANES-1:0]               lane_valid,
  output logic [LANES*DIGEST_BITS-1:0]   lane_digest,
  output logic [LANES*COUNT_BITS-1:0]    lane_count,
  output logic [31:0]                    desc_taken_count,
  output logic [31:0]                    desc_refused_count,
  output logic [31:0]                    desc_merged_count
);

  localparam int MERGE_BITS = 3;

  // Build the CRC-40 matrix at elaboration. Row i selects the key bits whose
  // parity is digest bit i, found by running the Galois register on masks.
  // The matrix is kept flat, row i at bits i*DESC_KEY_BITS and up, because
  // Icarus takes no packed array parameter.
  function automatic logic [DIGEST_BITS*DESC_KEY_BITS-1:0] crc_masks();
    logic [DIGEST_BITS-1:0][DESC_KEY_BITS-1:0] mask;
    logic [DESC_KEY_BITS-1:0] feedback;
    mask = '0;
    for (int b = DESC_KEY_BITS - 1; b >= 0; b--) begin
      feedback = mask[DIGEST_BITS-1];
      feedback[b] = ~feedback[b];
      for (int i = DIGEST_BITS - 1; i > 0; i--) begin
        mask[i] = mask[i-1] ^ ({DESC_KEY_BITS{CRC_POLY[i]}} & feedback);
      end
      mask[0] = {DESC_KEY_BITS{CRC_POLY[0]}} & feedback;
    end
    return mask;
  endfunction

  localparam logic [DIGEST_BITS*DESC_KEY_BITS-1:0] CRC_MASK = crc_masks();

  logic [LANES-1:0]         valid_q;
  logic [DESC_KEY_BITS-1:0] key_q [LANES];
  logic [LANES-1:0]         refused;
  logic [LANES-1:0]         merged;
  logic [LANES-1:0]         lane_taken;
  logic [DIGEST_BITS-1:0]   digest [LANES];
  logic [LANES-1:0]         equal [LANES];
  logic [LANES-1:0]         merge_valid;
  logic [MERGE_BITS-1:0]    merge_count [LANES];
  logic [2:0]               refused_count;
  logic [2:0]               taken_count;
  logic [1:0]               merged_count;
  logic [MERGE_BITS-1:0]    count_q [LANES];
  logic [2:0]               desc_taken;
  logic [2:0]               desc_refused;
  logic [1:0]               desc_merged;

  // register the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= desc_valid & {LANES{ingress_open}};
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_key
    logic                     key_clk;
    logic [DESC_KEY_BITS-1:0] key;

    hht_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (desc_valid[l]),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      key <= desc_key[l*DESC_KEY_BITS +: DESC_KEY_BITS];
    end

    assign key_q[l] = key;
  end

  // fold keys into digests
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < DIGEST_BITS; i++) begin
        digest[l][i] = ^(key_q[l] & CRC_MASK[i*DESC_KEY_BITS +: DESC_KEY_BITS]);
      end
    end
  end

  // compare digests pairwise
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        equal[i][j] = digest[i] == digest[j];
      end
    end
  end

  // merge equal digests into the lowest lane
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      merge_valid[j] = valid_q[j];
      merge_count[j] = MERGE_BITS'(1);
      for (int i = 0; i < j; i++) begin
        if (valid_q[i] && equal[i][j]) begin
          merge_valid[j] = 1'b0;
        end
      end
      for (int k = j + 1; k < LANES; k++) begin
        if (valid_q[k] && equal[j][k]) begin
          merge_count[j] = merge_count[j] + MERGE_BITS'(1);
        end
      end
    end
  end

  // count descriptors for the top counters
  assign refused = desc_valid & {LANES{!ingress_open}};
  // Merges are counted a cycle later from the lane registers, to keep the
  // count off the digest compare.
  assign merged = lane_taken & ~lane_valid;

  always_comb begin
    refused_count = '0;
    taken_count = '0;
    merged_count = '0;
    for (int l = 0; l < LANES; l++) begin
      refused_count = refused_count + 3'(refused[l]);
      taken_count = taken_count + 3'(valid_q[l]);
      merged_count = merged_count + 2'(merged[l]);
    end
  end

  // register the lanes for stage 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      lane_taken <= '0;
      desc_taken <= '0;
      desc_refused <= '0;
      desc_merged <= '0;
    end else begin
      lane_valid <= merge_valid;
      lane_taken <= valid_q;
      desc_taken <= taken_count;
      desc_refused <= refused_count;
      desc_merged <= merged_count;
    end
  end

  // count descriptors beside the ingress
  // The counters stay in the ingress strip so that only their settled values
  // travel to the register block.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_taken_count <= '0;
      desc_refused_count <= '0;
      desc_merged_count <= '0;
    end else begin
      desc_taken_count <= desc_taken_count + 32'(desc_taken);
      desc_refused_count <= desc_refused_count + 32'(desc_refused);
      desc_merged_count <= desc_merged_count + 32'(desc_merged);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_digest[l*DIGEST_BITS +: DIGEST_BITS] <= digest[l];
      count_q[l] <= merge_count[l];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_count[l*COUNT_BITS +: COUNT_BITS] = COUNT_BITS'(count_q[l]);
    end
  end

endmodule
