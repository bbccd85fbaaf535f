diff -ru a/tb/kingcup_obmc_tb.sv b/tb/kingcup_obmc_tb.sv
--- a/tb/kingcup_obmc_tb.sv
+++ b/tb/kingcup_obmc_tb.sv
@@ -20,6 +20,7 @@
   localparam int FLIGHT_LIMIT  = 16;
   localparam int MOTION_AHEAD  = 16;
   localparam int SIZE_GAP      = 8;
+  localparam int REQUEST_LEAD  = 4;
 
   localparam int ERROR_LIMIT   = 20;
   localparam int IDLE_LIMIT    = 4000;
@@ -324,7 +325,7 @@
   int          nbr_order_total = 0;
 
   function automatic string vector_path(input string kind);
-    return {"tests/cases/", set_name, "_", kind, ".hex"};
+    return {"build/eco/src/tests/cases/", set_name, "_", kind, ".hex"};
   endfunction
 
   task automatic require_file(input string path);
@@ -481,6 +482,13 @@
   int bad_end_clear       = -1;
   int cfg_reset_block     = -1;
 
+  // one candidate beat held back until a chosen edge
+  int          held_beat        = -1;
+  int          held_result      = -1;
+  int unsigned held_until       = 0;
+  int unsigned held_taken_edge  = 0;
+  int unsigned held_result_edge = 0;
+
   // ==========================================================================
   // Core-side drivers and result checker
   // ==========================================================================
@@ -534,6 +542,8 @@
     block = beat_block[beat];
     if (beat == block_cand_first[block] && configured_block != block)
       return 1'b0;
+    if (beat == held_beat && cycle + 1 < held_until)
+      return 1'b0;
     return $urandom_range(99) >= cand_gap_percent;
   endfunction
 
@@ -591,6 +601,8 @@
                            res_next, latency, LATENCY_BUILT));
         end
       end
+      if (res_next == held_result)
+        held_result_edge <= cycle;
       res_next        <= res_next + 1;
       results_taken   <= results_taken + 1;
       result_counter  <= result_counter + 1;
@@ -601,6 +613,8 @@
     cand_after = cand_next;
     if (take_cand) begin
       block = beat_block[cand_next];
+      if (cand_next == held_beat)
+        held_taken_edge <= cycle;
       if (beats_accepted == 0)
         rate_first_edge <= cycle;
       rate_last_edge <= cycle;
@@ -739,6 +753,61 @@
   endfunction
 
   // ==========================================================================
