// ============================================================================
// reset_sync.sv : two-flop reset synchronizer, active-high output
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic rst_meta;

  // The flops carry no reset because the kit has no scan flop with an
  // asynchronous one. Reset therefore reaches the output two edges late.
  always_ff @(posedge clk) begin
    rst_meta <= ~rst_n;
    rst      <= rst_meta;
  end

endmodule
