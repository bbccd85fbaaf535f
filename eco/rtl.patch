diff -ru a/rtl/axi_lite_regs.sv b/rtl/axi_lite_regs.sv
--- a/rtl/axi_lite_regs.sv
+++ b/rtl/axi_lite_regs.sv
@@ -35,7 +35,8 @@
   input  logic        err_block_end,
   input  logic        err_orphan,
   input  logic        err_size,
-  input  logic        cost_ceiling
+  input  logic        cost_ceiling,
+  input  logic        res_stall
 );
 
   // ==========================================================================
@@ -59,9 +60,9 @@
   endfunction
 
   logic [1:0]  ctrl;
-  logic [3:0]  status;
-  logic [3:0]  status_next;
-  logic [3:0]  status_clear;
+  logic [4:0]  status;
+  logic [4:0]  status_next;
+  logic [4:0]  status_clear;
   logic [31:0] cand_count;
   logic [31:0] cand_count_next;
   logic [31:0] result_count;
@@ -138,7 +139,7 @@
     if (rst_cfg) begin
       ctrl         <= 2'b11;
       cfg_lambda   <= 32'd0;
-      status_clear <= 4'd0;
+      status_clear <= 5'd0;
     end else begin
       if (write_register && write_word == WORD_CTRL && write_strobe[0]) begin
         ctrl <= write_data[1:0];
@@ -151,9 +152,9 @@
       end
 
       if (write_register && write_word == WORD_STATUS && write_strobe[0]) begin
-        status_clear <= write_data[3:0];
+        status_clear <= write_data[4:0];
       end else begin
-        status_clear <= 4'd0;
+        status_clear <= 5'd0;
       end
     end
   end
@@ -180,7 +181,7 @@
       WORD_ID:      read_value = ID_VALUE;
       WORD_CTRL:    read_value = {30'd0, ctrl};
       WORD_LAMBDA:  read_value = cfg_lambda;
-      WORD_STATUS:  read_value = {28'd0, status_next};
+      WORD_STATUS:  read_value = {27'd0, status_next};
       WORD_CANDS:   read_value = cand_count_next;
       WORD_RESULTS: read_value = result_count;
       default:      read_value = 32'd0;
@@ -216,16 +217,17 @@
   // Status and counters (core domain)
   // ==========================================================================
 
-  logic [3:0] status_set;
-  logic [3:0] status_clear_seen;
-  logic [3:0] status_clear_now;
+  logic [4:0] status_set;
+  logic [4:0] status_clear_seen;
+  logic [4:0] status_clear_now;
 
   // A clear pulse from the configuration domain lasts two core cycles. Only
   // its first core edge clears, so that an error flagged at the second edge
   // is kept.
   // A cost at the ceiling sets its bit at the edge that loads the result
-  // into the queue or the output register.
-  assign status_set       = {cost_ceiling, err_size, err_orphan, err_block_end};
+  // into the queue or the output register. A result stall sets its bit at
+  // every edge at which the result waits for res_ready.
+  assign status_set       = {res_stall, cost_ceiling, err_size, err_orphan, err_block_end};
   assign status_clear_now = status_clear & ~status_clear_seen;
   assign status_next      = status_set | (status & ~status_clear_now);
 
@@ -236,8 +238,8 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      status            <= 4'd0;
-      status_clear_seen <= 4'd0;
+      status            <= 5'd0;
+      status_clear_seen <= 5'd0;
       cand_count        <= 32'd0;
       result_count      <= 32'd0;
     end else begin
diff -ru a/rtl/kingcup_obmc.sv b/rtl/kingcup_obmc.sv
--- a/rtl/kingcup_obmc.sv
+++ b/rtl/kingcup_obmc.sv
@@ -98,6 +98,9 @@
   logic        err_size;
   logic        res_taken;
   logic        result_saturated;
+  logic        res_stall;
+
+  assign res_stall = res_valid & ~res_ready;
 
   axi_lite_regs u_regs (
     .clk           (core_clk),
@@ -129,7 +132,8 @@
     .err_block_end (err_block_end),
     .err_orphan    (err_orphan),
     .err_size      (err_size),
-    .cost_ceiling  (result_saturated)
+    .cost_ceiling  (result_saturated),
+    .res_stall     (res_stall)
   );
 
   // ==========================================================================
