// ============================================================================
// satd_reduce.sv : absolute sums per tile and per band
// ============================================================================

module satd_reduce (
  input  logic         clk,
  input  logic         rst,

  input  logic [3:0]   in_valid,
  input  logic [11:0]  in_index,
  input  logic [3:0]   in_band_first,
  input  logic [3:0]   in_band_last,
  input  logic [543:0] in_coef,

  output logic         band_valid,
  output logic         band_first,
  output logic         band_last,
  output logic [23:0]  band_sum
);

  logic [18:0] column_sum_next [4];
  logic [18:0] column_sum [4];
  logic [3:0]  sum_valid;
  logic [2:0]  sum_index [4];
  logic [3:0]  sum_band_first;
  logic [3:0]  sum_band_last;

  logic [18:0] tile_sum [4];
  logic [3:0]  tile_done;
  logic [3:0]  tile_band_first;
  logic [3:0]  tile_band_last;

  logic [19:0] pair_sum_next [2];
  logic [19:0] pair_sum [2];
  logic [1:0]  pair_done;
  logic [1:0]  pair_band_first;
  logic [1:0]  pair_band_last;

  // --------------------------------------------------------------------------
  // Column sums of absolute values
  // --------------------------------------------------------------------------
  // A negative coefficient is inverted and its sign bit added back as a carry.
  // Its magnitude is at most 64 * 1023 = 65472, so the low 16 bits of the
  // inverted value hold it.
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      column_sum_next[t] = 19'd0;
      for (int i = 0; i < 8; i++) begin
        column_sum_next[t] = column_sum_next[t] + 19'(in_coef[136*t + 17*i +: 16] ^ {16{in_coef[136*t + 17*i + 16]}});
        column_sum_next[t] = column_sum_next[t] + 19'(in_coef[136*t + 17*i + 16]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      column_sum[t] <= column_sum_next[t];
    end
  end

  // --------------------------------------------------------------------------
  // Tile accumulation
  // --------------------------------------------------------------------------
  // A tile's sum of absolute coefficients is at most 64 * 8 * 1023 = 523776
  // (Parseval bound), so 19 bits hold the whole accumulation.
  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (sum_index[t] == 3'd0) begin
        tile_sum[t] <= column_sum[t];
      end else begin
        tile_sum[t] <= tile_sum[t] + column_sum[t];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Band sum
  // --------------------------------------------------------------------------
  // Neighbouring tiles are added first, so the add that spans all four slices
  // has a stage of its own.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pair_sum_next[p] = 20'd0;
      if (tile_done[2*p]) begin
        pair_sum_next[p] = pair_sum_next[p] + 20'(tile_sum[2*p]);
      end
      if (tile_done[2*p+1]) begin
        pair_sum_next[p] = pair_sum_next[p] + 20'(tile_sum[2*p+1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      pair_sum[p] <= pair_sum_next[p];
    end
    band_sum <= 24'(pair_sum[0]) + 24'(pair_sum[1]);
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 4'd0;
      sum_band_first <= 4'd0;
      sum_band_last <= 4'd0;
      tile_done <= 4'd0;
      tile_band_first <= 4'd0;
      tile_band_last <= 4'd0;
      pair_done <= 2'd0;
      pair_band_first <= 2'd0;
      pair_band_last <= 2'd0;
      band_valid <= 1'b0;
      band_first <= 1'b0;
      band_last <= 1'b0;
      for (int t = 0; t < 4; t++) begin
        sum_index[t] <= 3'd0;
      end
    end else begin
      sum_valid <= in_valid;
      sum_band_first <= in_band_first;
      sum_band_last <= in_band_last;
      for (int t = 0; t < 4; t++) begin
        sum_index[t] <= in_index[3*t +: 3];
        tile_done[t] <= sum_valid[t] && sum_index[t] == 3'd7;
      end
      tile_band_first <= sum_band_first;
      tile_band_last <= sum_band_last;
      for (int p = 0; p < 2; p++) begin
        pair_done[p] <= tile_done[2*p +: 2] != 2'd0;
        pair_band_first[p] <= (tile_done[2*p +: 2] & tile_band_first[2*p +: 2]) != 2'd0;
        pair_band_last[p] <= (tile_done[2*p +: 2] & tile_band_last[2*p +: 2]) != 2'd0;
      end
      band_valid <= pair_done != 2'd0;
      band_first <= pair_band_first != 2'd0;
      band_last <= pair_band_last != 2'd0;
    end
  end

endmodule
