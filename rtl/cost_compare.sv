// ============================================================================
// cost_compare.sv : candidate cost accumulate and running best
// ============================================================================

module cost_compare (
  input  logic        clk,
  input  logic        rst,

  input  logic        meta_valid,
  input  logic [6:0]  meta_index,
  input  logic [23:0] meta_tag,
  input  logic        meta_block_first,
  input  logic [31:0] meta_term,

  input  logic        band_valid,
  input  logic        band_first,
  input  logic        band_last,
  input  logic [23:0] band_sum,

  output logic        result_valid,
  output logic [63:0] result_data,
  output logic        result_saturated
);

  localparam int DEPTH = 16;

  // ==========================================================================
  // Metadata queue
  // ==========================================================================

  logic [6:0]  queue_index [DEPTH];
  logic [23:0] queue_tag   [DEPTH];
  logic        queue_first [DEPTH];
  logic [31:0] queue_term  [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic [3:0]  next_pointer;

  assign queue_push   = meta_valid;
  assign queue_pop    = band_valid & band_last;
  assign next_pointer = read_pointer + 4'd1;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_index[write_pointer] <= meta_index;
      queue_tag[write_pointer]   <= meta_tag;
      queue_first[write_pointer] <= meta_block_first;
      queue_term[write_pointer]  <= meta_term;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      queue_count   <= 5'd0;
    end else begin
      if (queue_push) begin
        write_pointer <= write_pointer + 4'd1;
      end

      if (queue_pop) begin
        read_pointer <= next_pointer;
      end

      queue_count <= queue_count + {4'd0, queue_push} - {4'd0, queue_pop};
    end
  end

  // The head's rate term is loaded one edge ahead, with a slot that is being
  // written passed straight through, so that the accumulate starts from a flop
  // in place of a 16-way read. Both possible heads are read from flops, and
  // the pop only picks one of them late in the cycle.
  logic [31:0] term_stay;
  logic [31:0] term_advance;
  logic [31:0] head_term;

  assign term_stay    = (queue_push && write_pointer == read_pointer) ? meta_term : queue_term[read_pointer];
  assign term_advance = (queue_push && write_pointer == next_pointer) ? meta_term : queue_term[next_pointer];

  always_ff @(posedge clk) begin
    head_term <= queue_pop ? term_advance : term_stay;
  end

  // Sixteen credits bound the candidates in flight, so the queue never
  // overflows and a band never arrives ahead of its metadata.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(queue_push && !queue_pop && queue_count == 5'(DEPTH)));
      assert (!(band_valid && queue_count == 5'd0));
    end
  end

  // ==========================================================================
  // Saturating accumulate (E21)
  // ==========================================================================

  logic [31:0] cost;
  logic        cost_final;
  logic [6:0]  final_index;
  logic [23:0] final_tag;
  logic        final_block_first;
  logic [31:0] cost_base;
  logic [32:0] cost_sum;

  // seed with the rate term
  assign cost_base = band_first ? head_term : cost;
  assign cost_sum  = {1'b0, cost_base} + {9'd0, band_sum};

  always_ff @(posedge clk) begin
    if (band_valid) begin
      cost <= cost_sum[32] ? 32'hFFFF_FFFF : cost_sum[31:0];
    end

    if (queue_pop) begin
      final_index       <= queue_index[read_pointer];
      final_tag         <= queue_tag[read_pointer];
      final_block_first <= queue_first[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cost_final <= 1'b0;
    end else begin
      cost_final <= queue_pop;
    end
  end

  // A candidate's first band never comes in the cycle after another
  // candidate's last band: every candidate has two beats or more, and bands
  // leave satd_reduce no faster than beats arrive. The head term that a pop
  // loads while metadata is pushed is therefore reloaded before it is read.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(band_valid && band_first && cost_final))
        else $error("first band of a candidate in the cycle after another candidate's last band");
    end
  end

  // ==========================================================================
  // Running best (E22)
  // ==========================================================================

  logic [31:0] best_cost;
  logic [6:0]  best_index;
  logic        lower_cost;
  logic        equal_cost;
  logic        lower_index;
  logic        is_best;

  // compare cost, then index
  assign lower_cost  = cost < best_cost;
  assign equal_cost  = cost == best_cost;
  assign lower_index = final_index < best_index;
  assign is_best     = final_block_first | lower_cost | (equal_cost & lower_index);

  always_ff @(posedge clk) begin
    if (cost_final && is_best) begin
      best_cost  <= cost;
      best_index <= final_index;
    end
  end

  assign result_valid     = cost_final;
  assign result_data      = {is_best, final_index, final_tag, cost};
  assign result_saturated = cost_final & (cost == 32'hFFFF_FFFF);

endmodule
