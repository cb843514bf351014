diff --git a/rtl/common/ambr_pkg.sv b/rtl/common/ambr_pkg.sv
index 348fe49..1e191ac 100644
--- a/rtl/common/ambr_pkg.sv
+++ b/rtl/common/ambr_pkg.sv
@@ -29,6 +29,10 @@ package ambr_pkg;
   localparam int QUANTUM_BITS = 16;
   localparam int SELECT_BITS = 2;
 
+  // Encapsulation overheads of a slice, in bytes
+  localparam int OVERHEADS = 4;
+  localparam int OVERHEAD_BITS = 8;
+
   // Largest charge, 16,383 B of length plus 255 B of overhead
   localparam int MAX_CHARGE = 16638;
   localparam int CHARGE_BITS = 15;
diff --git a/rtl/slice/ambr_slice.sv b/rtl/slice/ambr_slice.sv
index 237f21f..101344d 100644
--- a/rtl/slice/ambr_slice.sv
+++ b/rtl/slice/ambr_slice.sv
@@ -63,6 +63,8 @@ module ambr_slice
   op_t p3_op;
   descriptor_t p3_descriptor;
   logic [LENGTH_BITS-1:0] p1_length;
+  logic [SELECT_BITS-1:0] p1_select;
+  logic [OVERHEADS-1:0][OVERHEAD_BITS-1:0] overhead;
   descriptor_t head_descriptor;
   logic [ENTRY_BITS-1:0] head_next;
 
@@ -174,6 +176,8 @@ module ambr_slice
     .p3_op(p3_op),
     .now(now),
     .p1_length(p1_length),
+    .p1_select(p1_select),
+    .overhead(overhead),
     .cfg_data(cfg_data),
     .member_held(member_held),
     .member_session(member_session),
@@ -214,6 +218,7 @@ module ambr_slice
     .p3_evict(p3_evict),
     .lookup_session(lookup_session),
     .lookup_backlog(lookup_backlog),
+    .p1_select(p1_select),
     .p2_bearer_empty(p2_bearer_empty),
     .p2_fits(p2_fits),
     .p3_word(p3_bearer_word),
@@ -355,7 +360,8 @@ module ambr_slice
     .count_enqueued(enq_taken),
     .count_passed(p3_op.valid && p3_op.kind == OP_ENQUEUE && p3_charged),
     .count_queued(p3_op.valid && p3_op.kind == OP_ENQUEUE && p3_queued),
-    .count_dequeued(p3_op.valid && p3_op.kind == OP_DEQUEUE && p3_dequeued)
+    .count_dequeued(p3_op.valid && p3_op.kind == OP_DEQUEUE && p3_dequeued),
+    .overhead(overhead)
   );
 
 endmodule
diff --git a/rtl/slice/slc_bqm.sv b/rtl/slice/slc_bqm.sv
index 7f6ee5e..62a5d4f 100644
--- a/rtl/slice/slc_bqm.sv
+++ b/rtl/slice/slc_bqm.sv
@@ -28,6 +28,7 @@ module slc_bqm
   input  logic p3_evict,
   input  logic [SESSION_BITS-1:0] lookup_session,
   output logic [BEARERS-1:0] lookup_backlog,
+  output logic [SELECT_BITS-1:0] p1_select,
   output logic p2_bearer_empty,
   output logic p2_fits,
   output bearer_word_t p3_word,
@@ -192,6 +193,9 @@ module slc_bqm
     end
   end
 
+  // Overhead select of the read stage. A write of the same bearer one stage ahead gives its new select.
+  assign p1_select = near ? word_out.select : base_word.select;
+
   always_ff @(posedge clk) begin
     p2_word_q <= base_word;
     p2_near_q <= near;
diff --git a/rtl/slice/slc_bucket.sv b/rtl/slice/slc_bucket.sv
index a28f4af..5ee82bb 100644
--- a/rtl/slice/slc_bucket.sv
+++ b/rtl/slice/slc_bucket.sv
@@ -17,6 +17,8 @@ module slc_bucket
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic [TICK_BITS-1:0] now,
   input  logic [LENGTH_BITS-1:0] p1_length,
+  input  logic [SELECT_BITS-1:0] p1_select,
+  input  logic [OVERHEADS-1:0][OVERHEAD_BITS-1:0] overhead,
   input  logic [31:0] cfg_data,
   input  logic [MEMBERS-1:0] member_held,
   input  logic [MEMBERS-1:0][SESSION_BITS-1:0] member_session,
@@ -49,6 +51,7 @@ module slc_bucket
   logic [BURST_BITS-1:0] burst_in;
   logic [TICK_BITS-1:0] last_in;
   logic [TICK_BITS-1:0] elapsed;
+  logic [CHARGE_BITS-1:0] charge_option [OVERHEADS];
   logic [CHARGE_BITS-1:0] charge;
 
   // Read-stage results
@@ -60,13 +63,13 @@ module slc_bucket
   logic p2_near_q;
   logic p2_bucket_q;
   logic [CHARGE_BITS-1:0] p2_charge_q;
-  logic [LEVEL_BITS-1:0] p2_burst_less_charge_q;
 
   // Loop-stage values
   logic [LEVEL_BITS-1:0] level_pick;
   logic signed [LEVEL_BITS+1:0] level_in;
   logic signed [LEVEL_BITS+1:0] sum;
   logic [LEVEL_BITS-1:0] sum_less_charge;
