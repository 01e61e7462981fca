// Flow heavy-hitter table
module hht
  import hht_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           reg_clk,
  input  logic                           reg_rst_n,
  input  logic [LANES-1:0]               desc_valid,
  input  logic [LANES*DESC_KEY_BITS-1:0] desc_key,
  output logic                           exp_valid,
  input  logic                           exp_ready,
  output logic [WORD_BITS-1:0]           exp_data,
  input  logic                           reg_req,
  input  logic                           reg_write,
  input  logic [11:0]                    reg_addr,
  input  logic [31:0]                    reg_wdata,
  output logic                           reg_ack,
  output logic [31:0]                    reg_rdata,
  input  logic                           scan_en,
  input  logic [SCAN_CHAINS-1:0]         scan_in,
  output logic [SCAN_CHAINS-1:0]         scan_out
);

  logic                         core_rst_n;
  logic                         front_rst_n;
  logic [LANES-1:0]             lane_valid [STAGES+1];
  logic [LANES*DIGEST_BITS-1:0] lane_digest [STAGES+1];
  logic [LANES*COUNT_BITS-1:0]  lane_count [STAGES+1];
  logic                         ingress_open;
  logic [31:0]                  desc_taken_count;
  logic [31:0]                  desc_refused_count;
  logic [31:0]                  desc_merged_count;
  logic                         core_clearing;
  logic [COUNT_BITS-1:0]        threshold;
  logic [31:0]                  export_sent_count;
  logic [31:0]                  export_dropped_count;
  logic [31:0]                  export_flushed_count;
  logic                         front_req;
  logic                         front_write;
  logic [11:0]                  front_addr;
  logic [31:0]                  front_wdata;
  logic                         core_active;
  logic                         core_ack;
  logic [31:0]                  core_rdata;
  logic [STAGES-1:0]            cfg_sel;
  logic                         cfg_valid;
  logic                         cfg_write;
  logic                         cfg_table;
  logic [INDEX_BITS-1:0]        cfg_addr;
  logic [31:0]                  cfg_wdata;
  logic                         cfg_clear;
  logic [STAGES-1:0]            cfg_done;
  logic [STAGES*WORD_BITS-1:0]  cfg_rdata;
  logic [STAGES-1:0]            cfg_busy;
  logic [STAGE_CHAINS-1:0]      stage_scan_out [STAGES];
  logic                         unused_scan;

  // Scan: each partition's four chains run between their own scan_in and
  // scan_out bits; the top's own chains (the last four bits, three on clk
  // and one on reg_clk) are stitched after placement and read 0 until then.
  assign scan_out = {{(TOP_CORE_CHAINS + TOP_REG_CHAINS){1'b0}},
                     stage_scan_out[5], stage_scan_out[4], stage_scan_out[3],
                     stage_scan_out[2], stage_scan_out[1], stage_scan_out[0]};
  assign unused_scan = ^scan_in[SCAN_CHAINS-1:STAGES*STAGE_CHAINS];

  // synchronize the resets
  hht_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n    (core_rst_n)
  );

  hht_reset_sync u_front_reset (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .rst_n    (front_rst_n)
  );

  // ingress
  hht_ingress u_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .ingress_open (ingress_open),
    .desc_valid   (desc_valid),
    .desc_key     (desc_key),
    .lane_valid   (lane_valid[0]),
    .lane_digest  (lane_digest[0]),
    .lane_count   (lane_count[0]),
    .desc_taken_count (desc_taken_count),
    .desc_refused_count (desc_refused_count),
    .desc_merged_count (desc_merged_count)
  );

  // stages
  // Instance names are fixed as u_stage1 to u_stage6, so a change of
  // STAGES needs an instance added or removed here.
  hht_stage u_stage1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .stage_first     (1'b1),
    .epoch           (2'b00),
    .lane_in_valid   (lane_valid[0]),
    .lane_in_digest  (lane_digest[0]),
    .lane_in_count   (lane_count[0]),
    .lane_out_valid  (lane_valid[1]),
    .lane_out_digest (lane_digest[1]),
    .lane_out_count  (lane_count[1]),
    .cfg_sel         (cfg_sel[0]),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_table       (cfg_table),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_clear       (cfg_clear),
    .cfg_done        (cfg_done[0]),
    .cfg_rdata       (cfg_rdata[0*WORD_BITS +: WORD_BITS]),
    .cfg_busy        (cfg_busy[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[0*STAGE_CHAINS +: STAGE_CHAINS]),
    .scan_out        (stage_scan_out[0])
  );

  hht_stage u_stage2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .stage_first     (1'b0),
    .epoch           (2'b00),
    .lane_in_valid   (lane_valid[1]),
    .lane_in_digest  (lane_digest[1]),
    .lane_in_count   (lane_count[1]),
    .lane_out_valid  (lane_valid[2]),
    .lane_out_digest (lane_digest[2]),
    .lane_out_count  (lane_count[2]),
    .cfg_sel         (cfg_sel[1]),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_table       (cfg_table),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_clear       (cfg_clear),
    .cfg_done        (cfg_done[1]),
    .cfg_rdata       (cfg_rdata[1*WORD_BITS +: WORD_BITS]),
    .cfg_busy        (cfg_busy[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1*STAGE_CHAINS +: STAGE_CHAINS]),
    .scan_out        (stage_scan_out[1])
  );

  hht_stage u_stage3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .stage_first     (1'b0),
    .epoch           (2'b00),
    .lane_in_valid   (lane_valid[2]),
    .lane_in_digest  (lane_digest[2]),
    .lane_in_count   (lane_count[2]),
    .lane_out_valid  (lane_valid[3]),
    .lane_out_digest (lane_digest[3]),
    .lane_out_count  (lane_count[3]),
    .cfg_sel         (cfg_sel[2]),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_table       (cfg_table),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_clear       (cfg_clear),
    .cfg_done        (cfg_done[2]),
    .cfg_rdata       (cfg_rdata[2*WORD_BITS +: WORD_BITS]),
    .cfg_busy        (cfg_busy[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[2*STAGE_CHAINS +: STAGE_CHAINS]),
    .scan_out        (stage_scan_out[2])
  );

  hht_stage u_stage4 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .stage_first     (1'b0),
    .epoch           (2'b00),
    .lane_in_valid   (lane_valid[3]),
    .lane_in_digest  (lane_digest[3]),
    .lane_in_count   (lane_count[3]),
    .lane_out_valid  (lane_valid[4]),
    .lane_out_digest (lane_digest[4]),
    .lane_out_count  (lane_count[4]),
    .cfg_sel         (cfg_sel[3]),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_table       (cfg_table),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_clear       (cfg_clear),
    .cfg_done        (cfg_done[3]),
    .cfg_rdata       (cfg_rdata[3*WORD_BITS +: WORD_BITS]),
    .cfg_busy        (cfg_busy[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3*STAGE_CHAINS +: STAGE_CHAINS]),
    .scan_out        (stage_scan_out[3])
  );

  hht_stage u_stage5 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .stage_first     (1'b0),
    .epoch           (2'b00),
    .lane_in_valid   (lane_valid[4]),
    .lane_in_digest  (lane_digest[4]),
    .lane_in_count   (lane_count[4]),
    .lane_out_valid  (lane_valid[5]),
    .lane_out_digest (lane_digest[5]),
    .lane_out_count  (lane_count[5]),
    .cfg_sel         (cfg_sel[4]),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_table       (cfg_table),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_clear       (cfg_clear),
    .cfg_done        (cfg_done[4]),
    .cfg_rdata       (cfg_rdata[4*WORD_BITS +: WORD_BITS]),
    .cfg_busy        (cfg_busy[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[4*STAGE_CHAINS +: STAGE_CHAINS]),
    .scan_out        (stage_scan_out[4])
  );

  hht_stage u_stage6 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .stage_first     (1'b0),
    .epoch           (2'b00),
    .lane_in_valid   (lane_valid[5]),
    .lane_in_digest  (lane_digest[5]),
    .lane_in_count   (lane_count[5]),
    .lane_out_valid  (lane_valid[6]),
    .lane_out_digest (lane_digest[6]),
    .lane_out_count  (lane_count[6]),
    .cfg_sel         (cfg_sel[5]),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_table       (cfg_table),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_clear       (cfg_clear),
    .cfg_done        (cfg_done[5]),
    .cfg_rdata       (cfg_rdata[5*WORD_BITS +: WORD_BITS]),
    .cfg_busy        (cfg_busy[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5*STAGE_CHAINS +: STAGE_CHAINS]),
    .scan_out        (stage_scan_out[5])
  );

  // export
  hht_export u_export (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .flush          (core_clearing),
    .threshold      (threshold),
    .lane_valid     (lane_valid[STAGES]),
    .lane_digest    (lane_digest[STAGES]),
    .lane_count     (lane_count[STAGES]),
    .exp_valid      (exp_valid),
    .exp_ready      (exp_ready),
    .exp_data       (exp_data),
    .export_sent_count (export_sent_count),
    .export_dropped_count (export_dropped_count),
    .export_flushed_count (export_flushed_count)
  );

  // register port
  hht_reg_front u_reg_front (
    .clk           (reg_clk),
    .rst_n         (front_rst_n),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .front_req     (front_req),
    .front_write   (front_write),
    .front_addr    (front_addr),
    .front_wdata   (front_wdata),
    .core_rst_n    (core_rst_n),
    .core_clearing (core_clearing),
    .core_active   (core_active),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata)
  );

  hht_reg_core u_reg_core (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .front_rst_n    (front_rst_n),
    .front_req      (front_req),
    .front_write    (front_write),
    .front_addr     (front_addr),
    .front_wdata    (front_wdata),
    .core_active    (core_active),
    .core_ack       (core_ack),
    .core_clearing  (core_clearing),
    .core_rdata     (core_rdata),
    .ingress_open   (ingress_open),
    .threshold      (threshold),
    .desc_taken_count (desc_taken_count),
    .desc_refused_count (desc_refused_count),
    .desc_merged_count (desc_merged_count),
    .export_sent_count (export_sent_count),
    .export_dropped_count (export_dropped_count),
    .export_flushed_count (export_flushed_count),
    .cfg_sel        (cfg_sel),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_table      (cfg_table),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_clear      (cfg_clear),
    .cfg_done       (cfg_done),
    .cfg_rdata      (cfg_rdata),
    .cfg_busy       (cfg_busy)
  );

endmodule
