// ============================================================================
// kingcup_obmc.sv : OBMC candidate cost unit, top level
// ============================================================================

// The deep-buffer derivative is the same source built with KINGCUP_DEEP
// defined. It has a cell name of its own, so that both can sit in one chip
// library.
`ifdef KINGCUP_DEEP
module kingcup_obmc_deep (
`else
module kingcup_obmc (
`endif
  input  logic         core_clk,
  input  logic         cfg_clk_en,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [319:0] cand_pred,
  input  logic [319:0] cand_src,
  input  logic [6:0]   cand_index,
  input  logic [15:0]  cand_rate,
  input  logic         cand_block_end,

  input  logic         nbr_valid,
  output logic         nbr_ready,
  input  logic         nbr_motion,
  input  logic [511:0] nbr_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         scan_en,
  input  logic [24:0]  scan_in,
  output logic [24:0]  scan_out
);

  // ==========================================================================
  // Configuration
  // ==========================================================================

  // Prediction buffer slots and the ID register
`ifdef KINGCUP_DEEP
  localparam int          PRED_SLOTS = 4;
  localparam logic [31:0] ID_VALUE   = 32'h4B43_4F44;
`else
  localparam int          PRED_SLOTS = 2;
  localparam logic [31:0] ID_VALUE   = 32'h4B43_4F31;
`endif

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic cfg_clk;
  logic cfg_enable;
  logic core_rst;
  logic cfg_rst;

  // The enable flop has no reset because the divider must keep running
  // through either reset.
  always_ff @(posedge core_clk) begin
    cfg_enable <= cfg_clk_en;
  end

  clock_gate u_cfg_clock_gate (
    .clk         (core_clk),
    .enable      (cfg_enable),
    .scan_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  reset_sync u_cfg_reset_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .rst   (cfg_rst)
  );

  // Scan chains are stitched after placement.
  assign scan_out = 25'd0;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [31:0] cfg_lambda;
  logic        cfg_above_en;
  logic        cfg_left_en;
  logic        ev_cand_done;
  logic        err_block_end;
  logic        err_orphan;
  logic        err_size;
  logic        res_taken;
  logic        result_saturated;
  logic        res_stall;

  assign res_stall = res_valid & ~res_ready;

  axi_lite_regs #(
    .ID_VALUE (ID_VALUE)
  ) u_regs (
    .clk           (core_clk),
    .rst           (core_rst),
    .clk_cfg       (cfg_clk),
    .rst_cfg       (cfg_rst),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .cfg_lambda    (cfg_lambda),
    .cfg_above_en  (cfg_above_en),
    .cfg_left_en   (cfg_left_en),
    .ev_cand_done  (ev_cand_done),
    .res_taken     (res_taken),
    .err_block_end (err_block_end),
    .err_orphan    (err_orphan),
    .err_size      (err_size),
    .cost_ceiling  (result_saturated),
    .res_stall     (res_stall)
  );

  // ==========================================================================
  // Blend (E0 to E4)
  // ==========================================================================

  logic         bl_valid;
  logic         bl_first;
  logic         bl_last;
  logic [1:0]   bl_size;
  logic [4:0]   bl_beat;
  logic [319:0] bl_pred;
  logic [319:0] bl_src;
  logic         meta_valid;
  logic [6:0]   meta_index;
  logic [23:0]  meta_tag;
  logic         meta_block_first;
  logic [31:0]  meta_term;

  blend_pipeline #(
    .PRED_SLOTS (PRED_SLOTS)
  ) u_blend (
    .clk              (core_clk),
    .rst              (core_rst),
    .cand_valid       (cand_valid),
    .cand_ready       (cand_ready),
    .cand_pred        (cand_pred),
    .cand_src         (cand_src),
    .cand_index       (cand_index),
    .cand_rate        (cand_rate),
    .cand_block_end   (cand_block_end),
    .nbr_valid        (nbr_valid),
    .nbr_ready        (nbr_ready),
    .nbr_motion       (nbr_motion),
    .nbr_data         (nbr_data),
    .cfg_lambda       (cfg_lambda),
    .cfg_above_en     (cfg_above_en),
    .cfg_left_en      (cfg_left_en),
    .res_taken        (res_taken),
    .bl_valid         (bl_valid),
    .bl_first         (bl_first),
    .bl_last          (bl_last),
    .bl_size          (bl_size),
    .bl_beat          (bl_beat),
    .bl_pred          (bl_pred),
    .bl_src           (bl_src),
    .meta_valid       (meta_valid),
    .meta_index       (meta_index),
    .meta_tag         (meta_tag),
    .meta_block_first (meta_block_first),
    .meta_term        (meta_term),
    .ev_cand_done     (ev_cand_done),
    .err_block_end    (err_block_end),
    .err_orphan       (err_orphan),
    .err_size         (err_size)
  );

  // ==========================================================================
  // SATD (E5 to E20)
  // ==========================================================================

  logic        band_valid;
  logic        band_first;
  logic        band_last;
  logic [23:0] band_sum;

  satd_pipeline u_satd (
    .clk        (core_clk),
    .rst        (core_rst),
    .bl_valid   (bl_valid),
    .bl_first   (bl_first),
    .bl_last    (bl_last),
    .bl_size    (bl_size),
    .bl_beat    (bl_beat),
    .bl_pred    (bl_pred),
    .bl_src     (bl_src),
    .band_valid (band_valid),
    .band_first (band_first),
    .band_last  (band_last),
    .band_sum   (band_sum)
  );

  // ==========================================================================
  // Cost and results (E21 to E22)
  // ==========================================================================

  logic        result_valid;
  logic [63:0] result_data;

  cost_compare u_cost (
    .clk              (core_clk),
    .rst              (core_rst),
    .meta_valid       (meta_valid),
    .meta_index       (meta_index),
    .meta_tag         (meta_tag),
    .meta_block_first (meta_block_first),
    .meta_term        (meta_term),
    .band_valid       (band_valid),
    .band_first       (band_first),
    .band_last        (band_last),
    .band_sum         (band_sum),
    .result_valid     (result_valid),
    .result_data      (result_data),
    .result_saturated (result_saturated)
  );

  result_fifo u_result (
    .clk        (core_clk),
    .rst        (core_rst),
    .push_valid (result_valid),
    .push_data  (result_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_taken  (res_taken)
  );

endmodule