+  logic [LEVEL_BITS-1:0] burst_less_charge;
   logic over_burst;
   logic [LEVEL_BITS-1:0] capped;
   logic [LEVEL_BITS-1:0] charged;
@@ -179,8 +182,13 @@ module slc_bucket
                   || p1_op.kind == OP_DEQUEUE || p1_op.kind == OP_REFRESH;
   assign elapsed = now - last_in;
 
-  // Charge ahead of the loop; the late change adds the overhead here
-  assign charge = CHARGE_BITS'(p1_length);
+  // Charge ahead of the loop: length plus the overhead that the bearer selects.
+  // The select comes late with the bearer word, so the four sums are formed first and the select picks one.
+  for (genvar k = 0; k < OVERHEADS; k++) begin : g_charge
+    assign charge_option[k] = CHARGE_BITS'(p1_length) + CHARGE_BITS'(overhead[k]);
+  end
+
+  assign charge = charge_option[p1_select];
 
   // Read stage: refill multiplier and configuration values
   always_ff @(posedge clk) begin
@@ -198,14 +206,15 @@ module slc_bucket
     if (p1_op.kind == OP_SESSION_WRITE) begin
       p2_rate_q <= cfg_data[RATE_BITS-1:0];
       p2_burst_q <= cfg_data[31:RATE_BITS];
-      p2_burst_less_charge_q <= {1'b0, cfg_data[31:RATE_BITS]} - LEVEL_BITS'(charge);
     end else begin
       p2_rate_q <= rate_in;
       p2_burst_q <= burst_in;
-      p2_burst_less_charge_q <= {1'b0, burst_in} - LEVEL_BITS'(charge);
     end
   end
 
+  // Burst less charge, from registers beside the loop: the charge arrives too late in the read stage
+  assign burst_less_charge = {1'b0, p2_burst_q} - LEVEL_BITS'(p2_charge_q);
+
   // The one-cycle loop: take the level of the operation just ahead
   always_comb begin
     if (p2_near_q) begin
@@ -219,7 +228,7 @@ module slc_bucket
     over_burst = sum > $signed({3'b000, p2_burst_q});
     if (over_burst) begin
       capped = {1'b0, p2_burst_q};
-      charged = p2_burst_less_charge_q;
+      charged = burst_less_charge;
     end else begin
       capped = sum[LEVEL_BITS-1:0];
       charged = sum_less_charge;
diff --git a/rtl/slice/slc_cfg.sv b/rtl/slice/slc_cfg.sv
index 14c5e07..7d8adce 100644
--- a/rtl/slice/slc_cfg.sv
+++ b/rtl/slice/slc_cfg.sv
@@ -37,7 +37,8 @@ module slc_cfg
   input  logic count_enqueued,
   input  logic count_passed,
   input  logic count_queued,
-  input  logic count_dequeued
+  input  logic count_dequeued,
+  output logic [OVERHEADS-1:0][OVERHEAD_BITS-1:0] overhead
 );
 
   // Init length: 256 bearer rows, which also covers 128 session and entry rows
@@ -61,7 +62,7 @@ module slc_cfg
   logic [9:0] request_address_q;
   logic [31:0] request_data_q;
   request_state_t state_q;
-  logic [7:0] overhead_q [4];
+  logic [OVERHEAD_BITS-1:0] overhead_q [OVERHEADS];
   logic [31:0] statistic_q [4];
   logic rsp_valid_q;
   logic [31:0] rsp_data_q;
@@ -162,7 +163,7 @@ module slc_cfg
     answer_local = request_valid_q && !init_active && state_q == REQUEST_IDLE && !pipeline_request;
     local_data = '0;
     if (request_address_q[9:2] == OVERHEAD_BASE[9:2]) begin
-      local_data[7:0] = overhead_q[request_address_q[1:0]];
+      local_data[OVERHEAD_BITS-1:0] = overhead_q[request_address_q[1:0]];
     end else if (request_address_q == SLICE_STATUS) begin
       local_data[COUNT_BITS-1:0] = free_count;
       local_data[16] = rate_zero_seen;
@@ -174,16 +175,21 @@ module slc_cfg
   assign rate_zero_clear = answer_local && request_write_q && request_address_q == SLICE_STATUS
                         && request_data_q[16];
 
+  // Every charge formed in the cycle of the answer or later takes the new overhead
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      for (int k = 0; k < 4; k++) begin
+      for (int k = 0; k < OVERHEADS; k++) begin
         overhead_q[k] <= '0;
       end
     end else if (answer_local && request_write_q && request_address_q[9:2] == OVERHEAD_BASE[9:2]) begin
-      overhead_q[request_address_q[1:0]] <= request_data_q[7:0];
+      overhead_q[request_address_q[1:0]] <= request_data_q[OVERHEAD_BITS-1:0];
     end
   end
 
+  for (genvar k = 0; k < OVERHEADS; k++) begin : g_overhead
+    assign overhead[k] = overhead_q[k];
+  end
+
   // Answers of pipeline operations at their write stage
   always_comb begin
     answer_pipeline = state_q == REQUEST_PIPELINE && p3_op.valid
