// ============================================================================
// transpose_tile.sv : 8x8 tile written by line, read by column
// ============================================================================

module transpose_tile #(
  parameter int TILE = 0
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [1:0]   in_size,
  input  logic [2:0]   in_beat,
  input  logic [447:0] in_coef,

  output logic         col_valid,
  output logic [2:0]   col_index,
  output logic         col_band_first,
  output logic         col_band_last,
  output logic [111:0] col_data
);

  localparam logic [1:0] TILE_ID = TILE[1:0];

  logic         size8;
  logic         size16;
  logic [1:0]   turn;
  logic [7:0]   line_write;
  logic [111:0] port [4];
  logic [13:0]  entry [8][8];
  logic         orient;
  logic         fill_first;
  logic         reading;
  logic [2:0]   read_count;
  logic         read_first;
  logic         read_last;
  logic [7:0]   read_mask;

  // --------------------------------------------------------------------------
  // Line decode
  // --------------------------------------------------------------------------
  assign size8 = in_size == 2'd0;
  assign size16 = in_size == 2'd1;

  always_comb begin
    for (int line = 0; line < 8; line++) begin
      if (size8) begin
        line_write[line] = in_valid && turn == TILE_ID && in_beat[0] == line[2];
      end else if (size16) begin
        line_write[line] = in_valid && in_beat[2] == TILE_ID[1] && in_beat[1:0] == line[2:1];
      end else begin
        line_write[line] = in_valid && in_beat == line[2:0];
      end
    end
  end

  // Line L always takes port L mod 4, which carries the group that the block
  // size assigns to that line.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (size8) begin
        port[q] = in_coef[112*q +: 112];
      end else if (size16) begin
        port[q] = in_coef[112*(2*(q%2) + TILE%2) +: 112];
      end else begin
        port[q] = in_coef[112*TILE +: 112];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  // A fill goes into rows when orient is 0 and into columns when it is 1, so
  // each line lands on the places that the previous fill frees as it is read.
  always_ff @(posedge clk) begin
    for (int row = 0; row < 8; row++) begin
      for (int col = 0; col < 8; col++) begin
        if (line_write[row] && !orient) begin
          entry[row][col] <= port[row%4][14*col +: 14];
        end else if (line_write[col] && orient) begin
          entry[row][col] <= port[col%4][14*row +: 14];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fill and read state
  // --------------------------------------------------------------------------
  assign read_mask = reading ? (8'hFF >> (3'd7 - read_count)) : 8'hFF;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= 2'd0;
      orient <= 1'b0;
      fill_first <= 1'b0;
      reading <= 1'b0;
      read_count <= 3'd0;
      read_first <= 1'b0;
      read_last <= 1'b0;
    end else begin
      if (in_valid && in_last && size8) begin
        turn <= turn + 2'd1;
      end

      if (line_write[7]) begin
        orient <= !orient;
        fill_first <= 1'b0;
        reading <= 1'b1;
        read_count <= 3'd0;
        read_first <= fill_first || in_first;
        read_last <= in_last;
      end else begin
        if (line_write != 8'h00 && in_first) begin
          fill_first <= 1'b1;
        end
        if (reading) begin
          read_count <= read_count + 3'd1;
          reading <= read_count != 3'd7;
        end
      end

      // Line L of a fill may share the edge that reads old column L, never
      // an earlier one. Not judged before the synchronized reset is known.
      assert (rst !== 1'b0 || (line_write & ~read_mask) == 8'h00);
    end
  end

  // --------------------------------------------------------------------------
  // Column read
  // --------------------------------------------------------------------------
  // The fill being read has the orientation opposite to orient.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (orient) begin
        col_data[14*i +: 14] = entry[i][read_count];
      end else begin
        col_data[14*i +: 14] = entry[read_count][i];
      end
    end
  end

  assign col_valid = reading;
  assign col_index = read_count;
  assign col_band_first = read_first;
  assign col_band_last = read_last;

endmodule
