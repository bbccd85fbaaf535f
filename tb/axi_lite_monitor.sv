// ============================================================================
// axi_lite_monitor.sv : AXI4-Lite slave rules seen from the master
// ============================================================================
`timescale 1ns/1ps

module axi_lite_monitor (
  input  logic        axi_clk,
  input  logic        cfg_rst_n,
  input  logic        awvalid,
  input  logic        awready,
  input  logic        wvalid,
  input  logic        wready,
  input  logic        bvalid,
  input  logic        bready,
  input  logic [1:0]  bresp,
  input  logic        arvalid,
  input  logic        arready,
  input  logic        rvalid,
  input  logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  output int          errors
);

  // The first reset starts while the block's clock enable register is still
  // unknown, so it gets two more edges before the outputs are judged.
  localparam int FIRST_APPLY_EDGES = 6;
  localparam int APPLY_EDGES       = 4;

  int          low_run        = 0;
  bit          applied        = 1'b0;
  int          address_queue  = 0;
  int          data_queue     = 0;
  int          writes_open    = 0;
  int          reads_open     = 0;
  bit          expect_b       = 1'b0;
  bit          expect_r       = 1'b0;
  logic        last_bvalid    = 1'b0;
  logic        last_bready    = 1'b0;
  logic [1:0]  last_bresp     = '0;
  logic        last_rvalid    = 1'b0;
  logic        last_rready    = 1'b0;
  logic [31:0] last_rdata     = '0;
  logic [1:0]  last_rresp     = '0;

  initial errors = 0;

  // The verdict is also printed before the first error, because some
  // simulators stop at the first $error.
  task automatic fail(input string message);
    errors++;
    if (errors == 1)
      $display("BENCH FAIL");
    $error("AXI4-Lite: %s", message);
  endtask

  always @(posedge axi_clk) begin : check
    int low_now;

    low_now = cfg_rst_n ? 0 : low_run + 1;
    if (low_now >= FIRST_APPLY_EDGES)
      applied = 1'b1;

    if (applied) begin
      // known outputs
      if ($isunknown({awready, wready, arready, bvalid, rvalid}))
        fail($sformatf("unknown output: awready %b wready %b arready %b bvalid %b rvalid %b",
                       awready, wready, arready, bvalid, rvalid));
      if (bvalid === 1'b1 && $isunknown(bresp))
        fail("unknown bresp with bvalid");
      if (rvalid === 1'b1 && $isunknown({rdata, rresp}))
        fail("unknown rdata or rresp with rvalid");

      // quiet in reset
      if (low_now >= APPLY_EDGES) begin
        if ({awready, wready, arready, bvalid, rvalid} !== 5'b0)
          fail($sformatf("output high in configuration reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                         awready, wready, arready, bvalid, rvalid));
        address_queue = 0;
        data_queue    = 0;
        writes_open   = 0;
        reads_open    = 0;
        expect_b      = 1'b0;
        expect_r      = 1'b0;
      end

      // ready only in the cycle of a transfer
      if (awready === 1'b1 && awvalid !== 1'b1)
        fail("awready without awvalid");
      if (wready === 1'b1 && wvalid !== 1'b1)
        fail("wready without wvalid");
      if (arready === 1'b1 && arvalid !== 1'b1)
        fail("arready without arvalid");

      // responses in the next cycle
      if (expect_b && bvalid !== 1'b1)
        fail("write response not in the cycle after the write was taken");
      if (expect_r && rvalid !== 1'b1)
        fail("read response not in the cycle after the address was taken");
      if (bvalid === 1'b1 && writes_open == 0)
        fail("bvalid with no write open");
      if (rvalid === 1'b1 && reads_open == 0)
        fail("rvalid with no read open");

      // responses held until taken
      if (last_bvalid && !last_bready && (bvalid !== 1'b1 || bresp !== last_bresp))
        fail($sformatf("write response changed while waiting: bvalid %b bresp %b, was %b",
                       bvalid, bresp, last_bresp));
      if (last_rvalid && !last_rready &&
          (rvalid !== 1'b1 || rdata !== last_rdata || rresp !== last_rresp))
        fail($sformatf("read response changed while waiting: rvalid %b rdata %h rresp %b, was %h %b",
                       rvalid, rdata, rresp, last_rdata, last_rresp));

      // open requests
      expect_b = 1'b0;
      expect_r = 1'b0;
      if (bvalid === 1'b1 && bready === 1'b1)
        writes_open--;
      if (rvalid === 1'b1 && rready === 1'b1)
        reads_open--;
      if (awvalid === 1'b1 && awready === 1'b1)
        address_queue++;
      if (wvalid === 1'b1 && wready === 1'b1)
        data_queue++;
      if (address_queue > 0 && data_queue > 0) begin
        expect_b = (writes_open == 0);
        writes_open++;
        address_queue--;
        data_queue--;
      end
      if (arvalid === 1'b1 && arready === 1'b1) begin
        expect_r = (reads_open == 0);
        reads_open++;
      end
    end

    low_run     = low_now;
    last_bvalid = bvalid;
    last_bready = bready;
    last_bresp  = bresp;
    last_rvalid = rvalid;
    last_rready = rready;
    last_rdata  = rdata;
    last_rresp  = rresp;
  end

endmodule
