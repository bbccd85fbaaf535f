// ============================================================================
// nbr_sequencer.sv : edge walk of each block and the plan queue
// ============================================================================

module nbr_sequencer #(
    parameter int PLAN_DEPTH = 2
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        block_ready,
    output logic        block_start,
    output logic [3:0]  start_slot,
    input  logic [23:0] head_tag,
    input  logic [1:0]  head_size,
    input  logic [6:0]  head_count_m1,

    output logic        read_request,
    output logic [7:0]  read_address,
    input  logic        read_grant,
    input  logic [33:0] read_data,
    output logic        slot_release,

    output logic        plan_valid,
    output logic [23:0] plan_tag,
    output logic [1:0]  plan_size,
    output logic [6:0]  plan_count_m1,
    output logic [7:0]  plan_above_units,
    output logic [7:0]  plan_left_units,
    input  logic        plan_pop
);

    // ------------------------------------------------------------------------
    // Edge walk
    // ------------------------------------------------------------------------

    // Units marked on one edge
    function automatic logic [7:0] walk_edge(
        input logic [1:0] size,
        input logic [3:0] inter,
        input logic [7:0] nb_size
    );
        logic [7:0] marks;
        logic [4:0] unit;
        logic [4:0] span;
        logic [4:0] edge_units;
        logic [1:0] count;
        logic [1:0] limit;
        logic [1:0] pair;
        marks      = 8'd0;
        unit       = 5'd0;
        count      = 2'd0;
        edge_units = 5'd2 << size;
        limit      = size + 2'd1;
        for (int step = 0; step < 4; step++) begin
            if (unit < edge_units && count < limit) begin
                pair = unit[2:1];
                span = 5'd2 << nb_size[2*pair +: 2];
                if (inter[pair]) begin
                    for (int k = 0; k < 8; k++) begin
                        if (5'(k) >= unit && 5'(k) < unit + span && 5'(k) < edge_units) begin
                            marks[k] = 1'b1;
                        end
                    end
                    count = count + 2'd1;
                end
                unit = unit + span;
            end
        end
        return marks;
    endfunction

    // ------------------------------------------------------------------------
    // Entry reads
    // ------------------------------------------------------------------------

    // Only the odd units are read, because the walk looks at entry u | 1 alone.
    logic        reading;
    logic [3:0]  read_slot;
    logic [1:0]  read_size;
    logic [23:0] read_tag;
    logic [6:0]  read_count_m1;
    logic        read_edge;
    logic [1:0]  read_pair;
    logic [1:0]  last_pair;
    logic        read_final;
    logic        final_grant;

    localparam int PLAN_BITS = $clog2(PLAN_DEPTH);

    logic [PLAN_BITS:0] plan_count;
    logic [PLAN_BITS:0] in_flight;
    logic        walk_valid;

    always_comb begin
        case (read_size)
            2'd0:    last_pair = 2'd0;
            2'd1:    last_pair = 2'd1;
            default: last_pair = 2'd3;
        endcase
    end

    assign read_request = reading;
    assign read_address = {read_slot, read_edge, read_pair, 1'b1};
    assign read_final   = read_edge & (read_pair == last_pair);
    assign final_grant  = read_grant & read_final;

    // A block starts only with a plan entry reserved for it, so that the walk
    // never has to wait and the entry registers are never held.
    assign block_start = block_ready & (~reading | final_grant) & ({1'b0, plan_count} + {1'b0, in_flight} < (PLAN_BITS + 2)'(PLAN_DEPTH));

    always_ff @(posedge clk) begin
        if (rst) begin
            reading    <= 1'b0;
            start_slot <= 4'd0;
            in_flight  <= '0;
        end else begin
            if (block_start) begin
                reading    <= 1'b1;
                start_slot <= start_slot + 4'd1;
            end else if (final_grant) begin
                reading <= 1'b0;
            end
            in_flight <= in_flight + (PLAN_BITS + 1)'(block_start) - (PLAN_BITS + 1)'(walk_valid);
        end
    end

    always_ff @(posedge clk) begin
        if (block_start) begin
            read_slot     <= start_slot;
            read_size     <= head_size;
            read_tag      <= head_tag;
            read_count_m1 <= head_count_m1;
            read_edge     <= 1'b0;
            read_pair     <= 2'd0;
        end else if (read_grant) begin
            if (read_pair == last_pair) begin
                read_edge <= 1'b1;
                read_pair <= 2'd0;
            end else begin
                read_pair <= read_pair + 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Entry capture
    // ------------------------------------------------------------------------

    logic       capture_valid;
    logic       capture_final;
    logic       capture_edge;
    logic [1:0] capture_pair;
    logic [3:0] above_inter;
    logic [7:0] above_nb_size;
    logic [3:0] left_inter;
    logic [7:0] left_nb_size;

    logic [23:0] walk_tag;
    logic [1:0]  walk_size;
    logic [6:0]  walk_count_m1;

    always_ff @(posedge clk) begin
        if (rst) begin
            capture_valid <= 1'b0;
            capture_final <= 1'b0;
            walk_valid    <= 1'b0;
        end else begin
            capture_valid <= read_grant;
            capture_final <= final_grant;
            walk_valid    <= capture_valid & capture_final;
        end
    end

    always_ff @(posedge clk) begin
        capture_edge <= read_edge;
        capture_pair <= read_pair;
        // Constant part-selects per pair, because one reader of the RTL drops
        // a part-select write whose offset is a signal.
        for (int pair = 0; pair < 4; pair++) begin
            if (capture_valid && capture_pair == 2'(pair)) begin
                if (capture_edge) begin
                    left_inter[pair]            <= read_data[31];
                    left_nb_size[2*pair +: 2]   <= read_data[33:32];
                end else begin
                    above_inter[pair]           <= read_data[31];
                    above_nb_size[2*pair +: 2]  <= read_data[33:32];
                end
            end
        end
        if (final_grant) begin
            walk_tag      <= read_tag;
            walk_size     <= read_size;
            walk_count_m1 <= read_count_m1;
        end
    end

    // Vector and reference fields unused here
    logic unused_entry_fields;
    assign unused_entry_fields = ^read_data[30:0];

    // ------------------------------------------------------------------------
    // Plan queue
    // ------------------------------------------------------------------------

    logic [48:0]          plan_entry [PLAN_DEPTH];
    logic [PLAN_BITS-1:0] plan_head;
    logic [48:0] walk_plan;

    assign walk_plan = {walk_tag, walk_size, walk_count_m1,
                        walk_edge(walk_size, above_inter, above_nb_size),
                        walk_edge(walk_size, left_inter, left_nb_size)};

    assign slot_release = walk_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            plan_head  <= '0;
            plan_count <= '0;
        end else begin
            if (plan_pop) begin
                plan_head <= plan_head + 1'b1;
            end
            plan_count <= plan_count + (PLAN_BITS + 1)'(walk_valid) - (PLAN_BITS + 1)'(plan_pop);
        end
    end

    always_ff @(posedge clk) begin
        if (walk_valid) begin
            plan_entry[plan_head + plan_count[PLAN_BITS-1:0]] <= walk_plan;
        end
    end

    assign plan_valid = (plan_count != '0);
    assign {plan_tag, plan_size, plan_count_m1, plan_above_units, plan_left_units} = plan_entry[plan_head];

endmodule
