// ----------------------------------------------------------------------------
// merge_unit.v -- merge list builder and depth decisions
// ----------------------------------------------------------------------------
module merge_unit #(
    parameter CANDIDATES = 16
) (
    input  wire                              clk,
    input  wire                              rst_n,
    input  wire                              scan_en,

    // Collocated port
    input  wire                              col_valid,
    output wire                              col_ready,
    input  wire [31:0]                       col_data,

    // Sequencer
    input  wire                              ctu_start,
    input  wire                              p2_done,
    input  wire                              p3_start,
    output reg                               p3_done,

    // Active CTU
    input  wire [7:0]                        act_lambda,
    input  wire [8:0]                        act_width8,
    input  wire [8:0]                        act_height8,
    input  wire [2:0]                        act_refs_m1,
    input  wire [7:0]                        act_ctu_x,
    input  wire [7:0]                        act_ctu_y,
    input  wire [7:0]                        act_picture,
    input  wire [31*CANDIDATES-1:0]          act_cand_motion,
    input  wire [5*CANDIDATES-1:0]           act_cand_canon,

    // AMVP choices
    input  wire [20*16-1:0]                  amvp8_cost,
    input  wire [3*16-1:0]                   amvp8_part,
    input  wire [5*16-1:0]                   amvp8_idx0,
    input  wire [5*16-1:0]                   amvp8_idx1,
    input  wire [20*4-1:0]                   amvp16_cost,
    input  wire [3*4-1:0]                    amvp16_part,
    input  wire [5*4-1:0]                    amvp16_idx0,
    input  wire [5*4-1:0]                    amvp16_idx1,
    input  wire [19:0]                       amvp32_cost,
    input  wire [2:0]                        amvp32_part,
    input  wire [4:0]                        amvp32_idx0,
    input  wire [4:0]                        amvp32_idx1,

    // Merge-cost table, read in phase 3
    output reg                               merge_cost_a_en,
    output reg  [8:0]                        merge_cost_a_addr,
    input  wire [31:0]                       merge_cost_a_rdata,
    output reg                               merge_cost_b_en,
    output reg  [8:0]                        merge_cost_b_addr,
    input  wire [31:0]                       merge_cost_b_rdata,

    // Motion line
    output wire                              motion_line_en,
    output wire                              motion_line_we,
    output wire [8:0]                        motion_line_addr,
    output wire [31:0]                       motion_line_wdata,
    input  wire [31:0]                       motion_line_rdata,

    // Depth decisions to the CU tree
    output reg                               decision_valid,
    output reg  [4:0]                        decision_cu,
    output reg  [19:0]                       decision_cost,
    output reg                               decision_two_pu,

    // CTU context for phase 4
    output wire [20:0]                       context_inside,
    output wire [7:0]                        context_lambda,
    output wire [7:0]                        context_ctu_x,
    output wire [7:0]                        context_ctu_y,
    output wire [7:0]                        context_picture,
    output wire                              context_chained,

    // Phase-4 walk
    input  wire                              walk_request,
    input  wire [4:0]                        walk_cu,
    output wire                              walk_ready,
    output wire                              record_valid,
    input  wire                              record_ready,
    output reg  [1:0]                        record_mode,
    output reg  [2:0]                        record_part,
    output reg  [2:0]                        record_merge_index,
    output reg  [30:0]                       record_motion0,
    output reg  [30:0]                       record_motion1,
    input  wire                              writeback_request,
    output wire                              writeback_done
);

    localparam INDEX_BITS = $clog2(CANDIDATES);

    localparam [2:0] PREPARE_IDLE       = 3'd0;
    localparam [2:0] PREPARE_LINES      = 3'd1;
    localparam [2:0] PREPARE_OUTSIDE    = 3'd2;
    localparam [2:0] PREPARE_GROUP      = 3'd3;
    localparam [2:0] PREPARE_COLLOCATED = 3'd4;
    localparam [2:0] PREPARE_READY      = 3'd5;

    localparam [1:0] P3_IDLE   = 2'd0;
    localparam [1:0] P3_WAIT   = 2'd1;
    localparam [1:0] P3_RUN    = 2'd2;
    localparam [1:0] P3_FINISH = 2'd3;

    localparam [2:0] WALK_IDLE   = 3'd0;
    localparam [2:0] WALK_LIST   = 3'd1;
    localparam [2:0] WALK_PRUNE  = 3'd2;
    localparam [2:0] WALK_INDEX  = 3'd3;
    localparam [2:0] WALK_HOLD   = 3'd4;

    localparam [3:0] TAG_NONE = 4'd15;

    // ------------------------------------------------------------------------
    // CU geometry
    // ------------------------------------------------------------------------
    function integer cu_x0;
        input integer c;
        begin
            if (c < 16)
                cu_x0 = 4 * ((c >> 2) & 1) + 2 * (c & 1);
            else if (c < 20)
                cu_x0 = 4 * ((c - 16) & 1);
            else
                cu_x0 = 0;
        end
    endfunction

    function integer cu_y0;
        input integer c;
        begin
            if (c < 16)
                cu_y0 = 4 * ((c >> 3) & 1) + 2 * ((c >> 1) & 1);
            else if (c < 20)
                cu_y0 = 4 * (((c - 16) >> 1) & 1);
            else
                cu_y0 = 0;
        end
    endfunction

    function integer cu_span;
        input integer c;
        begin
            if (c < 16)
                cu_span = 2;
            else if (c < 20)
                cu_span = 4;
            else
                cu_span = 8;
        end
    endfunction

    function [1:0] cu_depth;
        input [4:0] c;
        begin
            cu_depth = (c < 5'd16) ? 2'd0 : (c < 5'd20) ? 2'd1 : 2'd2;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Wires between the blocks
    // ------------------------------------------------------------------------
    wire                          head_complete;
    wire [23:0]                   head_tag;
    wire [6:1]                    head_word_valid;
    wire [6*28-1:0]               head_word_vector;
    wire                          release_head;

    wire                          prepare_start;
    wire                          lines_done;
    wire [7:0]                    ctu_x;
    wire [7:0]                    ctu_y;
    wire [7:0]                    picture;
    wire [7:0]                    lambda;
    wire [2:0]                    refs_m1;
    wire [3:0]                    block_columns;
    wire [3:0]                    block_rows;
    wire                          left_inside;
    wire                          above_inside;
    wire                          right_inside;
    wire                          chained;
    wire [8:1]                    line_valid;
    wire [8*31-1:0]               line_motion;
    wire                          corner_valid;
    wire [30:0]                   corner_motion;
    wire [7*31-1:0]               left_motion;
    wire [INDEX_BITS-1:0]         writeback_index;
    wire [30:0]                   lookup_motion;

    wire                          match_done;
    wire                          start_collocated;
    wire [23:0]                   external_equal;
    wire [26:0]                   external_in_table;
    wire [27*INDEX_BITS-1:0]      external_index;

    wire [64*INDEX_BITS-1:0]      motion_map;
    wire                          map_write;
    wire [4:0]                    map_cu;
    wire [2:0]                    map_part;
    wire [INDEX_BITS-1:0]         map_index0;
    wire [INDEX_BITS-1:0]         map_index1;

    reg  [2:0]                    prepare_state;
    reg  [1:0]                    p3_state;
    reg  [2:0]                    walk_state;
    wire                          walk_accept = walk_request & walk_ready;

    // ------------------------------------------------------------------------
    // Collocated buffer
    // ------------------------------------------------------------------------
    collocated_buffer u_collocated (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .col_valid        (col_valid),
        .col_ready        (col_ready),
        .col_data         (col_data),
        .head_complete    (head_complete),
        .head_tag         (head_tag),
        .head_word_valid  (head_word_valid),
        .head_word_vector (head_word_vector),
        .release_head     (release_head)
    );

    // ------------------------------------------------------------------------
    // Motion line, left column and context
    // ------------------------------------------------------------------------
    neighbour_motion #(
        .CANDIDATES (CANDIDATES)
    ) u_neighbour (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .act_lambda        (act_lambda),
        .act_width8        (act_width8),
        .act_height8       (act_height8),
        .act_refs_m1       (act_refs_m1),
        .act_ctu_x         (act_ctu_x),
        .act_ctu_y         (act_ctu_y),
        .act_picture       (act_picture),
        .prepare_start     (prepare_start),
        .lines_done        (lines_done),
        .ctu_x             (ctu_x),
        .ctu_y             (ctu_y),
        .picture           (picture),
        .lambda            (lambda),
        .refs_m1           (refs_m1),
        .block_columns     (block_columns),
        .block_rows        (block_rows),
        .left_inside       (left_inside),
        .above_inside      (above_inside),
        .right_inside      (right_inside),
        .chained           (chained),
        .line_valid        (line_valid),
        .line_motion       (line_motion),
        .corner_valid      (corner_valid),
        .corner_motion     (corner_motion),
        .left_motion       (left_motion),
        .external_equal    (external_equal),
        .writeback_start   (writeback_request),
        .writeback_done    (writeback_done),
        .motion_map        (motion_map),
        .lookup_index      (writeback_index),
        .lookup_motion     (lookup_motion),
        .motion_line_en    (motion_line_en),
        .motion_line_we    (motion_line_we),
        .motion_line_addr  (motion_line_addr),
        .motion_line_wdata (motion_line_wdata),
        .motion_line_rdata (motion_line_rdata)
    );

    // ------------------------------------------------------------------------
    // Matching against the candidate table
    // ------------------------------------------------------------------------
    candidate_matcher #(
        .CANDIDATES (CANDIDATES)
    ) u_matcher (
        .clk               (clk),
        .rst_n             (rst_n),
        .start_outside     (lines_done),
        .start_collocated  (start_collocated),
        .done              (match_done),
        .table_motion      (act_cand_motion),
        .corner_motion     (corner_motion),
        .line_motion       (line_motion),
        .left_motion       (left_motion),
        .refs_m1           (refs_m1),
        .word_vector       (head_word_vector),
        .external_in_table (external_in_table),
        .external_index    (external_index)
    );

    // ------------------------------------------------------------------------
    // CTU preparation
    // ------------------------------------------------------------------------
    // A CTU is prepared once its phase 1 has started and the previous CTU's
    // write-back is over, because phase 4 still builds lists from the
    // previous context: motion-line read, matching of the outside motion,
    // then the CTU's collocated group.
    reg  ctu_pending;
    reg  phase4_busy;

    wire p3_finish   = (p3_state == P3_FINISH);
    wire tag_match   = (head_tag == {picture, ctu_y, ctu_x});
    wire group_found = (prepare_state == PREPARE_GROUP) & head_complete;

    assign prepare_start    = ctu_pending & ~phase4_busy & (prepare_state == PREPARE_IDLE);
    assign start_collocated = group_found & tag_match;
    assign release_head     = (group_found & ~tag_match)
                            | ((prepare_state == PREPARE_COLLOCATED) & match_done);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctu_pending   <= 1'b0;
            phase4_busy   <= 1'b0;
            prepare_state <= PREPARE_IDLE;
        end else begin
            if (ctu_start)
                ctu_pending <= 1'b1;
            else if (prepare_start)
                ctu_pending <= 1'b0;

            if (p3_finish)
                phase4_busy <= 1'b1;
            else if (writeback_done)
                phase4_busy <= 1'b0;

            case (prepare_state)
                PREPARE_IDLE:
                    if (prepare_start)
                        prepare_state <= PREPARE_LINES;
                PREPARE_LINES:
                    if (lines_done)
                        prepare_state <= PREPARE_OUTSIDE;
                PREPARE_OUTSIDE:
                    if (match_done)
                        prepare_state <= PREPARE_GROUP;
                PREPARE_GROUP:
                    if (start_collocated)
                        prepare_state <= PREPARE_COLLOCATED;
                PREPARE_COLLOCATED:
                    if (match_done)
                        prepare_state <= PREPARE_READY;
                PREPARE_READY:
                    if (p3_finish)
                        prepare_state <= PREPARE_IDLE;
                default:
                    prepare_state <= PREPARE_IDLE;
            endcase
        end
    end

    // Phase-2 results, needed from the first CU16 on. A CTU without inside
    // CU16s can end phase 3 before its phase 2, so the flag is cleared only
    // when the next CTU starts, which always follows the previous phase 2.
    reg p2_done_q;
    reg large_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p2_done_q   <= 1'b0;
            large_ready <= 1'b0;
        end else begin
            p2_done_q <= p2_done;
            if (ctu_start)
                large_ready <= 1'b0;
            else if (p2_done & ~p2_done_q)
                large_ready <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Inside CUs
    // ------------------------------------------------------------------------
    genvar unit;

    generate
        for (unit = 0; unit < 21; unit = unit + 1) begin : g_inside
            localparam integer RIGHT  = cu_x0(unit) + cu_span(unit);
            localparam integer BOTTOM = cu_y0(unit) + cu_span(unit);

            assign context_inside[unit] = (block_columns >= RIGHT[3:0]) & (block_rows >= BOTTOM[3:0]);
        end
    endgenerate

    assign context_lambda  = lambda;
    assign context_ctu_x   = ctu_x;
    assign context_ctu_y   = ctu_y;
    assign context_picture = picture;
    assign context_chained = chained;

    // ------------------------------------------------------------------------
    // Phase-3 control
    // ------------------------------------------------------------------------
    reg        slot_running;
    reg  [2:0] slot_time;
    reg        loop_valid;
    reg  [4:0] loop_cu;
    reg  [8:0] loop_base;
    reg        pre_valid;
    reg  [4:0] pre_cu;
    reg  [8:0] pre_base;
    reg [20:0] remaining;

    reg  [4:0] next_cu;
    integer    n;

    always @(*) begin
        next_cu = 5'd0;
        for (n = 20; n >= 0; n = n - 1) begin
            if (remaining[n])
                next_cu = n[4:0];
        end
    end

    wire next_any     = |remaining;
    wire next_allowed = next_any & ((next_cu < 5'd16) | large_ready);
    wire run          = (p3_state == P3_RUN);
    wire slot_end     = slot_running & (slot_time == 3'd6);
    wire boundary     = run & (~slot_running | slot_end);
    wire new_loop     = slot_end & pre_valid;
    wire run_over     = boundary & ~new_loop & ~next_any;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p3_state     <= P3_IDLE;
            p3_done      <= 1'b0;
            slot_running <= 1'b0;
            slot_time    <= 3'd0;
            loop_valid   <= 1'b0;
            loop_cu      <= 5'd0;
            loop_base    <= 9'd0;
            pre_valid    <= 1'b0;
            pre_cu       <= 5'd0;
            pre_base     <= 9'd0;
            remaining    <= 21'd0;
        end else begin
            p3_done <= p3_finish;

            case (p3_state)
                P3_IDLE:
                    if (p3_start)
                        p3_state <= P3_WAIT;
                P3_WAIT:
                    if (prepare_state == PREPARE_READY) begin
                        p3_state  <= P3_RUN;
                        remaining <= context_inside;
                    end
                P3_RUN:
                    if (run_over)
                        p3_state <= P3_FINISH;
                default:
                    p3_state <= P3_IDLE;
            endcase

            if (boundary) begin
                loop_valid   <= new_loop;
                loop_cu      <= pre_cu;
                loop_base    <= pre_base;
                pre_valid    <= next_allowed;
                pre_cu       <= next_cu;
                pre_base     <= next_cu * CANDIDATES;
                slot_running <= new_loop | next_allowed;
                slot_time    <= 3'd0;
                if (next_allowed)
                    remaining[next_cu] <= 1'b0;
            end else if (slot_running) begin
                slot_time <= slot_time + 3'd1;
            end

            // The walk of phase 4 uses the same list path
            if (walk_accept)
                pre_cu <= walk_cu;
        end
    end

    wire pre_step  = slot_running & pre_valid;
    wire loop_step = slot_running & loop_valid;

    // ------------------------------------------------------------------------
    // List entries of one CU
    // ------------------------------------------------------------------------
    // Group word valid bits kept after the group is released
    reg [6:1] word_valid_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            word_valid_q <= 6'd0;
        else if (start_collocated)
            word_valid_q <= head_word_valid;
    end

    wire [4:0]                   found_valid;
    wire [4:0]                   found_in_table;
    wire [5*INDEX_BITS-1:0]      found_index;
    wire [4:0]                   found_loop;
    wire [6:0]                   found_part_mask;
    wire [4:0]                   found_equal;
    wire                         found_temporal_valid;
    wire                         found_temporal_in_table;
    wire [INDEX_BITS-1:0]        found_temporal_index;

    merge_neighbours #(
        .CANDIDATES (CANDIDATES)
    ) u_neighbours (
        .cu                (pre_cu),
        .previous_valid    (loop_valid),
        .previous_cu       (loop_cu),
        .block_columns     (block_columns),
        .block_rows        (block_rows),
        .left_inside       (left_inside),
        .above_inside      (above_inside),
        .right_inside      (right_inside),
        .chained           (chained),
        .motion_map        (motion_map),
        .external_in_table (external_in_table),
        .external_index    (external_index),
        .external_equal    (external_equal),
        .line_valid        (line_valid),
        .corner_valid      (corner_valid),
        .word_valid        (word_valid_q),
        .spatial_valid     (found_valid),
        .spatial_in_table  (found_in_table),
        .spatial_index     (found_index),
        .spatial_loop      (found_loop),
        .loop_part_mask    (found_part_mask),
        .equal             (found_equal),
        .temporal_valid    (found_temporal_valid),
        .temporal_in_table (found_temporal_in_table),
        .temporal_index    (found_temporal_index)
    );

    // AMVP choice of the CU, with canonical indices
    reg  [19:0]           pick_cost;
    reg  [2:0]            pick_part;
    reg  [4:0]            pick_raw0;
    reg  [4:0]            pick_raw1;

    always @(*) begin
        if (pre_cu < 5'd16) begin
            pick_cost = amvp8_cost[20*pre_cu[3:0] +: 20];
            pick_part = amvp8_part[3*pre_cu[3:0] +: 3];
            pick_raw0 = amvp8_idx0[5*pre_cu[3:0] +: 5];
            pick_raw1 = amvp8_idx1[5*pre_cu[3:0] +: 5];
        end else if (pre_cu < 5'd20) begin
            pick_cost = amvp16_cost[20*pre_cu[1:0] +: 20];
            pick_part = amvp16_part[3*pre_cu[1:0] +: 3];
            pick_raw0 = amvp16_idx0[5*pre_cu[1:0] +: 5];
            pick_raw1 = amvp16_idx1[5*pre_cu[1:0] +: 5];
        end else begin
            pick_cost = amvp32_cost;
            pick_part = amvp32_part;
            pick_raw0 = amvp32_idx0;
            pick_raw1 = amvp32_idx1;
        end
    end

    wire [5*32-1:0]       canon_padded = {{5*(32-CANDIDATES){1'b0}}, act_cand_canon};
    wire [INDEX_BITS-1:0] pick_index0  = canon_padded[5*pick_raw0 +: INDEX_BITS];
    wire [INDEX_BITS-1:0] pick_index1  = canon_padded[5*pick_raw1 +: INDEX_BITS];

    // ------------------------------------------------------------------------
    // Entry registers
    // ------------------------------------------------------------------------
    wire load_entries = (pre_step & (slot_time == 3'd1)) | (walk_state == WALK_LIST);
    wire entry_clock;

    clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (load_entries),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
    );

    reg  [4:0]                   entry_valid;
    reg  [4:0]                   entry_in_table;
    reg  [5*INDEX_BITS-1:0]      entry_index;
    reg  [4:0]                   entry_loop;
    reg  [6:0]                   entry_part_mask;
    reg  [4:0]                   entry_equal;
    reg                          entry_temporal_valid;
    reg                          entry_temporal_in_table;
    reg  [INDEX_BITS-1:0]        entry_temporal_index;
    reg  [19:0]                  entry_amvp_cost;
    reg  [2:0]                   entry_amvp_part;
    reg  [INDEX_BITS-1:0]        entry_amvp_index0;
    reg  [INDEX_BITS-1:0]        entry_amvp_index1;

    always @(posedge entry_clock or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid             <= 5'd0;
            entry_in_table          <= 5'd0;
            entry_index             <= {5*INDEX_BITS{1'b0}};
            entry_loop              <= 5'd0;
            entry_part_mask         <= 7'd0;
            entry_equal             <= 5'd0;
            entry_temporal_valid    <= 1'b0;
            entry_temporal_in_table <= 1'b0;
            entry_temporal_index    <= {INDEX_BITS{1'b0}};
            entry_amvp_cost         <= 20'd0;
            entry_amvp_part         <= 3'd0;
            entry_amvp_index0       <= {INDEX_BITS{1'b0}};
            entry_amvp_index1       <= {INDEX_BITS{1'b0}};
        end else begin
            entry_valid             <= found_valid;
            entry_in_table          <= found_in_table;
            entry_index             <= found_index;
            entry_loop              <= found_loop;
            entry_part_mask         <= found_part_mask;
            entry_equal             <= found_equal;
            entry_temporal_valid    <= found_temporal_valid;
            entry_temporal_in_table <= found_temporal_in_table;
            entry_temporal_index    <= found_temporal_index;
            entry_amvp_cost         <= pick_cost;
            entry_amvp_part         <= pick_part;
            entry_amvp_index0       <= pick_index0;
            entry_amvp_index1       <= pick_index1;
        end
    end

    // ------------------------------------------------------------------------
    // Merge-cost reads
    // ------------------------------------------------------------------------
    // Port B reads the zero entry Z0 and then the spatial entries, port A the
    // loop entry, the temporal entry and Z1 to Z4. Entry ids: 0 to 4 A1, B1,
    // B0, A0, B2, 5 temporal, 6 to 10 Z0 to Z4.
    wire [4:0]            zero_in_table = external_in_table[20:16];
    wire [5*INDEX_BITS-1:0] zero_index  = external_index[16*INDEX_BITS +: 5*INDEX_BITS];

    reg                   final_valid;
    reg  [4:0]            final_cu;
    reg  [2:0]            final_part;
    reg  [INDEX_BITS-1:0] final_index0;
    reg  [INDEX_BITS-1:0] final_index1;

    wire [7:0]            loop_mask  = {1'b0, entry_part_mask};
    wire [INDEX_BITS-1:0] loop_index = loop_mask[final_part] ? final_index1 : final_index0;
    wire                  loop_read  = loop_step & (slot_time == 3'd0) & (|entry_loop);

    wire [7:0]              read_valid   = {3'b000, entry_valid & entry_in_table};
    wire [7:0]              read_loop    = {3'b000, entry_loop};
    wire [8*INDEX_BITS-1:0] read_index   = {{3*INDEX_BITS{1'b0}}, entry_index};
    wire [7:0]              zero_table   = {3'b000, zero_in_table};
    wire [8*INDEX_BITS-1:0] zero_entries = {{3*INDEX_BITS{1'b0}}, zero_index};

    reg                   read_a;
    reg                   read_b;
    reg  [INDEX_BITS-1:0] index_a;
    reg  [INDEX_BITS-1:0] index_b;
    reg  [3:0]            tag_a;
    reg  [3:0]            tag_b;
    reg  [2:0]            spatial_b;
    reg  [2:0]            zero_a;

    always @(*) begin
        read_a    = 1'b0;
        read_b    = 1'b0;
        index_a   = {INDEX_BITS{1'b0}};
        index_b   = {INDEX_BITS{1'b0}};
        tag_a     = TAG_NONE;
        tag_b     = TAG_NONE;
        spatial_b = slot_time - 3'd1;
        zero_a    = slot_time - 3'd1;

        case (slot_time)
            3'd0: begin
                read_b  = pre_step & zero_in_table[0];
                index_b = zero_index[INDEX_BITS-1:0];
                tag_b   = 4'd6;
            end
            3'd1: begin
                read_b  = pre_step & found_valid[0] & found_in_table[0] & ~found_loop[0];
                index_b = found_index[INDEX_BITS-1:0];
                tag_b   = 4'd0;
                read_a  = pre_step & found_temporal_valid & found_temporal_in_table;
                index_a = found_temporal_index;
                tag_a   = 4'd5;
            end
            3'd2, 3'd3, 3'd4, 3'd5: begin
                read_b  = pre_step & read_valid[spatial_b] & ~read_loop[spatial_b];
                index_b = read_index[INDEX_BITS*spatial_b +: INDEX_BITS];
                tag_b   = {1'b0, spatial_b};
                read_a  = pre_step & zero_table[zero_a];
                index_a = zero_entries[INDEX_BITS*zero_a +: INDEX_BITS];
                tag_a   = 4'd6 + {1'b0, zero_a};
            end
            default: begin
            end
        endcase
    end

    reg [3:0] tag_a1;
    reg [3:0] tag_a2;
    reg [3:0] tag_a3;
    reg [3:0] tag_b1;
    reg [3:0] tag_b2;
    reg [3:0] tag_b3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_cost_a_en <= 1'b0;
            merge_cost_b_en <= 1'b0;
            tag_a1          <= TAG_NONE;
            tag_a2          <= TAG_NONE;
            tag_a3          <= TAG_NONE;
            tag_b1          <= TAG_NONE;
            tag_b2          <= TAG_NONE;
            tag_b3          <= TAG_NONE;
        end else begin
            merge_cost_a_en <= loop_read | read_a;
            merge_cost_b_en <= read_b;
            tag_a1          <= read_a ? tag_a : TAG_NONE;
            tag_a2          <= tag_a1;
            tag_a3          <= tag_a2;
            tag_b1          <= read_b ? tag_b : TAG_NONE;
            tag_b2          <= tag_b1;
            tag_b3          <= tag_b2;
        end
    end

    always @(posedge clk) begin
        if (loop_read)
            merge_cost_a_addr <= loop_base + {{(9-INDEX_BITS){1'b0}}, loop_index};
        else
            merge_cost_a_addr <= pre_base + {{(9-INDEX_BITS){1'b0}}, index_a};
        merge_cost_b_addr <= pre_base + {{(9-INDEX_BITS){1'b0}}, index_b};
    end

    // Entry SADs, captured three edges after their address
    wire [11*18-1:0] entry_sad;
    genvar           s;

    generate
        for (s = 0; s < 11; s = s + 1) begin : g_sad
            wire       from_a = (tag_a3 == s);
            wire       from_b = (tag_b3 == s);
            wire       sad_clock;
            reg [17:0] sad;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (from_a | from_b),
                .test_enable (scan_en),
                .gated_clk   (sad_clock)
            );

            always @(posedge sad_clock) begin
                sad <= from_a ? merge_cost_a_rdata[17:0] : merge_cost_b_rdata[17:0];
            end

            assign entry_sad[18*s +: 18] = sad;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Loop: edge 1, loop entry resolved
    // ------------------------------------------------------------------------
    reg  [4:0]            loop_equal;
    reg  [INDEX_BITS-1:0] loop_entry_index;
    reg  [4:0]            resolved_equal;
    integer               p;

    function integer pair_first;
        input integer pair;
        begin
            case (pair)
                0:       pair_first = 1;
                1:       pair_first = 2;
                2:       pair_first = 3;
                default: pair_first = 4;
            endcase
        end
    endfunction

    function integer pair_second;
        input integer pair;
        begin
            pair_second = (pair == 1 || pair == 4) ? 1 : 0;
        end
    endfunction

    always @(*) begin
        for (p = 0; p < 5; p = p + 1) begin
            if (entry_loop[pair_first(p)])
                resolved_equal[p] = entry_in_table[pair_second(p)]
                                  & (entry_index[INDEX_BITS*pair_second(p) +: INDEX_BITS] == loop_index);
            else if (entry_loop[pair_second(p)])
                resolved_equal[p] = entry_in_table[pair_first(p)]
                                  & (entry_index[INDEX_BITS*pair_first(p) +: INDEX_BITS] == loop_index);
            else
                resolved_equal[p] = entry_equal[p];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_equal       <= 5'd0;
            loop_entry_index <= {INDEX_BITS{1'b0}};
        end else if (loop_step & (slot_time == 3'd0)) begin
            loop_equal       <= resolved_equal;
            loop_entry_index <= loop_index;
        end else if (walk_state == WALK_LIST) begin
            loop_equal       <= found_equal;
        end
    end

    // ------------------------------------------------------------------------
    // Loop: edge 2, list pruned
    // ------------------------------------------------------------------------
    reg  [5*INDEX_BITS-1:0] list_index;
    integer                 e;

    always @(*) begin
        for (e = 0; e < 5; e = e + 1) begin
            list_index[INDEX_BITS*e +: INDEX_BITS] = entry_loop[e] ? loop_entry_index
                                                   : entry_index[INDEX_BITS*e +: INDEX_BITS];
        end
    end

    wire [19:0]              pruned_source;
    wire [4:0]               pruned_in_table;
    wire [5*INDEX_BITS-1:0]  pruned_index;
    wire [4:0]               pruned_loop;

    merge_list #(
        .CANDIDATES (CANDIDATES)
    ) u_list (
        .spatial_valid     (entry_valid),
        .spatial_in_table  (entry_in_table | entry_loop),
        .spatial_index     (list_index),
        .spatial_loop      (entry_loop),
        .equal             (loop_equal),
        .temporal_valid    (entry_temporal_valid),
        .temporal_in_table (entry_temporal_in_table),
        .temporal_index    (entry_temporal_index),
        .zero_in_table     (zero_in_table),
        .zero_index        (zero_index),
        .slot_source       (pruned_source),
        .slot_in_table     (pruned_in_table),
        .slot_index        (pruned_index),
        .slot_loop         (pruned_loop)
    );

    wire load_slots = (loop_step & (slot_time == 3'd1)) | (walk_state == WALK_PRUNE);
    wire slot_clock;

    clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (load_slots),
        .test_enable (scan_en),
        .gated_clk   (slot_clock)
    );

    reg  [19:0]             slot_source;
    reg  [4:0]              slot_in_table;
    reg  [5*INDEX_BITS-1:0] slot_index;
    reg  [4:0]              slot_loop;
    reg  [4:0]              stage_cu;
    reg  [19:0]             stage_amvp_cost;
    reg  [2:0]              stage_amvp_part;
    reg  [INDEX_BITS-1:0]   stage_amvp_index0;
    reg  [INDEX_BITS-1:0]   stage_amvp_index1;

    always @(posedge slot_clock or negedge rst_n) begin
        if (!rst_n) begin
            slot_source       <= 20'd0;
            slot_in_table     <= 5'd0;
            slot_index        <= {5*INDEX_BITS{1'b0}};
            slot_loop         <= 5'd0;
            stage_cu          <= 5'd0;
            stage_amvp_cost   <= 20'd0;
            stage_amvp_part   <= 3'd0;
            stage_amvp_index0 <= {INDEX_BITS{1'b0}};
            stage_amvp_index1 <= {INDEX_BITS{1'b0}};
        end else begin
            slot_source       <= pruned_source;
            slot_in_table     <= pruned_in_table;
            slot_index        <= pruned_index;
            slot_loop         <= pruned_loop;
            stage_cu          <= loop_cu;
            stage_amvp_cost   <= entry_amvp_cost;
            stage_amvp_part   <= entry_amvp_part;
            stage_amvp_index0 <= entry_amvp_index0;
            stage_amvp_index1 <= entry_amvp_index1;
        end
    end

    // ------------------------------------------------------------------------
    // Loop: edge 3, pre-read SADs placed in their slots
    // ------------------------------------------------------------------------
    wire [16*18-1:0] sad_padded    = {{5*18{1'b0}}, entry_sad};
    wire             slot_sad_load = loop_step & (slot_time == 3'd2);
    wire slot_sad_clock;
    reg  [5*18-1:0] slot_sad;
    integer         m;

    clock_gate u_slot_sad_gate (
        .clk         (clk),
        .enable      (slot_sad_load),
        .test_enable (scan_en),
        .gated_clk   (slot_sad_clock)
    );

    always @(posedge slot_sad_clock) begin
        for (m = 0; m < 5; m = m + 1)
            slot_sad[18*m +: 18] <= sad_padded[18*slot_source[4*m +: 4] +: 18];
    end

    // ------------------------------------------------------------------------
    // Loop: edges 4 to 6, merge and skip costs
    // ------------------------------------------------------------------------
    reg  [9:0]            lambda3;
    reg  [11:0]           skip_threshold;
    wire                  merge_valid;
    wire                  merge_skip;
    wire [INDEX_BITS-1:0] merge_index;
    wire [19:0]           merge_total;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lambda3        <= 10'd0;
            skip_threshold <= 12'd0;
        end else begin
            lambda3        <= {1'b0, lambda, 1'b0} + {2'b00, lambda};
            skip_threshold <= (stage_cu < 5'd16) ? {4'd0, lambda}
                            : (stage_cu < 5'd20) ? {2'd0, lambda, 2'd0}
                            :                      {lambda, 4'd0};
        end
    end

    merge_cost #(
        .CANDIDATES (CANDIDATES)
    ) u_cost (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .load_cost      (loop_step & (slot_time == 3'd3)),
        .load_best      (loop_step & (slot_time == 3'd4)),
        .load_total     (loop_step & (slot_time == 3'd5)),
        .slot_loop      (slot_loop),
        .slot_in_table  (slot_in_table),
        .slot_index     (slot_index),
        .slot_sad       (slot_sad),
        .loop_sad       (merge_cost_a_rdata[17:0]),
        .lambda         (lambda),
        .lambda3        (lambda3),
        .skip_threshold (skip_threshold),
        .merge_valid    (merge_valid),
        .merge_skip     (merge_skip),
        .merge_index    (merge_index),
        .merge_total    (merge_total)
    );

    // ------------------------------------------------------------------------
    // Loop: edge 7, depth decision
    // ------------------------------------------------------------------------
    wire                  take_merge    = merge_valid & (merge_total <= stage_amvp_cost);
    wire [1:0]            choice_mode   = take_merge ? (merge_skip ? 2'd2 : 2'd1) : 2'd0;
    wire [2:0]            choice_part   = take_merge ? 3'd0 : stage_amvp_part;
    wire [INDEX_BITS-1:0] choice_index0 = take_merge ? merge_index : stage_amvp_index0;
    wire [INDEX_BITS-1:0] choice_index1 = take_merge ? merge_index : stage_amvp_index1;
    wire [19:0]           choice_cost   = take_merge ? merge_total : stage_amvp_cost;
    wire                  decide        = loop_step & slot_end;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            final_valid     <= 1'b0;
            final_cu        <= 5'd0;
            final_part      <= 3'd0;
            final_index0    <= {INDEX_BITS{1'b0}};
            final_index1    <= {INDEX_BITS{1'b0}};
            decision_valid  <= 1'b0;
            decision_cu     <= 5'd0;
            decision_cost   <= 20'd0;
            decision_two_pu <= 1'b0;
        end else begin
            final_valid    <= decide;
            decision_valid <= decide;
            if (decide) begin
                final_cu        <= stage_cu;
                final_part      <= choice_part;
                final_index0    <= choice_index0;
                final_index1    <= choice_index1;
                decision_cu     <= stage_cu;
                decision_cost   <= choice_cost;
                decision_two_pu <= (choice_part != 3'd0);
            end
        end
    end

    // Decisions at one depth follow each other within seven cycles
    reg [3:0] decision_gap;
    reg [1:0] decision_depth;
    reg       gap_armed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_gap   <= 4'd0;
            decision_depth <= 2'd0;
            gap_armed      <= 1'b0;
        end else begin
            if (decide) begin
                decision_gap   <= 4'd0;
                decision_depth <= cu_depth(stage_cu);
                gap_armed      <= 1'b1;
            end else if (decision_gap != 4'd15) begin
                decision_gap <= decision_gap + 4'd1;
            end
            if (!run)
                gap_armed <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (decide && gap_armed && cu_depth(stage_cu) == decision_depth)
            assert (decision_gap < 4'd7);
    end

    // ------------------------------------------------------------------------
    // Depth decisions by CU
    // ------------------------------------------------------------------------
    wire [21*2-1:0]          store_mode;
    wire [21*3-1:0]          store_part;
    wire [21*INDEX_BITS-1:0] store_index0;
    wire [21*INDEX_BITS-1:0] store_index1;

    generate
        for (unit = 0; unit < 21; unit = unit + 1) begin : g_store
            wire                  store_clock;
            reg [1:0]             mode;
            reg [2:0]             part;
            reg [INDEX_BITS-1:0]  index0;
            reg [INDEX_BITS-1:0]  index1;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (decide & (stage_cu == unit)),
                .test_enable (scan_en),
                .gated_clk   (store_clock)
            );

            always @(posedge store_clock or negedge rst_n) begin
                if (!rst_n) begin
                    mode   <= 2'd0;
                    part   <= 3'd0;
                    index0 <= {INDEX_BITS{1'b0}};
                    index1 <= {INDEX_BITS{1'b0}};
                end else begin
                    mode   <= choice_mode;
                    part   <= choice_part;
                    index0 <= choice_index0;
                    index1 <= choice_index1;
                end
            end

            assign store_mode[2*unit +: 2]                     = mode;
            assign store_part[3*unit +: 3]                     = part;
            assign store_index0[INDEX_BITS*unit +: INDEX_BITS] = index0;
            assign store_index1[INDEX_BITS*unit +: INDEX_BITS] = index1;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Table copy for phase 4
    // ------------------------------------------------------------------------
    // The active table is swapped when the next CTU's phase 1 starts, which
    // is after phase 3 ends, so it is copied at that end.
    wire                      copy_clock;
    reg [31*CANDIDATES-1:0]   table_copy;

    clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (p3_finish),
        .test_enable (scan_en),
        .gated_clk   (copy_clock)
    );

    always @(posedge copy_clock) begin
        table_copy <= act_cand_motion;
    end

    // ------------------------------------------------------------------------
    // Phase-4 walk
    // ------------------------------------------------------------------------
    wire                     walking = phase4_busy;
    reg  [4:0]               walk_cu_q;

    wire [32*2-1:0]          mode_padded   = {{11*2{1'b0}}, store_mode};
    wire [32*3-1:0]          part_padded   = {{11*3{1'b0}}, store_part};
    wire [32*INDEX_BITS-1:0] index0_padded = {{11*INDEX_BITS{1'b0}}, store_index0};
    wire [32*INDEX_BITS-1:0] index1_padded = {{11*INDEX_BITS{1'b0}}, store_index1};

    wire [1:0]               walk_mode     = mode_padded[2*walk_cu_q +: 2];
    wire [2:0]               walk_part     = part_padded[3*walk_cu_q +: 3];
    wire [INDEX_BITS-1:0]    walk_index0   = index0_padded[INDEX_BITS*walk_cu_q +: INDEX_BITS];
    wire [INDEX_BITS-1:0]    walk_index1   = index1_padded[INDEX_BITS*walk_cu_q +: INDEX_BITS];

    reg  [INDEX_BITS-1:0] lookup_index;

    always @(*) begin
        if (walk_state == WALK_LIST)
            lookup_index = walk_index0;
        else if (walk_state == WALK_PRUNE)
            lookup_index = walk_index1;
        else
            lookup_index = writeback_index;
    end

    assign lookup_motion = table_copy[31*lookup_index +: 31];

    // Lowest slot holding the CU's merged motion
    reg       list_hit;
    reg [2:0] list_position;
    integer   h;

    always @(*) begin
        list_hit      = 1'b0;
        list_position = 3'd0;
        for (h = 4; h >= 0; h = h - 1) begin
            if (slot_in_table[h] && slot_index[INDEX_BITS*h +: INDEX_BITS] == walk_index0) begin
                list_hit      = 1'b1;
                list_position = h[2:0];
            end
        end
    end

    wire walk_taken = (walk_state == WALK_HOLD) & record_ready;

    assign walk_ready   = (walk_state == WALK_IDLE) | walk_taken;
    assign record_valid = (walk_state == WALK_HOLD);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_state <= WALK_IDLE;
            walk_cu_q  <= 5'd0;
        end else begin
            case (walk_state)
                WALK_IDLE:
                    if (walk_request) begin
                        walk_state <= WALK_LIST;
                        walk_cu_q  <= walk_cu;
                    end
                WALK_LIST:
                    walk_state <= WALK_PRUNE;
                WALK_PRUNE:
                    walk_state <= WALK_INDEX;
                WALK_INDEX:
                    walk_state <= WALK_HOLD;
                WALK_HOLD:
                    if (record_ready & walk_request) begin
                        walk_state <= WALK_LIST;
                        walk_cu_q  <= walk_cu;
                    end else if (record_ready) begin
                        walk_state <= WALK_IDLE;
                    end
                default:
                    walk_state <= WALK_IDLE;
            endcase
        end
    end

    // Motions are looked up while the list is built, the index after it
    always @(posedge clk) begin
        if (walk_state == WALK_LIST)
            record_motion0 <= lookup_motion;
        if (walk_state == WALK_PRUNE)
            record_motion1 <= lookup_motion;
        if (walk_state == WALK_INDEX) begin
            if (walk_mode == 2'd0) begin
                record_mode        <= 2'd0;
                record_part        <= walk_part;
                record_merge_index <= 3'd0;
            end else if (list_hit) begin
                record_mode        <= walk_mode;
                record_part        <= 3'd0;
                record_merge_index <= list_position;
            end else begin
                record_mode        <= 2'd0;
                record_part        <= 3'd0;
                record_merge_index <= 3'd0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Motion map
    // ------------------------------------------------------------------------
    // Phase 3 writes each decision the cycle after it is registered, phase 4
    // writes each coded CU as the walk reaches it.
    assign map_write  = walking ? (walk_state == WALK_LIST) : final_valid;
    assign map_cu     = walking ? walk_cu_q : final_cu;
    assign map_part   = walking ? walk_part : final_part;
    assign map_index0 = walking ? walk_index0 : final_index0;
    assign map_index1 = walking ? walk_index1 : final_index1;

    motion_map #(
        .CANDIDATES (CANDIDATES)
    ) u_map (
        .clk          (clk),
        .scan_en      (scan_en),
        .write_enable (map_write),
        .write_cu     (map_cu),
        .write_part   (map_part),
        .write_index0 (map_index0),
        .write_index1 (map_index1),
        .motion_map   (motion_map)
    );

endmodule
