// Export FIFO and stream
module hht_export
  import hht_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         flush,
  input  logic [COUNT_BITS-1:0]        threshold,
  input  logic [LANES-1:0]             lane_valid,
  input  logic [LANES*DIGEST_BITS-1:0] lane_digest,
  input  logic [LANES*COUNT_BITS-1:0]  lane_count,
  output logic                         exp_valid,
  input  logic                         exp_ready,
  output logic [WORD_BITS-1:0]         exp_data,
  output logic [31:0]                  export_sent_count,
  output logic [31:0]                  export_dropped_count,
  output logic [31:0]                  export_flushed_count
);

  localparam int POINTER_BITS = 4;
  localparam int LEVEL_BITS = POINTER_BITS + 1;

  logic [COUNT_BITS-1:0]   threshold_near;
  logic [COUNT_BITS-1:0]   threshold_q;
  logic                    export_sent;
  logic [2:0]              export_dropped;
  logic [4:0]              export_flushed;
  logic [WORD_BITS-1:0]    word [LANES];
  logic [LANES-1:0]        above;
  logic [LANES-1:0]        accept;
  logic [1:0]              rank [LANES];
  logic [2:0]              accept_count;
  logic [2:0]              above_count;
  logic [LEVEL_BITS-1:0]   room;
  logic [LEVEL_BITS-1:0]   level_q;
  logic [POINTER_BITS-1:0] write_q;
  logic [POINTER_BITS-1:0] read_q;
  logic [LANES-1:0]        bank_select [LANES];
  logic [WORD_BITS-1:0]    bank_data [LANES];
  logic [1:0]              bank_offset [LANES];
  logic [POINTER_BITS-1:0] bank_entry [LANES];
  logic [FIFO_DEPTH-1:0]   entry_write;
  logic [WORD_BITS-1:0]    entry [FIFO_DEPTH];
  logic                    pop;
  logic                    exp_clk;

  // copy the threshold next to the compare
  // Two registers, because the threshold comes from the register block across
  // the die and the compare feeds the FIFO admission in the same cycle.
  always_ff @(posedge clk) begin
    threshold_near <= threshold;
    threshold_q <= threshold_near;
  end

  // compare the last stage's lanes
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      word[l] = {lane_digest[l*DIGEST_BITS +: DIGEST_BITS], lane_count[l*COUNT_BITS +: COUNT_BITS]};
      above[l] = lane_valid[l] && lane_count[l*COUNT_BITS +: COUNT_BITS] > threshold_q;
    end
  end

  // admit the lowest lanes that fit
  // The record held on exp_valid is one of the sixteen entries.
  assign room = LEVEL_BITS'(FIFO_DEPTH) - level_q - LEVEL_BITS'(exp_valid);

  always_comb begin
    accept_count = '0;
    above_count = '0;
    for (int l = 0; l < LANES; l++) begin
      rank[l] = above_count[1:0];
      accept[l] = above[l] && !flush && LEVEL_BITS'(above_count) < room;
      above_count = above_count + 3'(above[l]);
      accept_count = accept_count + 3'(accept[l]);
    end
  end

  // steer accepted lanes to consecutive entries
  // Entry e sits in bank e mod 4, so each bank takes at most one lane a cycle
  // and only the bank inputs need a data mux.
  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      bank_data[b] = '0;
      bank_offset[b] = 2'(b) - write_q[1:0];
      bank_entry[b] = write_q + POINTER_BITS'(bank_offset[b]);
      for (int l = 0; l < LANES; l++) begin
        bank_select[b][l] = accept[l] && rank[l] == bank_offset[b];
        bank_data[b] = bank_data[b] | ({WORD_BITS{bank_select[b][l]}} & word[l]);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < FIFO_DEPTH; e++) begin
      entry_write[e] = |bank_select[e % LANES] && bank_entry[e % LANES][POINTER_BITS-1:2] == 2'(e / LANES);
    end
  end

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    logic                 entry_clk;
    logic [WORD_BITS-1:0] record;

    hht_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record <= bank_data[e % LANES];
    end

    assign entry[e] = record;
  end

  // move the head to the output register
  assign pop = level_q != '0 && !flush && (!exp_valid || exp_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_q <= '0;
      write_q <= '0;
      read_q <= '0;
      exp_valid <= 1'b0;
    end else begin
      write_q <= write_q + POINTER_BITS'(accept_count);
      if (flush) begin
        level_q <= '0;
        read_q <= write_q;
      end else begin
        level_q <= level_q + LEVEL_BITS'(accept_count) - LEVEL_BITS'(pop);
        read_q <= read_q + POINTER_BITS'(pop);
      end
      if (pop) begin
        exp_valid <= 1'b1;
      end else if (exp_ready) begin
        exp_valid <= 1'b0;
      end
    end
  end

  hht_clock_gate u_exp_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (exp_clk)
  );

  always_ff @(posedge exp_clk) begin
    exp_data <= entry[read_q];
  end

  // hold the admission result for counting
  // The counters are read from the register block across the die and the
  // placer draws them toward it, so the threshold compare ends here and the
  // counting follows a cycle later.
  logic [LANES-1:0]      above_q;
  logic [LANES-1:0]      accept_q;
  logic                  flush_q;
  logic [LEVEL_BITS-1:0] flush_level_q;
  logic [2:0]            above_q_count;
  logic [2:0]            accept_q_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '0;
      accept_q <= '0;
      flush_q <= 1'b0;
    end else begin
      above_q <= above;
      accept_q <= accept;
      flush_q <= flush;
    end
  end

  always_ff @(posedge clk) begin
    flush_level_q <= level_q;
  end

  always_comb begin
    above_q_count = '0;
    accept_q_count = '0;
    for (int l = 0; l < LANES; l++) begin
      above_q_count = above_q_count + 3'(above_q[l]);
      accept_q_count = accept_q_count + 3'(accept_q[l]);
    end
  end

  // report sent, dropped and flushed entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      export_sent <= 1'b0;
      export_dropped <= '0;
      export_flushed <= '0;
    end else begin
      export_sent <= exp_valid && exp_ready;
      export_dropped <= flush_q ? 3'd0 : above_q_count - accept_q_count;
      export_flushed <= flush_q ? 5'(above_q_count) + 5'(flush_level_q) : 5'd0;
    end
  end

  // count records beside the export
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      export_sent_count <= '0;
      export_dropped_count <= '0;
      export_flushed_count <= '0;
    end else begin
      export_sent_count <= export_sent_count + 32'(export_sent);
      export_dropped_count <= export_dropped_count + 32'(export_dropped);
      export_flushed_count <= export_flushed_count + 32'(export_flushed);
    end
  end

endmodule
