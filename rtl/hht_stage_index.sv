// Keyed index fold
module hht_stage_index
  import hht_pkg::*;
(
  input  logic [DIGEST_BITS-1:0]    digest,
  input  logic [STAGE_KEY_BITS-1:0] key,
  output logic [BANK_BITS-1:0]      bank,
  output logic [ROW_BITS-1:0]       row
);

  localparam int OFFSET_BASE = INDEX_BITS * DIGEST_BITS;

  logic [INDEX_BITS-1:0] index;

  // fold the selected digest bits, then flip by the offset
  for (genvar i = 0; i < INDEX_BITS; i++) begin : g_bit
    assign index[i] = ^(digest & key[DIGEST_BITS*i +: DIGEST_BITS]) ^ key[OFFSET_BASE + i];
  end

  assign bank = index[INDEX_BITS-1:ROW_BITS];
  assign row = index[ROW_BITS-1:0];

endmodule
