// ----------------------------------------------------------------------------
// merge_neighbours.v -- spatial and temporal list entries of one CU
// ----------------------------------------------------------------------------
module merge_neighbours #(
    parameter CANDIDATES = 16
) (
    // CU and the decision still in the loop
    input  wire [4:0]                        cu,
    input  wire                              previous_valid,
    input  wire [4:0]                        previous_cu,

    // CTU geometry and chaining
    input  wire [3:0]                        block_columns,
    input  wire [3:0]                        block_rows,
    input  wire                              left_inside,
    input  wire                              above_inside,
    input  wire                              right_inside,
    input  wire                              chained,

    // Motion inside the CTU, block (x, y) at entry 8y + x
    input  wire [64*$clog2(CANDIDATES)-1:0]  motion_map,

    // Matched external motion, source ids as in candidate_matcher
    input  wire [26:0]                       external_in_table,
    input  wire [27*$clog2(CANDIDATES)-1:0]  external_index,
    input  wire [23:0]                       external_equal,
    input  wire [8:1]                        line_valid,
    input  wire                              corner_valid,
    input  wire [6:1]                        word_valid,

    // Entries A1, B1, B0, A0, B2
    output reg  [4:0]                        spatial_valid,
    output reg  [4:0]                        spatial_in_table,
    output reg  [5*$clog2(CANDIDATES)-1:0]   spatial_index,
    output reg  [4:0]                        spatial_loop,
    output reg  [6:0]                        loop_part_mask,
    output reg  [4:0]                        equal,

    // Temporal entry
    output wire                              temporal_valid,
    output wire                              temporal_in_table,
    output wire [$clog2(CANDIDATES)-1:0]     temporal_index
);

    localparam INDEX_BITS = $clog2(CANDIDATES);

    // ------------------------------------------------------------------------
    // CU geometry in blocks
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

    function integer z_index;
        input integer x;
        input integer y;
        begin
            z_index = 32 * ((y >> 2) & 1) + 16 * ((x >> 2) & 1)
                    + 8 * ((y >> 1) & 1) + 4 * ((x >> 1) & 1)
                    + 2 * (y & 1) + (x & 1);
        end
    endfunction

    // CU of the same depth as c that holds block (x, y)
    function integer covering_cu;
        input integer c;
        input integer x;
        input integer y;
        begin
            if (c < 16)
                covering_cu = z_index(x, y) / 4;
            else
                covering_cu = 16 + 2 * (y / 4) + x / 4;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Neighbour positions A1, B1, B0, A0, B2
    // ------------------------------------------------------------------------
    function integer neighbour_x;
        input integer c;
        input integer e;
        begin
            case (e)
                1:       neighbour_x = cu_x0(c) + cu_span(c) - 1;
                2:       neighbour_x = cu_x0(c) + cu_span(c);
                default: neighbour_x = cu_x0(c) - 1;
            endcase
        end
    endfunction

    function integer neighbour_y;
        input integer c;
        input integer e;
        begin
            case (e)
                0:       neighbour_y = cu_y0(c) + cu_span(c) - 1;
                3:       neighbour_y = cu_y0(c) + cu_span(c);
                default: neighbour_y = cu_y0(c) - 1;
            endcase
        end
    endfunction

    // 0 never available, 1 inside the CTU, 2 row above or left column
    function integer neighbour_kind;
        input integer c;
        input integer e;
        integer x;
        integer y;
        begin
            x = neighbour_x(c, e);
            y = neighbour_y(c, e);
            if (y == 8)
                neighbour_kind = 0;
            else if (x == 8 && y != -1)
                neighbour_kind = 0;
            else if (x == -1 || y == -1)
                neighbour_kind = 2;
            else
                neighbour_kind = 1;
        end
    endfunction

    // 0 above-left, 1 to 8 row above, 9 to 15 left column rows 1 to 7
    function integer neighbour_source;
        input integer c;
        input integer e;
        integer x;
        integer y;
        begin
            x = neighbour_x(c, e);
            y = neighbour_y(c, e);
            if (y == -1)
                neighbour_source = (x == -1) ? 0 : x;
            else
                neighbour_source = 8 + y;
        end
    endfunction

    // PU 1 membership of block (x, y) for parts 0 to 6 of its covering CU
    function [6:0] part_mask;
        input integer c;
        input integer x;
        input integer y;
        integer owner;
        integer dx;
        integer dy;
        integer span;
        begin
            owner        = covering_cu(c, x, y);
            dx           = x - cu_x0(owner);
            dy           = y - cu_y0(owner);
            span         = cu_span(owner);
            part_mask[0] = 1'b0;
            part_mask[1] = (dy >= span / 2);
            part_mask[2] = (dx >= span / 2);
            part_mask[3] = (dy >= span / 4);
            part_mask[4] = (dy >= span - span / 4);
            part_mask[5] = (dx >= span / 4);
            part_mask[6] = (dx >= span - span / 4);
        end
    endfunction

    // Pairs compared in pruning
    function integer pair_first;
        input integer p;
        begin
            case (p)
                0:       pair_first = 1;
                1:       pair_first = 2;
                2:       pair_first = 3;
                default: pair_first = 4;
            endcase
        end
    endfunction

    function integer pair_second;
        input integer p;
        begin
            case (p)
                1:       pair_second = 1;
                4:       pair_second = 1;
                default: pair_second = 0;
            endcase
        end
    endfunction

    // Flag of external_equal for two outside sources, as raised in neighbour_motion
    function integer equal_flag;
        input integer a;
        input integer b;
        integer low;
        integer high;
        begin
            low  = (a < b) ? a : b;
            high = (a < b) ? b : a;
            case (32 * low + high)
                32 * 0 + 1:   equal_flag = 0;
                32 * 1 + 9:   equal_flag = 1;
                32 * 0 + 9:   equal_flag = 2;
                32 * 0 + 3:   equal_flag = 3;
                32 * 3 + 11:  equal_flag = 4;
                32 * 0 + 11:  equal_flag = 5;
                32 * 0 + 7:   equal_flag = 6;
                32 * 7 + 15:  equal_flag = 7;
                32 * 0 + 15:  equal_flag = 8;
                32 * 3 + 5:   equal_flag = 9;
                32 * 5 + 7:   equal_flag = 10;
                32 * 3 + 7:   equal_flag = 11;
                32 * 11 + 13: equal_flag = 12;
                32 * 13 + 15: equal_flag = 13;
                32 * 11 + 15: equal_flag = 14;
                32 * 1 + 2:   equal_flag = 15;
                32 * 1 + 3:   equal_flag = 16;
                32 * 9 + 10:  equal_flag = 17;
                32 * 9 + 11:  equal_flag = 18;
                32 * 3 + 4:   equal_flag = 19;
                32 * 5 + 6:   equal_flag = 20;
                32 * 7 + 8:   equal_flag = 21;
                32 * 11 + 12: equal_flag = 22;
                32 * 13 + 14: equal_flag = 23;
                default:      equal_flag = 24;
            endcase
        end
    endfunction

    // ------------------------------------------------------------------------
    // Outside sources
    // ------------------------------------------------------------------------
    wire [15:0] outside_valid;
    genvar      k;

    assign outside_valid[0] = left_inside & above_inside & chained & corner_valid;

    generate
        for (k = 1; k < 8; k = k + 1) begin : g_above
            assign outside_valid[k] = above_inside & chained & line_valid[k] & (block_columns > k);
        end
        for (k = 1; k < 8; k = k + 1) begin : g_left
            assign outside_valid[8 + k] = left_inside & chained & (block_rows > k);
        end
    endgenerate

    assign outside_valid[8] = above_inside & chained & line_valid[8] & right_inside;

    // ------------------------------------------------------------------------
    // Spatial entries
    // ------------------------------------------------------------------------
    wire [24:0] equal_flags = {1'b0, external_equal};

    wire [31:0] columns = {28'd0, block_columns};
    wire [31:0] rows    = {28'd0, block_rows};

    // Every CU's entries are formed with constant positions, and the CU in
    // hand selects its own below. Positions held in variables would make the
    // sign-off's RTL reader build a shifter for every block of the map.
    wire [5*21-1:0]            entry_valid;
    wire [5*21-1:0]            entry_in_table;
    wire [5*21*INDEX_BITS-1:0] entry_index;
    wire [5*21-1:0]            entry_loop;
    wire [7*5*21-1:0]          entry_mask;
    wire [5*21-1:0]            entry_equal;

    genvar c;
    genvar e;
    genvar p;

    generate
        for (c = 0; c < 21; c = c + 1) begin : g_cu
            for (e = 0; e < 5; e = e + 1) begin : g_entry
                localparam integer X      = neighbour_x(c, e);
                localparam integer Y      = neighbour_y(c, e);
                localparam integer KIND   = neighbour_kind(c, e);
                localparam integer SOURCE = neighbour_source(c, e);
                localparam integer AT     = 5 * c + e;

                if (KIND == 1) begin : g_inside
                    localparam integer OWNER   = covering_cu(c, X, Y);
                    localparam integer EARLIER = (z_index(X, Y) < z_index(cu_x0(c), cu_y0(c))) ? 1 : 0;

                    wire valid = (columns > X) && (rows > Y) && (EARLIER == 1);

                    assign entry_valid[AT]                          = valid;
                    assign entry_in_table[AT]                       = 1'b1;
                    assign entry_index[INDEX_BITS*AT +: INDEX_BITS] = motion_map[INDEX_BITS*(8*Y+X) +: INDEX_BITS];
                    assign entry_loop[AT]                           = valid && previous_valid && (previous_cu == OWNER[4:0]);
                    assign entry_mask[7*AT +: 7]                    = part_mask(c, X, Y);
                end else if (KIND == 2) begin : g_outside
                    assign entry_valid[AT]                          = outside_valid[SOURCE];
                    assign entry_in_table[AT]                       = external_in_table[SOURCE];
                    assign entry_index[INDEX_BITS*AT +: INDEX_BITS] = external_index[INDEX_BITS*SOURCE +: INDEX_BITS];
                    assign entry_loop[AT]                           = 1'b0;
                    assign entry_mask[7*AT +: 7]                    = 7'd0;
                end else begin : g_none
                    assign entry_valid[AT]                          = 1'b0;
                    assign entry_in_table[AT]                       = 1'b0;
                    assign entry_index[INDEX_BITS*AT +: INDEX_BITS] = {INDEX_BITS{1'b0}};
                    assign entry_loop[AT]                           = 1'b0;
                    assign entry_mask[7*AT +: 7]                    = 7'd0;
                end
            end

            // Two outside motions may match no candidate, so they are
            // compared through the flags raised when they were matched.
            for (p = 0; p < 5; p = p + 1) begin : g_pair
                localparam integer FIRST  = pair_first(p);
                localparam integer SECOND = pair_second(p);
                localparam integer AT_1   = 5 * c + FIRST;
                localparam integer AT_2   = 5 * c + SECOND;

                if (neighbour_kind(c, FIRST) == 2 && neighbour_kind(c, SECOND) == 2) begin : g_flag
                    assign entry_equal[5*c+p] = equal_flags[equal_flag(neighbour_source(c, FIRST),
                                                                       neighbour_source(c, SECOND))];
                end else begin : g_index
                    assign entry_equal[5*c+p] = entry_in_table[AT_1] && entry_in_table[AT_2]
                                              && (entry_index[INDEX_BITS*AT_1 +: INDEX_BITS]
                                                  == entry_index[INDEX_BITS*AT_2 +: INDEX_BITS]);
                end
            end
        end
    endgenerate

    // Entries of the CU in hand
    integer cu_at;
    integer entry;

    always @(*) begin
        spatial_valid    = 5'd0;
        spatial_in_table = 5'd0;
        spatial_index    = {5*INDEX_BITS{1'b0}};
        spatial_loop     = 5'd0;
        loop_part_mask   = 7'd0;
        equal            = 5'd0;

        for (cu_at = 0; cu_at < 21; cu_at = cu_at + 1) begin
            if (cu == cu_at[4:0]) begin
                spatial_valid    = entry_valid[5*cu_at +: 5];
                spatial_in_table = entry_in_table[5*cu_at +: 5];
                spatial_index    = entry_index[5*INDEX_BITS*cu_at +: 5*INDEX_BITS];
                spatial_loop     = entry_loop[5*cu_at +: 5];
                equal            = entry_equal[5*cu_at +: 5];
                for (entry = 0; entry < 5; entry = entry + 1) begin
                    if (entry_loop[5*cu_at+entry])
                        loop_part_mask = entry_mask[7*(5*cu_at+entry) +: 7];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Temporal entry
    // ------------------------------------------------------------------------
    wire [2:0] temporal_word;

    temporal_candidate u_temporal (
        .cu             (cu),
        .block_columns  (block_columns),
        .block_rows     (block_rows),
        .right_inside   (right_inside),
        .word_valid     (word_valid),
        .temporal_valid (temporal_valid),
        .temporal_word  (temporal_word)
    );

    wire [7:0]              word_in_table = {1'b0, external_in_table[26:20]};
    wire [8*INDEX_BITS-1:0] word_index    = {{INDEX_BITS{1'b0}}, external_index[20*INDEX_BITS +: 7*INDEX_BITS]};

    assign temporal_in_table = word_in_table[temporal_word];
    assign temporal_index    = word_index[INDEX_BITS*temporal_word +: INDEX_BITS];

endmodule
