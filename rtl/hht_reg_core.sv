// Register block, core side
module hht_reg_core
  import hht_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        front_rst_n,
  input  logic                        front_req,
  input  logic                        front_write,
  input  logic [11:0]                 front_addr,
  input  logic [31:0]                 front_wdata,
  output logic                        core_active,
  output logic                        core_ack,
  output logic                        core_clearing,
  output logic [31:0]                 core_rdata,
  output logic                        ingress_open,
  output logic [COUNT_BITS-1:0]       threshold,
  input  logic [31:0]                 desc_taken_count,
  input  logic [31:0]                 desc_refused_count,
  input  logic [31:0]                 desc_merged_count,
  input  logic [31:0]                 export_sent_count,
  input  logic [31:0]                 export_dropped_count,
  input  logic [31:0]                 export_flushed_count,
  output logic [STAGES-1:0]           cfg_sel,
  output logic                        cfg_valid,
  output logic                        cfg_write,
  output logic                        cfg_table,
  output logic [INDEX_BITS-1:0]       cfg_addr,
  output logic [31:0]                 cfg_wdata,
  output logic                        cfg_clear,
  input  logic [STAGES-1:0]           cfg_done,
  input  logic [STAGES*WORD_BITS-1:0] cfg_rdata,
  input  logic [STAGES-1:0]           cfg_busy
);

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h003;
  localparam logic [11:0] ADDR_STAGES = 12'h004;
  localparam logic [11:0] ADDR_TABLE_ADDR = 12'h008;
  localparam logic [11:0] ADDR_TABLE_LO = 12'h009;
  localparam logic [11:0] ADDR_TABLE_HI = 12'h00A;
  localparam logic [11:0] ADDR_DESC_TAKEN = 12'h010;
  localparam logic [11:0] ADDR_DESC_REFUSED = 12'h011;
  localparam logic [11:0] ADDR_DESC_MERGED = 12'h012;
  localparam logic [11:0] ADDR_EXPORT_SENT = 12'h013;
  localparam logic [11:0] ADDR_EXPORT_DROPPED = 12'h014;
  localparam logic [11:0] ADDR_EXPORT_FLUSHED = 12'h015;
  localparam logic [31:0] BLOCK_ID = 32'h4854_0001;

  // stage windows start at 0x100, 0x40 words each
  localparam int STAGE_WINDOW_BASE = 4;
  localparam logic [5:0] OFFSET_LANE_REQUESTS = 6'h10;
  localparam logic [5:0] OFFSET_CLEAR_DROPS = 6'h12;
  localparam int TABLE_ADDR_BITS = 14;

  // Hold the clearing state for this many cycles after a reset or a clear
  // command. It covers the stages' reset delay and pin registers, after
  // which their own cfg_busy takes over.
  localparam logic [3:0] CLEAR_SETTLE = 4'd12;

  typedef enum logic [1:0] {
    IDLE,
    STAGE,
    CLEAR,
    ACK
  } state_t;

  state_t                     state;
  logic                       front_up;
  logic                       request;
  logic [3:0]                 settle;
  logic                       busy_any;
  logic                       clearing;
  logic                       enable;
  logic                       status_core_reset;
  logic                       status_key_refused;
  logic                       status_enable_refused;
  logic [TABLE_ADDR_BITS-1:0] table_addr;
  logic [WORD_BITS-1:0]       table_entry;
  logic [5:0]                 window;
  logic [5:0]                 offset;
  logic [3:0]                 table_stage;
  logic                       stage_window;
  logic                       stage_key;
  logic                       stage_counter;
  logic [STAGES-1:0]          stage_select;
  logic [STAGES-1:0]          table_select;
  logic                       table_valid;
  logic                       perform;
  logic                       local_done;
  logic                       stage_start;
  logic                       table_start;
  logic                       clear_start;
  logic                       stage_done;
  logic [WORD_BITS-1:0]       stage_rdata;
  logic [31:0]                local_rdata;
  logic                       rdata_load;
  logic                       cfg_load;
  logic                       table_load;
  logic                       rdata_clk;
  logic                       cfg_clk;
  logic                       table_clk;

  // synchronize the front end's request
  hht_sync #(
    .WIDTH (2)
  ) u_front_sync (
    .clk (clk),
    .d   ({front_rst_n, front_req}),
    .q   ({front_up, request})
  );

  // track the clear
  assign clearing = settle != '0 || busy_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= CLEAR_SETTLE;
      busy_any <= 1'b1;
      core_clearing <= 1'b1;
      ingress_open <= 1'b0;
    end else begin
      if (clear_start) begin
        settle <= CLEAR_SETTLE;
      end else if (settle != '0) begin
        settle <= settle - 4'd1;
      end
      busy_any <= |cfg_busy;
      core_clearing <= clearing || clear_start;
      ingress_open <= enable && !clearing && !clear_start;
    end
  end

  // decode the address
  assign window = front_addr[11:6];
  assign offset = front_addr[5:0];
  assign stage_window = window >= 6'(STAGE_WINDOW_BASE) && window < 6'(STAGE_WINDOW_BASE + STAGES);
  assign stage_key = stage_window && offset < 6'(KEY_WORDS);
  assign stage_counter = stage_window && offset >= OFFSET_LANE_REQUESTS && offset <= OFFSET_CLEAR_DROPS;
  assign table_stage = front_wdata[TABLE_ADDR_BITS-1:INDEX_BITS];
  assign table_valid = table_stage >= 4'd1 && table_stage <= 4'(STAGES);

  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      stage_select[s] = window == 6'(STAGE_WINDOW_BASE + s);
      table_select[s] = table_stage == 4'(s + 1);
    end
  end

  // choose how the access is performed
  assign perform = state == IDLE && request && front_up && !clearing;
  assign table_start = perform && front_write && front_addr == ADDR_TABLE_ADDR && table_valid;
  assign stage_start = perform && ((stage_counter && !front_write) || (stage_key && !(front_write && enable)));
  assign clear_start = perform && front_write && front_addr == ADDR_CTRL && front_wdata[1];
  assign local_done = perform && !table_start && !stage_start && !clear_start;

  // step the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      core_active <= 1'b0;
      core_ack <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_clear <= 1'b0;
    end else begin
      cfg_valid <= stage_start || table_start;
      cfg_clear <= clear_start;
      case (state)
        IDLE: begin
          if (perform) begin
            core_active <= 1'b1;
          end
          if (stage_start || table_start) begin
            state <= STAGE;
          end else if (clear_start) begin
            state <= CLEAR;
          end else if (local_done) begin
            state <= ACK;
            core_ack <= 1'b1;
          end
        end
        STAGE: begin
          if (stage_done) begin
            state <= ACK;
            core_ack <= 1'b1;
          end
        end
        CLEAR: begin
          if (!clearing) begin
            state <= ACK;
            core_ack <= 1'b1;
          end
        end
        default: begin
          if (!request) begin
            state <= IDLE;
            core_active <= 1'b0;
            core_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // drive the configuration bus
  assign cfg_load = stage_start || table_start;

  hht_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_load),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_table <= table_start;
    cfg_write <= front_write && !table_start;
    cfg_wdata <= front_wdata;
    if (table_start) begin
      cfg_sel <= table_select;
      cfg_addr <= front_wdata[INDEX_BITS-1:0];
    end else begin
      cfg_sel <= stage_select;
      cfg_addr <= INDEX_BITS'(offset[4:0]);
    end
  end

  // collect the addressed stage's answer
  always_comb begin
    stage_done = 1'b0;
    stage_rdata = '0;
    for (int s = 0; s < STAGES; s++) begin
      stage_done = stage_done | (cfg_done[s] & cfg_sel[s]);
      stage_rdata = stage_rdata | ({WORD_BITS{cfg_sel[s]}} & cfg_rdata[s*WORD_BITS +: WORD_BITS]);
    end
  end

  // update the control, status and threshold registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      status_core_reset <= 1'b1;
      status_key_refused <= 1'b0;
      status_enable_refused <= 1'b0;
      threshold <= '1;
      table_addr <= '0;
    end else if (perform && front_write) begin
      if (front_addr == ADDR_CTRL) begin
        if (front_wdata[0] && status_core_reset) begin
          status_enable_refused <= 1'b1;
        end else begin
          enable <= front_wdata[0];
        end
      end
      if (front_addr == ADDR_STATUS) begin
        status_core_reset <= status_core_reset && !front_wdata[0];
        status_key_refused <= status_key_refused && !front_wdata[1];
        status_enable_refused <= status_enable_refused && !front_wdata[2];
      end
      if (front_addr == ADDR_THRESHOLD) begin
        threshold <= front_wdata[COUNT_BITS-1:0];
      end
      if (front_addr == ADDR_TABLE_ADDR) begin
        table_addr <= front_wdata[TABLE_ADDR_BITS-1:0];
      end
      if (stage_key && enable) begin
        status_key_refused <= 1'b1;
      end
    end
  end

  // hold the fetched table entry
  // A write of TABLE_ADDR naming no stage fetches zero.
  assign table_load = !rst_n || (state == STAGE && stage_done && cfg_table) || (perform && front_write && front_addr == ADDR_TABLE_ADDR && !table_valid);

  hht_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_load),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (!rst_n || !table_valid) begin
      table_entry <= '0;
    end else begin
      table_entry <= stage_rdata;
    end
  end

  // read the local registers
  always_comb begin
    case (front_addr)
      ADDR_ID: local_rdata = BLOCK_ID;
      ADDR_CTRL: local_rdata = {31'd0, enable};
      ADDR_STATUS: local_rdata = {29'd0, status_enable_refused, status_key_refused, status_core_reset};
      ADDR_THRESHOLD: local_rdata = 32'(threshold);
      ADDR_STAGES: local_rdata = 32'(STAGES);
      ADDR_TABLE_ADDR: local_rdata = 32'(table_addr);
      ADDR_TABLE_LO: local_rdata = table_entry[31:0];
      ADDR_TABLE_HI: local_rdata = table_entry[WORD_BITS-1:32];
      ADDR_DESC_TAKEN: local_rdata = desc_taken_count;
      ADDR_DESC_REFUSED: local_rdata = desc_refused_count;
      ADDR_DESC_MERGED: local_rdata = desc_merged_count;
      ADDR_EXPORT_SENT: local_rdata = export_sent_count;
      ADDR_EXPORT_DROPPED: local_rdata = export_dropped_count;
      ADDR_EXPORT_FLUSHED: local_rdata = export_flushed_count;
      default: local_rdata = '0;
    endcase
  end

  // load the read data for the front end
  // This register has no reset and changes only when an access completes,
  // so it holds still until the front end has taken it, across either reset.
  assign rdata_load = (local_done && !front_write) || (state == STAGE && stage_done && !cfg_table && !cfg_write);

  hht_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (state == STAGE) begin
      core_rdata <= stage_rdata[31:0];
    end else begin
      core_rdata <= local_rdata;
    end
  end

endmodule
