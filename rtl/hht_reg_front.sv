// Register port front end
module hht_reg_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        front_req,
  output logic        front_write,
  output logic [11:0] front_addr,
  output logic [31:0] front_wdata,
  input  logic        core_rst_n,
  input  logic        core_clearing,
  input  logic        core_active,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    WAIT,
    DONE
  } state_t;

  state_t      state;
  logic [1:0]  settle;
  logic        core_up_sync;
  logic        core_clearing_sync;
  logic        core_active_sync;
  logic        core_ack_sync;
  logic        start;
  logic        finish;
  logic        request_clk;
  logic        rdata_clk;

  // synchronize the core's state
  hht_sync #(
    .WIDTH (4)
  ) u_core_sync (
    .clk (clk),
    .d   ({core_rst_n, core_clearing, core_active, core_ack}),
    .q   ({core_up_sync, core_clearing_sync, core_active_sync, core_ack_sync})
  );

  // Wait a few cycles after reset before loading the crossing registers.
  // A request cut by the reset may still be taken by the core, and its
  // active flag needs this long to come back through the synchronizer.
  assign start = state == IDLE && reg_req && settle == '0 && core_up_sync && !core_clearing_sync && !core_active_sync;
  assign finish = state == WAIT && core_ack_sync;

  // step the handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      settle <= '1;
      front_req <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (settle != '0) begin
        settle <= settle - 2'd1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= WAIT;
          front_req <= 1'b1;
        end
        WAIT: begin
          if (finish) begin
            state <= DONE;
            front_req <= 1'b0;
            reg_ack <= 1'b1;
          end
        end
        default: begin
          if (!reg_req) begin
            state <= IDLE;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // hold the access for the core
  // These registers have no reset and change only while the handshake is
  // idle, so a reset of this domain never alters an access the core holds.
  hht_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    front_write <= reg_write;
    front_addr <= reg_addr;
    front_wdata <= reg_wdata;
  end

  // capture the read data with the acknowledge
  hht_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= core_rdata;
  end

endmodule
