// ============================================================================
// kingcup_obmc_wrapper.sv : the block between port registers, for its views
// ============================================================================

// One kingcup_obmc, taken from its Liberty view as a black box, with a
// register on core_clk in front of each input and behind each output. The
// derivative's views check instantiates kingcup_obmc_deep in a copy of this
// file, which the Makefile writes with the cell name of the configuration. The
// resets and cfg_clk_en are registered like the data inputs, as the
// enclosing design's reset generator and clock divider would drive them.
// scan_en is tied low, since the views model the functional mode; the scan
// chains' inputs and outputs are registered all the same.
module kingcup_obmc_wrapper (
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

  input  logic [24:0]  scan_in,
  output logic [24:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic         cfg_clk_en_q, core_rst_n_q, cfg_rst_n_q;
  logic         cand_valid_q, cand_block_end_q;
  logic [319:0] cand_pred_q, cand_src_q;
  logic [6:0]   cand_index_q;
  logic [15:0]  cand_rate_q;
  logic         nbr_valid_q, nbr_motion_q;
  logic [511:0] nbr_data_q;
  logic         res_ready_q;
  logic         s_axi_awvalid_q, s_axi_wvalid_q, s_axi_bready_q, s_axi_arvalid_q, s_axi_rready_q;
  logic [11:0]  s_axi_awaddr_q, s_axi_araddr_q;
  logic [31:0]  s_axi_wdata_q;
  logic [3:0]   s_axi_wstrb_q;
  logic [24:0]  scan_in_q;

  always_ff @(posedge core_clk) begin
    cfg_clk_en_q     <= cfg_clk_en;
    core_rst_n_q     <= core_rst_n;
    cfg_rst_n_q      <= cfg_rst_n;
    cand_valid_q     <= cand_valid;
    cand_pred_q      <= cand_pred;
    cand_src_q       <= cand_src;
    cand_index_q     <= cand_index;
    cand_rate_q      <= cand_rate;
    cand_block_end_q <= cand_block_end;
    nbr_valid_q      <= nbr_valid;
    nbr_motion_q     <= nbr_motion;
    nbr_data_q       <= nbr_data;
    res_ready_q      <= res_ready;
    s_axi_awvalid_q  <= s_axi_awvalid;
    s_axi_awaddr_q   <= s_axi_awaddr;
    s_axi_wvalid_q   <= s_axi_wvalid;
    s_axi_wdata_q    <= s_axi_wdata;
    s_axi_wstrb_q    <= s_axi_wstrb;
    s_axi_bready_q   <= s_axi_bready;
    s_axi_arvalid_q  <= s_axi_arvalid;
    s_axi_araddr_q   <= s_axi_araddr;
    s_axi_rready_q   <= s_axi_rready;
    scan_in_q        <= scan_in;
  end

  // --------------------------------------------------------------------------
  // Block
  // --------------------------------------------------------------------------

  logic         cand_ready_d, nbr_ready_d, res_valid_d;
  logic [63:0]  res_data_d;
  logic         s_axi_awready_d, s_axi_wready_d, s_axi_bvalid_d, s_axi_arready_d, s_axi_rvalid_d;
  logic [1:0]   s_axi_bresp_d, s_axi_rresp_d;
  logic [31:0]  s_axi_rdata_d;
  logic [24:0]  scan_out_d;

  kingcup_obmc u_block (
    .core_clk       (core_clk),
    .cfg_clk_en     (cfg_clk_en_q),
    .core_rst_n     (core_rst_n_q),
    .cfg_rst_n      (cfg_rst_n_q),
    .cand_valid     (cand_valid_q),
    .cand_ready     (cand_ready_d),
    .cand_pred      (cand_pred_q),
    .cand_src       (cand_src_q),
    .cand_index     (cand_index_q),
    .cand_rate      (cand_rate_q),
    .cand_block_end (cand_block_end_q),
    .nbr_valid      (nbr_valid_q),
    .nbr_ready      (nbr_ready_d),
    .nbr_motion     (nbr_motion_q),
    .nbr_data       (nbr_data_q),
    .res_valid      (res_valid_d),
    .res_ready      (res_ready_q),
    .res_data       (res_data_d),
    .s_axi_awvalid  (s_axi_awvalid_q),
    .s_axi_awready  (s_axi_awready_d),
    .s_axi_awaddr   (s_axi_awaddr_q),
    .s_axi_wvalid   (s_axi_wvalid_q),
    .s_axi_wready   (s_axi_wready_d),
    .s_axi_wdata    (s_axi_wdata_q),
    .s_axi_wstrb    (s_axi_wstrb_q),
    .s_axi_bvalid   (s_axi_bvalid_d),
    .s_axi_bready   (s_axi_bready_q),
    .s_axi_bresp    (s_axi_bresp_d),
    .s_axi_arvalid  (s_axi_arvalid_q),
    .s_axi_arready  (s_axi_arready_d),
    .s_axi_araddr   (s_axi_araddr_q),
    .s_axi_rvalid   (s_axi_rvalid_d),
    .s_axi_rready   (s_axi_rready_q),
    .s_axi_rdata    (s_axi_rdata_d),
    .s_axi_rresp    (s_axi_rresp_d),
    .scan_en        (1'b0),
    .scan_in        (scan_in_q),
    .scan_out       (scan_out_d)
  );

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    cand_ready    <= cand_ready_d;
    nbr_ready     <= nbr_ready_d;
    res_valid     <= res_valid_d;
    res_data      <= res_data_d;
    s_axi_awready <= s_axi_awready_d;
    s_axi_wready  <= s_axi_wready_d;
    s_axi_bvalid  <= s_axi_bvalid_d;
    s_axi_bresp   <= s_axi_bresp_d;
    s_axi_arready <= s_axi_arready_d;
    s_axi_rvalid  <= s_axi_rvalid_d;
    s_axi_rdata   <= s_axi_rdata_d;
    s_axi_rresp   <= s_axi_rresp_d;
    scan_out      <= scan_out_d;
  end

endmodule
