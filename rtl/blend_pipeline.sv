// ============================================================================
// blend_pipeline.sv : candidate intake, neighbour buffers and 32-lane blend
// ============================================================================

module blend_pipeline #(
    parameter int PRED_SLOTS = 2
) (
    input  logic         clk,
    input  logic         rst,

    input  logic         cand_valid,
    output logic         cand_ready,
    input  logic [319:0] cand_pred,
    input  logic [319:0] cand_src,
    input  logic [6:0]   cand_index,
    input  logic [15:0]  cand_rate,
    input  logic         cand_block_end,

    input  logic         nbr_valid,
    output logic         nbr_ready,
    input  logic         nbr_motion,
    input  logic [511:0] nbr_data,

    input  logic [31:0]  cfg_lambda,
    input  logic         cfg_above_en,
    input  logic         cfg_left_en,
    input  logic         res_taken,

    output logic         bl_valid,
    output logic         bl_first,
    output logic         bl_last,
    output logic [1:0]   bl_size,
    output logic [4:0]   bl_beat,
    output logic [319:0] bl_pred,
    output logic [319:0] bl_src,

    output logic         meta_valid,
    output logic [6:0]   meta_index,
    output logic [23:0]  meta_tag,
    output logic         meta_block_first,
    output logic [31:0]  meta_term,

    output logic         ev_cand_done,
    output logic         err_block_end,
    output logic         err_orphan,
    output logic         err_size
);

    localparam int LANES = 32;

    // ------------------------------------------------------------------------
    // Candidate intake
    // ------------------------------------------------------------------------

    logic         plan_valid;
    logic [23:0]  plan_tag;
    logic [1:0]   plan_size;
    logic [6:0]   plan_count_m1;
    logic [7:0]   plan_above_units;
    logic [7:0]   plan_left_units;
    logic         plan_pop;
    logic [PRED_SLOTS-1:0] slot_full;

    logic         e0_valid;
    logic [$clog2(PRED_SLOTS)-1:0] e0_slot;
    logic [4:0]   e0_beat;
    logic         e0_block_last;
    logic [4:0]   e1_beat;
    logic [1:0]   e1_size;
    logic [7:0]   e1_above_units;
    logic [7:0]   e1_left_units;
    logic         e1_above_en;
    logic         e1_left_en;

    logic         e2_valid;
    logic         e2_first;
    logic         e2_last;
    logic [4:0]   e2_beat;
    logic [1:0]   e2_size;
    logic [319:0] e2_pred;
    logic [319:0] e2_src;

    cand_input #(
        .PRED_SLOTS (PRED_SLOTS)
    ) u_input (
        .clk              (clk),
        .rst              (rst),
        .cand_valid       (cand_valid),
        .cand_ready       (cand_ready),
        .cand_pred        (cand_pred),
        .cand_src         (cand_src),
        .cand_index       (cand_index),
        .cand_rate        (cand_rate),
        .cand_block_end   (cand_block_end),
        .cfg_lambda       (cfg_lambda),
        .cfg_above_en     (cfg_above_en),
        .cfg_left_en      (cfg_left_en),
        .res_taken        (res_taken),
        .plan_valid       (plan_valid),
        .plan_tag         (plan_tag),
        .plan_size        (plan_size),
        .plan_count_m1    (plan_count_m1),
        .plan_above_units (plan_above_units),
        .plan_left_units  (plan_left_units),
        .plan_pop         (plan_pop),
        .slot_full        (slot_full),
        .e0_valid         (e0_valid),
        .e0_slot          (e0_slot),
        .e0_beat          (e0_beat),
        .e0_block_last    (e0_block_last),
        .e1_beat          (e1_beat),
        .e1_size          (e1_size),
        .e1_above_units   (e1_above_units),
        .e1_left_units    (e1_left_units),
        .e1_above_en      (e1_above_en),
        .e1_left_en       (e1_left_en),
        .e2_valid         (e2_valid),
        .e2_first         (e2_first),
        .e2_last          (e2_last),
        .e2_beat          (e2_beat),
        .e2_size          (e2_size),
        .e2_pred          (e2_pred),
        .e2_src           (e2_src),
        .meta_valid       (meta_valid),
        .meta_index       (meta_index),
        .meta_tag         (meta_tag),
        .meta_block_first (meta_block_first),
        .meta_term        (meta_term),
        .ev_cand_done     (ev_cand_done),
        .err_block_end    (err_block_end)
    );

    // ------------------------------------------------------------------------
    // Neighbour buffers
    // ------------------------------------------------------------------------

    logic [319:0] e2_above_pred;
    logic [319:0] e2_left_pred;
    logic [159:0] e2_above_weight;
    logic [159:0] e2_left_weight;

    nbr_buffer #(
        .PRED_SLOTS (PRED_SLOTS)
    ) u_buffer (
        .clk              (clk),
        .rst              (rst),
        .nbr_valid        (nbr_valid),
        .nbr_ready        (nbr_ready),
        .nbr_motion       (nbr_motion),
        .nbr_data         (nbr_data),
        .e0_valid         (e0_valid),
        .e0_slot          (e0_slot),
        .e0_beat          (e0_beat),
        .e0_block_last    (e0_block_last),
        .e1_beat          (e1_beat),
        .e1_size          (e1_size),
        .e1_above_units   (e1_above_units),
        .e1_left_units    (e1_left_units),
        .e1_above_en      (e1_above_en),
        .e1_left_en       (e1_left_en),
        .slot_full        (slot_full),
        .e2_above_pred    (e2_above_pred),
        .e2_left_pred     (e2_left_pred),
        .e2_above_weight  (e2_above_weight),
        .e2_left_weight   (e2_left_weight),
        .plan_valid       (plan_valid),
        .plan_tag         (plan_tag),
        .plan_size        (plan_size),
        .plan_count_m1    (plan_count_m1),
        .plan_above_units (plan_above_units),
        .plan_left_units  (plan_left_units),
        .plan_pop         (plan_pop),
        .err_orphan       (err_orphan),
        .err_size         (err_size)
    );

    // ------------------------------------------------------------------------
    // Blend lanes
    // ------------------------------------------------------------------------

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        blend_lane u_lane (
            .clk          (clk),
            .pred         (e2_pred[10*lane +: 10]),
            .src          (e2_src[10*lane +: 10]),
            .above_pred   (e2_above_pred[10*lane +: 10]),
            .above_weight (e2_above_weight[5*lane +: 5]),
            .left_pred    (e2_left_pred[10*lane +: 10]),
            .left_weight  (e2_left_weight[5*lane +: 5]),
            .blend_pred   (bl_pred[10*lane +: 10]),
            .blend_src    (bl_src[10*lane +: 10])
        );
    end

    // ------------------------------------------------------------------------
    // Beat flags to E4
    // ------------------------------------------------------------------------

    logic       e3_valid;
    logic       e3_first;
    logic       e3_last;
    logic [1:0] e3_size;
    logic [4:0] e3_beat;

    always_ff @(posedge clk) begin
        if (rst) begin
            e3_valid <= 1'b0;
            bl_valid <= 1'b0;
        end else begin
            e3_valid <= e2_valid;
            bl_valid <= e3_valid;
        end
    end

    always_ff @(posedge clk) begin
        e3_first <= e2_first;
        e3_last  <= e2_last;
        e3_size  <= e2_size;
        e3_beat  <= e2_beat;
        bl_first <= e3_first;
        bl_last  <= e3_last;
        bl_size  <= e3_size;
        bl_beat  <= e3_beat;
    end

endmodule
