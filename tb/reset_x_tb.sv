// ============================================================================
// reset_x_tb.sv : known outputs after reset from an unknown start
// ============================================================================
`timescale 1ns/1ps

module reset_x_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int  RESET_CYCLES = 10;
  localparam int  CORE_FROM    = 3;
  localparam int  CFG_FROM     = 6;
  localparam int  CHECK_CYCLES = 200;
  localparam real DRIVE_SKEW   = 0.1;
  localparam int  READ_LIMIT   = 16;

  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [1:0]  RESP_OKAY   = 2'b00;

  // ==========================================================================
  // Clock and inputs
  // ==========================================================================
  // Every register starts at X, which is the simulator's own start. Inputs
  // change a little after the rising edge, as flop outputs would. The valids
  // and readies stay low until every output has been checked, so any state
  // that reset leaves unknown is held and not flushed by a handshake. STATUS
  // is read only after that.
  real  period_ns  = 0.941;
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

  logic        cand_ready;
  logic        nbr_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic [11:0] s_axi_araddr  = 12'd0;
  logic        s_axi_rready  = 1'b0;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [24:0] scan_out;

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
  // Outputs under check
  // ==========================================================================
  // Core outputs are checked from the third core cycle after release, AXI
  // outputs from the third cfg_clk cycle. AXI read data and responses have no
  // reset and carry no meaning while their valid is 0, so they are left out.
  localparam int OUTPUTS = 9;

  function automatic string name_of(int index);
    case (index)
      0:       return "cand_ready   ";
      1:       return "nbr_ready    ";
      2:       return "res_valid    ";
      3:       return "s_axi_awready";
      4:       return "s_axi_wready ";
      5:       return "s_axi_bvalid ";
      6:       return "s_axi_arready";
      7:       return "s_axi_rvalid ";
      default: return "res_data     ";
    endcase
  endfunction

  function automatic int from_cycle(int index);
    return (index <= 2 || index == 8) ? CORE_FROM : CFG_FROM;
  endfunction

  function automatic logic [63:0] observed(int index);
    case (index)
      0:       return 64'(cand_ready);
      1:       return 64'(nbr_ready);
      2:       return 64'(res_valid);
      3:       return 64'(s_axi_awready);
      4:       return 64'(s_axi_wready);
      5:       return 64'(s_axi_bvalid);
      6:       return 64'(s_axi_arready);
      7:       return 64'(s_axi_rvalid);
      default: return res_data;
    endcase
  endfunction

  // ==========================================================================
  // STATUS read
  // ==========================================================================
  // The master clock rises at each core_clk edge that starts a cycle with
  // cfg_clk_en at 1. Its outputs are sampled at the falling edge before such
  // an edge, and its inputs change DRIVE_SKEW after it. Ready on the read
  // data is held at 1, so rvalid is 1 for a single cfg_clk cycle.
  int          read_cycle;
  bit          read_answered;
  logic [31:0] read_data;
  logic [1:0]  read_response;

  task automatic before_master_edge();
    do begin
      @(negedge core_clk);
      read_cycle++;
    end while (cfg_clk_en !== 1'b0);
  endtask

  task automatic read_status();
    int waited;

    read_answered = 1'b0;
    before_master_edge();
    @(posedge core_clk);
    #DRIVE_SKEW;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = ADDR_STATUS;
    s_axi_rready  = 1'b1;

    // address
    waited = 0;
    do begin
      before_master_edge();
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < READ_LIMIT);
    if (s_axi_arready !== 1'b1)
      return;
    @(posedge core_clk);
    #DRIVE_SKEW;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 12'd0;

    // data
    waited = 0;
    do begin
      before_master_edge();
      waited++;
    end while (s_axi_rvalid !== 1'b1 && waited < READ_LIMIT);
    if (s_axi_rvalid !== 1'b1)
      return;
    read_answered = 1'b1;
    read_data     = s_axi_rdata;
    read_response = s_axi_rresp;
    @(posedge core_clk);
    #DRIVE_SKEW;
    s_axi_rready = 1'b0;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  int unknown_cycles [OUTPUTS];
  int first_cycle    [OUTPUTS];
  int unknown_bits   [OUTPUTS];

  initial begin : run
    int failed;

    repeat (RESET_CYCLES) @(posedge core_clk);
    #DRIVE_SKEW;
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;

    // Cycle n is sampled at the falling edge after the nth rising edge that
    // follows the release.
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_cycles[index] = 0;
      first_cycle[index]    = -1;
    end
    for (int cycle = 0; cycle < CFG_FROM + CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int index = 0; index < OUTPUTS; index++) begin
        if (cycle >= from_cycle(index) && cycle < from_cycle(index) + CHECK_CYCLES &&
            $isunknown(observed(index))) begin
          unknown_cycles[index]++;
          if (first_cycle[index] < 0) begin
            first_cycle[index]  = cycle;
            unknown_bits[index] = $countbits(observed(index), 1'bx, 1'bz);
          end
        end
      end
    end

    read_cycle = CFG_FROM + CHECK_CYCLES - 1;
    read_status();

    // summary
    failed = 0;
    $display("resets held low for %0d core cycles, each output checked for %0d core cycles",
             RESET_CYCLES, CHECK_CYCLES);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] == 0) begin
        $display("%s  cycles %0d to %0d  known", name_of(index), from_cycle(index),
                 from_cycle(index) + CHECK_CYCLES - 1);
      end else begin
        failed++;
        $display("%s  cycles %0d to %0d  UNKNOWN in %0d cycles, first at cycle %0d in %0d bits",
                 name_of(index), from_cycle(index), from_cycle(index) + CHECK_CYCLES - 1,
                 unknown_cycles[index], first_cycle[index], unknown_bits[index]);
      end
    end
    if (!read_answered) begin
      failed++;
      $display("STATUS read    FAIL  no answer by cycle %0d, %0d cfg_clk cycles per channel",
               read_cycle, READ_LIMIT);
    end else if ($isunknown({read_data, read_response})) begin
      failed++;
      $display("STATUS read    cycle %0d  rdata %h  rresp %b  UNKNOWN in %0d bits", read_cycle,
               read_data, read_response, $countbits({read_data, read_response}, 1'bx, 1'bz));
    end else if (read_data !== 32'd0 || read_response !== RESP_OKAY) begin
      failed++;
      $display("STATUS read    cycle %0d  rdata %h  rresp %b  FAIL, reset value is 00000000 OKAY",
               read_cycle, read_data, read_response);
    end else begin
      $display("STATUS read    cycle %0d  rdata %h  rresp %b  known, at reset value", read_cycle,
               read_data, read_response);
    end

    // The verdict also goes before $error, since some simulators stop there.
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d outputs unknown after reset", failed);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
