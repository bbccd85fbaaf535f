// ============================================================================
// row_transform.sv : residual and 8-point row Hadamard of one slice
// ============================================================================

module row_transform (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [1:0]   in_size,
  input  logic [2:0]   in_beat,
  input  logic [79:0]  in_pred,
  input  logic [79:0]  in_src,

  output logic         out_valid,
  output logic         out_first,
  output logic         out_last,
  output logic [1:0]   out_size,
  output logic [2:0]   out_beat,
  output logic [111:0] out_coef
);

  logic signed [10:0] residual [8];
  logic signed [11:0] level1_next [8];
  logic signed [11:0] level1 [8];
  logic signed [12:0] level2 [8];
  logic signed [13:0] level3 [8];

  logic               mid_valid;
  logic               mid_first;
  logic               mid_last;
  logic [1:0]         mid_size;
  logic [2:0]         mid_beat;

  // --------------------------------------------------------------------------
  // Residual and level 1
  // --------------------------------------------------------------------------
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      residual[lane] = $signed({1'b0, in_src[10*lane +: 10]}) - $signed({1'b0, in_pred[10*lane +: 10]});
    end
    for (int k = 0; k < 4; k++) begin
      level1_next[k] = residual[k] + residual[k+4];
      level1_next[k+4] = residual[k] - residual[k+4];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      level1[k] <= level1_next[k];
    end
  end

  // --------------------------------------------------------------------------
  // Levels 2 and 3
  // --------------------------------------------------------------------------
  always_comb begin
    for (int base = 0; base < 8; base += 4) begin
      for (int k = base; k < base + 2; k++) begin
        level2[k] = level1[k] + level1[k+2];
        level2[k+2] = level1[k] - level1[k+2];
      end
    end
    for (int k = 0; k < 8; k += 2) begin
      level3[k] = level2[k] + level2[k+1];
      level3[k+1] = level2[k] - level2[k+1];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      out_coef[14*k +: 14] <= level3[k];
    end
  end

  // --------------------------------------------------------------------------
  // Beat control
  // --------------------------------------------------------------------------
  // Each slice carries its own copy so that the tile below it decodes its
  // writes locally.
  always_ff @(posedge clk) begin
    if (rst) begin
      mid_valid <= 1'b0;
      mid_first <= 1'b0;
      mid_last <= 1'b0;
      mid_size <= 2'd0;
      mid_beat <= 3'd0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_size <= 2'd0;
      out_beat <= 3'd0;
    end else begin
      mid_valid <= in_valid;
      mid_first <= in_first;
      mid_last <= in_last;
      mid_size <= in_size;
      mid_beat <= in_beat;
      out_valid <= mid_valid;
      out_first <= mid_first;
      out_last <= mid_last;
      out_size <= mid_size;
      out_beat <= mid_beat;
    end
  end

endmodule
