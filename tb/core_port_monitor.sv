// ============================================================================
// core_port_monitor.sv : reset and handshake rules of the core ports
// ============================================================================
`timescale 1ns/1ps

module core_port_monitor (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cand_ready,
  input  logic        nbr_ready,
  input  logic        res_valid,
  input  logic        res_ready,
  input  logic [63:0] res_data,
  output int          errors
);

  // Outputs are judged only once the core reset has been low for this many
  // edges, which covers the two-flop synchronizer and the first reset edge.
  localparam int APPLY_EDGES = 4;
  localparam int QUIET_EDGES = 3;

  int          low_run    = 0;
  int          since_rise = 0;
  bit          applied    = 1'b0;
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [63:0] last_data  = '0;
  logic        last_rst_n = 1'b0;

  initial errors = 0;

  // The verdict is also printed before the first error, because some
  // simulators stop at the first $error.
  task automatic fail(input string message);
    errors++;
    if (errors == 1)
      $display("BENCH FAIL");
    $error("core ports: %s", message);
  endtask

  always @(posedge core_clk) begin : check
    int low_now;
    int rise_now;

    low_now  = core_rst_n ? 0 : low_run + 1;
    rise_now = !core_rst_n ? 0 : (!last_rst_n ? 1 : since_rise + 1);
    if (low_now >= APPLY_EDGES)
      applied = 1'b1;

    if (applied) begin
      // known control outputs
      if ($isunknown({cand_ready, nbr_ready, res_valid}))
        fail($sformatf("unknown control output: cand_ready %b nbr_ready %b res_valid %b",
                       cand_ready, nbr_ready, res_valid));
      if (res_valid === 1'b1 && $isunknown(res_data))
        fail($sformatf("unknown res_data %h with res_valid", res_data));

      // quiet in and after reset
      if (low_now >= APPLY_EDGES || (rise_now >= 1 && rise_now <= QUIET_EDGES)) begin
        if (cand_ready !== 1'b0 || nbr_ready !== 1'b0 || res_valid !== 1'b0)
          fail($sformatf("ready or valid high in core reset: cand_ready %b nbr_ready %b res_valid %b",
                         cand_ready, nbr_ready, res_valid));
      end
      if (rise_now == 1 && res_data !== '0)
        fail($sformatf("res_data %h is not 0 after the core reset", res_data));

      // result word held
      if (core_rst_n && last_rst_n && rise_now > 1) begin
        if (last_valid && !last_ready && res_valid !== 1'b1)
          fail("res_valid fell before the result was taken");
        if (last_valid && !last_ready && res_data !== last_data)
          fail($sformatf("res_data changed from %h to %h while waiting for res_ready",
                         last_data, res_data));
        if (res_valid === 1'b0 && res_data !== last_data)
          fail($sformatf("res_data changed from %h to %h while res_valid is 0",
                         last_data, res_data));
      end
    end

    low_run    = low_now;
    since_rise = rise_now;
    last_rst_n = core_rst_n;
    last_valid = res_valid;
    last_ready = res_ready;
    last_data  = res_data;
  end

endmodule
