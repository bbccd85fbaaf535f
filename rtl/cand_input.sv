// ============================================================================
// cand_input.sv : candidate input register, block tracking, rate term
// ============================================================================

module cand_input #(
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

    input  logic [31:0]  cfg_lambda,
    input  logic         cfg_above_en,
    input  logic         cfg_left_en,
    input  logic         res_taken,

    input  logic         plan_valid,
    input  logic [23:0]  plan_tag,
    input  logic [1:0]   plan_size,
    input  logic [6:0]   plan_count_m1,
    input  logic [7:0]   plan_above_units,
    input  logic [7:0]   plan_left_units,
    output logic         plan_pop,
    input  logic [PRED_SLOTS-1:0] slot_full,

    output logic         e0_valid,
    output logic [$clog2(PRED_SLOTS)-1:0] e0_slot,
    output logic [4:0]   e0_beat,
    output logic         e0_block_last,

    output logic [4:0]   e1_beat,
    output logic [1:0]   e1_size,
    output logic [7:0]   e1_above_units,
    output logic [7:0]   e1_left_units,
    output logic         e1_above_en,
    output logic         e1_left_en,

    output logic         e2_valid,
    output logic         e2_first,
    output logic         e2_last,
    output logic [4:0]   e2_beat,
    output logic [1:0]   e2_size,
    output logic [319:0] e2_pred,
    output logic [319:0] e2_src,

    output logic         meta_valid,
    output logic [6:0]   meta_index,
    output logic [23:0]  meta_tag,
    output logic         meta_block_first,
    output logic [31:0]  meta_term,

    output logic         ev_cand_done,
    output logic         err_block_end
);

    // ------------------------------------------------------------------------
    // Current block and beat position
    // ------------------------------------------------------------------------

    logic        block_valid;
    logic [1:0]  block_size;
    logic [6:0]  block_count_m1;
    logic [23:0] block_tag;
    logic [7:0]  block_above_units;
    logic [7:0]  block_left_units;
    logic [$clog2(PRED_SLOTS)-1:0] block_slot;
    logic [$clog2(PRED_SLOTS)-1:0] next_slot;

    logic [4:0]  beat;
    logic [6:0]  candidate;
    logic [4:0]  beats_m1;

    logic        accept;
    logic        first_beat;
    logic        last_beat;
    logic        block_first;
    logic        block_last;
    logic        block_end;
    logic        promote;
    logic        block_valid_next;

    always_comb begin
        case (block_size)
            2'd0:    beats_m1 = 5'd1;
            2'd1:    beats_m1 = 5'd7;
            default: beats_m1 = 5'd31;
        endcase
    end

    assign accept      = cand_valid & cand_ready;
    assign first_beat  = (beat == 5'd0);
    assign last_beat   = (beat == beats_m1);
    assign block_first = first_beat & (candidate == 7'd0);
    assign block_last  = last_beat & (candidate == block_count_m1);
    assign block_end   = accept & block_last;

    // The next block takes over at the edge that accepts the last beat of the
    // current one, which keeps back-to-back blocks free of bubbles. The plan
    // queue pops a cycle later, which is safe because a block has at least
    // two beats.
    assign promote          = plan_valid & slot_full[next_slot] & (~block_valid | block_end);
    assign block_valid_next = promote | (block_valid & ~block_end);

    always_ff @(posedge clk) begin
        if (rst) begin
            block_valid <= 1'b0;
            next_slot   <= '0;
            plan_pop    <= 1'b0;
            beat        <= 5'd0;
            candidate   <= 7'd0;
        end else begin
            block_valid <= block_valid_next;
            plan_pop    <= promote;
            if (promote) begin
                next_slot <= next_slot + 1'b1;
            end
            if (accept) begin
                if (last_beat) begin
                    beat <= 5'd0;
                end else begin
                    beat <= beat + 5'd1;
                end
                if (block_last) begin
                    candidate <= 7'd0;
                end else if (last_beat) begin
                    candidate <= candidate + 7'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (promote) begin
            block_size        <= plan_size;
            block_count_m1    <= plan_count_m1;
            block_tag         <= plan_tag;
            block_above_units <= plan_above_units;
            block_left_units  <= plan_left_units;
            block_slot        <= next_slot;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration copies
    // ------------------------------------------------------------------------

    logic [31:0] lambda;
    logic        above_en;
    logic        left_en;

    always_ff @(posedge clk) begin
        if (accept && block_first) begin
            lambda   <= cfg_lambda;
            above_en <= cfg_above_en;
            left_en  <= cfg_left_en;
        end
    end

    // ------------------------------------------------------------------------
    // Size-change drain
    // ------------------------------------------------------------------------

    // The first beat of a block of another size waits until 8 cycles after the
    // previous block's last beat, to let the transpose tiles empty.
    logic       previous_valid;
    logic [1:0] previous_size;
    logic [2:0] gap;
    logic       previous_valid_next;
    logic [1:0] previous_size_next;
    logic [2:0] gap_next;
    logic [1:0] size_next;
    logic       at_start_next;
    logic       size_wait_next;

    assign previous_valid_next = previous_valid | block_end;
    assign previous_size_next  = block_end ? block_size : previous_size;
    assign gap_next            = block_end ? 3'd0 : ((gap == 3'd7) ? 3'd7 : gap + 3'd1);
    assign size_next           = promote ? plan_size : block_size;
    assign at_start_next       = block_end | (block_first & ~accept);
    assign size_wait_next      = at_start_next & previous_valid_next & (size_next != previous_size_next) & (gap_next != 3'd7);

    always_ff @(posedge clk) begin
        if (rst) begin
            previous_valid <= 1'b0;
            previous_size  <= 2'd0;
            gap            <= 3'd0;
        end else begin
            previous_valid <= previous_valid_next;
            previous_size  <= previous_size_next;
            gap            <= gap_next;
        end
    end

    // ------------------------------------------------------------------------
    // Result credits and ready
    // ------------------------------------------------------------------------

    logic [4:0] in_flight;
    logic [4:0] in_flight_next;

    assign in_flight_next = in_flight + {4'd0, accept & first_beat} - {4'd0, res_taken};

    always_ff @(posedge clk) begin
        if (rst) begin
            in_flight  <= 5'd0;
            cand_ready <= 1'b0;
        end else begin
            in_flight  <= in_flight_next;
            cand_ready <= block_valid_next & ~size_wait_next & (in_flight_next != 5'd16);
        end
    end

    // ------------------------------------------------------------------------
    // E0 input register
    // ------------------------------------------------------------------------

    logic         e0_first;
    logic         e0_last;
    logic         e0_block_first;
    logic [1:0]   e0_size;
    logic [7:0]   e0_above_units;
    logic [7:0]   e0_left_units;
    logic [23:0]  e0_tag;
    logic [6:0]   e0_index;
    logic [15:0]  e0_rate;
    logic [319:0] e0_pred;
    logic [319:0] e0_src;

    always_ff @(posedge clk) begin
        if (rst) begin
            e0_valid      <= 1'b0;
            ev_cand_done  <= 1'b0;
            err_block_end <= 1'b0;
        end else begin
            e0_valid      <= accept;
            ev_cand_done  <= accept & last_beat;
            err_block_end <= accept & (cand_block_end != block_last);
        end
    end

    // Data is captured every cycle and qualified by e0_valid, which keeps
    // cand_valid off the enable of 640 flops.
    always_ff @(posedge clk) begin
        e0_beat        <= beat;
        e0_first       <= first_beat;
        e0_last        <= last_beat;
        e0_block_first <= block_first;
        e0_block_last  <= block_last;
        e0_size        <= block_size;
        e0_slot        <= block_slot;
        e0_above_units <= block_above_units;
        e0_left_units  <= block_left_units;
        e0_tag         <= block_tag;
        e0_index       <= cand_index;
        e0_rate        <= cand_rate;
        e0_pred        <= cand_pred;
        e0_src         <= cand_src;
    end

    // ------------------------------------------------------------------------
    // E1 and E2 beat delay
    // ------------------------------------------------------------------------

    logic         e1_valid;
    logic         e1_first;
    logic         e1_last;
    logic [319:0] e1_pred;
    logic [319:0] e1_src;

    always_ff @(posedge clk) begin
        if (rst) begin
            e1_valid <= 1'b0;
            e2_valid <= 1'b0;
        end else begin
            e1_valid <= e0_valid;
            e2_valid <= e1_valid;
        end
    end

    // The configuration copies are read at E1. The next block's first beat is
    // at least two beats away, and the copies still hold this beat's values.
    always_ff @(posedge clk) begin
        e1_first       <= e0_first;
        e1_last        <= e0_last;
        e1_beat        <= e0_beat;
        e1_size        <= e0_size;
        e1_above_units <= e0_above_units;
        e1_left_units  <= e0_left_units;
        e1_above_en    <= above_en;
        e1_left_en     <= left_en;
        e1_pred        <= e0_pred;
        e1_src         <= e0_src;

        e2_first <= e1_first;
        e2_last  <= e1_last;
        e2_beat  <= e1_beat;
        e2_size  <= e1_size;
        e2_pred  <= e1_pred;
        e2_src   <= e1_src;
    end

    // ------------------------------------------------------------------------
    // Rate term
    // ------------------------------------------------------------------------

    logic        meta_e1_valid;
    logic [6:0]  meta_e1_index;
    logic [23:0] meta_e1_tag;
    logic        meta_e1_block_first;
    logic [39:0] meta_e1_low;
    logic [39:0] meta_e1_high;

    logic        meta_e2_valid;
    logic [6:0]  meta_e2_index;
    logic [23:0] meta_e2_tag;
    logic        meta_e2_block_first;
    logic [39:0] meta_e2_sum;

    always_ff @(posedge clk) begin
        if (rst) begin
            meta_e1_valid <= 1'b0;
            meta_e2_valid <= 1'b0;
            meta_valid    <= 1'b0;
        end else begin
            meta_e1_valid <= e0_valid & e0_first;
            meta_e2_valid <= meta_e1_valid;
            meta_valid    <= meta_e2_valid;
        end
    end

    // Products, rounded sum, clamp
    always_ff @(posedge clk) begin
        meta_e1_index       <= e0_index;
        meta_e1_tag         <= e0_tag;
        meta_e1_block_first <= e0_block_first;
        meta_e1_low         <= {8'd0, lambda} * {32'd0, e0_rate[7:0]};
        meta_e1_high        <= {8'd0, lambda} * {32'd0, e0_rate[15:8]};

        meta_e2_index       <= meta_e1_index;
        meta_e2_tag         <= meta_e1_tag;
        meta_e2_block_first <= meta_e1_block_first;
        meta_e2_sum         <= 40'(({8'd0, meta_e1_low} + {meta_e1_high, 8'd0} + 48'd128) >> 8);

        meta_index       <= meta_e2_index;
        meta_tag         <= meta_e2_tag;
        meta_block_first <= meta_e2_block_first;
        meta_term        <= (meta_e2_sum[39:32] != 8'd0) ? 32'hFFFF_FFFF : meta_e2_sum[31:0];
    end

endmodule
