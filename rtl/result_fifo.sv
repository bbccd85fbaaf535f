// ============================================================================
// result_fifo.sv : result queue and output register
// ============================================================================

module result_fifo (
  input  logic        clk,
  input  logic        rst,

  input  logic        push_valid,
  input  logic [63:0] push_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_taken
);

  localparam int DEPTH = 16;

  logic [63:0] queue_data [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  queue_count;
  logic        queue_empty;
  logic        output_free;
  logic        load_from_queue;
  logic        load_bypass;
  logic        queue_write;

  // ==========================================================================
  // Flow control
  // ==========================================================================

  // The output register is free when empty or emptying at this edge. A new
  // result bypasses the queue only when the queue is empty, to keep order.
  assign res_taken       = res_valid & res_ready;
  assign queue_empty     = queue_count == 5'd0;
  assign output_free     = ~res_valid | res_ready;
  assign load_from_queue = output_free & ~queue_empty;
  assign load_bypass     = output_free & queue_empty & push_valid;
  assign queue_write     = push_valid & ~load_bypass;

  // ==========================================================================
  // Queue
  // ==========================================================================

  // Every push writes its slot, also on a bypass, to keep res_ready off the
  // write enables. A bypass leaves the pointer in place, so the slot stays free.
  always_ff @(posedge clk) begin
    if (push_valid) begin
      queue_data[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      queue_count   <= 5'd0;
    end else begin
      if (queue_write) begin
        write_pointer <= write_pointer + 4'd1;
      end

      if (load_from_queue) begin
        read_pointer <= read_pointer + 4'd1;
      end

      queue_count <= queue_count + {4'd0, queue_write} - {4'd0, load_from_queue};
    end
  end

  // Each result holds one of sixteen candidate credits until its transfer,
  // so a push never meets a full queue.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(queue_write && queue_count == 5'(DEPTH)));
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_data  <= 64'd0;
    end else begin
      res_valid <= load_from_queue | load_bypass | (res_valid & ~res_ready);

      if (load_from_queue | load_bypass) begin
        res_data <= queue_empty ? push_data : queue_data[read_pointer];
      end
    end
  end

endmodule
