// ============================================================================
// kingcup_obmc_tb.sv : self-checking top-level testbench
// ============================================================================
`timescale 1ns/1ps

module kingcup_obmc_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int MAX_BLOCKS    = 1024;
  localparam int MAX_NBR       = 8192;
  localparam int MAX_CAND      = 16384;
  localparam int MAX_RES       = 4096;
  localparam int MAX_ORDER     = MAX_NBR + 16;

  localparam int LATENCY_LIMIT = 24;
  localparam int LATENCY_BUILT = 23;
  localparam int READY_HISTORY = 40;
  localparam int FLIGHT_LIMIT  = 16;
  localparam int MOTION_AHEAD  = 16;
  localparam int SIZE_GAP      = 8;
  localparam int REQUEST_LEAD  = 4;

  localparam int ERROR_LIMIT   = 20;
  localparam int IDLE_LIMIT    = 4000;
  localparam int RUN_LIMIT     = 100000;
  localparam int AXI_TIMEOUT   = 200;

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_LAMBDA       = 12'h008;
  localparam logic [11:0] ADDR_STATUS       = 12'h00C;
  localparam logic [11:0] ADDR_CAND_COUNT   = 12'h010;
  localparam logic [11:0] ADDR_RESULT_COUNT = 12'h014;

  localparam logic [31:0] CTRL_RESET        = 32'h00000003;
  localparam logic [31:0] LAMBDA_RESET      = 32'h00000000;
  localparam logic [1:0]  OKAY              = 2'b00;
  localparam logic [1:0]  SLVERR            = 2'b10;

  localparam int TOGETHER = 0;
  localparam int AW_FIRST = 1;
  localparam int W_FIRST  = 2;

  localparam logic [511:0] STRAY_WORD = {16{32'h5A0F_C3E1}};

  // Configuration: ID register and prediction buffer slots
`ifdef KINGCUP_DEEP
  localparam logic [31:0] ID_VALUE   = 32'h4B434F44;
  localparam int          PRED_SLOTS = 4;
