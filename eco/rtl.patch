diff -ruN a/rtl/hht.sv b/rtl/hht.sv
--- a/rtl/hht.sv
+++ b/rtl/hht.sv
@@ -33,6 +33,7 @@
   logic [31:0]                  desc_merged_count;
   logic                         core_clearing;
   logic [COUNT_BITS-1:0]        threshold;
+  logic [STAMP_BITS-1:0]        epoch;
   logic [31:0]                  export_sent_count;
   logic [31:0]                  export_dropped_count;
   logic [31:0]                  export_flushed_count;
@@ -100,7 +101,7 @@
     .clk             (clk),
     .rst_n           (core_rst_n),
     .stage_first     (1'b1),
-    .epoch           (2'b00),
+    .epoch           (epoch),
     .lane_in_valid   (lane_valid[0]),
     .lane_in_digest  (lane_digest[0]),
     .lane_in_count   (lane_count[0]),
@@ -126,7 +127,7 @@
     .clk             (clk),
     .rst_n           (core_rst_n),
     .stage_first     (1'b0),
-    .epoch           (2'b00),
+    .epoch           (epoch),
     .lane_in_valid   (lane_valid[1]),
     .lane_in_digest  (lane_digest[1]),
     .lane_in_count   (lane_count[1]),
@@ -152,7 +153,7 @@
     .clk             (clk),
     .rst_n           (core_rst_n),
     .stage_first     (1'b0),
-    .epoch           (2'b00),
+    .epoch           (epoch),
     .lane_in_valid   (lane_valid[2]),
     .lane_in_digest  (lane_digest[2]),
     .lane_in_count   (lane_count[2]),
@@ -178,7 +179,7 @@
     .clk             (clk),
     .rst_n           (core_rst_n),
     .stage_first     (1'b0),
-    .epoch           (2'b00),
+    .epoch           (epoch),
     .lane_in_valid   (lane_valid[3]),
     .lane_in_digest  (lane_digest[3]),
     .lane_in_count   (lane_count[3]),
@@ -204,7 +205,7 @@
     .clk             (clk),
     .rst_n           (core_rst_n),
     .stage_first     (1'b0),
-    .epoch           (2'b00),
+    .epoch           (epoch),
     .lane_in_valid   (lane_valid[4]),
     .lane_in_digest  (lane_digest[4]),
     .lane_in_count   (lane_count[4]),
@@ -230,7 +231,7 @@
     .clk             (clk),
     .rst_n           (core_rst_n),
     .stage_first     (1'b0),
-    .epoch           (2'b00),
+    .epoch           (epoch),
     .lane_in_valid   (lane_valid[5]),
     .lane_in_digest  (lane_digest[5]),
     .lane_in_count   (lane_count[5]),
@@ -307,6 +308,7 @@
     .core_rdata     (core_rdata),
     .ingress_open   (ingress_open),
     .threshold      (threshold),
+    .epoch          (epoch),
     .desc_taken_count (desc_taken_count),
     .desc_refused_count (desc_refused_count),
     .desc_merged_count (desc_merged_count),
diff -ruN a/rtl/hht_bank.sv b/rtl/hht_bank.sv
--- a/rtl/hht_bank.sv
+++ b/rtl/hht_bank.sv
@@ -13,6 +13,7 @@
   input  logic [ROW_BITS-1:0]    request_row,
   input  logic [DIGEST_BITS-1:0] request_digest,
   input  logic [COUNT_BITS-1:0]  request_count,
+  input  logic [STAMP_BITS-1:0]  request_epoch,
 
   output logic                   carry_valid,
   output logic [DIGEST_BITS-1:0] carry_digest,
@@ -31,6 +32,7 @@
   logic [ROW_BITS-1:0]    address_row;
   logic [DIGEST_BITS-1:0] address_digest;
   logic [COUNT_BITS-1:0]  address_count;
+  logic [STAMP_BITS-1:0]  address_epoch;
   logic                   address_clock;
 
   hht_clock_gate u_address_gate (
@@ -52,10 +54,14 @@
     end
   end
 
+  // The epoch is the same in every bank, but it is kept with each bank's
+  // request, so that synthesis does not merge the eight copies into one
+  // register that drives every bank's loop.
   always_ff @(posedge address_clock) begin
     address_row <= request_row;
     address_digest <= request_digest;
     address_count <= request_count;
+    address_epoch <= request_epoch;
   end
 
   // update step (S4)
@@ -65,6 +71,7 @@
   logic [ROW_BITS-1:0]    update_row;
   logic [DIGEST_BITS-1:0] update_digest;
   logic [COUNT_BITS-1:0]  update_count;
+  logic [STAMP_BITS-1:0]  update_epoch;
   logic                   update_clock;
 
   // write-back register and its one-cycle-older copy
@@ -117,6 +124,7 @@
     update_row <= address_row;
     update_digest <= address_digest;
     update_count <= address_count;
+    update_epoch <= address_epoch;
   end
 
   // Drive the write pins straight from the write-back register, so that
@@ -144,25 +152,34 @@
   assign candidate_digest[FROM_MEMORY] = memory_data[WORD_BITS-1:COUNT_BITS];
   assign candidate_count[FROM_MEMORY] = memory_data[COUNT_BITS-1:0];
 
-  // Compare and add against every candidate in parallel. The registered
-  // source then picks one set of results, so only an AND-OR and the final
-  // mux sit between the adders and the write-back register.
+  // Age every candidate, then compare and add against each in parallel.
+  // The registered source then picks one set of results, so only an AND-OR
+  // and the final mux sit between the adders and the write-back register.
+  logic [CANDIDATES-1:0][COUNT_BITS-1:0] candidate_aged;
   logic [CANDIDATES-1:0]                 candidate_match;
   logic [CANDIDATES-1:0]                 candidate_larger;
   logic [CANDIDATES-1:0][COUNT_BITS:0]   candidate_total;
-  logic [CANDIDATES-1:0][COUNT_BITS-1:0] candidate_sum;
+  logic [CANDIDATES-1:0][AGED_BITS-1:0]  candidate_sum;
 
   for (genvar k = 0; k < CANDIDATES; k++) begin : g_candidate
+    logic [STAMP_BITS-1:0] elapsed;
+    logic [AGED_BITS-1:0]  aged;
+
+    // halve once per elapsed epoch
+    assign elapsed = update_epoch - candidate_count[k][COUNT_BITS-1:AGED_BITS];
+    assign aged = candidate_count[k][AGED_BITS-1:0] >> elapsed;
+
+    assign candidate_aged[k] = COUNT_BITS'(aged);
     assign candidate_match[k] = candidate_digest[k] == update_digest;
-    assign candidate_larger[k] = candidate_count[k] >= update_count;
-    assign candidate_total[k] = {1'b0, candidate_count[k]} + {1'b0, update_count};
-    assign candidate_sum[k] = candidate_total[k][COUNT_BITS] ? COUNT_MAX : candidate_total[k][COUNT_BITS-1:0];
+    assign candidate_larger[k] = candidate_aged[k] >= update_count;
+    assign candidate_total[k] = {1'b0, candidate_aged[k]} + {1'b0, update_count};
+    assign candidate_sum[k] = candidate_total[k][COUNT_BITS:AGED_BITS] != '0 ? AGED_MAX : candidate_total[k][AGED_BITS-1:0];
   end
 
   // select the current row
   logic [DIGEST_BITS-1:0] stored_digest;
   logic [COUNT_BITS-1:0]  stored_count;
-  logic [COUNT_BITS-1:0]  stored_sum;
+  logic [AGED_BITS-1:0]   stored_sum;
   logic                   stored_match;
   logic                   stored_larger;
 
@@ -174,8 +191,8 @@
     stored_larger = 1'b0;
     for (int k = 0; k < CANDIDATES; k++) begin
       stored_digest |= {DIGEST_BITS{source[k]}} & candidate_digest[k];
-      stored_count |= {COUNT_BITS{source[k]}} & candidate_count[k];
-      stored_sum |= {COUNT_BITS{source[k]}} & candidate_sum[k];
+      stored_count |= {COUNT_BITS{source[k]}} & candidate_aged[k];
+      stored_sum |= {AGED_BITS{source[k]}} & candidate_sum[k];
       stored_match |= source[k] && candidate_match[k];
       stored_larger |= source[k] && candidate_larger[k];
     end
@@ -208,10 +225,10 @@
   assign carry_stored = update_read || first_stage || !stored_larger;
 
   logic [DIGEST_BITS-1:0] write_digest_next;
-  logic [COUNT_BITS-1:0]  write_count_next;
+  logic [AGED_BITS-1:0]   write_count_next;
 
   assign write_digest_next = ({DIGEST_BITS{keep_digest}} & stored_digest) | ({DIGEST_BITS{take_digest}} & update_digest);
-  assign write_count_next = ({COUNT_BITS{add_counts}} & stored_sum) | ({COUNT_BITS{keep_stored}} & stored_count) | ({COUNT_BITS{take_incoming}} & update_count);
+  assign write_count_next = ({AGED_BITS{add_counts}} & stored_sum) | ({AGED_BITS{keep_stored}} & stored_count[AGED_BITS-1:0]) | ({AGED_BITS{take_incoming}} & update_count[AGED_BITS-1:0]);
 
   // write-back register
   logic write_clock;
@@ -231,10 +248,11 @@
     end
   end
 
+  // stamp every write with its request's epoch
   always_ff @(posedge write_clock) begin
     write_row <= update_row;
     write_digest <= write_digest_next;
-    write_count <= write_count_next;
+    write_count <= {update_epoch, write_count_next};
   end
 
   // The older copy needs no valid bit or row, because its flag was taken
diff -ruN a/rtl/hht_pkg.sv b/rtl/hht_pkg.sv
--- a/rtl/hht_pkg.sv
+++ b/rtl/hht_pkg.sv
@@ -14,7 +14,11 @@
   localparam int DIGEST_BITS = 40;
   localparam int COUNT_BITS = 24;
   localparam int WORD_BITS = DIGEST_BITS + COUNT_BITS;
-  localparam logic [COUNT_BITS-1:0] COUNT_MAX = '1;
+
+  // aging: the top two count bits hold the epoch stamp
+  localparam int STAMP_BITS = 2;
+  localparam int AGED_BITS = COUNT_BITS - STAMP_BITS;
+  localparam logic [AGED_BITS-1:0] AGED_MAX = '1;
 
   // descriptor and stage key
   localparam int DESC_KEY_BITS = 104;
@@ -30,6 +34,12 @@
   // clear walk: drain the stage pipeline, then one row a cycle
   localparam int CLEAR_DRAIN_CYCLES = 8;
 
+  // epoch timer and aging walk
+  localparam int PERIOD_BITS = 24;
+  localparam int PRESCALE_BITS = 8;
+  localparam int PERIOD_MIN = 8;
+  localparam int AGING_SPACING_BITS = 3;
+
   // scan chains
   localparam int STAGE_CHAINS = 4;
   localparam int TOP_CORE_CHAINS = 3;
diff -ruN a/rtl/hht_reg_core.sv b/rtl/hht_reg_core.sv
--- a/rtl/hht_reg_core.sv
+++ b/rtl/hht_reg_core.sv
@@ -16,6 +16,7 @@
   output logic [31:0]                 core_rdata,
   output logic                        ingress_open,
   output logic [COUNT_BITS-1:0]       threshold,
+  output logic [STAMP_BITS-1:0]       epoch,
   input  logic [31:0]                 desc_taken_count,
   input  logic [31:0]                 desc_refused_count,
   input  logic [31:0]                 desc_merged_count,
@@ -40,6 +41,7 @@
   localparam logic [11:0] ADDR_STATUS = 12'h002;
   localparam logic [11:0] ADDR_THRESHOLD = 12'h003;
   localparam logic [11:0] ADDR_STAGES = 12'h004;
+  localparam logic [11:0] ADDR_EPOCH_PERIOD = 12'h005;
   localparam logic [11:0] ADDR_TABLE_ADDR = 12'h008;
   localparam logic [11:0] ADDR_TABLE_LO = 12'h009;
   localparam logic [11:0] ADDR_TABLE_HI = 12'h00A;
@@ -56,6 +58,7 @@
   localparam logic [5:0] OFFSET_LANE_REQUESTS = 6'h10;
   localparam logic [5:0] OFFSET_CLEAR_DROPS = 6'h12;
   localparam int TABLE_ADDR_BITS = 14;
+  localparam int TIMER_BITS = PERIOD_BITS + PRESCALE_BITS;
 
   // Hold the clearing state for this many cycles after a reset or a clear
   // command. It covers the stages' reset delay and pin registers, after
@@ -79,6 +82,12 @@
   logic                       status_core_reset;
   logic                       status_key_refused;
   logic                       status_enable_refused;
+  logic                       status_period_refused;
+  logic [PERIOD_BITS-1:0]     period;
+  logic [PERIOD_BITS-1:0]     period_data;
+  logic                       period_write;
+  logic                       period_refused;
+  logic [TIMER_BITS-1:0]      timer;
   logic [TABLE_ADDR_BITS-1:0] table_addr;
   logic [WORD_BITS-1:0]       table_entry;
   logic [5:0]                 window;
@@ -239,14 +248,21 @@
     end
   end
 
-  // update the control, status and threshold registers
+  // update the control, status, threshold and period registers
+  // A period too short for one aging walk is refused, and zero stops the timer.
+  assign period_data = front_wdata[PERIOD_BITS-1:0];
+  assign period_refused = period_data != '0 && period_data < PERIOD_BITS'(PERIOD_MIN);
+  assign period_write = perform && front_write && front_addr == ADDR_EPOCH_PERIOD && !period_refused;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       enable <= 1'b0;
       status_core_reset <= 1'b1;
       status_key_refused <= 1'b0;
       status_enable_refused <= 1'b0;
+      status_period_refused <= 1'b0;
       threshold <= '1;
+      period <= '0;
       table_addr <= '0;
     end else if (perform && front_write) begin
       if (front_addr == ADDR_CTRL) begin
@@ -260,10 +276,18 @@
         status_core_reset <= status_core_reset && !front_wdata[0];
         status_key_refused <= status_key_refused && !front_wdata[1];
         status_enable_refused <= status_enable_refused && !front_wdata[2];
+        status_period_refused <= status_period_refused && !front_wdata[3];
       end
       if (front_addr == ADDR_THRESHOLD) begin
         threshold <= front_wdata[COUNT_BITS-1:0];
       end
+      if (front_addr == ADDR_EPOCH_PERIOD) begin
+        if (period_refused) begin
+          status_period_refused <= 1'b1;
+        end else begin
+          period <= period_data;
+        end
+      end
       if (front_addr == ADDR_TABLE_ADDR) begin
         table_addr <= front_wdata[TABLE_ADDR_BITS-1:0];
       end
@@ -273,6 +297,25 @@
     end
   end
 
+  // advance the epoch
+  // A written period restarts the count, but an advance due in the same
+  // cycle still happens.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      timer <= '0;
+      epoch <= '0;
+    end else begin
+      if (period != '0 && timer == '0) begin
+        epoch <= epoch + 1'b1;
+      end
+      if (period_write) begin
+        timer <= {period_data - 1'b1, {PRESCALE_BITS{1'b1}}};
+      end else if (period != '0) begin
+        timer <= timer == '0 ? {period - 1'b1, {PRESCALE_BITS{1'b1}}} : timer - 1'b1;
+      end
+    end
+  end
+
   // hold the fetched table entry
   // A write of TABLE_ADDR naming no stage fetches zero.
   assign table_load = !rst_n || (state == STAGE && stage_done && cfg_table) || (perform && front_write && front_addr == ADDR_TABLE_ADDR && !table_valid);
@@ -297,9 +340,10 @@
     case (front_addr)
       ADDR_ID: local_rdata = BLOCK_ID;
       ADDR_CTRL: local_rdata = {31'd0, enable};
-      ADDR_STATUS: local_rdata = {29'd0, status_enable_refused, status_key_refused, status_core_reset};
+      ADDR_STATUS: local_rdata = {28'd0, status_period_refused, status_enable_refused, status_key_refused, status_core_reset};
       ADDR_THRESHOLD: local_rdata = 32'(threshold);
       ADDR_STAGES: local_rdata = 32'(STAGES);
+      ADDR_EPOCH_PERIOD: local_rdata = 32'({epoch, period});
       ADDR_TABLE_ADDR: local_rdata = 32'(table_addr);
       ADDR_TABLE_LO: local_rdata = table_entry[31:0];
       ADDR_TABLE_HI: local_rdata = table_entry[WORD_BITS-1:32];
diff -ruN a/rtl/hht_stage.sv b/rtl/hht_stage.sv
--- a/rtl/hht_stage.sv
+++ b/rtl/hht_stage.sv
@@ -32,11 +32,10 @@
 
   localparam int PASS_STEPS = 3;
 
-  // Scan chains are stitched after synthesis. The epoch is read only by the
-  // aging revision.
+  // Scan chains are stitched after synthesis.
   logic unused_inputs;
 
-  assign unused_inputs = ^{epoch, scan_in};
+  assign unused_inputs = ^scan_in;
   assign scan_out = '0;
 
   // reset distribution
@@ -50,17 +49,21 @@
 
   assign reset = !reset_pipe[1];
 
-  // stage strap
-  logic first_stage;
+  // stage strap and epoch pins
+  logic                  first_stage;
+  logic [STAMP_BITS-1:0] epoch_in;
 
   always_ff @(posedge clk) begin
     first_stage <= stage_first;
+    epoch_in <= epoch;
   end
 
-  // configuration and clear
+  // configuration, clear and aging
   logic                            busy;
   logic                            walk_valid;
+  logic                            aging_valid;
   logic [ROW_BITS-1:0]             walk_row;
+  logic [STAMP_BITS-1:0]           request_epoch;
   logic                            clear_start;
   logic [STAGE_KEY_BITS-1:0]       key;
   logic                            table_valid;
@@ -85,6 +88,7 @@
     .cfg_done       (cfg_done),
     .cfg_rdata      (cfg_rdata),
     .busy           (busy),
+    .aging_step     (aging_valid),
     .lane_requested (indexed_valid),
     .lane_lost      (lane_passed[0]),
     .lane_dropped   (lane_dropped),
@@ -97,12 +101,15 @@
   );
 
   hht_stage_clear u_clear (
-    .clk        (clk),
-    .reset      (reset),
-    .start      (clear_start),
-    .busy       (busy),
-    .walk_valid (walk_valid),
-    .walk_row   (walk_row)
+    .clk           (clk),
+    .reset         (reset),
+    .start         (clear_start),
+    .epoch         (epoch_in),
+    .busy          (busy),
+    .walk_valid    (walk_valid),
+    .aging_valid   (aging_valid),
+    .walk_row      (walk_row),
+    .request_epoch (request_epoch)
   );
 
   assign cfg_busy = busy;
@@ -194,12 +201,14 @@
   logic [LANES-1:0]            lane_won;
   logic [LANES-1:0]            lane_lost;
 
+  // An aging step reads and writes back its row like a table read whose
+  // entry nobody collects.
   for (genvar b = 0; b < BANKS; b++) begin : g_priority
-    assign priority_read[b] = table_valid && (table_bank == BANK_BITS'(b));
+    assign priority_read[b] = aging_valid || (table_valid && (table_bank == BANK_BITS'(b)));
     assign priority_valid[b] = walk_valid || priority_read[b];
   end
 
-  assign priority_row = walk_valid ? walk_row : table_row;
+  assign priority_row = (walk_valid || aging_valid) ? walk_row : table_row;
 
   hht_stage_arbiter u_arbiter (
     .lane_valid     (indexed_valid),
@@ -260,6 +269,7 @@
       .request_row    (request_row[b]),
       .request_digest (request_digest[b]),
       .request_count  (request_count[b]),
+      .request_epoch  (request_epoch),
       .carry_valid    (carry_valid[b]),
       .carry_digest   (carry_digest[b]),
       .carry_count    (carry_count[b])
diff -ruN a/rtl/hht_stage_clear.sv b/rtl/hht_stage_clear.sv
--- a/rtl/hht_stage_clear.sv
+++ b/rtl/hht_stage_clear.sv
@@ -1,16 +1,20 @@
-// Clear sequencer
+// Clear and aging sequencer
 module hht_stage_clear
   import hht_pkg::*;
 (
-  input  logic                clk,
-  input  logic                reset,
-  input  logic                start,
-  output logic                busy,
-  output logic                walk_valid,
-  output logic [ROW_BITS-1:0] walk_row
+  input  logic                  clk,
+  input  logic                  reset,
+  input  logic                  start,
+  input  logic [STAMP_BITS-1:0] epoch,
+  output logic                  busy,
+  output logic                  walk_valid,
+  output logic                  aging_valid,
+  output logic [ROW_BITS-1:0]   walk_row,
+  output logic [STAMP_BITS-1:0] request_epoch
 );
 
   localparam int DRAIN_LAST = CLEAR_DRAIN_CYCLES - 1;
+  localparam int AGING_BITS = ROW_BITS + AGING_SPACING_BITS;
 
   logic [ROW_BITS-1:0] step;
 
@@ -33,6 +37,32 @@
     end
   end
 
-  assign walk_row = step;
+  // Walk the rows again after every epoch advance, one row of all banks
+  // every eight cycles. A clear empties every row, so it stops the walk and
+  // an advance during a clear starts none.
+  logic                  aging;
+  logic [AGING_BITS-1:0] aging_step;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      request_epoch <= '0;
+      aging <= 1'b0;
+      aging_step <= '0;
+    end else if (busy || start) begin
+      request_epoch <= epoch;
+      aging <= 1'b0;
+      aging_step <= '0;
+    end else if (epoch != request_epoch) begin
+      request_epoch <= epoch;
+      aging <= 1'b1;
+      aging_step <= '0;
+    end else if (aging) begin
+      aging <= aging_step != '1;
+      aging_step <= aging_step + 1'b1;
+    end
+  end
+
+  assign aging_valid = aging && aging_step[AGING_SPACING_BITS-1:0] == '0;
+  assign walk_row = busy ? step : aging_step[AGING_BITS-1:AGING_SPACING_BITS];
 
 endmodule
diff -ruN a/rtl/hht_stage_config.sv b/rtl/hht_stage_config.sv
--- a/rtl/hht_stage_config.sv
+++ b/rtl/hht_stage_config.sv
@@ -17,6 +17,7 @@
   output logic [WORD_BITS-1:0]              cfg_rdata,
 
   input  logic                              busy,
+  input  logic                              aging_step,
   input  logic [LANES-1:0]                  lane_requested,
   input  logic [LANES-1:0]                  lane_lost,
   input  logic [LANES-1:0]                  lane_dropped,
@@ -147,7 +148,8 @@
     endcase
   end
 
-  // Hold a table read until the clear walk has ended, so that it reads zero.
+  // Hold a table read until the clear walk has ended, so that it reads zero,
+  // and for one cycle when it meets an aging step.
   logic                  table_pending;
   logic [INDEX_BITS-1:0] table_address;
 
@@ -167,7 +169,7 @@
     end
   end
 
-  assign table_valid = table_pending && !busy;
+  assign table_valid = table_pending && !busy && !aging_step;
   assign table_bank = table_address[INDEX_BITS-1:ROW_BITS];
   assign table_row = table_address[ROW_BITS-1:0];
 
