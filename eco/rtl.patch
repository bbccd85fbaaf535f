diff -ru a/rtl/axi_lite_regs.sv b/rtl/axi_lite_regs.sv
--- a/rtl/axi_lite_regs.sv
+++ b/rtl/axi_lite_regs.sv
@@ -34,7 +34,8 @@
   input  logic        res_taken,
   input  logic        err_block_end,
   input  logic        err_orphan,
-  input  logic        err_size
+  input  logic        err_size,
+  input  logic        cost_ceiling
 );
 
   // ==========================================================================
@@ -58,9 +59,9 @@
   endfunction
 
   logic [1:0]  ctrl;
-  logic [2:0]  status;
-  logic [2:0]  status_next;
-  logic [2:0]  status_clear;
+  logic [3:0]  status;
+  logic [3:0]  status_next;
+  logic [3:0]  status_clear;
   logic [31:0] cand_count;
   logic [31:0] cand_count_next;
   logic [31:0] result_count;
@@ -137,7 +138,7 @@
     if (rst_cfg) begin
       ctrl         <= 2'b11;
       cfg_lambda   <= 32'd0;
-      status_clear <= 3'd0;
+      status_clear <= 4'd0;
     end else begin
       if (write_register && write_word == WORD_CTRL && write_strobe[0]) begin
         ctrl <= write_data[1:0];
@@ -150,9 +151,9 @@
       end
 
       if (write_register && write_word == WORD_STATUS && write_strobe[0]) begin
-        status_clear <= write_data[2:0];
+        status_clear <= write_data[3:0];
       end else begin
-        status_clear <= 3'd0;
+        status_clear <= 4'd0;
       end
     end
   end
@@ -179,7 +180,7 @@
       WORD_ID:      read_value = ID_VALUE;
       WORD_CTRL:    read_value = {30'd0, ctrl};
       WORD_LAMBDA:  read_value = cfg_lambda;
-      WORD_STATUS:  read_value = {29'd0, status_next};
+      WORD_STATUS:  read_value = {28'd0, status_next};
       WORD_CANDS:   read_value = cand_count_next;
       WORD_RESULTS: read_value = result_count;
       default:      read_value = 32'd0;
@@ -215,14 +216,16 @@
   // Status and counters (core domain)
   // ==========================================================================
 
-  logic [2:0] status_set;
-  logic [2:0] status_clear_seen;
-  logic [2:0] status_clear_now;
+  logic [3:0] status_set;
+  logic [3:0] status_clear_seen;
+  logic [3:0] status_clear_now;
 
   // A clear pulse from the configuration domain lasts two core cycles. Only
   // its first core edge clears, so that an error flagged at the second edge
   // is kept.
-  assign status_set       = {err_size, err_orphan, err_block_end};
+  // A cost at the ceiling sets its bit at the edge that loads the result
+  // into the queue or the output register.
+  assign status_set       = {cost_ceiling, err_size, err_orphan, err_block_end};
   assign status_clear_now = status_clear & ~status_clear_seen;
   assign status_next      = status_set | (status & ~status_clear_now);
 
@@ -233,8 +236,8 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      status            <= 3'd0;
-      status_clear_seen <= 3'd0;
+      status            <= 4'd0;
+      status_clear_seen <= 4'd0;
       cand_count        <= 32'd0;
       result_count      <= 32'd0;
     end else begin
diff -ru a/rtl/cost_compare.sv b/rtl/cost_compare.sv
--- a/rtl/cost_compare.sv
+++ b/rtl/cost_compare.sv
@@ -18,7 +18,8 @@
   input  logic [23:0] band_sum,
 
   output logic        result_valid,
-  output logic [63:0] result_data
+  output logic [63:0] result_data,
+  output logic        result_saturated
 );
 
   localparam int DEPTH = 16;
@@ -153,7 +154,8 @@
     end
   end
 
-  assign result_valid = cost_final;
-  assign result_data  = {is_best, final_index, final_tag, cost};
+  assign result_valid     = cost_final;
+  assign result_data      = {is_best, final_index, final_tag, cost};
+  assign result_saturated = cost_final & (cost == 32'hFFFF_FFFF);
 
 endmodule
diff -ru a/rtl/kingcup_obmc.sv b/rtl/kingcup_obmc.sv
--- a/rtl/kingcup_obmc.sv
+++ b/rtl/kingcup_obmc.sv
@@ -97,6 +97,7 @@
   logic        err_orphan;
   logic        err_size;
   logic        res_taken;
+  logic        result_saturated;
 
   axi_lite_regs u_regs (
     .clk           (core_clk),
@@ -127,7 +128,8 @@
     .res_taken     (res_taken),
     .err_block_end (err_block_end),
     .err_orphan    (err_orphan),
-    .err_size      (err_size)
+    .err_size      (err_size),
+    .cost_ceiling  (result_saturated)
   );
 
   // ==========================================================================
@@ -228,7 +230,8 @@
     .band_last        (band_last),
     .band_sum         (band_sum),
     .result_valid     (result_valid),
-    .result_data      (result_data)
+    .result_data      (result_data),
+    .result_saturated (result_saturated)
   );
 
   result_fifo u_result (