`else
  localparam logic [31:0] ID_VALUE   = 32'h4B434F31;
  localparam int          PRED_SLOTS = 2;
`endif

  // Neighbour sender pause of the fetch_gap run, and the cycles of refusal
  // after which a full buffer is taken as settled
  localparam int GAP_BLOCKS  = 4;
  localparam int GAP_CYCLES  = 16;
  localparam int FULL_SETTLE = 48;

  localparam logic [11:0] BAD_ADDRESSES [0:7] = '{12'h001, 12'h002, 12'h007, 12'h00D,
                                                  12'h018, 12'h01C, 12'h400, 12'hFFC};

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real  period_ns        = 0.941;
  logic core_clk         = 1'b0;
  logic axi_clk          = 1'b0;
  logic drive_cfg_clk_en = 1'b0;

  // The master clock rises in the same time step as core_clk, so its edges
  // fall on those of cfg_clk.
  initial begin : clock_generator
    int  period_ps;
    real high_ns;
    real low_ns;

    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ns   = (period_ps / 2) / 1000.0;
    low_ns    = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      core_clk = 1'b1;
      axi_clk  = ~axi_clk;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // The enable is the master clock's waveform, launched like a flop output.
  always @(posedge core_clk)
    drive_cfg_clk_en <= ~drive_cfg_clk_en;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  // Every input of the block is launched into a drive_ variable at a clock
  // edge and reaches the port a little later, as a flop output would. This
  // keeps the block from seeing a new value at the launching edge whatever
  // order the simulator runs the bench and the block's clock gates in.
  localparam real DRIVE_SKEW = 0.1;

  logic         drive_core_rst_n     = 1'b0;
  logic         drive_cfg_rst_n      = 1'b0;
  logic         drive_cand_valid     = 1'b0;
  logic [319:0] drive_cand_pred      = '0;
  logic [319:0] drive_cand_src       = '0;
  logic [6:0]   drive_cand_index     = '0;
  logic [15:0]  drive_cand_rate      = '0;
  logic         drive_cand_block_end = 1'b0;
  logic         drive_nbr_valid      = 1'b0;
  logic         drive_nbr_motion     = 1'b0;
  logic [511:0] drive_nbr_data       = '0;
  logic         drive_res_ready      = 1'b1;
  logic         drive_s_axi_awvalid  = 1'b0;
  logic [11:0]  drive_s_axi_awaddr   = '0;
  logic         drive_s_axi_wvalid   = 1'b0;
  logic [31:0]  drive_s_axi_wdata    = '0;
  logic [3:0]   drive_s_axi_wstrb    = '0;
  logic         drive_s_axi_bready   = 1'b0;
  logic         drive_s_axi_arvalid  = 1'b0;
  logic [11:0]  drive_s_axi_araddr   = '0;
  logic         drive_s_axi_rready   = 1'b0;

  wire          cfg_clk_en;
  wire          core_rst_n;
  wire          cfg_rst_n;

  wire          cand_valid;
  logic         cand_ready;
  wire  [319:0] cand_pred;
  wire  [319:0] cand_src;
  wire  [6:0]   cand_index;
  wire  [15:0]  cand_rate;
  wire          cand_block_end;

  wire          nbr_valid;
  logic         nbr_ready;
  wire          nbr_motion;
  wire  [511:0] nbr_data;

  logic         res_valid;
  wire          res_ready;
  logic [63:0]  res_data;

  wire          s_axi_awvalid;
  logic         s_axi_awready;
  wire  [11:0]  s_axi_awaddr;
  wire          s_axi_wvalid;
  logic         s_axi_wready;
  wire  [31:0]  s_axi_wdata;
  wire  [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  wire          s_axi_bready;
  logic [1:0]   s_axi_bresp;
  wire          s_axi_arvalid;
  logic         s_axi_arready;
  wire  [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  wire          s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  logic         scan_en              = 1'b0;
  logic [24:0]  scan_in              = '0;
  logic [24:0]  scan_out;

  assign #DRIVE_SKEW cfg_clk_en     = drive_cfg_clk_en;
  assign #DRIVE_SKEW core_rst_n     = drive_core_rst_n;
  assign #DRIVE_SKEW cfg_rst_n      = drive_cfg_rst_n;
  assign #DRIVE_SKEW cand_valid     = drive_cand_valid;
  assign #DRIVE_SKEW cand_pred      = drive_cand_pred;
  assign #DRIVE_SKEW cand_src       = drive_cand_src;
  assign #DRIVE_SKEW cand_index     = drive_cand_index;
  assign #DRIVE_SKEW cand_rate      = drive_cand_rate;
  assign #DRIVE_SKEW cand_block_end = drive_cand_block_end;
  assign #DRIVE_SKEW nbr_valid      = drive_nbr_valid;
  assign #DRIVE_SKEW nbr_motion     = drive_nbr_motion;
  assign #DRIVE_SKEW nbr_data       = drive_nbr_data;
  assign #DRIVE_SKEW res_ready      = drive_res_ready;
  assign #DRIVE_SKEW s_axi_awvalid  = drive_s_axi_awvalid;
  assign #DRIVE_SKEW s_axi_awaddr   = drive_s_axi_awaddr;
  assign #DRIVE_SKEW s_axi_wvalid   = drive_s_axi_wvalid;
  assign #DRIVE_SKEW s_axi_wdata    = drive_s_axi_wdata;
  assign #DRIVE_SKEW s_axi_wstrb    = drive_s_axi_wstrb;
  assign #DRIVE_SKEW s_axi_bready   = drive_s_axi_bready;
  assign #DRIVE_SKEW s_axi_arvalid  = drive_s_axi_arvalid;
  assign #DRIVE_SKEW s_axi_araddr   = drive_s_axi_araddr;
  assign #DRIVE_SKEW s_axi_rready   = drive_s_axi_rready;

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
    .res_ready      (res_ready),
    .res_data       (res_data),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Port monitors
  // ==========================================================================
  int core_monitor_errors;
  int axi_monitor_errors;

  core_port_monitor core_monitor (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cand_ready (cand_ready),
    .nbr_ready  (nbr_ready),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .errors     (core_monitor_errors)
  );

  axi_lite_monitor axi_monitor (
    .axi_clk   (axi_clk),
    .cfg_rst_n (cfg_rst_n),
    .awvalid   (s_axi_awvalid),
    .awready   (s_axi_awready),
    .wvalid    (s_axi_wvalid),
    .wready    (s_axi_wready),
    .bvalid    (s_axi_bvalid),
    .bready    (s_axi_bready),
    .bresp     (s_axi_bresp),
    .arvalid   (s_axi_arvalid),
    .arready   (s_axi_arready),
    .rvalid    (s_axi_rvalid),
    .rready    (s_axi_rready),
    .rdata     (s_axi_rdata),
    .rresp     (s_axi_rresp),
    .errors    (axi_monitor_errors)
  );

  // ==========================================================================
  // Failure and end of run
  // ==========================================================================
  int          error_count = 0;
  int unsigned cycle       = 0;
  string       test_name   = "sizes";

  task automatic finish_run();
    int total;

    total = error_count + core_monitor_errors + axi_monitor_errors;
    $display("FIGURE cycles %0d", cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d check(s) failed in run %s", total, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // The verdict is also printed before the first error, because some
  // simulators stop at the first $error.
  task automatic fail(input string message);
    error_count++;
    if (error_count == 1)
      $display("BENCH FAIL");
    $error("cycle %0d: %s", cycle, message);
    if (error_count >= ERROR_LIMIT)
      finish_run();
  endtask

  // ==========================================================================
  // Vectors
  // ==========================================================================
  string        set_name = "sizes";
  logic [31:0]  count_mem [0:4];
  logic [63:0]  blk_mem   [0:MAX_BLOCKS-1];
  logic [515:0] nbr_mem   [0:MAX_NBR-1];
  logic [663:0] cand_mem  [0:MAX_CAND-1];
  logic [63:0]  res_mem   [0:MAX_RES-1];

  int block_total;
  int nbr_total;
  int cand_total;
  int res_total;

  // per block
  int          block_candidates     [0:MAX_BLOCKS-1];
  int          block_beats     [0:MAX_BLOCKS-1];
  int          block_size      [0:MAX_BLOCKS-1];
  int          block_header    [0:MAX_BLOCKS-1];
  logic [31:0] block_lambda    [0:MAX_BLOCKS-1];
  logic [31:0] block_ctrl      [0:MAX_BLOCKS-1];
  int          block_nbr_first [0:MAX_BLOCKS-1];
  int          block_cand_first[0:MAX_BLOCKS-1];
  int          block_res_first [0:MAX_BLOCKS-1];
  int          block_wait      [0:MAX_BLOCKS-1];
  int          block_order_start [0:MAX_BLOCKS-1];

  // per candidate beat and per result
  int          beat_block      [0:MAX_CAND-1];
  bit          beat_first      [0:MAX_CAND-1];
  bit          beat_last       [0:MAX_CAND-1];
  int          result_block    [0:MAX_RES-1];
  int          record_block    [0:MAX_NBR-1];

  // neighbour send order: record numbers, -1 for a stray word
  int          nbr_order       [0:MAX_ORDER-1];
  int          nbr_order_total = 0;

  function automatic string vector_path(input string kind);
    return {"tests/cases/", set_name, "_", kind, ".hex"};
  endfunction

  task automatic require_file(input string path);
    int handle;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"missing vector file ", path});
      finish_run();
    end
    $fclose(handle);
  endtask

  task automatic load_vectors();
    int nbr_sum;
    int cand_sum;
    int res_sum;
    int beat;
    int result;

    require_file(vector_path("count"));
    require_file(vector_path("blk"));
    require_file(vector_path("nbr"));
    require_file(vector_path("cand"));
    require_file(vector_path("res"));

    $readmemh(vector_path("count"), count_mem);
    block_total = count_mem[0];
    nbr_total   = count_mem[1];
    cand_total  = count_mem[2];
    res_total   = count_mem[3];
    if (block_total < 1 || block_total > MAX_BLOCKS || nbr_total > MAX_NBR ||
        cand_total > MAX_CAND || res_total > MAX_RES) begin
      fail($sformatf("vector set %s too large or empty: %0d blocks, %0d nbr, %0d cand, %0d res",
                     set_name, block_total, nbr_total, cand_total, res_total));
      finish_run();
    end

    $readmemh(vector_path("blk"), blk_mem, 0, block_total - 1);
    $readmemh(vector_path("nbr"), nbr_mem, 0, nbr_total - 1);
    $readmemh(vector_path("cand"), cand_mem, 0, cand_total - 1);
    $readmemh(vector_path("res"), res_mem, 0, res_total - 1);

    // block table
    nbr_sum  = 0;
    cand_sum = 0;
    res_sum  = 0;
    for (int b = 0; b < block_total; b++) begin
      block_candidates[b]      = int'(blk_mem[b][63:56]);
      block_beats[b]      = int'(blk_mem[b][55:48]);
      block_ctrl[b]       = {30'd0, blk_mem[b][33:32]};
      block_lambda[b]     = blk_mem[b][31:0];
      block_size[b]       = (block_beats[b] == 2) ? 0 : (block_beats[b] == 8) ? 1 : 2;
      block_nbr_first[b]  = nbr_sum;
      block_cand_first[b] = cand_sum;
      block_wait[b]       = 0;
      block_res_first[b]  = res_sum;
      if (block_candidates[b] < 1 || block_candidates[b] > 128 ||
          !(block_beats[b] inside {2, 8, 32})) begin
        fail($sformatf("block %0d of %s has %0d candidates of %0d beats",
                       b, set_name, block_candidates[b], block_beats[b]));
        finish_run();
      end
      if (nbr_sum + 2 + block_beats[b] > nbr_total ||
          cand_sum + block_candidates[b] * block_beats[b] > cand_total ||
          res_sum + block_candidates[b] > res_total) begin
        fail($sformatf("vector set %s is shorter than its block table at block %0d", set_name, b));
        finish_run();
      end

      block_header[b] = int'(nbr_mem[nbr_sum][297:296]);
      if (nbr_mem[nbr_sum][512] !== 1'b1 || nbr_mem[nbr_sum + 1][512] !== 1'b1 ||
          int'(nbr_mem[nbr_sum][304:298]) + 1 != block_candidates[b] ||
          (block_header[b] == 3 ? 2 : block_header[b]) != block_size[b]) begin
        fail($sformatf("block %0d of %s: header disagrees with its block record", b, set_name));
        finish_run();
      end

      for (int c = 0; c < block_candidates[b]; c++) begin
        for (int k = 0; k < block_beats[b]; k++) begin
          beat             = cand_sum + c * block_beats[b] + k;
          beat_block[beat] = b;
          beat_first[beat] = (k == 0);
          beat_last[beat]  = (k == block_beats[b] - 1);
        end
        result               = res_sum + c;
        result_block[result] = b;
      end
      for (int k = 0; k < 2 + block_beats[b]; k++)
        record_block[nbr_sum + k] = b;

      nbr_sum  += 2 + block_beats[b];
      cand_sum += block_candidates[b] * block_beats[b];
      res_sum  += block_candidates[b];
    end
    if (nbr_sum != nbr_total || cand_sum != cand_total || res_sum != res_total) begin
      fail($sformatf("record counts of %s disagree with its block table", set_name));
      finish_run();
    end
    $display("vectors %s: %0d blocks, %0d neighbour beats, %0d candidate beats, %0d results",
             set_name, block_total, nbr_total, cand_total, res_total);
  endtask

  // Motion beats go ahead of their block's words by `ahead` blocks, and a
  // stray word is placed before block `stray_before` when it is not -1.
  task automatic build_neighbour_order(input int ahead, input int stray_before);
    int length;

    length = 0;
    for (int b = 0; b < block_total && b < ahead; b++) begin
      block_order_start[b]   = length;
      nbr_order[length++]  = block_nbr_first[b];
      nbr_order[length++]  = block_nbr_first[b] + 1;
    end
    for (int b = 0; b < block_total; b++) begin
      if (b == stray_before)
        nbr_order[length++] = -1;
      if (ahead == 0) begin
        block_order_start[b]  = length;
        nbr_order[length++] = block_nbr_first[b];
        nbr_order[length++] = block_nbr_first[b] + 1;
      end
      for (int k = 0; k < block_beats[b]; k++)
        nbr_order[length++] = block_nbr_first[b] + 2 + k;
      if (ahead > 0 && b + ahead < block_total) begin
        block_order_start[b + ahead] = length;
        nbr_order[length++]        = block_nbr_first[b + ahead];
        nbr_order[length++]        = block_nbr_first[b + ahead] + 1;
      end
    end
    nbr_order_total = length;
  endtask

  function automatic int neighbour_block(input int position);
    int found;

    found = 0;
    for (int b = 0; b < block_total; b++)
      if (block_order_start[b] <= position)
        found = b;
    return found;
  endfunction

  function automatic string describe_result(input logic [63:0] word);
    return $sformatf("best %0d index %0d tag %h cost %h", word[63], word[62:56], word[55:32], word[31:0]);
  endfunction

  // ==========================================================================
  // Run settings
  // ==========================================================================
  int cand_gap_percent    = 0;
  int nbr_gap_percent     = 0;
  int res_low_percent     = 0;
  int res_low_max         = 0;
  int axi_ready_delay_max = 0;
  int bad_end_set         = -1;
  int bad_end_clear       = -1;
  int cfg_reset_block     = -1;
  int gap_blocks          = 0;

  // one candidate beat held back until a chosen edge
  int          held_beat        = -1;
  int          held_result      = -1;
  int unsigned held_until       = 0;
  int unsigned held_taken_edge  = 0;
  int unsigned held_result_edge = 0;

  // planned consumer stall, first and last edge with res_ready low
  int unsigned ready_low_first  = '1;
  int unsigned ready_low_last   = 0;

  // ==========================================================================
  // Core-side drivers and result checker
  // ==========================================================================
  bit          traffic_go        = 1'b0;
  bit          core_reset_hold   = 1'b1;
  bit          core_applied      = 1'b0;
  int          restart_block     = 0;
  int unsigned core_release_edge = 0;
  bit          res_stall         = 1'b0;
  int          configured_block  = -1;

  int          cand_next         = 0;
  int          nbr_next          = 0;
  int          res_next          = 0;

  // counts since the initial reset or the last restart
  int          cands_started     = 0;
  int          cands_finished    = 0;
  int          results_taken     = 0;
  int          last_beat_edge    [0:MAX_RES-1];
  bit          prev_block_valid  = 1'b0;
  int          prev_block_size   = 0;
  int unsigned prev_block_edge   = 0;

  // what CAND_COUNT and RESULT_COUNT must hold
  int          cand_counter      = 0;
  int          result_counter    = 0;

  // statistics
  int          beats_accepted    = 0;
  int unsigned rate_first_edge   = 0;
  int unsigned rate_last_edge    = 0;
  int          results_checked   = 0;
  int          latency_max       = 0;
  int          latency_checked   = 0;
  int          ready_run         = 0;
  int          res_low_left      = 0;
  int          cand_blocked_run  = 0;
  int          core_low_run      = 0;
  int          idle_cycles       = 0;
  int          flight_peak       = 0;
  int          cand_idle_cycles  = 0;
  int          cand_stall_cycles = 0;
  logic [63:0] cand_events       = '0;
  logic [63:0] result_events     = '0;

  // candidate sender stopped before this block, neighbour sender quiet up to
  // this edge
  int          cand_hold_block   = -1;
  int unsigned nbr_quiet_until   = 0;

  // refusals of a word while every slot holds a stored block
  bit          count_full        = 1'b0;
  int          full_refusals     = 0;

  function automatic bit may_offer_candidate(input int beat);
    int block;

    if (!traffic_go || beat >= cand_total)
      return 1'b0;
    block = beat_block[beat];
    if (beat == block_cand_first[block] && configured_block != block)
      return 1'b0;
    if (beat == block_cand_first[block] && block == cand_hold_block)
      return 1'b0;
    if (beat == held_beat && cycle + 1 < held_until)
      return 1'b0;
    return $urandom_range(99) >= cand_gap_percent;
  endfunction

  function automatic bit may_offer_neighbour(input int position);
    if (!traffic_go || position >= nbr_order_total)
      return 1'b0;
    if (cycle < nbr_quiet_until)
      return 1'b0;
    return $urandom_range(99) >= nbr_gap_percent;
  endfunction

  function automatic bit is_last_word(input int record);
    int block;

    block = record_block[record];
    return record == block_nbr_first[block] + 1 + block_beats[block];
  endfunction

  // Blocks since the last restart whose words have all been taken and whose
  // last beat has not. This holds only for the normal neighbour order.
  function automatic int blocks_stored();
    int stored;

    stored = 0;
    for (int b = restart_block; b < block_total; b++)
      if (block_order_start[b] + 2 + block_beats[b] <= nbr_next &&
          block_cand_first[b] + block_candidates[b] * block_beats[b] > cand_next)
        stored++;
    return stored;
  endfunction

  always @(posedge core_clk) begin : core_side
    bit take_cand;
    bit take_nbr;
    bit take_res;
    int cand_after;
    int nbr_after;
    int ready_now;
    int latency;
    int block;
    int record;
    int in_flight;

    // Outputs are not judged before the first reset has acted, because a
    // gate-level run may start from random flop values.
    cycle <= cycle + 1;
    take_cand = core_applied && cand_valid && cand_ready === 1'b1;
    take_nbr  = core_applied && nbr_valid && nbr_ready === 1'b1;
    take_res  = core_applied && res_valid === 1'b1 && res_ready;

    // results in order
    ready_now = res_ready ? ready_run + 1 : 0;
    ready_run <= ready_now;
    if (take_res) begin
      if (res_next >= res_total) begin
        fail($sformatf("unexpected result %h (%s)", res_data, describe_result(res_data)));
      end else if (res_data !== res_mem[res_next]) begin
        fail($sformatf("result %0d (block %0d): expected %h (%s), seen %h (%s)",
                       res_next, result_block[res_next], res_mem[res_next],
                       describe_result(res_mem[res_next]), res_data, describe_result(res_data)));
      end
      if (results_taken >= cands_finished) begin
        fail($sformatf("result %0d transferred before its candidate's last beat", res_next));
      end else begin
        latency = cycle - last_beat_edge[results_taken];
        if (ready_now >= latency + READY_HISTORY + 1) begin
          latency_checked <= latency_checked + 1;
          if (latency > latency_max)
            latency_max <= latency;
          if (latency > LATENCY_LIMIT)
            fail($sformatf("result %0d took %0d cycles from its last beat (limit %0d)",
                           res_next, latency, LATENCY_LIMIT));
          // An idle result port passes every result on after exactly the
          // implemented latency, with nothing queued ahead of it.
          else if (latency != LATENCY_BUILT)
            fail($sformatf("result %0d took %0d cycles from its last beat (implemented %0d)",
                           res_next, latency, LATENCY_BUILT));
        end
      end
      if (res_next == held_result)
        held_result_edge <= cycle;
      res_next        <= res_next + 1;
      results_taken   <= results_taken + 1;
      result_counter  <= result_counter + 1;
      results_checked <= results_checked + 1;
    end

    // candidate bookkeeping
    cand_after = cand_next;
    if (take_cand) begin
      block = beat_block[cand_next];
      if (cand_next == held_beat)
        held_taken_edge <= cycle;
      if (beats_accepted == 0)
        rate_first_edge <= cycle;
      rate_last_edge <= cycle;
      beats_accepted <= beats_accepted + 1;
      if (beat_first[cand_next]) begin
        cands_started <= cands_started + 1;
        in_flight = cands_started + 1 - results_taken - (take_res ? 1 : 0);
        if (in_flight > FLIGHT_LIMIT)
          fail($sformatf("candidate accepted with %0d candidates in flight", in_flight - 1));
        if (in_flight > flight_peak)
          flight_peak <= in_flight;
        if (cand_next == block_cand_first[block] && prev_block_valid &&
            block_size[block] != prev_block_size && cycle - prev_block_edge < SIZE_GAP)
          fail($sformatf("block %0d changed size %0d cycles after the previous block's last beat",
                         block, cycle - prev_block_edge));
      end
      if (beat_last[cand_next]) begin
        last_beat_edge[cands_finished] <= cycle;
        cands_finished                 <= cands_finished + 1;
        cand_counter                   <= cand_counter + 1;
        if (cand_next == block_cand_first[block] + block_candidates[block] * block_beats[block] - 1) begin
          prev_block_valid <= 1'b1;
          prev_block_size  <= block_size[block];
          prev_block_edge  <= cycle;
        end
      end
      cand_after = cand_next + 1;
    end
    cand_blocked_run <= (cand_valid && cand_ready === 1'b0) ? cand_blocked_run + 1 : 0;
    cand_events      <= {cand_events[62:0], take_cand && beat_last[cand_next]};
    result_events    <= {result_events[62:0], take_res};

    // Inside a block only the in-flight limit may hold the port.
    if (core_applied && core_rst_n && !core_reset_hold && cand_next < cand_total &&
        cand_next > block_cand_first[beat_block[cand_next]] &&
        cands_started - results_taken < FLIGHT_LIMIT && cand_ready !== 1'b1)
      fail($sformatf("cand_ready low inside block %0d with %0d candidates in flight",
                     beat_block[cand_next], cands_started - results_taken));
    if (beats_accepted > 0 && cand_next < cand_total) begin
      if (!cand_valid)
        cand_idle_cycles <= cand_idle_cycles + 1;
      else if (cand_ready !== 1'b1)
        cand_stall_cycles <= cand_stall_cycles + 1;
      // cycles in which cand_ready is low before a block's first beat
      if (cand_ready !== 1'b1 && cand_next == block_cand_first[beat_block[cand_next]])
        block_wait[beat_block[cand_next]] <= block_wait[beat_block[cand_next]] + 1;
    end

    // neighbour bookkeeping
    nbr_after = nbr_next;
    if (take_nbr) begin
      nbr_after = nbr_next + 1;
      record    = nbr_order[nbr_next];
      if (gap_blocks > 0 && record >= 0 && is_last_word(record) &&
          (record_block[record] + 1) % gap_blocks == 0)
        nbr_quiet_until = cycle + GAP_CYCLES;
    end
    if (count_full && core_applied && nbr_valid && !nbr_motion && nbr_ready === 1'b0 &&
        blocks_stored() == PRED_SLOTS)
      full_refusals <= full_refusals + 1;

    // core reset and senders
    core_low_run <= core_rst_n ? 0 : core_low_run + 1;
    if (!core_rst_n && core_low_run >= 3)
      core_applied <= 1'b1;
    if (core_reset_hold) begin
      drive_core_rst_n <= 1'b0;
      drive_cand_valid <= 1'b0;
      drive_nbr_valid  <= 1'b0;
      if (core_rst_n) begin
        cand_after = block_cand_first[restart_block];
        nbr_after  = block_order_start[restart_block];
      end
      if (core_low_run >= 3) begin
        cand_counter   <= 0;
        result_counter <= 0;
      end
    end else begin
      if (!core_rst_n) begin
        drive_core_rst_n  <= 1'b1;
        core_release_edge <= cycle;
        res_next          <= block_res_first[restart_block];
        results_taken     <= 0;
        cands_started     <= 0;
        cands_finished    <= 0;
        prev_block_valid  <= 1'b0;
      end

      if (cand_valid && !take_cand) begin
        drive_cand_valid <= 1'b1;
      end else if (may_offer_candidate(cand_after)) begin
        drive_cand_valid     <= 1'b1;
        drive_cand_pred      <= cand_mem[cand_after][639:320];
        drive_cand_src       <= cand_mem[cand_after][319:0];
        drive_cand_index     <= cand_mem[cand_after][662:656];
        drive_cand_rate      <= cand_mem[cand_after][655:640];
        drive_cand_block_end <= (cand_after == bad_end_set)   ? 1'b1 :
                                (cand_after == bad_end_clear) ? 1'b0 : cand_mem[cand_after][663];
      end else begin
        drive_cand_valid <= 1'b0;
      end

      if (nbr_valid && !take_nbr) begin
        drive_nbr_valid <= 1'b1;
      end else if (may_offer_neighbour(nbr_after)) begin
        record           = nbr_order[nbr_after];
        drive_nbr_valid  <= 1'b1;
        drive_nbr_motion <= (record < 0) ? 1'b0 : nbr_mem[record][512];
        drive_nbr_data   <= (record < 0) ? STRAY_WORD : nbr_mem[record][511:0];
      end else begin
        drive_nbr_valid <= 1'b0;
      end
    end
    cand_next <= cand_after;
    nbr_next  <= nbr_after;

    // result consumer
    if (res_stall || (cycle + 1 >= ready_low_first && cycle + 1 <= ready_low_last)) begin
      drive_res_ready <= 1'b0;
    end else if (res_low_left > 0) begin
      drive_res_ready <= 1'b0;
      res_low_left    <= res_low_left - 1;
    end else if (res_low_percent > 0 && $urandom_range(99) < res_low_percent) begin
      drive_res_ready <= 1'b0;
      res_low_left    <= $urandom_range(res_low_max - 1);
    end else begin
      drive_res_ready <= 1'b1;
    end

    // progress watchdog
    if (take_cand || take_nbr || take_res || core_reset_hold || !traffic_go)
      idle_cycles <= 0;
    else
      idle_cycles <= idle_cycles + 1;
    if (idle_cycles == IDLE_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles (candidate beat %0d of %0d, neighbour beat %0d of %0d, result %0d of %0d)",
                     IDLE_LIMIT, cand_next, cand_total, nbr_next, nbr_order_total, res_next, res_total));
      finish_run();
    end
  end

  always @(negedge core_clk)
    if (cfg_clk_en !== axi_clk)
      fail("cfg_clk_en is out of phase with the master clock");

  function automatic int in_flight_now();
    return cands_started - results_taken;
  endfunction

  // ==========================================================================
  // COST_SAT model
  // ==========================================================================
  // A result whose expected cost is 0xFFFFFFFF sets the bit at the edge that
  // loads it, LATENCY_BUILT - 1 edges after its candidate's last beat, since
  // nothing behind the input register stalls. A clear acts at the first core
  // edge after its write and loses to a set at that edge.
  int unsigned ceiling_loads [$];
  int unsigned sat_clear_edge   = '1;
  bit          cost_sat         = 1'b0;
  logic [63:0] cost_sat_history = '0;

  function automatic int result_of_beat(input int beat);
    int block;

    block = beat_block[beat];
    return block_res_first[block] + (beat - block_cand_first[block]) / block_beats[block];
  endfunction

  always @(posedge core_clk) begin : cost_sat_model
    bit set;
    bit next;

    if (core_applied && cand_valid && cand_ready === 1'b1 && beat_last[cand_next] &&
        res_mem[result_of_beat(cand_next)][31:0] === 32'hFFFF_FFFF)
      ceiling_loads.push_back(cycle + LATENCY_BUILT - 1);

    set = 1'b0;
    while (ceiling_loads.size() > 0 && ceiling_loads[0] <= cycle) begin
      if (ceiling_loads[0] == cycle)
        set = 1'b1;
      void'(ceiling_loads.pop_front());
    end

    // The core reset acts two edges after the port falls and drops every
    // result in flight.
    if (!core_rst_n && core_low_run >= 2) begin
      ceiling_loads.delete();
      next = 1'b0;
    end else begin
      next = set | (cost_sat & (cycle != sat_clear_edge));
    end
    cost_sat         <= next;
    cost_sat_history <= {cost_sat_history[62:0], next};
  end

  // value after an edge of the last 64
  function automatic bit cost_sat_at(input int unsigned edge_number);
    return cost_sat_history[cycle - 1 - edge_number];
  endfunction

  function automatic bit cost_sat_known(input int unsigned edge_number);
    return edge_number < cycle && cycle - 1 - edge_number < 64;
  endfunction

  // ==========================================================================
  // RES_STALL model
  // ==========================================================================
  // The bit is set at every edge at which res_valid is 1 and res_ready is 0.
  // A read takes the value after its transfer edge as it would be without a
  // core reset, so the history keeps that value, while the bit itself is 0
  // from the first edge at which the reset acts.
  int unsigned stall_clear_edge   = '1;
  int unsigned core_reset_edge    = 0;
  bit          res_stall_bit      = 1'b0;
  logic [63:0] res_stall_history  = '0;

  always @(posedge core_clk) begin : res_stall_model
    bit next;

    next = (res_valid === 1'b1 && res_ready === 1'b0) ||
           (res_stall_bit && cycle != stall_clear_edge);
    res_stall_history <= {res_stall_history[62:0], next};
    if (!core_rst_n && core_low_run >= 2) begin
      if (core_low_run == 2)
        core_reset_edge <= cycle;
      res_stall_bit <= 1'b0;
    end else begin
      res_stall_bit <= next;
    end
  end

  // value a read transferred at an edge of the last 64 returns
  function automatic bit res_stall_at(input int unsigned edge_number);
    return res_stall_history[cycle - 1 - edge_number];
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  // Every task starts and returns in the time step of a master clock edge.
  bit          axi_busy        = 1'b0;
  logic [31:0] written_ctrl    = CTRL_RESET;
  logic [31:0] written_lambda  = LAMBDA_RESET;
  int unsigned read_edge       = 0;
  int unsigned write_done_edge = 0;
  int          read_cand_count = 0;
  int          read_res_count  = 0;

  task automatic axi_lock();
    while (axi_busy)
      @(posedge axi_clk);
    axi_busy = 1'b1;
  endtask

  task automatic axi_unlock();
    axi_busy = 1'b0;
  endtask

  task automatic axi_timeout(input string what, input int waited);
    if (waited > AXI_TIMEOUT) begin
      fail({"AXI4-Lite ", what, " not answered"});
      finish_run();
    end
  endtask

  function automatic int ready_delay();
    return (axi_ready_delay_max == 0) ? 0 : $urandom_range(axi_ready_delay_max);
  endfunction

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input int order, output logic [1:0] response);
    bit address_done;
    bit data_done;
    int gap;
    int delay;
    int waited;

    address_done = 1'b0;
    data_done    = 1'b0;
    gap          = 2 + $urandom_range(2);
    delay        = ready_delay();
    if (order != W_FIRST) begin
      drive_s_axi_awvalid <= 1'b1;
      drive_s_axi_awaddr  <= address;
    end
    if (order != AW_FIRST) begin
      drive_s_axi_wvalid <= 1'b1;
      drive_s_axi_wdata  <= data;
      drive_s_axi_wstrb  <= strobe;
    end
    drive_s_axi_bready <= (delay == 0);

    // address and data
    waited = 0;
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      waited++;
      axi_timeout("write", waited);
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_done = 1'b1;
        drive_s_axi_awvalid <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_done = 1'b1;
        drive_s_axi_wvalid <= 1'b0;
      end
      if (address_done && data_done)
        write_done_edge = cycle;
      if ((order == AW_FIRST && address_done && !data_done && !s_axi_wvalid) ||
          (order == W_FIRST && data_done && !address_done && !s_axi_awvalid))
        gap--;
      if (order == AW_FIRST && address_done && !data_done && !s_axi_wvalid && gap == 0) begin
        drive_s_axi_wvalid <= 1'b1;
        drive_s_axi_wdata  <= data;
        drive_s_axi_wstrb  <= strobe;
      end
      if (order == W_FIRST && data_done && !address_done && !s_axi_awvalid && gap == 0) begin
        drive_s_axi_awvalid <= 1'b1;
        drive_s_axi_awaddr  <= address;
      end
    end

    // COST_SAT and RES_STALL clears for the models
    if (address == ADDR_STATUS && strobe[0] && data[3])
      sat_clear_edge = write_done_edge + 1;
    if (address == ADDR_STATUS && strobe[0] && data[4])
      stall_clear_edge = write_done_edge + 1;

    // response
    waited = 0;
    forever begin
      @(posedge axi_clk);
      waited++;
      axi_timeout("write response", waited);
      if (s_axi_bvalid === 1'b1 && s_axi_bready)
        break;
      if (s_axi_bvalid === 1'b1) begin
        delay--;
        if (delay <= 0)
          drive_s_axi_bready <= 1'b1;
      end
    end
    response = s_axi_bresp;
    drive_s_axi_bready <= 1'b0;
  endtask

  // The counts that a counter read must return are taken at the edge that
  // accepts the address, before that edge's own events.
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    int delay;
    int waited;

    delay = ready_delay();
    drive_s_axi_arvalid <= 1'b1;
    drive_s_axi_araddr  <= address;
    drive_s_axi_rready  <= (delay == 0);
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
      axi_timeout("read address", waited);
    end while (!(s_axi_arvalid && s_axi_arready === 1'b1));
    drive_s_axi_arvalid <= 1'b0;
    read_edge       = cycle;
    read_cand_count = cand_counter;
    read_res_count  = result_counter;

    waited = 0;
    forever begin
      @(posedge axi_clk);
      waited++;
      axi_timeout("read data", waited);
      if (s_axi_rvalid === 1'b1 && s_axi_rready)
        break;
      if (s_axi_rvalid === 1'b1) begin
        delay--;
        if (delay <= 0)
          drive_s_axi_rready <= 1'b1;
      end
    end
    data     = s_axi_rdata;
    response = s_axi_rresp;
    drive_s_axi_rready <= 1'b0;
  endtask

  function automatic string register_name(input logic [11:0] address);
    case (address)
      ADDR_ID:           return "ID";
      ADDR_CTRL:         return "CTRL";
      ADDR_LAMBDA:       return "LAMBDA";
      ADDR_STATUS:       return "STATUS";
      ADDR_CAND_COUNT:   return "CAND_COUNT";
      ADDR_RESULT_COUNT: return "RESULT_COUNT";
      default:           return $sformatf("address %h", address);
    endcase
  endfunction

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input int order,
                              input logic [1:0] expected_response);
    logic [1:0] response;

    axi_write(address, data, strobe, order, response);
    if (response !== expected_response)
      fail($sformatf("write of %h (strobe %b) to %s answered %b, expected %b",
                     data, strobe, register_name(address), response, expected_response));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected,
                             input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;

    axi_read(address, data, response);
    if (response !== expected_response || data !== expected)
      fail($sformatf("read of %s gave %h (%b), expected %h (%b)",
                     register_name(address), data, response, expected, expected_response));
  endtask

  task automatic locked_read_expect(input logic [11:0] address, input logic [31:0] expected);
    axi_lock();
    read_expect(address, expected, OKAY);
    axi_unlock();
  endtask

  int counter_reads       = 0;
  int counter_reads_event = 0;

  function automatic bit event_at(input logic [63:0] history, input int unsigned edge_number);
    int age;

    age = cycle - 1 - edge_number;
    return age >= 0 && age < 64 && history[age];
  endfunction

  task automatic check_counters_locked();
    logic [31:0] data;
    logic [1:0]  response;

    axi_read(ADDR_CAND_COUNT, data, response);
    counter_reads++;
    if (event_at(cand_events, read_edge))
      counter_reads_event++;
    if (response !== OKAY || data !== read_cand_count)
      fail($sformatf("CAND_COUNT read at cycle %0d gave %0d (%b), expected %0d",
                     read_edge, data, response, read_cand_count));

    axi_read(ADDR_RESULT_COUNT, data, response);
    counter_reads++;
    if (event_at(result_events, read_edge))
      counter_reads_event++;
    if (response !== OKAY || data !== read_res_count)
      fail($sformatf("RESULT_COUNT read at cycle %0d gave %0d (%b), expected %0d",
                     read_edge, data, response, read_res_count));
  endtask

  task automatic check_counters();
    axi_lock();
    check_counters_locked();
    axi_unlock();
  endtask

  // ==========================================================================
  // Block configuration writer
  // ==========================================================================
  // A block's LAMBDA and CTRL are written once the block before it has
  // started, so the write lands while that block is being scored.
  bit writer_enable    = 1'b0;
  bit cfg_reset_done   = 1'b0;
  int cfg_reset_beats  = 0;
  int config_blocks    = 0;
  int config_mid_block = 0;

  function automatic int config_target();
    int block;

    if (cand_next >= cand_total)
      return -1;
    block = beat_block[cand_next];
    if (cand_next == block_cand_first[block])
      return block;
    return (block + 1 < block_total) ? block + 1 : -1;
  endfunction

  task automatic write_block_config(input int block);
    if (block_lambda[block] !== written_lambda) begin
      write_expect(ADDR_LAMBDA, block_lambda[block], 4'hF, TOGETHER, OKAY);
      written_lambda = block_lambda[block];
    end
    if (block_ctrl[block] !== written_ctrl) begin
      write_expect(ADDR_CTRL, block_ctrl[block], 4'hF, TOGETHER, OKAY);
      written_ctrl = block_ctrl[block];
    end
  endtask

  // Configuration reset while the previous block is scored. The master holds
  // the lock, so no transaction is open when the reset falls.
  task automatic cfg_reset_sequence();
    int beats_before;

    write_expect(ADDR_LAMBDA, 32'h5EED_F00D, 4'hF, TOGETHER, OKAY);
    write_expect(ADDR_CTRL, 32'h0, 4'hF, TOGETHER, OKAY);
    read_expect(ADDR_LAMBDA, 32'h5EED_F00D, OKAY);
    read_expect(ADDR_CTRL, 32'h0, OKAY);

    beats_before = beats_accepted;
    drive_cfg_rst_n <= 1'b0;
    repeat (6)
      @(posedge axi_clk);
    drive_cfg_rst_n <= 1'b1;

    // access in the first cycle after the rise
    read_expect(ADDR_CTRL, CTRL_RESET, OKAY);
    read_expect(ADDR_LAMBDA, LAMBDA_RESET, OKAY);
    check_counters_locked();
    written_ctrl    = CTRL_RESET;
    written_lambda  = LAMBDA_RESET;
    cfg_reset_beats = beats_accepted - beats_before;
    cfg_reset_done  = 1'b1;
  endtask

  initial begin : config_writer
    int target;

    forever begin
      @(posedge axi_clk);
      target = config_target();
      if (writer_enable && target >= 0 && target != configured_block) begin
        axi_lock();
        if (target == cfg_reset_block && !cfg_reset_done)
          cfg_reset_sequence();
        write_block_config(target);
        axi_unlock();
        configured_block <= target;
        if (target > 0 && (block_lambda[target] !== block_lambda[target - 1] ||
                           block_ctrl[target] !== block_ctrl[target - 1])) begin
          config_blocks++;
          if (cand_next < cand_total && beat_block[cand_next] == target - 1 &&
              cand_next > block_cand_first[target - 1])
            config_mid_block++;
        end
      end
    end
  end

  // ==========================================================================
  // Sequencing tasks
  // ==========================================================================
  task automatic core_cycles(input int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic start_traffic();
    writer_enable = 1'b1;
    @(posedge core_clk);
    traffic_go <= 1'b1;
  endtask

  task automatic wait_traffic_end();
    while (!(res_next >= res_total && cand_next >= cand_total && nbr_next >= nbr_order_total))
      @(posedge core_clk);
    core_cycles(40);
  endtask

  // The error bits are given, and COST_SAT and RES_STALL are taken from their
  // models at the read's transfer edge.
  task automatic read_status_expect(input logic [2:0] error_bits);
    logic [31:0] data;
    logic [1:0]  response;
    logic [31:0] expected;

    axi_read(ADDR_STATUS, data, response);
    if (!cost_sat_known(read_edge)) begin
      fail($sformatf("STATUS read at cycle %0d answered too late for the status models", read_edge));
      return;
    end
    expected = {27'd0, res_stall_at(read_edge), cost_sat_at(read_edge), error_bits};
    if (response !== OKAY || data !== expected)
      fail($sformatf("read of STATUS at cycle %0d gave %h (%b), expected %h",
                     read_edge, data, response, expected));
  endtask

  task automatic check_status(input logic [2:0] error_bits);
    axi_lock();
    read_status_expect(error_bits);
    axi_unlock();
  endtask

  // A STATUS value given in full must agree with both models.
  task automatic check_status_models(input logic [31:0] expected);
    if (!cost_sat_known(read_edge) || cost_sat_at(read_edge) !== expected[3] ||
        res_stall_at(read_edge) !== expected[4])
      fail($sformatf("status models disagree with the expected %h at edge %0d", expected, read_edge));
  endtask

  task automatic read_status_exact(input logic [31:0] expected);
    read_expect(ADDR_STATUS, expected, OKAY);
    check_status_models(expected);
  endtask

  // The stall lasts until the candidate port has been held for a while with
  // sixteen candidates in flight, so the result queue is known to be full.
  task automatic long_result_stall(input bit read_counters);
    int waited;
    bit blocked;

    res_stall <= 1'b1;
    waited  = 0;
    blocked = 1'b0;
    while (!blocked && cand_next < cand_total && waited < 3000) begin
      @(posedge core_clk);
      waited++;
      blocked = in_flight_now() == FLIGHT_LIMIT && cand_blocked_run >= 24;
      if (read_counters && waited % 200 == 100)
        check_counters();
    end
    if (!blocked && cand_next < cand_total)
      fail($sformatf("cand_ready did not fall in a %0d-cycle result stall with %0d candidates in flight",
                     waited, in_flight_now()));
    $display("result stall of %0d cycles, %0d candidates in flight", waited, in_flight_now());
    if (read_counters)
      check_counters();
    @(posedge core_clk);
    res_stall <= 1'b0;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic run_plain();
    start_traffic();
    wait_traffic_end();
  endtask

  // Pixels accepted over the cycles from the first beat to the last, both
  // counted
  task automatic rate_figure(input string figure, output int span, output int pixels);
    int hundredths;

    span       = rate_last_edge - rate_first_edge + 1;
    pixels     = beats_accepted * 32;
    hundredths = (pixels * 100) / span;
    $display("candidate port: %0d beats in %0d cycles, %0d cycles not offered, %0d cycles not ready",
             beats_accepted, span, cand_idle_cycles, cand_stall_cycles);
    $display("FIGURE %s %0d.%02d", figure, hundredths / 100, hundredths % 100);
  endtask

  task automatic run_sustained();
    int span;
    int pixels;

    start_traffic();
    wait_traffic_end();
    rate_figure("pixels_per_cycle", span, pixels);
    if (pixels < 32 * span)
      fail($sformatf("sustained rate %0d pixels in %0d cycles is below 32 per cycle", pixels, span));

    // The consumer never stalls in this run, so RES_STALL must still be 0.
    axi_lock();
    read_status_exact(32'h0);
    axi_unlock();
  endtask

  task automatic run_stalls();
    start_traffic();
    while (cands_started < res_total / 3)
      @(posedge core_clk);
    long_result_stall(1'b0);

    // RES_STALL after the long stall, on chosen edges and across a core reset
    axi_lock();
    read_status_exact(32'h10);
    axi_unlock();
    stall_steps();
    stall_core_reset();
    wait_traffic_end();
  endtask

  task automatic run_registers();
    axi_lock();

    // reset values
    read_expect(ADDR_ID, ID_VALUE, OKAY);
    read_expect(ADDR_CTRL, CTRL_RESET, OKAY);
    read_expect(ADDR_LAMBDA, LAMBDA_RESET, OKAY);
    read_expect(ADDR_STATUS, 32'h0, OKAY);
    read_expect(ADDR_CAND_COUNT, 32'h0, OKAY);
    read_expect(ADDR_RESULT_COUNT, 32'h0, OKAY);

    // byte enables
    write_expect(ADDR_LAMBDA, 32'hA5A5_A5A5, 4'b1111, TOGETHER, OKAY);
    read_expect(ADDR_LAMBDA, 32'hA5A5_A5A5, OKAY);
    write_expect(ADDR_LAMBDA, 32'h1234_5678, 4'b0101, TOGETHER, OKAY);
    read_expect(ADDR_LAMBDA, 32'hA534_A578, OKAY);
    write_expect(ADDR_LAMBDA, 32'h00C0_FFEE, 4'b1010, TOGETHER, OKAY);
    read_expect(ADDR_LAMBDA, 32'h0034_FF78, OKAY);
    write_expect(ADDR_LAMBDA, 32'hFFFF_FFFF, 4'b0000, TOGETHER, OKAY);
    read_expect(ADDR_LAMBDA, 32'h0034_FF78, OKAY);
    write_expect(ADDR_CTRL, 32'hFFFF_FFFC, 4'b1111, TOGETHER, OKAY);
    read_expect(ADDR_CTRL, 32'h0, OKAY);
    write_expect(ADDR_CTRL, 32'hFFFF_FFFF, 4'b1110, TOGETHER, OKAY);
    read_expect(ADDR_CTRL, 32'h0, OKAY);
    write_expect(ADDR_CTRL, 32'hFFFF_FFFE, 4'b0001, TOGETHER, OKAY);
    read_expect(ADDR_CTRL, 32'h2, OKAY);
    write_expect(ADDR_CTRL, 32'hFFFF_FFFF, 4'b0001, TOGETHER, OKAY);
    read_expect(ADDR_CTRL, 32'h3, OKAY);

    // address before data and data before address
    write_expect(ADDR_LAMBDA, 32'h0BAD_CAFE, 4'hF, AW_FIRST, OKAY);
    read_expect(ADDR_LAMBDA, 32'h0BAD_CAFE, OKAY);
    write_expect(ADDR_LAMBDA, 32'h7654_3210, 4'hF, W_FIRST, OKAY);
    read_expect(ADDR_LAMBDA, 32'h7654_3210, OKAY);
    write_expect(ADDR_CTRL, 32'h1, 4'hF, W_FIRST, OKAY);
    read_expect(ADDR_CTRL, 32'h1, OKAY);
    write_expect(ADDR_CTRL, 32'h2, 4'hF, AW_FIRST, OKAY);
    read_expect(ADDR_CTRL, 32'h2, OKAY);

    // unaligned and unmapped addresses
    foreach (BAD_ADDRESSES[i]) begin
      read_expect(BAD_ADDRESSES[i], 32'h0, SLVERR);
      write_expect(BAD_ADDRESSES[i], 32'hFFFF_FFFF, 4'hF, TOGETHER, SLVERR);
    end
    read_expect(ADDR_CTRL, 32'h2, OKAY);
    read_expect(ADDR_LAMBDA, 32'h7654_3210, OKAY);
    read_expect(ADDR_STATUS, 32'h0, OKAY);

    // read-only registers
    write_expect(ADDR_ID, 32'h0, 4'hF, TOGETHER, OKAY);
    write_expect(ADDR_CAND_COUNT, 32'hFFFF_FFFF, 4'hF, TOGETHER, OKAY);
    write_expect(ADDR_RESULT_COUNT, 32'h0000_1234, 4'hF, AW_FIRST, OKAY);
    read_expect(ADDR_ID, ID_VALUE, OKAY);
    read_expect(ADDR_CAND_COUNT, 32'h0, OKAY);
    read_expect(ADDR_RESULT_COUNT, 32'h0, OKAY);
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, TOGETHER, OKAY);
    read_expect(ADDR_STATUS, 32'h0, OKAY);

    // read and write of one register together
    same_edge_access(ADDR_LAMBDA, 32'h7654_3210, 32'h1357_9BDF);
    read_expect(ADDR_LAMBDA, 32'h1357_9BDF, OKAY);
    same_edge_access(ADDR_CTRL, 32'h2, 32'h1);
    read_expect(ADDR_CTRL, 32'h1, OKAY);
    written_lambda = 32'h1357_9BDF;
    written_ctrl   = 32'h1;
    axi_unlock();

    // counters during traffic and across a long result stall
    start_traffic();
    while (cands_started < res_total / 3) begin
      core_cycles(20 + $urandom_range(30));
      check_counters();
    end
    long_result_stall(1'b1);
    repeat (6)
      check_counters();
    while (!(res_next >= res_total && cand_next >= cand_total)) begin
      core_cycles(20 + $urandom_range(30));
      check_counters();
    end
    wait_traffic_end();

    // totals and read-only writes with counts present
    check_counters();
    axi_lock();
    write_expect(ADDR_CAND_COUNT, 32'h0, 4'hF, TOGETHER, OKAY);
    write_expect(ADDR_RESULT_COUNT, 32'h0, 4'hF, W_FIRST, OKAY);
    read_expect(ADDR_CAND_COUNT, res_total, OKAY);
    read_expect(ADDR_RESULT_COUNT, res_total, OKAY);
    axi_unlock();
  endtask

  // AW, W and AR are offered in one cycle. The read returns the old value
  // when it is accepted no later than the write.
  task automatic same_edge_access(input logic [11:0] address, input logic [31:0] old_value,
                                  input logic [31:0] new_value);
    bit          address_done;
    bit          data_done;
    bit          read_done;
    bit          write_response_done;
    bit          read_response_done;
    bit          write_taken;
    int unsigned write_edge;
    int unsigned read_address_edge;
    logic [31:0] expected;
    logic [31:0] data;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    int          waited;

    drive_s_axi_awvalid <= 1'b1;
    drive_s_axi_awaddr  <= address;
    drive_s_axi_wvalid  <= 1'b1;
    drive_s_axi_wdata   <= new_value;
    drive_s_axi_wstrb   <= 4'hF;
    drive_s_axi_arvalid <= 1'b1;
    drive_s_axi_araddr  <= address;
    drive_s_axi_bready  <= 1'b1;
    drive_s_axi_rready  <= 1'b1;
    address_done        = 1'b0;
    data_done           = 1'b0;
    read_done           = 1'b0;
    write_response_done = 1'b0;
    read_response_done  = 1'b0;
    write_taken         = 1'b0;
    write_edge          = 0;
    read_address_edge   = 0;
    waited              = 0;
    while (!(write_response_done && read_response_done)) begin
      @(posedge axi_clk);
      waited++;
      axi_timeout("read with write", waited);
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        write_response_done = 1'b1;
        write_response      = s_axi_bresp;
        drive_s_axi_bready <= 1'b0;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        read_response_done = 1'b1;
        read_response      = s_axi_rresp;
        data               = s_axi_rdata;
        drive_s_axi_rready <= 1'b0;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_done = 1'b1;
        drive_s_axi_awvalid <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_done = 1'b1;
        drive_s_axi_wvalid <= 1'b0;
      end
      if (address_done && data_done && !write_taken) begin
        write_taken = 1'b1;
        write_edge  = cycle;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        read_done         = 1'b1;
        read_address_edge = cycle;
        drive_s_axi_arvalid <= 1'b0;
      end
    end

    expected = (read_address_edge <= write_edge) ? old_value : new_value;
    if (read_address_edge != write_edge)
      $display("note: %s read accepted at cycle %0d and write at cycle %0d, not together",
               register_name(address), read_address_edge, write_edge);
    if (write_response !== OKAY)
      fail($sformatf("write of %s beside a read answered %b", register_name(address), write_response));
    if (read_response !== OKAY || data !== expected)
      fail($sformatf("read of %s beside a write gave %h (%b), expected %h",
                     register_name(address), data, read_response, expected));
  endtask

  task automatic run_errors();
    int          bad_block;
    int          stray_position;
    int          size_block;
    logic [31:0] data;
    logic [1:0]  response;

    // one block ends on a wrong beat
    bad_block = -1;
    for (int b = block_total - 1; b >= 0; b--)
      if (block_header[b] != 3 && (bad_block < 0 || block_candidates[b] > 1))
        bad_block = b;
    bad_end_clear = block_cand_first[bad_block] + block_candidates[bad_block] * block_beats[bad_block] - 1;
    bad_end_set   = block_cand_first[bad_block] + block_beats[bad_block] - 1;
    if (bad_end_set == bad_end_clear)
      bad_end_set = block_cand_first[bad_block];
    size_block = -1;
    for (int b = 0; b < block_total; b++)
      if (block_header[b] == 3)
        size_block = b;
    if (size_block < 0)
      fail("the errors vector set has no block with size code 3");
    $display("block %0d ends on beat %0d, block %0d has size code 3, stray word before block 1",
             bad_block, bad_end_set - block_cand_first[bad_block], size_block);

    check_status(3'h0);
    start_traffic();

    // stray word
    stray_position = block_order_start[1] - 1;
    while (nbr_next <= stray_position)
      @(posedge core_clk);
    core_cycles(16);
    axi_lock();
    axi_read(ADDR_STATUS, data, response);
    axi_unlock();
    if (response !== OKAY || data[1] !== 1'b1)
      fail($sformatf("STATUS %h (%b) after a stray word, ORPHAN_WORD not set", data, response));

    wait_traffic_end();

    // sticky bits and their clearing
    axi_lock();
    read_status_expect(3'h7);
    write_expect(ADDR_STATUS, 32'h2, 4'hF, TOGETHER, OKAY);
    read_status_expect(3'h5);
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 4'h0, TOGETHER, OKAY);
    read_status_expect(3'h5);
    write_expect(ADDR_STATUS, 32'h0, 4'hF, AW_FIRST, OKAY);
    read_status_expect(3'h5);
    write_expect(ADDR_STATUS, 32'h1, 4'hF, W_FIRST, OKAY);
    read_status_expect(3'h4);
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, TOGETHER, OKAY);
    read_status_expect(3'h0);
    axi_unlock();
  endtask

  task automatic run_core_reset();
    int middle;
    int low_block;
    int reset_block;

    start_traffic();

    // mid-block in the first third of the set
    middle = block_total / 3;
    while (!(cand_next < cand_total && beat_block[cand_next] >= middle &&
             cand_next > block_cand_first[beat_block[cand_next]] && results_checked > 0))
      @(posedge core_clk);
    check_status(3'h2);
    @(posedge core_clk);
    reset_block = beat_block[cand_next];
    low_block   = neighbour_block(nbr_next) + 2;
    if (low_block > block_total - 2)
      low_block = block_total - 2;
    restart_block   <= low_block;
    core_reset_hold <= 1'b1;
    while (core_low_run < 6)
      @(posedge core_clk);
    $display("core reset at cycle %0d in block %0d after %0d results, restart at block %0d",
             cycle, reset_block, results_checked, restart_block);

    // configuration port in use during the reset
    axi_lock();
    read_expect(ADDR_ID, ID_VALUE, OKAY);
    read_expect(ADDR_STATUS, 32'h0, OKAY);
    read_expect(ADDR_CAND_COUNT, 32'h0, OKAY);
    read_expect(ADDR_RESULT_COUNT, 32'h0, OKAY);
    write_expect(ADDR_LAMBDA, written_lambda, 4'hF, TOGETHER, OKAY);
    read_expect(ADDR_LAMBDA, written_lambda, OKAY);
    read_expect(ADDR_CTRL, written_ctrl, OKAY);
    axi_unlock();
    while (configured_block != restart_block)
      @(posedge core_clk);

    // release with both senders offering at once
    @(posedge core_clk);
    core_reset_hold <= 1'b0;
    @(posedge core_clk);
    @(posedge core_clk);
    if (cand_valid !== 1'b1 || nbr_valid !== 1'b1)
      fail("senders not offering in the first cycle after the core reset");

    axi_lock();
    read_expect(ADDR_LAMBDA, written_lambda, OKAY);
    read_expect(ADDR_CTRL, written_ctrl, OKAY);
    read_expect(ADDR_STATUS, 32'h0, OKAY);
    axi_unlock();
    check_counters();
    wait_traffic_end();
    if (results_checked - (res_total - block_res_first[restart_block]) < 1)
      fail("no result was received before the core reset");
  endtask

  task automatic run_cfg_reset();
    for (int b = block_total / 3; b < block_total && cfg_reset_block < 0; b++)
      if (block_candidates[b - 1] * block_beats[b - 1] >= 32)
        cfg_reset_block = b;
    if (cfg_reset_block < 0) begin
      fail("no block of at least 32 beats for the configuration reset");
      finish_run();
    end

    start_traffic();
    wait_traffic_end();
    if (!cfg_reset_done)
      fail("configuration reset did not take place");
    else if (cfg_reset_beats == 0)
      fail("no candidate beat was accepted during the configuration reset");
    $display("configuration reset before block %0d, %0d candidate beats accepted meanwhile",
             cfg_reset_block, cfg_reset_beats);
  endtask

  // ==========================================================================
  // Prediction buffer runs
  // ==========================================================================
  // The neighbour sender pauses for GAP_CYCLES after every fourth block's
  // last word, and the deep configuration must still take 32 pixels per
  // cycle. Two slots keep the sender at most one block ahead of scoring, so
  // the fast configuration only prints its figure.
  task automatic run_fetch_gap();
    int span;
    int pixels;

    gap_blocks = GAP_BLOCKS;
    count_full = 1'b1;
    start_traffic();
    wait_traffic_end();
    rate_figure("fetch_gap_pixels_per_cycle", span, pixels);
    $display("neighbour port: %0d words refused with %0d blocks stored", full_refusals, PRED_SLOTS);
    if (PRED_SLOTS >= 4 && pixels < 32 * span)
      fail($sformatf("rate with fetch gaps %0d pixels in %0d cycles is below 32 per cycle", pixels, span));

    axi_lock();
    read_status_exact(32'h0);
    axi_unlock();
  endtask

  // Kingcup-OBMC specification, section 12.3: after 16x16 blocks of two
  // candidates, one 8x8 block of one candidate and three 32x32 blocks of one.
  // Both senders offer a beat in every cycle that the bench allows. The
  // figure is the number of cycles in which cand_ready is low between the
  // previous block's last beat and each 32x32 block's first beat. The first
  // 32x32 block follows a size change, which holds cand_ready low for
  // SIZE_GAP - 1 cycles by itself (section 2.5). With four slots the section
  // bounds the second and third by two cycles. With two slots the figures
  // are printed and not bounded.
  task automatic run_size_step();
    int span;
    int pixels;
    int found;
    int bound;
    string line;
    bit bounded;

    // +size_step_bound applies the bound with two slots too, for make
    // size-step-bad
    bounded = (PRED_SLOTS >= 4) || $test$plusargs("size_step_bound");
    start_traffic();
    wait_traffic_end();
    rate_figure("size_step_pixels_per_cycle", span, pixels);
    line = "candidate port: cycles of cand_ready low before each block from the second:";
    for (int b = 1; b < block_total; b++)
      line = {line, $sformatf(" %0d", block_wait[b])};
    $display("%s", line);
    found = 0;
    for (int b = 1; b < block_total; b++) begin
      if (block_size[b] == 2) begin
        found++;
        $display("FIGURE size_step_ready_low_32x32_%0d %0d", found, block_wait[b]);
        bound = (block_size[b - 1] != 2) ? SIZE_GAP - 1 : 2;
        if (bounded && block_wait[b] > bound)
          fail($sformatf("cand_ready low for %0d cycles before 32x32 block %0d (block %0d), above the bound of %0d",
                         block_wait[b], found, b, bound));
      end
    end
    if (found != 3)
      fail($sformatf("size_step set has %0d blocks of 32x32, expected 3", found));

    axi_lock();
    read_status_exact(32'h0);
    axi_unlock();
  endtask

  // The candidate sender stops before the block's first beat, and the
  // neighbour sender runs on until the port refuses it. The port must then
  // have taken the words of this block and of the PRED_SLOTS - 1 after it,
  // and of the next block its motion beats and exactly one word, which
  // waits in the holding register.
  task automatic fill_buffer(input int block);
    int refused;
    int expected;

    cand_hold_block = block;
    refused = 0;
    while (refused < FULL_SETTLE) begin
      @(posedge core_clk);
      if (cand_next == block_cand_first[block] && res_next == block_res_first[block] &&
          nbr_valid && !nbr_motion && nbr_ready === 1'b0)
        refused++;
      else
        refused = 0;
    end

    expected = block_order_start[block + PRED_SLOTS] + 3;
    $display("buffer full before block %0d at cycle %0d: %0d blocks stored, neighbour beat %0d refused",
             block, cycle, blocks_stored(), nbr_next);
    if (nbr_next != expected || blocks_stored() != PRED_SLOTS)
      fail($sformatf("neighbour port refused beat %0d with %0d blocks stored, expected beat %0d, the second word of block %0d, with %0d stored",
                     nbr_next, blocks_stored(), expected, block + PRED_SLOTS, PRED_SLOTS));
  endtask

  // Configuration reset with the buffer full. Nothing may move on the core
  // ports, and the master reads in the first cycle after the reset. The
  // held block takes its settings at its first beat, still to come, so they
  // are written again.
  task automatic held_cfg_reset(input int block);
    int position;

    axi_lock();
    position = nbr_next;
    drive_cfg_rst_n <= 1'b0;
    repeat (6)
      @(posedge axi_clk);
    drive_cfg_rst_n <= 1'b1;
    read_expect(ADDR_ID, ID_VALUE, OKAY);
    read_expect(ADDR_CTRL, CTRL_RESET, OKAY);
    read_expect(ADDR_LAMBDA, LAMBDA_RESET, OKAY);
    check_counters_locked();
    written_ctrl   = CTRL_RESET;
    written_lambda = LAMBDA_RESET;
    write_block_config(block);
    axi_unlock();

    $display("configuration reset with the buffer full, neighbour beat %0d still refused at cycle %0d",
             nbr_next, cycle);
    if (nbr_next != position || nbr_ready !== 1'b0 || cand_next != block_cand_first[block])
      fail($sformatf("core ports moved in a configuration reset: neighbour beat %0d, was %0d, nbr_ready %b",
                     nbr_next, position, nbr_ready));
  endtask

  // Core reset with the buffer full and a word in the holding register.
  // Both senders restart two blocks past the neighbour sender, so no word
  // left in the buffer belongs to a block that is sent again.
  task automatic held_core_reset();
    int low_block;

    low_block = neighbour_block(nbr_next) + 2;
    if (low_block > block_total - 2)
      low_block = block_total - 2;
    restart_block   <= low_block;
    core_reset_hold <= 1'b1;
    cand_hold_block = -1;
    while (core_low_run < 6)
      @(posedge core_clk);
    $display("core reset at cycle %0d with the buffer full, restart at block %0d", cycle, restart_block);

    axi_lock();
    read_expect(ADDR_STATUS, 32'h0, OKAY);
    read_expect(ADDR_CAND_COUNT, 32'h0, OKAY);
    read_expect(ADDR_RESULT_COUNT, 32'h0, OKAY);
    axi_unlock();
    while (configured_block != restart_block)
      @(posedge core_clk);

    // release with both senders offering at once
    @(posedge core_clk);
    core_reset_hold <= 1'b0;
    @(posedge core_clk);
    @(posedge core_clk);
    if (cand_valid !== 1'b1 || nbr_valid !== 1'b1)
      fail("senders not offering in the first cycle after the core reset");
  endtask

  task automatic run_buffer_full();
    int first;
    int second;

    // The first hold is on a block with both blends on, whose first word a
    // stray write into a full slot would replace.
    first = -1;
    for (int b = block_total / 4; b < block_total && first < 0; b++)
      if (block_ctrl[b] == 32'h3)
        first = b;
    second = first + PRED_SLOTS + 1;
    if (first < 0 || second + PRED_SLOTS + 2 > block_total - 2) begin
      fail("the sizes vector set has no room for the buffer_full run");
      finish_run();
    end

    count_full = 1'b1;
    start_traffic();
    fill_buffer(first);
    held_cfg_reset(first);
    cand_hold_block = -1;

    fill_buffer(second);
    held_core_reset();
    wait_traffic_end();
    $display("neighbour port: %0d words refused with %0d blocks stored", full_refusals, PRED_SLOTS);
  endtask

  // ==========================================================================
  // COST_SAT run
  // ==========================================================================
  // The run writes each block's settings itself, so that no other AXI4-Lite
  // access can move a request off the edge it is placed on. The block before
  // must have taken its copy first.
  task automatic configure_block(input int block);
    while (block > 0 && cand_next <= block_cand_first[block - 1])
      @(posedge axi_clk);
    write_block_config(block);
    configured_block <= block;
  endtask

  task automatic hold_result(input int result);
    int block;

    block       = result_block[result];
    held_result = result;
    held_beat   = block_cand_first[block] + (result - block_res_first[block] + 1) * block_beats[block] - 1;
    held_until  = '1;
  endtask

  // The held beat is let go so that its result loads `lead` edges after a
  // master edge 24 edges ahead, and the task returns at that master edge. An
  // idle slave takes a request REQUEST_LEAD edges after the master edge that
  // offers it, which the callers check on every placement.
  task automatic plan_load(input int lead, output int unsigned load_edge);
    int unsigned start_edge;

    while (cand_next != held_beat)
      @(posedge core_clk);
    @(posedge axi_clk);
    start_edge = cycle + 24;
    load_edge  = start_edge + lead;
    held_until = load_edge - (LATENCY_BUILT - 1);
    while (cycle != start_edge)
      @(posedge axi_clk);
  endtask

  // With the result port idle, res_valid rises at the load edge and the
  // transfer follows at the next edge.
  task automatic check_load(input int unsigned load_edge, input bit port_idle);
    while (res_next <= held_result)
      @(posedge axi_clk);
    if (held_taken_edge != load_edge - (LATENCY_BUILT - 1) ||
        (port_idle && held_result_edge != load_edge + 1))
      fail($sformatf("result %0d missed its load edge %0d: last beat at %0d, transfer at %0d",
                     held_result, load_edge, held_taken_edge, held_result_edge));
    held_beat   = -1;
    held_result = -1;
  endtask

  // STATUS read transferred `offset` edges after the held result's load edge
  task automatic timed_status_read(input int offset, input logic [31:0] expected, input bit queued);
    int unsigned load_edge;
    logic [31:0] data;
    logic [1:0]  response;

    plan_load(REQUEST_LEAD - offset, load_edge);
    axi_read(ADDR_STATUS, data, response);
    $display("result %0d, cost %h, loads at edge %0d: STATUS read at edge %0d gives %h",
             held_result, res_mem[held_result][31:0], load_edge, read_edge, data);
    if (read_edge != load_edge + offset)
      fail($sformatf("STATUS read placed at edge %0d, not %0d", read_edge, load_edge + offset));
    if (response !== OKAY || data !== expected)
      fail($sformatf("STATUS read at edge %0d, %0d from the load of result %0d, gave %h (%b), expected %h",
                     read_edge, offset, held_result, data, response, expected));
    check_status_models(expected);

    // The result ahead still waits in the port register.
    if (queued) begin
      if (res_next != held_result - 1 || res_valid !== 1'b1)
        fail($sformatf("result %0d did not load behind a waiting result", held_result));
      res_stall <= 1'b0;
    end
    check_load(load_edge, !queued);
  endtask

  // The clear takes its first core edge after the write transfer.
  task automatic timed_status_clear();
    int unsigned load_edge;

    plan_load(REQUEST_LEAD + 1, load_edge);
    write_expect(ADDR_STATUS, 32'h8, 4'hF, TOGETHER, OKAY);
    $display("result %0d, cost %h, loads at edge %0d: STATUS clear written at edge %0d",
             held_result, res_mem[held_result][31:0], load_edge, write_done_edge);
    if (write_done_edge + 1 != load_edge)
      fail($sformatf("STATUS clear placed at edge %0d, not %0d", write_done_edge + 1, load_edge));
    check_load(load_edge, 1'b1);
  endtask

  task automatic run_cost_sat();
    int          last_beat;
    int unsigned dropped_load;
    int          beats_before;
    int          last_ceiling;
    bit          layout_ok;

    // results the sequence is written for
    last_ceiling = block_res_first[38] + 1;
    layout_ok    = block_total == 40 && res_total == 49 && res_mem[0][31:0] === 32'h0 &&
                   res_mem[1][31:0] === 32'hFFFF_FFFE;
    for (int r = 0; r < res_total; r++)
      if ((res_mem[r][31:0] === 32'hFFFF_FFFF) != (r inside {2, 4, 5, 7, 10, 11, last_ceiling}))
        layout_ok = 1'b0;
    for (int b = 7; b < 38; b++)
      if (res_mem[block_res_first[b]][31:0] !== ~(32'd1 << (b - 6)))
        layout_ok = 1'b0;
    if (!layout_ok) begin
      fail("the ceiling vector set does not have the layout of the cost_sat run");
      finish_run();
    end

    traffic_go <= 1'b1;

    // one below the ceiling, read at its load edge
    hold_result(1);
    configure_block(0);
    timed_status_read(0, 32'h0, 1'b0);
    read_status_exact(32'h0);

    // exactly 2^32 - 1, read at the master edge before its load edge
    hold_result(2);
    configure_block(1);
    timed_status_read(-2, 32'h0, 1'b0);
    read_status_exact(32'h8);

    // writes that leave the bit
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 4'b1110, TOGETHER, OKAY);
    read_status_exact(32'h8);
    write_expect(ADDR_STATUS, 32'h0, 4'hF, TOGETHER, OKAY);
    read_status_exact(32'h8);
    write_expect(ADDR_STATUS, 32'h7, 4'hF, AW_FIRST, OKAY);
    read_status_exact(32'h8);

    // The cost register still holds the ceiling here.
    write_expect(ADDR_STATUS, 32'h8, 4'b0001, TOGETHER, OKAY);
    read_status_exact(32'h0);

    // clamped term with SATD 0, read at its load edge
    hold_result(4);
    configure_block(2);
    timed_status_read(0, 32'h8, 1'b0);

    // clamped term with SATD above 0, cleared at its load edge
    hold_result(5);
    configure_block(3);
    timed_status_clear();
    read_status_exact(32'h8);
    write_expect(ADDR_STATUS, 32'h8, 4'hF, W_FIRST, OKAY);
    read_status_exact(32'h0);

    // sum across the ceiling, loaded into the queue while the result ahead
    // waits, which sets RES_STALL
    hold_result(7);
    res_stall <= 1'b1;
    configure_block(4);
    timed_status_read(0, 32'h18, 1'b1);

    // configuration reset in mid-traffic
    configure_block(5);
    while (cand_next <= block_cand_first[5])
      @(posedge core_clk);
    @(posedge axi_clk);
    beats_before = beats_accepted;
    drive_cfg_rst_n <= 1'b0;
    repeat (6)
      @(posedge axi_clk);
    drive_cfg_rst_n <= 1'b1;
    read_status_exact(32'h18);
    read_expect(ADDR_CTRL, CTRL_RESET, OKAY);
    read_expect(ADDR_LAMBDA, LAMBDA_RESET, OKAY);
    written_ctrl   = CTRL_RESET;
    written_lambda = LAMBDA_RESET;
    if (beats_accepted == beats_before)
      fail("no candidate beat was accepted during the configuration reset");

    // core reset in mid-traffic, a clamped result in flight
    configure_block(6);
    last_beat = block_cand_first[6] + block_beats[6] - 1;
    while (cand_next <= last_beat)
      @(posedge core_clk);
    dropped_load    = cycle + LATENCY_BUILT;
    restart_block   <= 7;
    core_reset_hold <= 1'b1;
    while (core_low_run < 6)
      @(posedge axi_clk);
    $display("core reset at cycle %0d with result %0d in flight", cycle, block_res_first[6]);
    read_status_exact(32'h0);
    configure_block(7);

    // The port rises at a master edge, where the read starts.
    @(posedge axi_clk);
    @(posedge core_clk);
    core_reset_hold <= 1'b0;
    @(posedge axi_clk);
    read_status_exact(32'h0);
    while (cycle <= dropped_load)
      @(posedge axi_clk);
    read_status_exact(32'h0);

    // the ceiling with one bit cleared, bit 1 to bit 31
    for (int b = 8; b < 38; b++)
      configure_block(b);
    while (res_next < block_res_first[38])
      @(posedge axi_clk);
    read_status_exact(32'h0);

    // a clamped cost, read at the edge just before its load edge
    hold_result(last_ceiling);
    configure_block(38);
    timed_status_read(-1, 32'h0, 1'b0);
    read_status_exact(32'h8);

    configure_block(39);
    wait_traffic_end();
  endtask

  // ==========================================================================
  // RES_STALL steps of the stalls run
  // ==========================================================================
  // Each step holds back the last beat of the candidate after the current one
  // and keeps res_ready low from two edges after the plan up to the edge
  // after that result's load edge. The port is empty until the load, so the
  // result waits at that one edge, the set edge, and is taken at the next.
  // The master holds the lock from the held beat to the end of the step.
  task automatic hold_coming_result();
    int result;

    result = (cand_next < cand_total) ? result_of_beat(cand_next) + 1 : res_total;
    if (result >= res_total) begin
      fail("no candidate left for a RES_STALL step");
      finish_run();
    end
    hold_result(result);
    while (cand_next != held_beat)
      @(posedge core_clk);
    axi_lock();
  endtask

  task automatic plan_stalled_load(input int lead, output int unsigned load_edge);
    plan_load(lead, load_edge);
    ready_low_first <= cycle + 2;
    ready_low_last  <= load_edge + 1;
  endtask

  task automatic check_stalled_load(input int unsigned load_edge);
    int result;

    result = held_result;
    check_load(load_edge, 1'b0);
    if (held_result_edge != load_edge + 2)
      fail($sformatf("result %0d was taken at edge %0d, not at %0d after one waiting edge",
                     result, held_result_edge, load_edge + 2));
  endtask

  // STATUS read transferred `offset` edges after the held result's set edge
  task automatic timed_stall_read(input int offset, input logic [31:0] expected);
    int unsigned load_edge;
    logic [31:0] data;
    logic [1:0]  response;

    plan_stalled_load(REQUEST_LEAD - 1 - offset, load_edge);
    axi_read(ADDR_STATUS, data, response);
    $display("result %0d waits at edge %0d: STATUS read at edge %0d gives %h",
             held_result, load_edge + 1, read_edge, data);
    if (read_edge != load_edge + 1 + offset)
      fail($sformatf("STATUS read placed at edge %0d, not %0d", read_edge, load_edge + 1 + offset));
    if (response !== OKAY || data !== expected)
      fail($sformatf("STATUS read at edge %0d, %0d from the set edge of result %0d, gave %h (%b), expected %h",
                     read_edge, offset, held_result, data, response, expected));
    check_status_models(expected);
    check_stalled_load(load_edge);
  endtask

  // The clear takes its first core edge at the set edge.
  task automatic timed_stall_clear();
    int unsigned load_edge;

    plan_stalled_load(REQUEST_LEAD, load_edge);
    write_expect(ADDR_STATUS, 32'h10, 4'hF, TOGETHER, OKAY);
    $display("result %0d waits at edge %0d: STATUS clear written at edge %0d",
             held_result, load_edge + 1, write_done_edge);
    if (write_done_edge + 1 != load_edge + 1)
      fail($sformatf("STATUS clear placed at edge %0d, not %0d", write_done_edge + 1, load_edge + 1));
    check_stalled_load(load_edge);
  endtask

  task automatic stall_steps();
    int cand_gap;
    int res_low;

    // Candidate gaps and random consumer stalls pause, so that each held
    // result loads on its planned edge.
    cand_gap         = cand_gap_percent;
    res_low          = res_low_percent;
    cand_gap_percent = 0;
    res_low_percent  = 0;
    @(posedge core_clk);
    while (res_low_left > 0)
      @(posedge core_clk);

    // cleared, then read at the edge before the set edge
    hold_coming_result();
    write_expect(ADDR_STATUS, 32'h10, 4'hF, TOGETHER, OKAY);
    read_status_exact(32'h0);
    timed_stall_read(-1, 32'h0);
    read_status_exact(32'h10);
    axi_unlock();

    // read at the set edge, writes that leave the bit and one that clears it
    hold_coming_result();
    write_expect(ADDR_STATUS, 32'h10, 4'hF, W_FIRST, OKAY);
    read_status_exact(32'h0);
    timed_stall_read(0, 32'h10);
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 4'b1110, TOGETHER, OKAY);
    read_status_exact(32'h10);
    write_expect(ADDR_STATUS, 32'hF, 4'hF, AW_FIRST, OKAY);
    read_status_exact(32'h10);
    write_expect(ADDR_STATUS, 32'h10, 4'b0001, TOGETHER, OKAY);
    read_status_exact(32'h0);
    axi_unlock();

    // clear at the set edge
    hold_coming_result();
    timed_stall_clear();
    read_status_exact(32'h10);
    axi_unlock();

    cand_gap_percent = cand_gap;
    res_low_percent  = res_low;
  endtask

  // Core reset alone in mid-block with RES_STALL set. A read transferred at
  // the first edge at which the reset acts still returns the bit, and one
  // transferred at the first edge after the reset returns 0. A clear written
  // while the reset is held must not take away the bit that the first result
  // after the reset sets. The hold changes between two core edges, so that
  // the core side takes it at the next edge whatever order the simulator
  // wakes its processes in.
  task automatic stall_core_reset();
    int          low_block;
    int          res_low;
    int          stall_result;
    int unsigned clear_edge;
    int unsigned stall_edge;

    while (!(cand_next < cand_total && cand_next > block_cand_first[beat_block[cand_next]]))
      @(posedge core_clk);
    low_block = neighbour_block(nbr_next) + 2;
    if (low_block > block_total - 2)
      low_block = block_total - 2;

    // The port falls after the next core edge, and the reset first acts
    // three edges later, where the read is transferred.
    axi_lock();
    @(posedge axi_clk);
    restart_block <= low_block;
    fork
      begin
        @(negedge core_clk);
        core_reset_hold <= 1'b1;
      end
    join_none
    read_status_exact(32'h10);
    if (read_edge != core_reset_edge)
      fail($sformatf("STATUS read placed at edge %0d, not at the core reset's first edge %0d",
                     read_edge, core_reset_edge));
    while (core_low_run < 6)
      @(posedge core_clk);
    $display("core reset from edge %0d with RES_STALL set, restart at block %0d", core_reset_edge, low_block);
    read_status_exact(32'h0);
    axi_unlock();
    while (configured_block != restart_block)
      @(posedge core_clk);

    // The consumer holds res_ready low from the reset on, and random stalls
    // pause, so the first result after the reset is the first to set the bit.
    res_low         = res_low_percent;
    res_low_percent = 0;
    while (res_low_left > 0)
      @(posedge core_clk);
    res_stall <= 1'b1;

    // The clear is written just before the release, and both of its core
    // edges come before the port rises.
    axi_lock();
    @(posedge axi_clk);
    write_expect(ADDR_STATUS, 32'h10, 4'hF, TOGETHER, OKAY);
    clear_edge = write_done_edge;

    // The port rises after the next core edge and the reset acts for two
    // more edges, so the read is transferred at the first edge after it.
    fork
      begin
        @(negedge core_clk);
        core_reset_hold <= 1'b0;
      end
    join_none
    read_status_exact(32'h0);
    if (read_edge != core_release_edge + 3)
      fail($sformatf("STATUS read placed at edge %0d, not at the first edge %0d after the core reset",
                     read_edge, core_release_edge + 3));
    if (clear_edge < core_reset_edge || clear_edge + 2 > core_release_edge)
      fail($sformatf("STATUS clear written at edge %0d, not while the core reset was held, edges %0d to %0d",
                     clear_edge, core_reset_edge, core_release_edge));
    axi_unlock();

    // The result waits from the edge after its load. Once it has been taken
    // the bit is held by the register alone, where a clear still acting
    // would show.
    while (res_valid !== 1'b1)
      @(posedge core_clk);
    stall_result = res_next;
    stall_edge   = cycle;
    res_stall <= 1'b0;
    $display("result %0d waits at edge %0d, %0d edges after the core reset, STATUS clear written at edge %0d",
             stall_result, stall_edge, stall_edge - (core_release_edge + 2), clear_edge);
    axi_lock();
    read_status_exact(32'h10);
    if (read_edge <= stall_edge + 1)
      fail($sformatf("STATUS read placed at edge %0d, not after result %0d was taken at edge %0d",
                     read_edge, stall_result, stall_edge + 2));
    axi_unlock();
    res_low_percent = res_low;
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin : main
    int seed;
    int ahead;
    int stray_before;

    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // run settings
    ahead        = 0;
    stray_before = -1;
    case (test_name)
      "sizes", "stalls", "core_reset", "cfg_reset", "registers", "motion_ahead", "buffer_full":
        set_name = "sizes";
      "edges", "sustained", "saturate", "errors", "widths":
        set_name = test_name;
      "fetch_gap":
        set_name = "sustained";
      "size_step":
        set_name = "size_step";
      "cost_sat":
        set_name = "ceiling";
      default: begin
        fail({"unknown run ", test_name});
        finish_run();
      end
    endcase
    case (test_name)
      "stalls": begin
        cand_gap_percent    = 30;
        nbr_gap_percent     = 30;
        res_low_percent     = 8;
        res_low_max         = 24;
        axi_ready_delay_max = 3;
      end
      "motion_ahead": ahead        = MOTION_AHEAD;
      "errors":       stray_before = 1;
      "core_reset":   stray_before = 0;
      default: ;
    endcase

    load_vectors();
    build_neighbour_order(ahead, stray_before);

    // both resets from time zero
    core_cycles(16);
    @(posedge axi_clk);
    drive_cfg_rst_n <= 1'b1;
    @(posedge core_clk);
    core_reset_hold <= 1'b0;
    core_cycles(8);
    @(posedge axi_clk);
    if (test_name != "registers")
      locked_read_expect(ADDR_ID, ID_VALUE);

    case (test_name)
      "sustained":   run_sustained();
      "stalls":      run_stalls();
      "registers":   run_registers();
      "errors":      run_errors();
      "core_reset":  run_core_reset();
      "cfg_reset":   run_cfg_reset();
      "cost_sat":    run_cost_sat();
      "fetch_gap":   run_fetch_gap();
      "buffer_full": run_buffer_full();
      "size_step":   run_size_step();
      default:       run_plain();
    endcase

    // totals
    if (res_next != res_total)
      fail($sformatf("%0d results received of %0d expected", res_next, res_total));
    if (result_counter != res_total - block_res_first[restart_block] ||
        cand_counter != res_total - block_res_first[restart_block])
      fail($sformatf("%0d candidates and %0d results after the last reset, expected %0d",
                     cand_counter, result_counter, res_total - block_res_first[restart_block]));
    check_counters();
    if (test_name != "errors")
      check_status(3'h0);
    $display("run %s: %0d results checked, latency checked on %0d, largest %0d cycles (limit %0d), peak %0d in flight",
             test_name, results_checked, latency_checked, latency_max, LATENCY_LIMIT, flight_peak);
    $display("block settings changed for %0d blocks, %0d of them written while the block before was scored",
             config_blocks, config_mid_block);
    $display("%0d counter reads, %0d of them at the edge of a counted event", counter_reads, counter_reads_event);
    finish_run();
  end

  // ==========================================================================
  // Run length watchdog
  // ==========================================================================
  initial begin : watchdog
    core_cycles(RUN_LIMIT);
    fail($sformatf("watchdog: run did not finish in %0d cycles", RUN_LIMIT));
    finish_run();
  end

endmodule
