// Stage configuration slave
module hht_stage_config
  import hht_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              test_enable,

  input  logic                              cfg_sel,
  input  logic                              cfg_valid,
  input  logic                              cfg_write,
  input  logic                              cfg_table,
  input  logic [INDEX_BITS-1:0]             cfg_addr,
  input  logic [31:0]                       cfg_wdata,
  input  logic                              cfg_clear,
  output logic                              cfg_done,
  output logic [WORD_BITS-1:0]              cfg_rdata,

  input  logic                              busy,
  input  logic [LANES-1:0]                  lane_requested,
  input  logic [LANES-1:0]                  lane_lost,
  input  logic [LANES-1:0]                  lane_dropped,
  input  logic [BANKS-1:0][WORD_BITS-1:0]   bank_entry,

  output logic [STAGE_KEY_BITS-1:0]         key,
  output logic                              clear_start,
  output logic                              table_valid,
  output logic [BANK_BITS-1:0]              table_bank,
  output logic [ROW_BITS-1:0]               table_row
);

  localparam int KEY_PAD_BITS = 32 * KEY_WORDS - STAGE_KEY_BITS;
  localparam logic [4:0] LANE_REQUESTS_ADDR = 5'h10;
  localparam logic [4:0] LANE_LOSSES_ADDR = 5'h11;
  localparam logic [4:0] CLEAR_DROPS_ADDR = 5'h12;
  localparam int TABLE_STEPS = 3;

  function automatic logic [31:0] count_lanes(input logic [LANES-1:0] lanes);
    logic [31:0] total;
    total = '0;
    for (int l = 0; l < LANES; l++) begin
      total += 32'(lanes[l]);
    end
    return total;
  endfunction

  // pin registers
  logic                  access_select;
  logic                  access_valid;
  logic                  access_write;
  logic                  access_table;
  logic [INDEX_BITS-1:0] access_address;
  logic [31:0]           access_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_select <= 1'b0;
      access_valid <= 1'b0;
      clear_start <= 1'b0;
    end else begin
      access_select <= cfg_sel;
      access_valid <= cfg_valid;
      clear_start <= cfg_clear;
    end
  end

  always_ff @(posedge clk) begin
    access_write <= cfg_write;
    access_table <= cfg_table;
    access_address <= cfg_addr;
    access_data <= cfg_wdata;
  end

  // decode the access
  logic                register_access;
  logic                table_access;
  logic [4:0]          register_address;
  logic [KEY_WORDS-1:0] key_write;

  assign register_access = access_valid && access_select && !access_table;
  assign table_access = access_valid && access_select && access_table;
  assign register_address = access_address[4:0];

  for (genvar w = 0; w < KEY_WORDS; w++) begin : g_key
    localparam int LOW = 32 * w;
    localparam int WIDTH = (STAGE_KEY_BITS - LOW < 32) ? STAGE_KEY_BITS - LOW : 32;

    logic             word_clock;
    logic [WIDTH-1:0] word;

    assign key_write[w] = register_access && access_write && (register_address == 5'(w));

    // Let reset through the gate, because every stage key resets to zero.
    hht_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || key_write[w]),
      .test_enable (test_enable),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      if (reset) begin
        word <= '0;
      end else begin
        word <= access_data[WIDTH-1:0];
      end
    end

    assign key[LOW +: WIDTH] = word;
  end

  // stage counters
  logic [31:0] lane_requests;
  logic [31:0] lane_losses;
  logic [31:0] clear_drops;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_requests <= '0;
      lane_losses <= '0;
      clear_drops <= '0;
    end else begin
      lane_requests <= lane_requests + count_lanes(lane_requested);
      lane_losses <= lane_losses + count_lanes(lane_lost);
      clear_drops <= clear_drops + count_lanes(lane_dropped);
    end
  end

  // read a register
  logic [KEY_WORDS-1:0][31:0] key_words;
  logic [31:0]                register_value;

  assign key_words = {{KEY_PAD_BITS{1'b0}}, key};

  always_comb begin
    register_value = '0;
    for (int w = 0; w < KEY_WORDS; w++) begin
      if (register_address == 5'(w)) begin
        register_value = key_words[w];
      end
    end
    case (register_address)
      LANE_REQUESTS_ADDR: register_value = lane_requests;
      LANE_LOSSES_ADDR: register_value = lane_losses;
      CLEAR_DROPS_ADDR: register_value = clear_drops;
      default: ;
    endcase
  end

  // Hold a table read until the clear walk has ended, so that it reads zero.
  logic                  table_pending;
  logic [INDEX_BITS-1:0] table_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_pending <= 1'b0;
    end else if (table_access) begin
      table_pending <= 1'b1;
    end else if (table_valid) begin
      table_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (table_access) begin
      table_address <= access_address;
    end
  end

  assign table_valid = table_pending && !busy;
  assign table_bank = table_address[INDEX_BITS-1:ROW_BITS];
  assign table_row = table_address[ROW_BITS-1:0];

  // follow the read down the bank pipeline
  logic [TABLE_STEPS-1:0]                table_step;
  logic [TABLE_STEPS-1:0][BANK_BITS-1:0] table_step_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_step <= '0;
    end else begin
      table_step <= {table_step[TABLE_STEPS-2:0], table_valid};
    end
  end

  always_ff @(posedge clk) begin
    table_step_bank <= {table_step_bank[TABLE_STEPS-2:0], table_bank};
  end

  // answer the access
  logic table_return;
  logic answer_clock;

  assign table_return = table_step[TABLE_STEPS-1];

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_done <= 1'b0;
    end else begin
      cfg_done <= register_access || table_return;
    end
  end

  hht_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (register_access || table_return),
    .test_enable (test_enable),
    .gated_clk   (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    if (table_return) begin
      cfg_rdata <= bank_entry[table_step_bank[TABLE_STEPS-1]];
    end else begin
      cfg_rdata <= {32'b0, register_value};
    end
  end

endmodule
