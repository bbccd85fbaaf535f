// ============================================================================
// scan_shift_tb.sv : shift test through every scan chain
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int  CHAINS      = 25;
  localparam int  FLUSH_EXTRA = 16;
  localparam real PERIOD_NS   = 10.0;

  // ==========================================================================
  // Clock and ports
  // ==========================================================================
  logic core_clk = 1'b0;

  always #(PERIOD_NS / 2) core_clk = ~core_clk;

  // Both resets stay released and every valid low. Shifting does not depend
  // on either, because scan_en selects SI at every flop and opens every
  // clock gate.
  logic               cfg_clk_en     = 1'b0;
  logic               core_rst_n     = 1'b1;
  logic               cfg_rst_n      = 1'b1;
  logic               scan_en        = 1'b1;
  logic [CHAINS-1:0]  scan_in        = '0;
  logic [CHAINS-1:0]  scan_out;

  logic               cand_ready;
  logic               nbr_ready;
  logic               res_valid;
  logic [63:0]        res_data;
  logic               s_axi_awready;
  logic               s_axi_wready;
  logic               s_axi_bvalid;
  logic [1:0]         s_axi_bresp;
  logic               s_axi_arready;
  logic               s_axi_rvalid;
  logic [31:0]        s_axi_rdata;
  logic [1:0]         s_axi_rresp;

  always @(posedge core_clk)
    cfg_clk_en <= ~cfg_clk_en;

`ifdef KINGCUP_DEEP
  kingcup_obmc_deep dut (
`else
  kingcup_obmc dut (
`endif
    .core_clk       (core_clk),
    .cfg_clk_en     (cfg_clk_en),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .cand_valid     (1'b0),
    .cand_ready     (cand_ready),
    .cand_pred      (320'd0),
    .cand_src       (320'd0),
    .cand_index     (7'd0),
    .cand_rate      (16'd0),
    .cand_block_end (1'b0),
    .nbr_valid      (1'b0),
    .nbr_ready      (nbr_ready),
    .nbr_motion     (1'b0),
    .nbr_data       (512'd0),
    .res_valid      (res_valid),
    .res_ready      (1'b0),
    .res_data       (res_data),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (12'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b0),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (12'd0),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (1'b0),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Chain lengths
  // ==========================================================================
  int length [CHAINS];
  int longest = 0;
  int error_count = 0;

  task automatic fail(input string message);
    error_count++;
    if (error_count == 1)
      $display("BENCH FAIL");
    $error("%s", message);
  endtask

  task automatic read_lengths();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        fail($sformatf("no length for chain %0d (+chain_length_%0d)", chain, chain));
        length[chain] = 0;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================
  // scan_in is driven and scan_out sampled at each falling edge, so the bit
  // driven at edge m reaches scan_out of a chain of L flops at edge m + L.
  // The run shifts zeros, then ones, then random bits. The zeros give each
  // chain's polarity, and every later cycle is then compared exactly.
  logic [CHAINS-1:0] driven  [];
  logic [CHAINS-1:0] sampled [];
  int flush_cycles;
  int total_cycles;

  task automatic shift();
    flush_cycles = longest + FLUSH_EXTRA;
    total_cycles = 2 * flush_cycles + 2 * longest + FLUSH_EXTRA;
    driven  = new[total_cycles];
    sampled = new[total_cycles];
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge core_clk);
      sampled[cycle] = scan_out;
      if (cycle < flush_cycles)
        driven[cycle] = '0;
      else if (cycle < 2 * flush_cycles)
        driven[cycle] = '1;
      else
        driven[cycle] = CHAINS'($urandom);
      scan_in = driven[cycle];
    end
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================
  function automatic bit follows(int chain, int delay, logic polarity);
    for (int cycle = 2 * flush_cycles + delay; cycle < total_cycles; cycle++)
      if (sampled[cycle][chain] !== (driven[cycle - delay][chain] ^ polarity))
        return 0;
    return 1;
  endfunction

  // Names the delay that the output does follow, for the failure message.
  function automatic string diagnose(int chain);
    logic first = sampled[total_cycles - 1][chain];
    bit   stuck = 1;

    for (int cycle = 2 * flush_cycles; cycle < total_cycles; cycle++)
      if (sampled[cycle][chain] !== first)
        stuck = 0;
    if (stuck)
      return $sformatf("stuck at %b", first);
    for (int delay = 1; delay < total_cycles - 2 * flush_cycles; delay++)
      for (int polarity = 0; polarity < 2; polarity++)
        if (follows(chain, delay, 1'(polarity)))
          return $sformatf("follows scan_in[%0d] %0d cycles late%s", chain, delay,
                           polarity ? ", inverted" : "");
    return "follows no delay of scan_in";
  endfunction

  task automatic check_chain(int chain);
    int    delay    = length[chain];
    logic  polarity = sampled[flush_cycles - 1][chain];
    int    mismatches = 0;
    int    first_cycle = -1;

    if ($isunknown(polarity)) begin
      fail($sformatf("chain %0d: scan_out[%0d] is %b after %0d cycles of zeros",
                     chain, chain, polarity, flush_cycles));
      return;
    end
    for (int cycle = delay; cycle < total_cycles; cycle++) begin
      if (sampled[cycle][chain] !== (driven[cycle - delay][chain] ^ polarity)) begin
        mismatches++;
        if (first_cycle < 0)
          first_cycle = cycle;
      end
    end

    if (mismatches == 0) begin
      $display("chain %2d  %4d flops  %s  pass", chain, delay, polarity ? "inverting" : "direct   ");
    end else begin
      $display("chain %2d  %4d flops  %s  FAIL", chain, delay, polarity ? "inverting" : "direct   ");
      fail($sformatf("chain %0d: %0d of %0d cycles wrong from cycle %0d, expected %0d cycles late; scan_out[%0d] %s",
                     chain, mismatches, total_cycles - delay, first_cycle, delay, chain, diagnose(chain)));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin : run
    int flops;

    flops = 0;
    read_lengths();
    if (error_count == 0) begin
      shift();
      for (int chain = 0; chain < CHAINS; chain++) begin
        check_chain(chain);
        flops += length[chain];
      end
      $display("%0d chains, %0d flops, %0d shift cycles at %0.1f ns", CHAINS, flops, total_cycles, PERIOD_NS);
    end

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d check(s) failed", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
