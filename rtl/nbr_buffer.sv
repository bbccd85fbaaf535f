// ============================================================================
// nbr_buffer.sv : neighbour port, motion store and prediction buffer
// ============================================================================

module nbr_buffer #(
    parameter int PRED_SLOTS = 2
) (
    input  logic         clk,
    input  logic         rst,

    input  logic         nbr_valid,
    output logic         nbr_ready,
    input  logic         nbr_motion,
    input  logic [511:0] nbr_data,

    input  logic         e0_valid,
    input  logic [$clog2(PRED_SLOTS)-1:0] e0_slot,
    input  logic [4:0]   e0_beat,
    input  logic         e0_block_last,
    input  logic [4:0]   e1_beat,
    input  logic [1:0]   e1_size,
    input  logic [7:0]   e1_above_units,
    input  logic [7:0]   e1_left_units,
    input  logic         e1_above_en,
    input  logic         e1_left_en,
    output logic [PRED_SLOTS-1:0] slot_full,

    output logic [319:0] e2_above_pred,
    output logic [319:0] e2_left_pred,
    output logic [159:0] e2_above_weight,
    output logic [159:0] e2_left_weight,

    output logic         plan_valid,
    output logic [23:0]  plan_tag,
    output logic [1:0]   plan_size,
    output logic [6:0]   plan_count_m1,
    output logic [7:0]   plan_above_units,
    output logic [7:0]   plan_left_units,
    input  logic         plan_pop,

    output logic         err_orphan,
    output logic         err_size
);

    localparam int LANES     = 32;
    localparam int SLOT_BITS = $clog2(PRED_SLOTS);

    function automatic logic [4:0] words_m1(input logic [1:0] size);
        case (size)
            2'd0:    return 5'd1;
            2'd1:    return 5'd7;
            default: return 5'd31;
        endcase
    endfunction

    function automatic logic [2:0] units_m1(input logic [1:0] size);
        case (size)
            2'd0:    return 3'd1;
            2'd1:    return 3'd3;
            default: return 3'd7;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Holding register
    // ------------------------------------------------------------------------

    logic         hold_valid;
    logic         hold_motion;
    logic [511:0] hold_data;
    logic         accept;
    logic         drain;
    logic         hold_open;

    assign accept    = nbr_valid & nbr_ready;
    assign hold_open = ~hold_valid | drain;

    // The register loads whenever it is free or drains, whether or not a beat
    // arrives. This keeps nbr_valid off the enable and spares the nbr_ready
    // flop the fan-out of 513 bits.
    always_ff @(posedge clk) begin
        if (hold_open) begin
            hold_motion <= nbr_motion;
            hold_data   <= nbr_data;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            hold_valid <= 1'b0;
        end else begin
            hold_valid <= accept | (hold_valid & ~drain);
        end
    end

    // ------------------------------------------------------------------------
    // Block header
    // ------------------------------------------------------------------------

    logic [23:0] header_tag;
    logic [1:0]  header_code;
    logic [6:0]  header_count_m1;
    logic [1:0]  header_size;

    assign header_tag      = hold_data[295:272];
    assign header_code     = hold_data[297:296];
    assign header_count_m1 = hold_data[304:298];
    assign header_size     = (header_code == 2'd3) ? 2'd2 : header_code;

    // ------------------------------------------------------------------------
    // Motion intake
    // ------------------------------------------------------------------------

    logic         motion_left;
    logic [3:0]   motion_slot;
    logic [4:0]   used_slots;
    logic [3:0]   left_slot;
    logic [1:0]   left_size;
    logic [4:0]   ready_blocks;
    logic [32:0]  header_queue [16];

    logic         stage_busy;
    logic [271:0] stage_data;
    logic [3:0]   stage_slot;
    logic         stage_edge;
    logic [2:0]   stage_unit;
    logic [2:0]   stage_last;
    logic         stage_free;
    logic         stage_done;
    logic         stage_write;
    logic         stage_free_next;
    logic         stage_take;
    logic         stage_load;
    logic [271:0] load_data;
    logic [3:0]   load_slot;
    logic         load_edge;
    logic [2:0]   load_last;
    logic [3:0]   hold_slot;
    logic [2:0]   hold_last;

    logic         motion_drain;
    logic         above_drain;
    logic         left_drain;

    logic         block_start;
    logic [3:0]   start_slot;
    logic         slot_release;
    logic         read_request;
    logic         read_grant;

    assign hold_slot = motion_left ? left_slot : motion_slot;
    assign hold_last = units_m1(motion_left ? left_size : header_size);

    assign motion_drain = hold_valid & hold_motion & stage_take & (motion_left | (used_slots != 5'd16));
    assign above_drain  = motion_drain & ~motion_left;
    assign left_drain   = motion_drain & motion_left;

    always_ff @(posedge clk) begin
        if (rst) begin
            motion_left  <= 1'b0;
            motion_slot  <= 4'd0;
            used_slots   <= 5'd0;
            ready_blocks <= 5'd0;
            stage_busy   <= 1'b0;
            err_size     <= 1'b0;
        end else begin
            motion_left  <= motion_left ^ motion_drain;
            motion_slot  <= motion_slot + {3'd0, above_drain};
            used_slots   <= used_slots + {4'd0, above_drain} - {4'd0, slot_release};
            ready_blocks <= ready_blocks + {4'd0, stage_done & stage_edge} - {4'd0, block_start};
            stage_busy   <= stage_load | (stage_busy & ~stage_done);
            err_size     <= above_drain & (header_code == 2'd3);
        end
    end

    always_ff @(posedge clk) begin
        if (above_drain) begin
            header_queue[motion_slot] <= {header_tag, header_size, header_count_m1};
            left_slot                 <= motion_slot;
            left_size                 <= header_size;
        end
        if (stage_load) begin
            stage_data <= load_data;
            stage_slot <= load_slot;
            stage_edge <= load_edge;
            stage_unit <= 3'd0;
            stage_last <= load_last;
        end else if (stage_write) begin
            stage_unit <= stage_unit + 3'd1;
        end
    end

    // With four slots the sender must run ahead of scoring, so a block's two
    // motion beats have to pass the port back to back. A second register
    // takes the left beat while the above beat is still being written, and
    // hands it to staging in the cycle of the above beat's last write. The
    // staging writes then fill the motion store's port for longer, so the
    // sequencer's reads go first and staging waits for them; otherwise the
    // walks fall behind while the sender runs ahead. Whether the stage will be
    // free in the next cycle is then known only for an idle stage.
    logic pend_free_next;

    if (PRED_SLOTS > 2) begin : g_pending
        logic         pend_valid;
        logic         pend_valid_next;
        logic [271:0] pend_data;
        logic [3:0]   pend_slot;
        logic         pend_edge;
        logic [2:0]   pend_last;
        logic         pend_load;

        assign read_grant      = read_request;
        assign stage_write     = stage_busy & ~read_request;
        assign stage_free      = ~stage_busy | (stage_write & (stage_unit == stage_last));
        assign stage_done      = stage_write & (stage_unit == stage_last);
        assign stage_free_next = ~stage_load & (~stage_busy | stage_done);

        assign stage_take = stage_free | ~pend_valid;
        assign stage_load = stage_free & (pend_valid | motion_drain);
        assign load_data  = pend_valid ? pend_data : hold_data[271:0];
        assign load_slot  = pend_valid ? pend_slot : hold_slot;
        assign load_edge  = pend_valid ? pend_edge : motion_left;
        assign load_last  = pend_valid ? pend_last : hold_last;

        assign pend_load       = motion_drain & (pend_valid | ~stage_free);
        assign pend_valid_next = pend_load | (pend_valid & ~stage_free);
        assign pend_free_next  = ~pend_valid_next;

        always_ff @(posedge clk) begin
            if (rst) begin
                pend_valid <= 1'b0;
            end else begin
                pend_valid <= pend_valid_next;
            end
        end

        always_ff @(posedge clk) begin
            if (pend_load) begin
                pend_data <= hold_data[271:0];
                pend_slot <= hold_slot;
                pend_edge <= motion_left;
                pend_last <= hold_last;
            end
        end
    end else begin : g_direct
        // Staging writes one entry a cycle and never waits, so it is free for
        // the next beat in the cycle of its last write. Writes go before reads.
        assign stage_free      = ~stage_busy | (stage_unit == stage_last);
        assign stage_done      = stage_busy & (stage_unit == stage_last);
        assign stage_write     = stage_busy;
        assign read_grant      = read_request & ~stage_busy;
        assign stage_free_next = ~stage_load & (~stage_busy | stage_done | (stage_unit + 3'd1 == stage_last));

        assign stage_take      = stage_free;
        assign stage_load      = motion_drain;
        assign load_data       = hold_data[271:0];
        assign load_slot       = hold_slot;
        assign load_edge       = motion_left;
        assign load_last       = hold_last;
        assign pend_free_next  = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Motion store
    // ------------------------------------------------------------------------

    logic [7:0]  read_address;
    logic [33:0] motion_read_data;
    logic        motion_enable;
    logic [7:0]  motion_address;
    logic [33:0] motion_write_data;

    assign motion_enable     = stage_write | read_grant;
    assign motion_address    = stage_write ? {stage_slot, stage_edge, stage_unit} : read_address;
    assign motion_write_data = stage_data[34*stage_unit +: 34];

    nbr_motion_ram u_motion (
        .clk        (clk),
        .enable     (motion_enable),
        .write      (stage_write),
        .address    (motion_address),
        .write_data (motion_write_data),
        .read_data  (motion_read_data)
    );

    logic [32:0] head_header;

    assign head_header = header_queue[start_slot];

    nbr_sequencer #(
        .PLAN_DEPTH (PRED_SLOTS)
    ) u_sequencer (
        .clk              (clk),
        .rst              (rst),
        .block_ready      (ready_blocks != 5'd0),
        .block_start      (block_start),
        .start_slot       (start_slot),
        .head_tag         (head_header[32:9]),
        .head_size        (head_header[8:7]),
        .head_count_m1    (head_header[6:0]),
        .read_request     (read_request),
        .read_address     (read_address),
        .read_grant       (read_grant),
        .read_data        (motion_read_data),
        .slot_release     (slot_release),
        .plan_valid       (plan_valid),
        .plan_tag         (plan_tag),
        .plan_size        (plan_size),
        .plan_count_m1    (plan_count_m1),
        .plan_above_units (plan_above_units),
        .plan_left_units  (plan_left_units),
        .plan_pop         (plan_pop)
    );

    // ------------------------------------------------------------------------
    // Word writes
    // ------------------------------------------------------------------------

    // Sizes of blocks awaiting words
    logic [1:0] word_sizes [16];
    logic [3:0] queue_head;
    logic [3:0] queue_tail;
    logic [4:0] queued_blocks;

    logic [SLOT_BITS-1:0] write_slot;
    logic [4:0] write_beat;
    logic       write_last;
    logic       word_write;
    logic       word_done;
    logic       orphan;
    logic       slot_clear;

    assign orphan     = hold_valid & ~hold_motion & (queued_blocks == 5'd0);
    assign word_write = hold_valid & ~hold_motion & (queued_blocks != 5'd0) & ~slot_full[write_slot];
    assign write_last = (write_beat == words_m1(word_sizes[queue_head]));
    assign word_done  = word_write & write_last;
    assign drain      = motion_drain | orphan | word_write;

    // A slot is released at E1 of its block's last beat, the edge at which
    // that beat's word is read, so the next write lands one edge later.
    assign slot_clear = e0_valid & e0_block_last;

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_head    <= 4'd0;
            queue_tail    <= 4'd0;
            queued_blocks <= 5'd0;
            write_slot    <= '0;
            write_beat    <= 5'd0;
            slot_full     <= '0;
            err_orphan    <= 1'b0;
        end else begin
            queue_tail    <= queue_tail + {3'd0, left_drain};
            queue_head    <= queue_head + {3'd0, word_done};
            queued_blocks <= queued_blocks + {4'd0, left_drain} - {4'd0, word_done};
            err_orphan    <= orphan;
            if (word_write) begin
                if (write_last) begin
                    write_beat <= 5'd0;
                    write_slot <= write_slot + 1'b1;
                end else begin
                    write_beat <= write_beat + 5'd1;
                end
            end
            for (int s = 0; s < PRED_SLOTS; s++) begin
                if (word_done && write_slot == SLOT_BITS'(s)) begin
                    slot_full[s] <= 1'b1;
                end else if (slot_clear && e0_slot == SLOT_BITS'(s)) begin
                    slot_full[s] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (left_drain) begin
            word_sizes[queue_tail] <= left_size;
        end
    end

    // Never a write into the slot under read
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(word_write && e0_valid && write_slot == e0_slot));
        end
    end

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------

    // nbr_ready for the next cycle is 1 when the register will be empty or its
    // beat will drain then, judged from the state after this edge.
    logic [4:0] used_next;
    logic       motion_left_next;
    logic [4:0] queued_next;
    logic [SLOT_BITS-1:0]  write_slot_next;
    logic [PRED_SLOTS-1:0] slot_full_next;
    logic       motion_ok_next;
    logic       word_ok_next;
    logic       keep;
    logic       ready_next;

    assign used_next        = used_slots + {4'd0, above_drain} - {4'd0, slot_release};
    assign motion_left_next = motion_left ^ motion_drain;
    assign queued_next      = queued_blocks + {4'd0, left_drain} - {4'd0, word_done};
    assign write_slot_next  = write_slot + SLOT_BITS'(word_done);

    always_comb begin
        slot_full_next = slot_full;
        for (int s = 0; s < PRED_SLOTS; s++) begin
            if (word_done && write_slot == SLOT_BITS'(s)) begin
                slot_full_next[s] = 1'b1;
            end else if (slot_clear && e0_slot == SLOT_BITS'(s)) begin
                slot_full_next[s] = 1'b0;
            end
        end
    end

    assign motion_ok_next = (stage_free_next | pend_free_next) & (motion_left_next | (used_next != 5'd16));
    assign word_ok_next   = (queued_next == 5'd0) | ~slot_full_next[write_slot_next];
    assign keep           = hold_valid & ~drain;

    always_comb begin
        if (accept) begin
            ready_next = nbr_motion ? motion_ok_next : word_ok_next;
        end else if (keep) begin
            ready_next = hold_motion ? motion_ok_next : word_ok_next;
        end else begin
            ready_next = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            nbr_ready <= 1'b0;
        end else begin
            nbr_ready <= ready_next;
        end
    end

    // Ready only with room
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(nbr_ready && !hold_open));
        end
    end

    // ------------------------------------------------------------------------
    // Prediction buffer
    // ------------------------------------------------------------------------

    // Group m in macro m, at {slot, beat}
    logic [511:0] read_word;

    for (genvar m = 0; m < 8; m++) begin : g_pred
        nbr_pred_ram #(
            .ADDRESS_BITS (SLOT_BITS + 5)
        ) u_pred (
            .clk           (clk),
            .write_enable  (word_write),
            .write_address ({write_slot, write_beat}),
            .write_data    (hold_data[64*m +: 64]),
            .read_enable   (e0_valid),
            .read_address  ({e0_slot, e0_beat}),
            .read_data     (read_word[64*m +: 64])
        );
    end

    logic unused_reserved;
    assign unused_reserved = ^{read_word[511:508], read_word[447:444], read_word[383:380], read_word[319:316],
                               read_word[255:252], read_word[191:188], read_word[127:124], read_word[63:60]};

    // ------------------------------------------------------------------------
    // Word register and left crossbar
    // ------------------------------------------------------------------------

    logic [9:0] left_word [16];
    logic [9:0] left_lane [LANES];

    always_comb begin
        for (int k = 0; k < 16; k++) begin
            left_word[k] = read_word[64*(k/2) + 40 + 10*(k%2) +: 10];
        end
    end

    // Left predictions to their lanes
    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            left_lane[lane] = 10'd0;
            case (e1_size)
                2'd0: begin
                    if (lane % 8 < 4) begin
                        left_lane[lane] = left_word[(lane / 8) * 4 + lane % 8];
                    end
                end
                2'd1: begin
                    if (lane % 16 < 8) begin
                        left_lane[lane] = left_word[(lane / 16) * 8 + lane % 16];
                    end
                end
                default: begin
                    if (lane < 16) begin
                        left_lane[lane] = left_word[lane];
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            e2_above_pred[10*lane +: 10] <= read_word[64*(lane/4) + 10*(lane%4) +: 10];
            e2_left_pred[10*lane +: 10]  <= left_lane[lane];
        end
    end

    // ------------------------------------------------------------------------
    // Lane weights
    // ------------------------------------------------------------------------

    // 64 minus the mask value, for an overlap of 4, 8 or 16
    function automatic logic [4:0] blend_weight(input logic [1:0] size, input logic [3:0] index);
        case (size)
            2'd0: begin
                case (index[1:0])
                    2'd0:    return 5'd25;
                    2'd1:    return 5'd14;
                    2'd2:    return 5'd5;
                    default: return 5'd0;
                endcase
            end
            2'd1: begin
                case (index[2:0])
                    3'd0:    return 5'd28;
                    3'd1:    return 5'd22;
                    3'd2:    return 5'd16;
                    3'd3:    return 5'd11;
                    3'd4:    return 5'd7;
                    3'd5:    return 5'd3;
                    default: return 5'd0;
                endcase
            end
            default: begin
                case (index[3:0])
                    4'd0:    return 5'd30;
                    4'd1:    return 5'd27;
                    4'd2:    return 5'd24;
                    4'd3:    return 5'd21;
                    4'd4:    return 5'd18;
                    4'd5:    return 5'd15;
                    4'd6:    return 5'd12;
                    4'd7:    return 5'd10;
                    4'd8:    return 5'd8;
                    4'd9:    return 5'd6;
                    4'd10:   return 5'd4;
                    4'd11:   return 5'd3;
                    default: return 5'd0;
                endcase
            end
        endcase
    endfunction

    logic [4:0] above_weight [LANES];
    logic [4:0] left_weight [LANES];

    always_comb begin
        logic [4:0] column;
        logic [4:0] row;
        logic [4:0] half;
        for (int lane = 0; lane < LANES; lane++) begin
            case (e1_size)
                2'd0: begin
                    column = 5'(lane % 8);
                    row    = {2'd0, e1_beat[0], 2'(lane / 8)};
                    half   = 5'd4;
                end
                2'd1: begin
                    column = 5'(lane % 16);
                    row    = {e1_beat[3:0], 1'(lane / 16)};
                    half   = 5'd8;
                end
                default: begin
                    column = 5'(lane);
                    row    = e1_beat;
                    half   = 5'd16;
                end
            endcase
            above_weight[lane] = 5'd0;
            left_weight[lane]  = 5'd0;
            if (e1_above_en && row < half && e1_above_units[column[4:2]]) begin
                above_weight[lane] = blend_weight(e1_size, row[3:0]);
            end
            if (e1_left_en && column < half && e1_left_units[row[4:2]]) begin
                left_weight[lane] = blend_weight(e1_size, column[3:0]);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            e2_above_weight[5*lane +: 5] <= above_weight[lane];
            e2_left_weight[5*lane +: 5]  <= left_weight[lane];
        end
    end

endmodule
