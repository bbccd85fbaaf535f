// ============================================================================
// blend_lane.sv : above and left blend of one lane
// ============================================================================

module blend_lane (
    input  logic       clk,

    input  logic [9:0] pred,
    input  logic [9:0] src,
    input  logic [9:0] above_pred,
    input  logic [4:0] above_weight,
    input  logic [9:0] left_pred,
    input  logic [4:0] left_weight,

    output logic [9:0] blend_pred,
    output logic [9:0] blend_src
);

    // (64p + w*q - w*p + 32) >> 6 equals p + ((w * (q - p) + 32) >>> 6). The
    // sum lies within 0..65535, so 16-bit arithmetic is exact, and no
    // subtractor sits ahead of the products.
    function automatic logic [9:0] mix(input logic [9:0] own, input logic [9:0] other, input logic [4:0] weight);
        return 10'(({own, 6'd0} + {11'd0, weight} * {6'd0, other} - {11'd0, weight} * {6'd0, own} + 16'd32) >> 6);
    endfunction

    // E3 above blend
    logic [9:0] above_mix;
    logic [9:0] src_e3;
    logic [9:0] left_pred_e3;
    logic [4:0] left_weight_e3;

    always_ff @(posedge clk) begin
        above_mix      <= mix(pred, above_pred, above_weight);
        src_e3         <= src;
        left_pred_e3   <= left_pred;
        left_weight_e3 <= left_weight;
    end

    // E4 left blend
    always_ff @(posedge clk) begin
        blend_pred <= mix(above_mix, left_pred_e3, left_weight_e3);
        blend_src  <= src_e3;
    end

endmodule
