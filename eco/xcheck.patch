diff -ru a/tb/reset_x_tb.sv b/tb/reset_x_tb.sv
--- a/tb/reset_x_tb.sv
+++ b/tb/reset_x_tb.sv
@@ -13,14 +13,19 @@
   localparam int  CFG_FROM     = 6;
   localparam int  CHECK_CYCLES = 200;
   localparam real DRIVE_SKEW   = 0.1;
+  localparam int  READ_LIMIT   = 16;
+
+  localparam logic [11:0] ADDR_STATUS = 12'h00C;
+  localparam logic [1:0]  RESP_OKAY   = 2'b00;
 
   // ==========================================================================
   // Clock and inputs
   // ==========================================================================
   // Every register starts at X, which is the simulator's own start. Inputs
   // change a little after the rising edge, as flop outputs would. The valids
-  // and readies stay low throughout, so any state that reset leaves unknown
-  // is held and not flushed by a handshake.
+  // and readies stay low until every output has been checked, so any state
+  // that reset leaves unknown is held and not flushed by a handshake. STATUS
+  // is read only after that.
   real  period_ns  = 0.941;
   logic core_clk   = 1'b0;
   logic cfg_clk_en = 1'b0;
@@ -46,6 +51,9 @@
   logic        s_axi_wready;
   logic        s_axi_bvalid;
   logic [1:0]  s_axi_bresp;
+  logic        s_axi_arvalid = 1'b0;
+  logic [11:0] s_axi_araddr  = 12'd0;
+  logic        s_axi_rready  = 1'b0;
   logic        s_axi_arready;
   logic        s_axi_rvalid;
   logic [31:0] s_axi_rdata;
@@ -81,11 +89,11 @@
     .s_axi_bvalid   (s_axi_bvalid),
     .s_axi_bready   (1'b0),
     .s_axi_bresp    (s_axi_bresp),
-    .s_axi_arvalid  (1'b0),
+    .s_axi_arvalid  (s_axi_arvalid),
     .s_axi_arready  (s_axi_arready),
-    .s_axi_araddr   (12'd0),
+    .s_axi_araddr   (s_axi_araddr),
     .s_axi_rvalid   (s_axi_rvalid),
-    .s_axi_rready   (1'b0),
+    .s_axi_rready   (s_axi_rready),
     .s_axi_rdata    (s_axi_rdata),
     .s_axi_rresp    (s_axi_rresp),
     .scan_en        (1'b0),
@@ -134,6 +142,65 @@
   endfunction
 
   // ==========================================================================
+  // STATUS read
+  // ==========================================================================
+  // The master clock rises at each core_clk edge that starts a cycle with
+  // cfg_clk_en at 1. Its outputs are sampled at the falling edge before such
+  // an edge, and its inputs change DRIVE_SKEW after it. Ready on the read
+  // data is held at 1, so rvalid is 1 for a single cfg_clk cycle.
+  int          read_cycle;
+  bit          read_answered;
+  logic [31:0] read_data;
+  logic [1:0]  read_response;
+
+  task automatic before_master_edge();
+    do begin
+      @(negedge core_clk);
+      read_cycle++;
+    end while (cfg_clk_en !== 1'b0);
+  endtask
+
+  task automatic read_status();
+    int waited;
+
+    read_answered = 1'b0;
+    before_master_edge();
+    @(posedge core_clk);
+    #DRIVE_SKEW;
+    s_axi_arvalid = 1'b1;
+    s_axi_araddr  = ADDR_STATUS;
+    s_axi_rready  = 1'b1;
+
+    // address
+    waited = 0;
+    do begin
+      before_master_edge();
+      waited++;
+    end while (s_axi_arready !== 1'b1 && waited < READ_LIMIT);
+    if (s_axi_arready !== 1'b1)
+      return;
+    @(posedge core_clk);
+    #DRIVE_SKEW;
+    s_axi_arvalid = 1'b0;
+    s_axi_araddr  = 12'd0;
+
+    // data
+    waited = 0;
+    do begin
+      before_master_edge();
+      waited++;
+    end while (s_axi_rvalid !== 1'b1 && waited < READ_LIMIT);
+    if (s_axi_rvalid !== 1'b1)
+      return;
+    read_answered = 1'b1;
+    read_data     = s_axi_rdata;
+    read_response = s_axi_rresp;
+    @(posedge core_clk);
+    #DRIVE_SKEW;
+    s_axi_rready = 1'b0;
+  endtask
+
+  // ==========================================================================
   // Run
   // ==========================================================================
   int unknown_cycles [OUTPUTS];
@@ -168,6 +235,9 @@
       end
     end
 
+    read_cycle = CFG_FROM + CHECK_CYCLES - 1;
+    read_status();
+
     // summary
     failed = 0;
     $display("resets held low for %0d core cycles, each output checked for %0d core cycles",
@@ -183,6 +253,22 @@
                  unknown_cycles[index], first_cycle[index], unknown_bits[index]);
       end
     end
+    if (!read_answered) begin
+      failed++;
+      $display("STATUS read    FAIL  no answer by cycle %0d, %0d cfg_clk cycles per channel",
+               read_cycle, READ_LIMIT);
+    end else if ($isunknown({read_data, read_response})) begin
+      failed++;
+      $display("STATUS read    cycle %0d  rdata %h  rresp %b  UNKNOWN in %0d bits", read_cycle,
+               read_data, read_response, $countbits({read_data, read_response}, 1'bx, 1'bz));
+    end else if (read_data !== 32'd0 || read_response !== RESP_OKAY) begin
+      failed++;
+      $display("STATUS read    cycle %0d  rdata %h  rresp %b  FAIL, reset value is 00000000 OKAY",
+               read_cycle, read_data, read_response);
+    end else begin
+      $display("STATUS read    cycle %0d  rdata %h  rresp %b  known, at reset value", read_cycle,
+               read_data, read_response);
+    end
 
     // The verdict also goes before $error, since some simulators stop there.
     if (failed == 0) begin
