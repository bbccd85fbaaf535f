// ============================================================================
// nbr_pred_ram.sv : one 64-bit slice of the prediction buffer
// ============================================================================

module nbr_pred_ram #(
    parameter int ADDRESS_BITS = 6
) (
    input  logic                    clk,
    input  logic                    write_enable,
    input  logic [ADDRESS_BITS-1:0] write_address,
    input  logic [63:0]             write_data,
    input  logic                    read_enable,
    input  logic [ADDRESS_BITS-1:0] read_address,
    output logic [63:0]             read_data
);

    // The master is chosen by the configuration, so that the instance keeps
    // its name in both.
`ifdef KINGCUP_DEEP
    fakeregfile_128x64 u_macro (
`else
    fakeregfile_64x64 u_macro (
`endif
        .wclk      (clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data)
    );

endmodule
