diff -ru a/tb/kingcup_obmc_tb.sv b/tb/kingcup_obmc_tb.sv
--- a/tb/kingcup_obmc_tb.sv
+++ b/tb/kingcup_obmc_tb.sv
@@ -489,6 +489,10 @@
   int unsigned held_taken_edge  = 0;
   int unsigned held_result_edge = 0;
 
+  // planned consumer stall, first and last edge with res_ready low
+  int unsigned ready_low_first  = '1;
+  int unsigned ready_low_last   = 0;
+
   // ==========================================================================
   // Core-side drivers and result checker
   // ==========================================================================
@@ -496,6 +500,7 @@
   bit          core_reset_hold   = 1'b1;
   bit          core_applied      = 1'b0;
   int          restart_block     = 0;
+  int unsigned core_release_edge = 0;
   bit          res_stall         = 1'b0;
   int          configured_block  = -1;
 
@@ -683,12 +688,13 @@
       end
     end else begin
       if (!core_rst_n) begin
-        drive_core_rst_n <= 1'b1;
-        res_next         <= block_res_first[restart_block];
-        results_taken    <= 0;
-        cands_started    <= 0;
-        cands_finished   <= 0;
-        prev_block_valid <= 1'b0;
+        drive_core_rst_n  <= 1'b1;
+        core_release_edge <= cycle;
+        res_next          <= block_res_first[restart_block];
+        results_taken     <= 0;
+        cands_started     <= 0;
+        cands_finished    <= 0;
+        prev_block_valid  <= 1'b0;
       end
 
       if (cand_valid && !take_cand) begin
@@ -720,7 +726,7 @@
     nbr_next  <= nbr_after;
 
     // result consumer
-    if (res_stall) begin
+    if (res_stall || (cycle + 1 >= ready_low_first && cycle + 1 <= ready_low_last)) begin
       drive_res_ready <= 1'b0;
     end else if (res_low_left > 0) begin
       drive_res_ready <= 1'b0;
@@ -808,6 +814,38 @@
   endfunction
 
   // ==========================================================================
+  // RES_STALL model
+  // ==========================================================================
+  // The bit is set at every edge at which res_valid is 1 and res_ready is 0.
+  // A read takes the value after its transfer edge as it would be without a
+  // core reset, so the history keeps that value, while the bit itself is 0
+  // from the first edge at which the reset acts.
+  int unsigned stall_clear_edge   = '1;
+  int unsigned core_reset_edge    = 0;
+  bit          res_stall_bit      = 1'b0;
+  logic [63:0] res_stall_history  = '0;
+
+  always @(posedge core_clk) begin : res_stall_model
+    bit next;
+
+    next = (res_valid === 1'b1 && res_ready === 1'b0) ||
+           (res_stall_bit && cycle != stall_clear_edge);
+    res_stall_history <= {res_stall_history[62:0], next};
+    if (!core_rst_n && core_low_run >= 2) begin
+      if (core_low_run == 2)
+        core_reset_edge <= cycle;
+      res_stall_bit <= 1'b0;
+    end else begin
+      res_stall_bit <= next;
+    end
+  end
+
+  // value a read transferred at an edge of the last 64 returns
+  function automatic bit res_stall_at(input int unsigned edge_number);
+    return res_stall_history[cycle - 1 - edge_number];
+  endfunction
+
+  // ==========================================================================
   // AXI4-Lite master
   // ==========================================================================
   // Every task starts and returns in the time step of a master clock edge.
@@ -893,9 +931,11 @@
       end
     end
 
-    // COST_SAT clear for the model
+    // COST_SAT and RES_STALL clears for the models
     if (address == ADDR_STATUS && strobe[0] && data[3])
       sat_clear_edge = write_done_edge + 1;
+    if (address == ADDR_STATUS && strobe[0] && data[4])
+      stall_clear_edge = write_done_edge + 1;
 
     // response
     waited = 0;
@@ -1135,8 +1175,8 @@
     core_cycles(40);
   endtask
 
-  // The error bits are given, and COST_SAT is taken from the model at the
-  // read's transfer edge.
+  // The error bits are given, and COST_SAT and RES_STALL are taken from their
+  // models at the read's transfer edge.
   task automatic read_status_expect(input logic [2:0] error_bits);
     logic [31:0] data;
     logic [1:0]  response;
