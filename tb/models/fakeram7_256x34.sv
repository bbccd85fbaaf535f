// ============================================================================
// fakeram7_256x34.sv : behavioural single-port RAM, 256x34
// ============================================================================

module fakeram7_256x34 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [7:0]  addr_in,
    input  logic [33:0] wd_in,
    output logic [33:0] rd_out
);

    logic [33:0] memory [256];

    // Output holds except after a read.
    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
        if (ce_in && !we_in) begin
            rd_out <= memory[addr_in];
        end
    end

endmodule
