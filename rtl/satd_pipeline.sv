// ============================================================================
// satd_pipeline.sv : 8x8 Hadamard SATD of blended candidate beats
// ============================================================================

module satd_pipeline (
  input  logic         clk,
  input  logic         rst,

  input  logic         bl_valid,
  input  logic         bl_first,
  input  logic         bl_last,
  input  logic [1:0]   bl_size,
  input  logic [4:0]   bl_beat,
  input  logic [319:0] bl_pred,
  input  logic [319:0] bl_src,

  output logic         band_valid,
  output logic         band_first,
  output logic         band_last,
  output logic [23:0]  band_sum
);

  logic         line_valid [4];
  logic         line_first [4];
  logic         line_last [4];
  logic [1:0]   line_size [4];
  logic [2:0]   line_beat [4];
  logic [447:0] line_coef;

  logic [3:0]   col_valid;
  logic [11:0]  col_index;
  logic [3:0]   col_band_first;
  logic [3:0]   col_band_last;
  logic [111:0] col_data [4];

  logic [3:0]   coef_valid;
  logic [11:0]  coef_index;
  logic [3:0]   coef_band_first;
  logic [3:0]   coef_band_last;
  logic [543:0] coef;

  // Beat bits [4:3] never select a line
  logic         unused_beat;
  assign unused_beat = ^bl_beat[4:3];

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------
  for (genvar g = 0; g < 4; g++) begin : g_slice
    row_transform u_row (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (bl_valid),
      .in_first  (bl_first),
      .in_last   (bl_last),
      .in_size   (bl_size),
      .in_beat   (bl_beat[2:0]),
      .in_pred   (bl_pred[80*g +: 80]),
      .in_src    (bl_src[80*g +: 80]),
      .out_valid (line_valid[g]),
      .out_first (line_first[g]),
      .out_last  (line_last[g]),
      .out_size  (line_size[g]),
      .out_beat  (line_beat[g]),
      .out_coef  (line_coef[112*g +: 112])
    );

    transpose_tile #(
      .TILE (g)
    ) u_tile (
      .clk            (clk),
      .rst            (rst),
      .in_valid       (line_valid[g]),
      .in_first       (line_first[g]),
      .in_last        (line_last[g]),
      .in_size        (line_size[g]),
      .in_beat        (line_beat[g]),
      .in_coef        (line_coef),
      .col_valid      (col_valid[g]),
      .col_index      (col_index[3*g +: 3]),
      .col_band_first (col_band_first[g]),
      .col_band_last  (col_band_last[g]),
      .col_data       (col_data[g])
    );

    column_transform u_col (
      .clk            (clk),
      .rst            (rst),
      .in_valid       (col_valid[g]),
      .in_index       (col_index[3*g +: 3]),
      .in_band_first  (col_band_first[g]),
      .in_band_last   (col_band_last[g]),
      .in_data        (col_data[g]),
      .out_valid      (coef_valid[g]),
      .out_index      (coef_index[3*g +: 3]),
      .out_band_first (coef_band_first[g]),
      .out_band_last  (coef_band_last[g]),
      .out_coef       (coef[136*g +: 136])
    );
  end

  // --------------------------------------------------------------------------
  // Reduction
  // --------------------------------------------------------------------------
  satd_reduce u_reduce (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (coef_valid),
    .in_index      (coef_index),
    .in_band_first (coef_band_first),
    .in_band_last  (coef_band_last),
    .in_coef       (coef),
    .band_valid    (band_valid),
    .band_first    (band_first),
    .band_last     (band_last),
    .band_sum      (band_sum)
  );

endmodule