+  // COST_SAT model
+  // ==========================================================================
+  // A result whose expected cost is 0xFFFFFFFF sets the bit at the edge that
+  // loads it, LATENCY_BUILT - 1 edges after its candidate's last beat, since
+  // nothing behind the input register stalls. A clear acts at the first core
+  // edge after its write and loses to a set at that edge.
+  int unsigned ceiling_loads [$];
+  int unsigned sat_clear_edge   = '1;
+  bit          cost_sat         = 1'b0;
+  logic [63:0] cost_sat_history = '0;
+
+  function automatic int result_of_beat(input int beat);
+    int block;
+
+    block = beat_block[beat];
+    return block_res_first[block] + (beat - block_cand_first[block]) / block_beats[block];
+  endfunction
+
+  always @(posedge core_clk) begin : cost_sat_model
+    bit set;
+    bit next;
+
+    if (core_applied && cand_valid && cand_ready === 1'b1 && beat_last[cand_next] &&
+        res_mem[result_of_beat(cand_next)][31:0] === 32'hFFFF_FFFF)
+      ceiling_loads.push_back(cycle + LATENCY_BUILT - 1);
+
+    set = 1'b0;
+    while (ceiling_loads.size() > 0 && ceiling_loads[0] <= cycle) begin
+      if (ceiling_loads[0] == cycle)
+        set = 1'b1;
+      void'(ceiling_loads.pop_front());
+    end
+
+    // The core reset acts two edges after the port falls and drops every
+    // result in flight.
+    if (!core_rst_n && core_low_run >= 2) begin
+      ceiling_loads.delete();
+      next = 1'b0;
+    end else begin
+      next = set | (cost_sat & (cycle != sat_clear_edge));
+    end
+    cost_sat         <= next;
+    cost_sat_history <= {cost_sat_history[62:0], next};
+  end
+
+  // value after an edge of the last 64
+  function automatic bit cost_sat_at(input int unsigned edge_number);
+    return cost_sat_history[cycle - 1 - edge_number];
+  endfunction
+
+  function automatic bit cost_sat_known(input int unsigned edge_number);
+    return edge_number < cycle && cycle - 1 - edge_number < 64;
+  endfunction
+
+  // ==========================================================================
   // AXI4-Lite master
   // ==========================================================================
   // Every task starts and returns in the time step of a master clock edge.
@@ -746,6 +815,7 @@
   logic [31:0] written_ctrl    = CTRL_RESET;
   logic [31:0] written_lambda  = LAMBDA_RESET;
   int unsigned read_edge       = 0;
+  int unsigned write_done_edge = 0;
   int          read_cand_count = 0;
   int          read_res_count  = 0;
 
@@ -807,6 +877,8 @@
         data_done = 1'b1;
         drive_s_axi_wvalid <= 1'b0;
       end
+      if (address_done && data_done)
+        write_done_edge = cycle;
       if ((order == AW_FIRST && address_done && !data_done && !s_axi_wvalid) ||
           (order == W_FIRST && data_done && !address_done && !s_axi_awvalid))
         gap--;
@@ -821,6 +893,10 @@
       end
     end
 
+    // COST_SAT clear for the model
+    if (address == ADDR_STATUS && strobe[0] && data[3])
+      sat_clear_edge = write_done_edge + 1;
+
     // response
     waited = 0;
     forever begin
@@ -1059,8 +1135,28 @@
     core_cycles(40);
   endtask
 
-  task automatic check_status(input logic [31:0] expected);
-    locked_read_expect(ADDR_STATUS, expected);
+  // The error bits are given, and COST_SAT is taken from the model at the
+  // read's transfer edge.
+  task automatic read_status_expect(input logic [2:0] error_bits);
+    logic [31:0] data;
+    logic [1:0]  response;
+    logic [31:0] expected;
+
+    axi_read(ADDR_STATUS, data, response);
+    if (!cost_sat_known(read_edge)) begin
+      fail($sformatf("STATUS read at cycle %0d answered too late for the COST_SAT model", read_edge));
+      return;
+    end
+    expected = {28'd0, cost_sat_at(read_edge), error_bits};
+    if (response !== OKAY || data !== expected)
+      fail($sformatf("read of STATUS at cycle %0d gave %h (%b), expected %h",
+                     read_edge, data, response, expected));
+  endtask
+
+  task automatic check_status(input logic [2:0] error_bits);
+    axi_lock();
+    read_status_expect(error_bits);
+    axi_unlock();
   endtask
 
   // The stall lasts until the candidate port has been held for a while with
@@ -1320,7 +1416,7 @@
     $display("block %0d ends on beat %0d, block %0d has size code 3, stray word before block 1",
              bad_block, bad_end_set - block_cand_first[bad_block], size_block);
 
-    check_status(32'h0);
+    check_status(3'h0);
     start_traffic();
 
     // stray word
@@ -1338,17 +1434,17 @@
 
     // sticky bits and their clearing
     axi_lock();
-    read_expect(ADDR_STATUS, 32'h7, OKAY);
+    read_status_expect(3'h7);
     write_expect(ADDR_STATUS, 32'h2, 4'hF, TOGETHER, OKAY);
-    read_expect(ADDR_STATUS, 32'h5, OKAY);
+    read_status_expect(3'h5);
     write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 4'h0, TOGETHER, OKAY);
-    read_expect(ADDR_STATUS, 32'h5, OKAY);
+    read_status_expect(3'h5);
     write_expect(ADDR_STATUS, 32'h0, 4'hF, AW_FIRST, OKAY);
-    read_expect(ADDR_STATUS, 32'h5, OKAY);
+    read_status_expect(3'h5);
     write_expect(ADDR_STATUS, 32'h1, 4'hF, W_FIRST, OKAY);
-    read_expect(ADDR_STATUS, 32'h4, OKAY);
+    read_status_expect(3'h4);
     write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, TOGETHER, OKAY);
-    read_expect(ADDR_STATUS, 32'h0, OKAY);
+    read_status_expect(3'h0);
     axi_unlock();
   endtask
 
@@ -1364,7 +1460,7 @@
     while (!(cand_next < cand_total && beat_block[cand_next] >= middle &&
              cand_next > block_cand_first[beat_block[cand_next]] && results_checked > 0))
       @(posedge core_clk);
-    check_status(32'h2);
+    check_status(3'h2);
     @(posedge core_clk);
     reset_block = beat_block[cand_next];
     low_block   = neighbour_block(nbr_next) + 2;
@@ -1429,6 +1525,228 @@
   endtask
 
   // ==========================================================================
+  // COST_SAT run
+  // ==========================================================================
+  // The run writes each block's settings itself, so that no other AXI4-Lite
+  // access can move a request off the edge it is placed on. The block before
+  // must have taken its copy first.
+  task automatic configure_block(input int block);
+    while (block > 0 && cand_next <= block_cand_first[block - 1])
+      @(posedge axi_clk);
+    write_block_config(block);
+    configured_block <= block;
+  endtask
+
+  task automatic hold_result(input int result);
+    int block;
+
+    block       = result_block[result];
+    held_result = result;
+    held_beat   = block_cand_first[block] + (result - block_res_first[block] + 1) * block_beats[block] - 1;
+    held_until  = '1;
+  endtask
+
+  // The held beat is let go so that its result loads `lead` edges after a
+  // master edge 24 edges ahead, and the task returns at that master edge. An
+  // idle slave takes a request REQUEST_LEAD edges after the master edge that
+  // offers it, which the callers check on every placement.
+  task automatic plan_load(input int lead, output int unsigned load_edge);
+    int unsigned start_edge;
+
+    while (cand_next != held_beat)
+      @(posedge core_clk);
+    @(posedge axi_clk);
+    start_edge = cycle + 24;
+    load_edge  = start_edge + lead;
+    held_until = load_edge - (LATENCY_BUILT - 1);
+    while (cycle != start_edge)
+      @(posedge axi_clk);
+  endtask
+
+  // With the result port idle, res_valid rises at the load edge and the
+  // transfer follows at the next edge.
+  task automatic check_load(input int unsigned load_edge, input bit port_idle);
+    while (res_next <= held_result)
+      @(posedge axi_clk);
+    if (held_taken_edge != load_edge - (LATENCY_BUILT - 1) ||
+        (port_idle && held_result_edge != load_edge + 1))
+      fail($sformatf("result %0d missed its load edge %0d: last beat at %0d, transfer at %0d",
+                     held_result, load_edge, held_taken_edge, held_result_edge));
+    held_beat   = -1;
+    held_result = -1;
+  endtask
+
+  task automatic check_cost_sat_model(input logic [31:0] expected);
+    if (!cost_sat_known(read_edge) || cost_sat_at(read_edge) !== expected[3])
+      fail($sformatf("COST_SAT model disagrees with the expected %h at edge %0d", expected, read_edge));
+  endtask
+
+  task automatic read_cost_sat_expect(input logic [31:0] expected);
+    read_expect(ADDR_STATUS, expected, OKAY);
+    check_cost_sat_model(expected);
+  endtask
+
+  // STATUS read transferred `offset` edges after the held result's load edge
+  task automatic timed_status_read(input int offset, input logic [31:0] expected, input bit queued);
+    int unsigned load_edge;
+    logic [31:0] data;
+    logic [1:0]  response;
+
+    plan_load(REQUEST_LEAD - offset, load_edge);
+    axi_read(ADDR_STATUS, data, response);
+    $display("result %0d, cost %h, loads at edge %0d: STATUS read at edge %0d gives %h",
+             held_result, res_mem[held_result][31:0], load_edge, read_edge, data);
+    if (read_edge != load_edge + offset)
+      fail($sformatf("STATUS read placed at edge %0d, not %0d", read_edge, load_edge + offset));
+    if (response !== OKAY || data !== expected)
+      fail($sformatf("STATUS read at edge %0d, %0d from the load of result %0d, gave %h (%b), expected %h",
+                     read_edge, offset, held_result, data, response, expected));
+    check_cost_sat_model(expected);
+
+    // The result ahead still waits in the port register.
+    if (queued) begin
+      if (res_next != held_result - 1 || res_valid !== 1'b1)
+        fail($sformatf("result %0d did not load behind a waiting result", held_result));
+      res_stall <= 1'b0;
+    end
+    check_load(load_edge, !queued);
+  endtask
+
+  // The clear takes its first core edge after the write transfer.
+  task automatic timed_status_clear();
+    int unsigned load_edge;
+
+    plan_load(REQUEST_LEAD + 1, load_edge);
+    write_expect(ADDR_STATUS, 32'h8, 4'hF, TOGETHER, OKAY);
+    $display("result %0d, cost %h, loads at edge %0d: STATUS clear written at edge %0d",
+             held_result, res_mem[held_result][31:0], load_edge, write_done_edge);
+    if (write_done_edge + 1 != load_edge)
+      fail($sformatf("STATUS clear placed at edge %0d, not %0d", write_done_edge + 1, load_edge));
+    check_load(load_edge, 1'b1);
+  endtask
+
+  task automatic run_cost_sat();
+    int          last_beat;
+    int unsigned dropped_load;
+    int          beats_before;
+    int          last_ceiling;
+    bit          layout_ok;
+
+    // results the sequence is written for
+    last_ceiling = block_res_first[38] + 1;
+    layout_ok    = block_total == 40 && res_total == 49 && res_mem[0][31:0] === 32'h0 &&
+                   res_mem[1][31:0] === 32'hFFFF_FFFE;
+    for (int r = 0; r < res_total; r++)
+      if ((res_mem[r][31:0] === 32'hFFFF_FFFF) != (r inside {2, 4, 5, 7, 10, 11, last_ceiling}))
+        layout_ok = 1'b0;
+    for (int b = 7; b < 38; b++)
+      if (res_mem[block_res_first[b]][31:0] !== ~(32'd1 << (b - 6)))
+        layout_ok = 1'b0;
+    if (!layout_ok) begin
+      fail("the ceiling vector set does not have the layout of the cost_sat run");
+      finish_run();
+    end
+
+    traffic_go <= 1'b1;
+
+    // one below the ceiling, read at its load edge
+    hold_result(1);
+    configure_block(0);
+    timed_status_read(0, 32'h0, 1'b0);
+    read_cost_sat_expect(32'h0);
+
+    // exactly 2^32 - 1, read at the master edge before its load edge
+    hold_result(2);
+    configure_block(1);
+    timed_status_read(-2, 32'h0, 1'b0);
+    read_cost_sat_expect(32'h8);
+
+    // writes that leave the bit
+    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 4'b1110, TOGETHER, OKAY);
+    read_cost_sat_expect(32'h8);
+    write_expect(ADDR_STATUS, 32'h0, 4'hF, TOGETHER, OKAY);
+    read_cost_sat_expect(32'h8);
+    write_expect(ADDR_STATUS, 32'h7, 4'hF, AW_FIRST, OKAY);
+    read_cost_sat_expect(32'h8);
+
+    // The cost register still holds the ceiling here.
+    write_expect(ADDR_STATUS, 32'h8, 4'b0001, TOGETHER, OKAY);
+    read_cost_sat_expect(32'h0);
+
+    // clamped term with SATD 0, read at its load edge
+    hold_result(4);
+    configure_block(2);
+    timed_status_read(0, 32'h8, 1'b0);
+
+    // clamped term with SATD above 0, cleared at its load edge
+    hold_result(5);
+    configure_block(3);
+    timed_status_clear();
+    read_cost_sat_expect(32'h8);
+    write_expect(ADDR_STATUS, 32'h8, 4'hF, W_FIRST, OKAY);
+    read_cost_sat_expect(32'h0);
+
+    // sum across the ceiling, loaded into the queue
+    hold_result(7);
+    res_stall <= 1'b1;
+    configure_block(4);
+    timed_status_read(0, 32'h8, 1'b1);
+
+    // configuration reset in mid-traffic
+    configure_block(5);
+    while (cand_next <= block_cand_first[5])
+      @(posedge core_clk);
+    @(posedge axi_clk);
+    beats_before = beats_accepted;
+    drive_cfg_rst_n <= 1'b0;
+    repeat (6)
+      @(posedge axi_clk);
+    drive_cfg_rst_n <= 1'b1;
+    read_cost_sat_expect(32'h8);
+    read_expect(ADDR_CTRL, CTRL_RESET, OKAY);
+    read_expect(ADDR_LAMBDA, LAMBDA_RESET, OKAY);
+    written_ctrl   = CTRL_RESET;
+    written_lambda = LAMBDA_RESET;
+    if (beats_accepted == beats_before)
+      fail("no candidate beat was accepted during the configuration reset");
+
+    // core reset in mid-traffic, a clamped result in flight
+    configure_block(6);
+    last_beat = block_cand_first[6] + block_beats[6] - 1;
+    while (cand_next <= last_beat)
+      @(posedge core_clk);
+    dropped_load    = cycle + LATENCY_BUILT;
+    restart_block   <= 7;
+    core_reset_hold <= 1'b1;
+    while (core_low_run < 6)
+      @(posedge axi_clk);
+    $display("core reset at cycle %0d with result %0d in flight", cycle, block_res_first[6]);
+    read_cost_sat_expect(32'h0);
+    configure_block(7);
+
+    // The port rises at a master edge, where the read starts.
+    @(posedge axi_clk);
+    @(posedge core_clk);
+    core_reset_hold <= 1'b0;
+    @(posedge axi_clk);
+    read_cost_sat_expect(32'h0);
+    while (cycle <= dropped_load)
+      @(posedge axi_clk);
+    read_cost_sat_expect(32'h0);
+
+    // the ceiling with one bit cleared, bit 1 to bit 31
+    for (int b = 8; b < 38; b++)
+      configure_block(b);
+    while (res_next < block_res_first[38])
+      @(posedge axi_clk);
+    read_cost_sat_expect(32'h0);
+
+    configure_block(38);
+    configure_block(39);
+    wait_traffic_end();
+  endtask
+
+  // ==========================================================================
   // Main sequence
   // ==========================================================================
   initial begin : main
@@ -1448,6 +1766,8 @@
         set_name = "sizes";
       "edges", "sustained", "saturate", "errors", "widths":
         set_name = test_name;
+      "cost_sat":
+        set_name = "ceiling";
       default: begin
         fail({"unknown run ", test_name});
         finish_run();
@@ -1488,6 +1808,7 @@
       "errors":     run_errors();
       "core_reset": run_core_reset();
       "cfg_reset":  run_cfg_reset();
+      "cost_sat":   run_cost_sat();
       default:      run_plain();
     endcase
 
@@ -1500,7 +1821,7 @@
                      cand_counter, result_counter, res_total - block_res_first[restart_block]));
     check_counters();
     if (test_name != "errors")
-      check_status(32'h0);
+      check_status(3'h0);
     $display("run %s: %0d results checked, latency checked on %0d, largest %0d cycles (limit %0d), peak %0d in flight",
              test_name, results_checked, latency_checked, latency_max, LATENCY_LIMIT, flight_peak);
     $display("block settings changed for %0d blocks, %0d of them written while the block before was scored",