@@ -1144,10 +1184,10 @@
 
     axi_read(ADDR_STATUS, data, response);
     if (!cost_sat_known(read_edge)) begin
-      fail($sformatf("STATUS read at cycle %0d answered too late for the COST_SAT model", read_edge));
+      fail($sformatf("STATUS read at cycle %0d answered too late for the status models", read_edge));
       return;
     end
-    expected = {28'd0, cost_sat_at(read_edge), error_bits};
+    expected = {27'd0, res_stall_at(read_edge), cost_sat_at(read_edge), error_bits};
     if (response !== OKAY || data !== expected)
       fail($sformatf("read of STATUS at cycle %0d gave %h (%b), expected %h",
                      read_edge, data, response, expected));
@@ -1159,6 +1199,18 @@
     axi_unlock();
   endtask
 
+  // A STATUS value given in full must agree with both models.
+  task automatic check_status_models(input logic [31:0] expected);
+    if (!cost_sat_known(read_edge) || cost_sat_at(read_edge) !== expected[3] ||
+        res_stall_at(read_edge) !== expected[4])
+      fail($sformatf("status models disagree with the expected %h at edge %0d", expected, read_edge));
+  endtask
+
+  task automatic read_status_exact(input logic [31:0] expected);
+    read_expect(ADDR_STATUS, expected, OKAY);
+    check_status_models(expected);
+  endtask
+
   // The stall lasts until the candidate port has been held for a while with
   // sixteen candidates in flight, so the result queue is known to be full.
   task automatic long_result_stall(input bit read_counters);
@@ -1208,6 +1260,11 @@
     $display("FIGURE pixels_per_cycle %0d.%02d", hundredths / 100, hundredths % 100);
     if (pixels < 32 * span)
       fail($sformatf("sustained rate %0d pixels in %0d cycles is below 32 per cycle", pixels, span));
+
+    // The consumer never stalls in this run, so RES_STALL must still be 0.
+    axi_lock();
+    read_status_exact(32'h0);
+    axi_unlock();
   endtask
 
   task automatic run_stalls();
@@ -1215,6 +1272,13 @@
     while (cands_started < res_total / 3)
       @(posedge core_clk);
     long_result_stall(1'b0);
+
+    // RES_STALL after the long stall, on chosen edges and across a core reset
+    axi_lock();
+    read_status_exact(32'h10);
+    axi_unlock();
+    stall_steps();
+    stall_core_reset();
     wait_traffic_end();
   endtask
 
@@ -1576,16 +1640,6 @@
     held_result = -1;
   endtask
 
-  task automatic check_cost_sat_model(input logic [31:0] expected);
-    if (!cost_sat_known(read_edge) || cost_sat_at(read_edge) !== expected[3])
-      fail($sformatf("COST_SAT model disagrees with the expected %h at edge %0d", expected, read_edge));
-  endtask
-
-  task automatic read_cost_sat_expect(input logic [31:0] expected);
-    read_expect(ADDR_STATUS, expected, OKAY);
-    check_cost_sat_model(expected);
-  endtask
-
   // STATUS read transferred `offset` edges after the held result's load edge
   task automatic timed_status_read(input int offset, input logic [31:0] expected, input bit queued);
     int unsigned load_edge;
@@ -1601,7 +1655,7 @@
     if (response !== OKAY || data !== expected)
       fail($sformatf("STATUS read at edge %0d, %0d from the load of result %0d, gave %h (%b), expected %h",
                      read_edge, offset, held_result, data, response, expected));
-    check_cost_sat_model(expected);
+    check_status_models(expected);
 
     // The result ahead still waits in the port register.
     if (queued) begin
@@ -1653,25 +1707,25 @@
     hold_result(1);
     configure_block(0);
     timed_status_read(0, 32'h0, 1'b0);
-    read_cost_sat_expect(32'h0);
+    read_status_exact(32'h0);
 
     // exactly 2^32 - 1, read at the master edge before its load edge
     hold_result(2);
     configure_block(1);
     timed_status_read(-2, 32'h0, 1'b0);
-    read_cost_sat_expect(32'h8);
+    read_status_exact(32'h8);
 
     // writes that leave the bit
     write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 4'b1110, TOGETHER, OKAY);
-    read_cost_sat_expect(32'h8);
+    read_status_exact(32'h8);
     write_expect(ADDR_STATUS, 32'h0, 4'hF, TOGETHER, OKAY);
-    read_cost_sat_expect(32'h8);
+    read_status_exact(32'h8);
     write_expect(ADDR_STATUS, 32'h7, 4'hF, AW_FIRST, OKAY);
-    read_cost_sat_expect(32'h8);
+    read_status_exact(32'h8);
 
     // The cost register still holds the ceiling here.
     write_expect(ADDR_STATUS, 32'h8, 4'b0001, TOGETHER, OKAY);
-    read_cost_sat_expect(32'h0);
+    read_status_exact(32'h0);
 
     // clamped term with SATD 0, read at its load edge
     hold_result(4);
@@ -1682,15 +1736,16 @@
     hold_result(5);
     configure_block(3);
     timed_status_clear();
-    read_cost_sat_expect(32'h8);
+    read_status_exact(32'h8);
     write_expect(ADDR_STATUS, 32'h8, 4'hF, W_FIRST, OKAY);
-    read_cost_sat_expect(32'h0);
+    read_status_exact(32'h0);
 
-    // sum across the ceiling, loaded into the queue
+    // sum across the ceiling, loaded into the queue while the result ahead
+    // waits, which sets RES_STALL
     hold_result(7);
     res_stall <= 1'b1;
     configure_block(4);
-    timed_status_read(0, 32'h8, 1'b1);
+    timed_status_read(0, 32'h18, 1'b1);
 
     // configuration reset in mid-traffic
     configure_block(5);
@@ -1702,7 +1757,7 @@
     repeat (6)
       @(posedge axi_clk);
     drive_cfg_rst_n <= 1'b1;
-    read_cost_sat_expect(32'h8);
+    read_status_exact(32'h18);
     read_expect(ADDR_CTRL, CTRL_RESET, OKAY);
     read_expect(ADDR_LAMBDA, LAMBDA_RESET, OKAY);
     written_ctrl   = CTRL_RESET;
@@ -1721,7 +1776,7 @@
     while (core_low_run < 6)
       @(posedge axi_clk);
     $display("core reset at cycle %0d with result %0d in flight", cycle, block_res_first[6]);
-    read_cost_sat_expect(32'h0);
+    read_status_exact(32'h0);
     configure_block(7);
 
     // The port rises at a master edge, where the read starts.
@@ -1729,24 +1784,238 @@
     @(posedge core_clk);
     core_reset_hold <= 1'b0;
     @(posedge axi_clk);
-    read_cost_sat_expect(32'h0);
+    read_status_exact(32'h0);
     while (cycle <= dropped_load)
       @(posedge axi_clk);
-    read_cost_sat_expect(32'h0);
+    read_status_exact(32'h0);
 
     // the ceiling with one bit cleared, bit 1 to bit 31
     for (int b = 8; b < 38; b++)
       configure_block(b);
     while (res_next < block_res_first[38])
       @(posedge axi_clk);
-    read_cost_sat_expect(32'h0);
+    read_status_exact(32'h0);
 
+    // a clamped cost, read at the edge just before its load edge
+    hold_result(last_ceiling);
     configure_block(38);
+    timed_status_read(-1, 32'h0, 1'b0);
+    read_status_exact(32'h8);
+
     configure_block(39);
     wait_traffic_end();
   endtask
 
   // ==========================================================================
+  // RES_STALL steps of the stalls run
+  // ==========================================================================
+  // Each step holds back the last beat of the candidate after the current one
+  // and keeps res_ready low from two edges after the plan up to the edge
+  // after that result's load edge. The port is empty until the load, so the
+  // result waits at that one edge, the set edge, and is taken at the next.
+  // The master holds the lock from the held beat to the end of the step.
+  task automatic hold_coming_result();
+    int result;
+
+    result = (cand_next < cand_total) ? result_of_beat(cand_next) + 1 : res_total;
+    if (result >= res_total) begin
+      fail("no candidate left for a RES_STALL step");
+      finish_run();
+    end
+    hold_result(result);
+    while (cand_next != held_beat)
+      @(posedge core_clk);
+    axi_lock();
+  endtask
+
+  task automatic plan_stalled_load(input int lead, output int unsigned load_edge);
+    plan_load(lead, load_edge);
+    ready_low_first <= cycle + 2;
+    ready_low_last  <= load_edge + 1;
+  endtask
+
+  task automatic check_stalled_load(input int unsigned load_edge);
+    int result;
+
+    result = held_result;
+    check_load(load_edge, 1'b0);
+    if (held_result_edge != load_edge + 2)
+      fail($sformatf("result %0d was taken at edge %0d, not at %0d after one waiting edge",
+                     result, held_result_edge, load_edge + 2));
+  endtask
+
+  // STATUS read transferred `offset` edges after the held result's set edge
+  task automatic timed_stall_read(input int offset, input logic [31:0] expected);
+    int unsigned load_edge;
+    logic [31:0] data;
+    logic [1:0]  response;
+
+    plan_stalled_load(REQUEST_LEAD - 1 - offset, load_edge);
+    axi_read(ADDR_STATUS, data, response);
+    $display("result %0d waits at edge %0d: STATUS read at edge %0d gives %h",
+             held_result, load_edge + 1, read_edge, data);
+    if (read_edge != load_edge + 1 + offset)
+      fail($sformatf("STATUS read placed at edge %0d, not %0d", read_edge, load_edge + 1 + offset));
+    if (response !== OKAY || data !== expected)
+      fail($sformatf("STATUS read at edge %0d, %0d from the set edge of result %0d, gave %h (%b), expected %h",
+                     read_edge, offset, held_result, data, response, expected));
+    check_status_models(expected);
+    check_stalled_load(load_edge);
+  endtask
+
+  // The clear takes its first core edge at the set edge.
+  task automatic timed_stall_clear();
+    int unsigned load_edge;
+
+    plan_stalled_load(REQUEST_LEAD, load_edge);
+    write_expect(ADDR_STATUS, 32'h10, 4'hF, TOGETHER, OKAY);
+    $display("result %0d waits at edge %0d: STATUS clear written at edge %0d",
+             held_result, load_edge + 1, write_done_edge);
+    if (write_done_edge + 1 != load_edge + 1)
+      fail($sformatf("STATUS clear placed at edge %0d, not %0d", write_done_edge + 1, load_edge + 1));
+    check_stalled_load(load_edge);
+  endtask
+
+  task automatic stall_steps();
+    int cand_gap;
+    int res_low;
+
+    // Candidate gaps and random consumer stalls pause, so that each held
+    // result loads on its planned edge.
+    cand_gap         = cand_gap_percent;
+    res_low          = res_low_percent;
+    cand_gap_percent = 0;
+    res_low_percent  = 0;
+    @(posedge core_clk);
+    while (res_low_left > 0)
+      @(posedge core_clk);
+
+    // cleared, then read at the edge before the set edge
+    hold_coming_result();
+    write_expect(ADDR_STATUS, 32'h10, 4'hF, TOGETHER, OKAY);
+    read_status_exact(32'h0);
+    timed_stall_read(-1, 32'h0);
+    read_status_exact(32'h10);
+    axi_unlock();
+
+    // read at the set edge, writes that leave the bit and one that clears it
+    hold_coming_result();
+    write_expect(ADDR_STATUS, 32'h10, 4'hF, W_FIRST, OKAY);
+    read_status_exact(32'h0);
+    timed_stall_read(0, 32'h10);
+    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 4'b1110, TOGETHER, OKAY);
+    read_status_exact(32'h10);
+    write_expect(ADDR_STATUS, 32'hF, 4'hF, AW_FIRST, OKAY);
+    read_status_exact(32'h10);
+    write_expect(ADDR_STATUS, 32'h10, 4'b0001, TOGETHER, OKAY);
+    read_status_exact(32'h0);
+    axi_unlock();
+
+    // clear at the set edge
+    hold_coming_result();
+    timed_stall_clear();
+    read_status_exact(32'h10);
+    axi_unlock();
+
+    cand_gap_percent = cand_gap;
+    res_low_percent  = res_low;
+  endtask
+
+  // Core reset alone in mid-block with RES_STALL set. A read transferred at
+  // the first edge at which the reset acts still returns the bit, and one
+  // transferred at the first edge after the reset returns 0. A clear written
+  // while the reset is held must not take away the bit that the first result
+  // after the reset sets. The hold changes between two core edges, so that
+  // the core side takes it at the next edge whatever order the simulator
+  // wakes its processes in.
+  task automatic stall_core_reset();
+    int          low_block;
+    int          res_low;
+    int          stall_result;
+    int unsigned clear_edge;
+    int unsigned stall_edge;
+
+    while (!(cand_next < cand_total && cand_next > block_cand_first[beat_block[cand_next]]))
+      @(posedge core_clk);
+    low_block = neighbour_block(nbr_next) + 2;
+    if (low_block > block_total - 2)
+      low_block = block_total - 2;
+
+    // The port falls after the next core edge, and the reset first acts
+    // three edges later, where the read is transferred.
+    axi_lock();
+    @(posedge axi_clk);
+    restart_block <= low_block;
+    fork
+      begin
+        @(negedge core_clk);
+        core_reset_hold <= 1'b1;
+      end
+    join_none
+    read_status_exact(32'h10);
+    if (read_edge != core_reset_edge)
+      fail($sformatf("STATUS read placed at edge %0d, not at the core reset's first edge %0d",
+                     read_edge, core_reset_edge));
+    while (core_low_run < 6)
+      @(posedge core_clk);
+    $display("core reset from edge %0d with RES_STALL set, restart at block %0d", core_reset_edge, low_block);
+    read_status_exact(32'h0);
+    axi_unlock();
+    while (configured_block != restart_block)
+      @(posedge core_clk);
+
+    // The consumer holds res_ready low from the reset on, and random stalls
+    // pause, so the first result after the reset is the first to set the bit.
+    res_low         = res_low_percent;
+    res_low_percent = 0;
+    while (res_low_left > 0)
+      @(posedge core_clk);
+    res_stall <= 1'b1;
+
+    // The clear is written just before the release, and both of its core
+    // edges come before the port rises.
+    axi_lock();
+    @(posedge axi_clk);
+    write_expect(ADDR_STATUS, 32'h10, 4'hF, TOGETHER, OKAY);
+    clear_edge = write_done_edge;
+
+    // The port rises after the next core edge and the reset acts for two
+    // more edges, so the read is transferred at the first edge after it.
+    fork
+      begin
+        @(negedge core_clk);
+        core_reset_hold <= 1'b0;
+      end
+    join_none
+    read_status_exact(32'h0);
+    if (read_edge != core_release_edge + 3)
+      fail($sformatf("STATUS read placed at edge %0d, not at the first edge %0d after the core reset",
+                     read_edge, core_release_edge + 3));
+    if (clear_edge < core_reset_edge || clear_edge + 2 > core_release_edge)
+      fail($sformatf("STATUS clear written at edge %0d, not while the core reset was held, edges %0d to %0d",
+                     clear_edge, core_reset_edge, core_release_edge));
+    axi_unlock();
+
+    // The result waits from the edge after its load. Once it has been taken
+    // the bit is held by the register alone, where a clear still acting
+    // would show.
+    while (res_valid !== 1'b1)
+      @(posedge core_clk);
+    stall_result = res_next;
+    stall_edge   = cycle;
+    res_stall <= 1'b0;
+    $display("result %0d waits at edge %0d, %0d edges after the core reset, STATUS clear written at edge %0d",
+             stall_result, stall_edge, stall_edge - (core_release_edge + 2), clear_edge);
+    axi_lock();
+    read_status_exact(32'h10);
+    if (read_edge <= stall_edge + 1)
+      fail($sformatf("STATUS read placed at edge %0d, not after result %0d was taken at edge %0d",
+                     read_edge, stall_result, stall_edge + 2));
+    axi_unlock();
+    res_low_percent = res_low;
+  endtask
+
+  // ==========================================================================
   // Main sequence
   // ==========================================================================
   initial begin : main
