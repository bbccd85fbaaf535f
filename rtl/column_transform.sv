// ============================================================================
// column_transform.sv : 8-point column Hadamard of one tile
// ============================================================================

module column_transform (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  input  logic [2:0]   in_index,
  input  logic         in_band_first,
  input  logic         in_band_last,
  input  logic [111:0] in_data,

  output logic         out_valid,
  output logic [2:0]   out_index,
  output logic         out_band_first,
  output logic         out_band_last,
  output logic [135:0] out_coef
);

  logic signed [13:0] sample [8];
  logic signed [14:0] level1_next [8];
  logic signed [14:0] level1 [8];
  logic signed [15:0] level2 [8];
  logic signed [16:0] level3 [8];

  logic               mid_valid;
  logic [2:0]         mid_index;
  logic               mid_band_first;
  logic               mid_band_last;

  // --------------------------------------------------------------------------
  // Level 1
  // --------------------------------------------------------------------------
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      sample[k] = in_data[14*k +: 14];
    end
    for (int k = 0; k < 4; k++) begin
      level1_next[k] = sample[k] + sample[k+4];
      level1_next[k+4] = sample[k] - sample[k+4];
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
      out_coef[17*k +: 17] <= level3[k];
    end
  end

  // --------------------------------------------------------------------------
  // Column control
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      mid_valid <= 1'b0;
      mid_index <= 3'd0;
      mid_band_first <= 1'b0;
      mid_band_last <= 1'b0;
      out_valid <= 1'b0;
      out_index <= 3'd0;
      out_band_first <= 1'b0;
      out_band_last <= 1'b0;
    end else begin
      mid_valid <= in_valid;
      mid_index <= in_index;
      mid_band_first <= in_band_first;
      mid_band_last <= in_band_last;
      out_valid <= mid_valid;
      out_index <= mid_index;
      out_band_first <= mid_band_first;
      out_band_last <= mid_band_last;
    end
  end

endmodule
