// HHT top-level testbench
`timescale 1ns/1ps

module hht_tb;

  localparam int PROG_DEPTH = 16384;
  localparam int STIM_DEPTH = 16384;
  localparam int FLOW_DEPTH = 16384;
  localparam int OFFER_DEPTH = 8192;
  localparam int EXTRA_DEPTH = 16384;
  localparam int ERROR_LIMIT = 20;
  localparam int ACK_TIMEOUT = 4000;
  localparam int RACE_SLACK = 4;
  localparam real REG_PERIOD_NS = 4.0;
  localparam real REG_PHASE_NS = 1.37;

  // program operations, as model/gen_cases.py writes them
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_SEGMENT = 8'h03;
  localparam logic [7:0] OP_SEGMENT_BACKGROUND = 8'h04;
  localparam logic [7:0] OP_SEGMENT_WAIT = 8'h05;
  localparam logic [7:0] OP_WAIT_REG = 8'h07;
  localparam logic [7:0] OP_WAIT_CYCLE = 8'h08;
  localparam logic [7:0] OP_REQUEST = 8'h09;
  localparam logic [7:0] OP_COMPLETE = 8'h0A;
  localparam logic [7:0] OP_REG_RESET = 8'h0B;
  localparam logic [7:0] OP_MESSAGE = 8'h0C;
  localparam logic [7:0] OP_SNAP = 8'h0D;
  localparam logic [7:0] OP_READ_DELTA = 8'h0E;
  localparam logic [7:0] OP_READ_EITHER = 8'h0F;
  localparam logic [7:0] OP_READ_KNOWN = 8'h10;
  localparam logic [7:0] OP_FIGURES = 8'h11;
  localparam logic [7:0] OP_LATENCY_ARM = 8'h12;
  localparam logic [7:0] OP_LATENCY_PRINT = 8'h13;
  localparam logic [7:0] OP_RACE_READ = 8'h14;
  localparam logic [7:0] OP_READ_RACE = 8'h15;
  localparam logic [7:0] OP_CLEAR_LOG = 8'h16;
  localparam logic [7:0] OP_CLEAR_CHECK = 8'h17;
  localparam logic [7:0] OP_WATCHDOG = 8'h19;
  localparam logic [7:0] OP_MESSAGE_PART = 8'h1A;
  localparam logic [7:0] OP_SEGMENT_HOLD = 8'h1B;
  localparam logic [7:0] OP_PRELOAD = 8'h1C;

  // register map
  localparam logic [11:0] REG_STAGES = 12'h004;
  localparam logic [11:0] REG_TABLE_ADDR = 12'h008;
  localparam logic [11:0] REG_TABLE_LO = 12'h009;
  localparam logic [11:0] REG_TABLE_HI = 12'h00A;
  localparam logic [11:0] REG_DESC_TAKEN = 12'h010;
  localparam logic [11:0] STAGE_BASE = 12'h100;
  localparam int STAGE_SPAN = 'h40;
  localparam int STAGE_LANE_REQUESTS = 'h10;
  localparam int STAGE_LANE_LOSSES = 'h11;
  localparam int STAGE_CLEAR_DROPS = 'h12;
  localparam int CLEAR_WORDS = 25;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [3:0] desc_valid = '0;
  logic [415:0] desc_key = '0;
  logic exp_valid;
  logic exp_ready = 1'b0;
  logic [63:0] exp_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [27:0] scan_in = '0;
  logic [27:0] scan_out;

  hht dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .desc_valid(desc_valid),
    .desc_key(desc_key),
    .exp_valid(exp_valid),
    .exp_ready(exp_ready),
    .exp_data(exp_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case files
  logic [127:0] prog [PROG_DEPTH];
  logic [71:0] stim [STIM_DEPTH];
  logic [103:0] flows [FLOW_DEPTH];
  logic [127:0] offers [OFFER_DEPTH];
  logic [63:0] extra [EXTRA_DEPTH];

  string test_name = "workload";
  string case_name;
  int seed = 1;
  real period_ns = 0.943;
  int errors = 0;

  // core side state
  int unsigned cur_m = 0;
  int unsigned stim_skip = 0;
  bit seg_on = 1'b0;
  bit seg_hold = 1'b0;
  int unsigned seg_end = 0;
  bit check_on = 1'b0;
  int unsigned offer_ptr = 0;
  bit latency_armed = 1'b0;
  int unsigned latency_from = 0;
  int latency_seen = -1;
  bit log_on = 1'b0;
  int unsigned log_start = 0;
  int unsigned log_end = 0;
  bit log_cut = 1'b0;
  int unsigned log_cut_m = 0;

  // register side state
  bit reg_edge = 1'b0;
  int unsigned request_m = 0;
  int unsigned ack_m = 0;
  bit req_at_edge = 1'b0;
  logic ack_before = 1'b0;
  logic [31:0] known [4096];
  int race_count = 0;
  real watchdog_ns = 0.0;
  int race_index = 0;

  task automatic fail(string text);
    errors++;
    $display("hht_tb: ERROR cycle %0d: %s", cur_m, text);
    if (errors >= ERROR_LIMIT) begin
      $display("hht_tb: stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // clocks
  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    #0.2;
    forever begin
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
      #((period_ps - high_ps) / 1000.0);
    end
  end

  // Start reg_clk off the core grid so that the two never keep a fixed phase.
  initial begin
    #(REG_PHASE_NS);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // export check and descriptor drive, at the falling edge of every core cycle
  function automatic logic [31:0] offer_first(int unsigned index);
    return offers[index][127:96];
  endfunction

  function automatic logic [31:0] offer_last(int unsigned index);
    return offers[index][95:64];
  endfunction

  task automatic check_export();
    logic [127:0] offer;
    bit want;
    while (offer_first(offer_ptr) != '1 && offer_last(offer_ptr) < cur_m) offer_ptr++;
    offer = offers[offer_ptr];
    want = offer[127:96] != '1 && offer[127:96] <= cur_m && cur_m <= offer[95:64];

    if (latency_armed && latency_seen < 0 && cur_m >= latency_from && exp_valid === 1'b1)
      latency_seen = int'(cur_m - latency_from);

    // While a clear runs, the stream is the model's up to the cut and then stays idle.
    if (log_on && cur_m >= log_start && cur_m < log_end) begin
      if (log_cut) begin
        if (exp_valid !== 1'b0)
          fail($sformatf("record %h after the clear cut the stream at cycle %0d", exp_data, log_cut_m));
      end else if (exp_valid !== want || (want && exp_data !== offer[63:0])) begin
        log_cut = 1'b1;
        log_cut_m = cur_m;
        $display("hht_tb: clear cut the export stream at cycle %0d", cur_m);
        if (exp_valid !== 1'b0)
          fail($sformatf("exp_valid %b exp_data %h during the clear, expected %0s %h",
                         exp_valid, exp_data, want ? "record" : "idle", offer[63:0]));
        else if (!want || offer[127:96] != cur_m)
          fail($sformatf("record %h withdrawn before exp_ready took it", offer[63:0]));
      end
      return;
    end

    if (exp_valid !== want)
      fail($sformatf("exp_valid %b, expected %b (record %h)", exp_valid, want, offer[63:0]));
    else if (want && exp_data !== offer[63:0])
      fail($sformatf("exp_data %h, expected %h", exp_data, offer[63:0]));
  endtask

  // A held segment drives its one stim row in every cycle.
  always @(negedge clk) begin
    logic [71:0] row;
    if (check_on) check_export();
    if (seg_on) begin
      row = stim[cur_m - stim_skip];
      rst_n = row[69];
      exp_ready = row[68];
      desc_valid = row[67:64];
      for (int pipe = 0; pipe < 4; pipe++)
        desc_key[104*pipe +: 104] = flows[row[16*pipe +: 16]];
      cur_m++;
      if (seg_hold && cur_m != seg_end) stim_skip++;
      if (cur_m == seg_end) begin
        seg_on = 1'b0;
        seg_hold = 1'b0;
      end
    end else begin
      desc_valid = '0;
      exp_ready = 1'b0;
    end
  end

  // register port protocol
  always @(posedge reg_clk) req_at_edge <= reg_req;

  always @(negedge reg_clk) begin
    if (check_on && reg_rst_n && reg_ack === 1'b1 && ack_before !== 1'b1 && !req_at_edge)
      fail("reg_ack rose with no request");
    ack_before = reg_ack;
  end

  task automatic reg_sync();
    if (!reg_edge) @(negedge reg_clk);
    reg_edge = 1'b1;
  endtask

  task automatic reg_request(bit write, logic [11:0] address, logic [31:0] data);
    reg_sync();
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack %b before a request to %h", reg_ack, address));
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_m = cur_m;
  endtask

  task automatic reg_complete(output logic [31:0] rdata);
    int waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) break;
      if (reg_ack !== 1'b0) fail($sformatf("reg_ack is %b", reg_ack));
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("no reg_ack for %s of %h", reg_write ? "write" : "read", reg_addr));
        break;
      end
    end
    rdata = reg_rdata;
    ack_m = cur_m;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 8);
    if (waited > 2) fail($sformatf("reg_ack fell %0d cycles after reg_req", waited));
    reg_edge = 1'b1;
  endtask

  task automatic reg_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] rdata);
    reg_request(write, address, data);
    reg_complete(rdata);
  endtask

  task automatic reg_read_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] rdata;
    reg_access(1'b0, address, '0, rdata);
    if ((rdata & mask) !== expected)
      fail($sformatf("read %h gave %h, expected %h (mask %h)", address, rdata, expected, mask));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] rdata);
    reg_access(1'b0, address, '0, rdata);
  endtask

  task automatic reg_reset(int hold);
    reg_sync();
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    for (int cycle = 1; cycle <= hold; cycle++) begin
      @(negedge reg_clk);
      if (cycle >= 3 && reg_ack !== 1'b0) fail($sformatf("reg_ack %b in register reset", reg_ack));
    end
    reg_rst_n = 1'b1;
    repeat (3) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b0) fail($sformatf("reg_ack %b after register reset", reg_ack));
    end
    reg_edge = 1'b1;
  endtask

  function automatic logic [11:0] stage_register(int stage, int offset);
    return 12'(int'(STAGE_BASE) + STAGE_SPAN * (stage - 1) + offset);
  endfunction

  // workload figures, from the counters
  task automatic print_figures(int unsigned cycles);
    logic [31:0] stages;
    logic [31:0] taken;
    logic [31:0] requests;
    logic [31:0] losses;
    reg_read(REG_STAGES, stages);
    reg_read(REG_DESC_TAKEN, taken);
    $display("FIGURE updates_per_cycle %0.3f", real'(taken) / real'(cycles));
    $display("FIGURE stages %0d", stages);
    for (int stage = 1; stage <= int'(stages) && stage <= 8; stage++) begin
      reg_read(stage_register(stage, STAGE_LANE_REQUESTS), requests);
      reg_read(stage_register(stage, STAGE_LANE_LOSSES), losses);
      if (stage == 1)
        $display("FIGURE stage1_grant_rate %0.3f", real'(requests - losses) / real'(cycles));
      $display("FIGURE stage%0d_contention %0.4f", stage, requests == 0 ? 0.0 : real'(losses) / real'(requests));
    end
  endtask

  // A table read that races lane updates must return one of the row's states near the read.
  task automatic race_read(logic [13:0] table_address);
    logic [31:0] unused;
    logic [31:0] low;
    logic [31:0] high;
    int unsigned states;
    int unsigned traffic_end;
    int unsigned read_request;
    int unsigned read_ack;
    bit found = 1'b0;
    reg_request(1'b1, REG_TABLE_ADDR, 32'(table_address));
    read_request = request_m;
    reg_complete(unused);
    read_ack = ack_m;
    reg_read(REG_TABLE_LO, low);
    reg_read(REG_TABLE_HI, high);
    states = extra[0][63:32];
    traffic_end = extra[0][31:0];
    if (read_ack + 20 > traffic_end)
      fail($sformatf("table read acknowledged at cycle %0d, too close to the end of traffic", read_ack));
    for (int index = race_index; index < int'(states); index++) begin
      int unsigned state_from = extra[1 + 2*index][31:0];
      int unsigned state_until = index + 1 < int'(states) ? extra[3 + 2*index][31:0] : 32'hFFFF_FFF0;
      if (extra[2 + 2*index] == {high, low} && state_from <= read_ack + RACE_SLACK && state_until + RACE_SLACK >= read_request) begin
        found = 1'b1;
        race_index = index;
        break;
      end
    end
    race_count++;
    if (found)
      $display("hht_tb: table read %0d (cycles %0d to %0d) gave %h, state %0d", race_count, read_request, read_ack,
               {high, low}, race_index);
    else
      fail($sformatf("table read (cycles %0d to %0d) gave %h, not a state of the row then", read_request, read_ack,
                     {high, low}));
  endtask

  // Match the counters after a clear in traffic against every start the model allows.
  task automatic clear_check();
    logic [31:0] words [CLEAR_WORDS];
    logic [31:0] hash;
    int unsigned count;
    int unsigned seen = 0;
    bit found = 1'b0;
    logic [31:0] rdata;

    // Read into a plain variable first, because Icarus crashes on a task output into an
    // element of an automatic array.
    for (int index = 0; index < 6; index++) begin
      reg_read(12'(12'h010 + index), rdata);
      words[index] = rdata;
    end
    for (int stage = 1; stage <= 6; stage++) begin
      reg_read(stage_register(stage, STAGE_LANE_REQUESTS), rdata);
      words[6 + 3*(stage - 1)] = rdata;
      reg_read(stage_register(stage, STAGE_LANE_LOSSES), rdata);
      words[7 + 3*(stage - 1)] = rdata;
      reg_read(stage_register(stage, STAGE_CLEAR_DROPS), rdata);
      words[8 + 3*(stage - 1)] = rdata;
    end
    for (int index = 0; offer_first(index) != '1; index++)
      if (offer_first(index) >= log_start && offer_first(index) < log_end && (!log_cut || offer_last(index) < log_cut_m))
        seen++;
    words[24] = seen;

    hash = 32'h811C9DC5;
    for (int index = 0; index < CLEAR_WORDS; index++)
      for (int shift = 0; shift < 32; shift += 8) begin
        hash = hash ^ 32'(words[index][shift +: 8]);
        hash = hash * 32'h01000193;
      end

    $display("hht_tb: after the clear DESC_TAKEN %0d DESC_REFUSED %0d DESC_MERGED %0d", words[0], words[1], words[2]);
    $display("hht_tb: after the clear EXPORT_SENT %0d EXPORT_DROPPED %0d EXPORT_FLUSHED %0d records %0d",
             words[3], words[4], words[5], words[24]);
    for (int stage = 1; stage <= 6; stage++)
      $display("hht_tb: after the clear stage %0d LANE_REQUESTS %0d LANE_LOSSES %0d CLEAR_DROPS %0d", stage,
               words[6 + 3*(stage - 1)], words[7 + 3*(stage - 1)], words[8 + 3*(stage - 1)]);

    if (log_cut && log_cut_m <= extra[0][31:0])
      fail($sformatf("export stream left the model at cycle %0d, before the clear was requested at %0d", log_cut_m,
                     extra[0][31:0]));
    count = extra[0][63:32];
    for (int index = 1; index <= int'(count); index++)
      if (extra[index][63:32] == hash) begin
        found = 1'b1;
        $display("hht_tb: counters match a clear that starts %0d cycles after the request, stages %0d and export %0d later",
                 extra[index][31:24], $signed(extra[index][23:16]), $signed(extra[index][15:8]));
        break;
      end
    if (!found) fail("counters after the clear match no start of the clear that the model allows");
  endtask

  // Preload a row of a bank's SRAM model. The count that saturates the table needs 2^24 updates of
  // one flow, far more than a bench run can send. The bench keeps to the ports and only posts the
  // request here. The module that tb/preload/hht_preload.sv binds into the bench writes the row and
  // counts it in preload_writes, so a build without that file fails the first preload.
  int preload_stage = 0;
  int preload_bank = 0;
  int preload_row = 0;
  logic [63:0] preload_entry = '0;
  int preload_requests = 0;
  int preload_writes = 0;

  task automatic preload(logic [13:0] table_address, logic [63:0] entry);
    @(negedge clk);
    preload_stage = table_address[13:10];
    preload_bank = table_address[9:7];
    preload_row = table_address[6:0];
    preload_entry = entry;
    preload_requests++;
    @(negedge clk);
    if (preload_writes != preload_requests)
      fail($sformatf("preload of stage %0d bank %0d row %0d not written, build the bench with tb/preload/hht_preload.sv",
                     preload_stage, preload_bank, preload_row));
    reg_edge = 1'b0;
  endtask

  // program
  task automatic run_program();
    logic [127:0] word;
    logic [7:0] op;
    logic [23:0] a;
    logic [31:0] b;
    logic [63:0] c;
    logic [31:0] rdata;
    logic [7:0] character;
    string text = "";
    for (int pc = 0; pc < PROG_DEPTH; pc++) begin
      word = prog[pc];
      op = word[127:120];
      a = word[119:96];
      b = word[95:64];
      c = word[63:0];
      case (op)
        OP_END: return;
        OP_WRITE: reg_access(1'b1, a[11:0], b, rdata);
        OP_READ: reg_read_check(a[11:0], b, c[31:0]);
        OP_SEGMENT, OP_SEGMENT_BACKGROUND, OP_SEGMENT_HOLD: begin
          if (seg_on) @(negedge clk);
          if (b != cur_m) fail($sformatf("segment starts at %0d, bench is at %0d", b, cur_m));
          seg_end = b + c[31:0];
          seg_hold = op == OP_SEGMENT_HOLD;
          seg_on = 1'b1;
          reg_edge = 1'b0;
          if (op != OP_SEGMENT_BACKGROUND) wait (!seg_on);
        end
        OP_SEGMENT_WAIT: begin
          wait (!seg_on);
          reg_edge = 1'b0;
        end
        OP_WAIT_REG: begin
          repeat (a) @(negedge reg_clk);
          reg_edge = 1'b1;
        end
        OP_WAIT_CYCLE: begin
          wait (cur_m > b);
          reg_edge = 1'b0;
        end
        OP_REQUEST: reg_request(c[0], a[11:0], b);
        OP_COMPLETE: begin
          reg_complete(rdata);
          if ((rdata & c[31:0]) !== (b & c[31:0]))
            fail($sformatf("read %h gave %h, expected %h", reg_addr, rdata, b));
        end
        OP_REG_RESET: reg_reset(a == 0 ? 5 : int'(a));
        OP_MESSAGE, OP_MESSAGE_PART: begin
          // Cast a plain byte, because Icarus crashes on a cast of an indexed part select.
          for (int index = 14; index >= 0; index--) begin
            character = word[8*index +: 8];
            if (character != 0) text = {text, string'(character)};
          end
          if (op == OP_MESSAGE) begin
            $display("hht_tb: %s (cycle %0d, %0.1f ns)", text, cur_m, $realtime);
            text = "";
          end
        end
        OP_SNAP: begin
          reg_read(a[11:0], rdata);
          if (c[31:0] != 0 && (rdata & c[31:0]) !== b)
            fail($sformatf("read %h gave %h, expected %h", a[11:0], rdata, b));
          known[a[11:0]] = rdata;
        end
        OP_READ_DELTA: reg_read_check(a[11:0], known[a[11:0]] + b, '1);
        OP_READ_EITHER: begin
          reg_read(a[11:0], rdata);
          if (rdata !== known[a[11:0]] && rdata !== b)
            fail($sformatf("read %h gave %h after a cut write, expected %h or %h", a[11:0], rdata,
                           known[a[11:0]], b));
          known[a[11:0]] = rdata;
        end
        OP_READ_KNOWN: reg_read_check(a[11:0], known[a[11:0]], '1);
        OP_FIGURES: print_figures(b);
        OP_LATENCY_ARM: begin
          latency_from = b;
          latency_seen = -1;
          latency_armed = 1'b1;
        end
        OP_LATENCY_PRINT: begin
          latency_armed = 1'b0;
          if (latency_seen < 0) fail("no record for the lone descriptor");
          else $display("FIGURE latency_cycles %0d", latency_seen);
        end
        OP_RACE_READ: race_read(a[13:0]);
        OP_READ_RACE: reg_read_check(a[11:0], b + 32'(race_count), '1);
        OP_CLEAR_LOG: begin
          log_on = 1'b1;
          log_start = b;
          log_end = c[31:0];
          log_cut = 1'b0;
        end
        OP_CLEAR_CHECK: clear_check();
        OP_PRELOAD: preload(a[13:0], c);
        OP_WATCHDOG: begin
          watchdog_ns = real'(c);
          fork
            begin
              #(watchdog_ns);
              $display("hht_tb: watchdog expired at cycle %0d", cur_m);
              $display("BENCH FAIL");
              $finish;
            end
          join_none
        end
        default: begin
          fail($sformatf("unknown program operation %h at %0d", op, pc));
          return;
        end
      endcase
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    // Icarus gives an empty string from a conditional operator on strings.
    if (test_name == "random") case_name = $sformatf("random_%0d", seed);
    else case_name = test_name;
    $display("hht_tb: case %s, clk %0.3f ns, reg_clk %0.1f ns", case_name, period_ns, REG_PERIOD_NS);
    $readmemh({"tests/cases/", case_name, ".prog.hex"}, prog);
    $readmemh({"tests/cases/", case_name, ".stim.hex"}, stim);
    $readmemh({"tests/cases/", case_name, ".flows.hex"}, flows);
    $readmemh({"tests/cases/", case_name, ".offers.hex"}, offers);
    $readmemh({"tests/cases/", case_name, ".extra.hex"}, extra);
    if (prog[0][127:120] !== OP_WATCHDOG) begin
      $display("hht_tb: no case %s", case_name);
      $display("BENCH FAIL");
      $finish;
    end

    // reset both domains
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (6) @(negedge clk);
    check_on = 1'b1;

    run_program();
    repeat (20) @(negedge clk);
    $display("hht_tb: %s done at cycle %0d, %0d errors", case_name, cur_m, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
