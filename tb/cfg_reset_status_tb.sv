// ============================================================================
// cfg_reset_status_tb.sv : a configuration reset keeps the STATUS error bits
// ============================================================================
// The errors vector set is sent in file order, with the first block of more
// than one candidate ending on its first candidate's last beat instead of
// its own last beat (BLOCK_END), then one prediction word while no block
// waits (ORPHAN_WORD). The set holds a header of size code 3 (SIZE). STATUS
// must read 0x7 before and after a configuration reset, which leaves the
// core domain untouched (interface, section 8). Only the port signals are
// used.
`timescale 1ns/1ps

module cfg_reset_status_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int  RESET_CYCLES   = 16;
  localparam int  CFG_LOW_CYCLES = 12;
  localparam int  TRAFFIC_LIMIT  = 20000;
  localparam int  READ_LIMIT     = 16;
  localparam real DRIVE_SKEW     = 0.1;

  localparam logic [11:0] ADDR_STATUS     = 12'h00C;
  localparam logic [1:0]  RESP_OKAY       = 2'b00;
  localparam logic [31:0] STATUS_EXPECTED = 32'h0000_0007;

  localparam int MAX_BLOCKS = 64;
  localparam int MAX_NBR    = 4096;
  localparam int MAX_CAND   = 8192;

  // ==========================================================================
  // Clock and inputs
  // ==========================================================================
  // Inputs change DRIVE_SKEW after a rising edge of core_clk and outputs are
  // sampled at the falling edge before one. cfg_clk_en alternates, so the
  // master clock rises at every other core_clk edge.
  real  period_ns  = 0.833;
  logic core_clk   = 1'b0;
  logic cfg_clk_en = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n  = 1'b0;

  initial begin : clock_generator
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk)
    cfg_clk_en <= #DRIVE_SKEW ~cfg_clk_en;

  logic         cand_valid     = 1'b0;
  logic         cand_ready;
  logic [319:0] cand_pred      = '0;
  logic [319:0] cand_src       = '0;
  logic [6:0]   cand_index     = '0;
  logic [15:0]  cand_rate      = '0;
  logic         cand_block_end = 1'b0;
  logic         nbr_valid      = 1'b0;
  logic         nbr_ready;
  logic         nbr_motion     = 1'b0;
  logic [511:0] nbr_data       = '0;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid  = 1'b0;
  logic [11:0]  s_axi_araddr   = 12'd0;
  logic         s_axi_rready   = 1'b0;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [24:0]  scan_out;

`ifdef KINGCUP_DEEP
  kingcup_obmc_deep dut (
`else
  kingcup_obmc dut (
`endif
    .core_clk       (core_clk),
    .cfg_clk_en     (cfg_clk_en),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .cand_valid     (cand_valid),
    .cand_ready     (cand_ready),
    .cand_pred      (cand_pred),
    .cand_src       (cand_src),
    .cand_index     (cand_index),
    .cand_rate      (cand_rate),
    .cand_block_end (cand_block_end),
    .nbr_valid      (nbr_valid),
    .nbr_ready      (nbr_ready),
    .nbr_motion     (nbr_motion),
    .nbr_data       (nbr_data),
    .res_valid      (res_valid),
    .res_ready      (1'b1),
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
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .scan_en        (1'b0),
    .scan_in        (25'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================
  logic [31:0]  count_mem [5];
  logic [63:0]  blk_mem   [MAX_BLOCKS];
  logic [515:0] nbr_mem   [MAX_NBR];
  logic [663:0] cand_mem  [MAX_CAND];

  int failures;
  int block_total;
  int nbr_total;
  int cand_total;
  int res_total;
  int bad_end_set;
  int bad_end_clear;

  task automatic fail(input string message);
    failures++;
    $display("FAIL  %s", message);
  endtask

  task automatic load_vectors();
    int cand_first;
    int beats;
    int candidates;

    $readmemh("tests/cases/errors_count.hex", count_mem);
    block_total = int'(count_mem[0]);
    nbr_total   = int'(count_mem[1]);
    cand_total  = int'(count_mem[2]);
    res_total   = int'(count_mem[3]);
    if (block_total < 1 || block_total > MAX_BLOCKS || nbr_total > MAX_NBR ||
        cand_total > MAX_CAND) begin
      fail("errors vector set missing or too large for the bench");
      return;
    end
    $readmemh("tests/cases/errors_blk.hex", blk_mem, 0, block_total - 1);
    $readmemh("tests/cases/errors_nbr.hex", nbr_mem, 0, nbr_total - 1);
    $readmemh("tests/cases/errors_cand.hex", cand_mem, 0, cand_total - 1);

    // the first block of more than one candidate gets the wrong end
    bad_end_set = -1;
    cand_first  = 0;
    for (int b = 0; b < block_total; b++) begin
      candidates = int'(blk_mem[b][63:56]);
      beats      = int'(blk_mem[b][55:48]);
      if (bad_end_set < 0 && candidates > 1) begin
        bad_end_set   = cand_first + beats - 1;
        bad_end_clear = cand_first + candidates * beats - 1;
      end
      cand_first += candidates * beats;
    end
    if (cand_first != cand_total || bad_end_set < 0)
      fail("errors vector set has no block of two candidates or disagrees with its count");
  endtask

  // ==========================================================================
  // Senders and the result port
  // ==========================================================================
  // Each sender offers its beats in file order and holds valid until ready.
  int  cand_sent;
  int  nbr_sent;
  int  results;
  bit  stray_sent;

  always @(negedge core_clk)
    if (res_valid === 1'b1)
      results++;

  task automatic send_candidates();
    for (int beat = 0; beat < cand_total; beat++) begin
      {cand_block_end, cand_index, cand_rate, cand_pred, cand_src} = cand_mem[beat];
      if (beat == bad_end_set)
        cand_block_end = 1'b1;
      if (beat == bad_end_clear)
        cand_block_end = 1'b0;
      cand_valid = 1'b1;
      do
        @(negedge core_clk);
      while (cand_ready !== 1'b1);
      @(posedge core_clk);
      #DRIVE_SKEW;
      cand_sent++;
    end
    cand_valid = 1'b0;
  endtask

  task automatic send_neighbour(input logic [515:0] record);
    nbr_motion = record[512];
    nbr_data   = record[511:0];
    nbr_valid  = 1'b1;
    do
      @(negedge core_clk);
    while (nbr_ready !== 1'b1);
    @(posedge core_clk);
    #DRIVE_SKEW;
    nbr_valid = 1'b0;
  endtask

  task automatic send_neighbours();
    for (int record = 0; record < nbr_total; record++) begin
      send_neighbour(nbr_mem[record]);
      nbr_sent++;
    end
  endtask

  // ==========================================================================
  // STATUS read
  // ==========================================================================
  // The master clock rises at each core_clk edge that starts a cycle with
  // cfg_clk_en at 1. Ready on the read data is held at 1.
  task automatic before_master_edge();
    do
      @(negedge core_clk);
    while (cfg_clk_en !== 1'b0);
  endtask

  task automatic read_status(input string when, output logic [31:0] data);
    int waited;

    data = 'x;
    before_master_edge();
    @(posedge core_clk);
    #DRIVE_SKEW;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = ADDR_STATUS;
    s_axi_rready  = 1'b1;
    waited = 0;
    do begin
      before_master_edge();
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < READ_LIMIT);
    @(posedge core_clk);
    #DRIVE_SKEW;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 12'd0;
    if (waited >= READ_LIMIT && s_axi_arready !== 1'b1) begin
      fail({"STATUS read ", when, ": address not accepted"});
      return;
    end
    waited = 0;
    do begin
      before_master_edge();
      waited++;
    end while (s_axi_rvalid !== 1'b1 && waited < READ_LIMIT);
    if (s_axi_rvalid !== 1'b1) begin
      fail({"STATUS read ", when, ": no read data"});
      return;
    end
    data = s_axi_rdata;
    if (s_axi_rresp !== RESP_OKAY)
      fail($sformatf("STATUS read %s: response %b", when, s_axi_rresp));
    @(posedge core_clk);
    #DRIVE_SKEW;
    s_axi_rready = 1'b0;
    $display("STATUS read %s gave %h", when, data);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin : run
    logic [31:0] status_before;
    logic [31:0] status_after;
    int          waited;

    failures   = 0;
    cand_sent  = 0;
    nbr_sent   = 0;
    results    = 0;
    load_vectors();

    repeat (RESET_CYCLES) @(posedge core_clk);
    #DRIVE_SKEW;
    cfg_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    #DRIVE_SKEW;

    if (failures == 0) begin
      fork
        send_candidates();
        send_neighbours();
      join_none
      waited = 0;
      while ((cand_sent < cand_total || nbr_sent < nbr_total || results < res_total) &&
             waited < TRAFFIC_LIMIT) begin
        @(posedge core_clk);
        waited++;
      end
      #DRIVE_SKEW;
      if (waited >= TRAFFIC_LIMIT)
        fail($sformatf("traffic did not end in %0d cycles: %0d of %0d candidate beats, %0d of %0d neighbour beats, %0d of %0d results",
                       TRAFFIC_LIMIT, cand_sent, cand_total, nbr_sent, nbr_total, results, res_total));

      // a word with no block waiting
      send_neighbour(nbr_mem[nbr_total - 1] & ~(516'd1 << 512));
      repeat (16) @(posedge core_clk);
      #DRIVE_SKEW;
    end

    if (failures == 0) begin
      read_status("before the configuration reset", status_before);
      if (status_before !== STATUS_EXPECTED)
        fail($sformatf("STATUS before the configuration reset gave %h, expected %h",
                       status_before, STATUS_EXPECTED));

      // configuration reset, no AXI transaction outstanding
      cfg_rst_n = 1'b0;
      repeat (CFG_LOW_CYCLES) @(posedge core_clk);
      #DRIVE_SKEW;
      cfg_rst_n = 1'b1;

      read_status("after the configuration reset", status_after);
      if (status_after !== STATUS_EXPECTED)
        fail($sformatf("STATUS after the configuration reset gave %h, expected %h",
                       status_after, STATUS_EXPECTED));
      if (results != res_total)
        fail($sformatf("%0d results, expected %0d", results, res_total));
    end

    // The verdict also goes before $error, since some simulators stop there.
    $display("%0d candidate beats, %0d neighbour beats and a stray word sent, %0d results",
             cand_sent, nbr_sent, results);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
