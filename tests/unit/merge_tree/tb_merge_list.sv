// ----------------------------------------------------------------------------
// tb_merge_list.sv -- list entries, pruning and temporal position
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_merge_list;

    parameter int N      = 16;
    parameter int TRIALS = 3000;

    localparam int INDEX_BITS = $clog2(N);
    localparam int POOL       = 24;

    // ------------------------------------------------------------------------
    // Scene
    // ------------------------------------------------------------------------
    logic [30:0] pool [POOL];
    logic [30:0] candidate [N];
    int          canonical [N];

    int          block_columns;
    int          block_rows;
    bit          left_inside;
    bit          above_inside;
    bit          right_inside;
    bit          chained;
    int          refs;

    logic [30:0] line [9];          // 0 is the above-left entry
    bit          line_ok [9];
    logic [30:0] left [8];
    logic [27:0] word [7];
    bit          word_ok [7];
    int          map [64];

    bit          loop_on;
    int          loop_cu;
    int          loop_part;
    int          loop_index0;
    int          loop_index1;

    // ------------------------------------------------------------------------
    // Geometry
    // ------------------------------------------------------------------------
    function automatic int cu_x0(int c);
        if (c < 16) return 4 * ((c >> 2) & 1) + 2 * (c & 1);
        if (c < 20) return 4 * ((c - 16) & 1);
        return 0;
    endfunction

    function automatic int cu_y0(int c);
        if (c < 16) return 4 * ((c >> 3) & 1) + 2 * ((c >> 1) & 1);
        if (c < 20) return 4 * (((c - 16) >> 1) & 1);
        return 0;
    endfunction

    function automatic int cu_span(int c);
        return (c < 16) ? 2 : (c < 20) ? 4 : 8;
    endfunction

    function automatic int z_index(int x, int y);
        int z = 0;
        for (int b = 0; b < 3; b++) begin
            z |= ((x >> b) & 1) << (2 * b);
            z |= ((y >> b) & 1) << (2 * b + 1);
        end
        return z;
    endfunction

    function automatic bit cu_inside(int c);
        return cu_x0(c) + cu_span(c) <= block_columns && cu_y0(c) + cu_span(c) <= block_rows;
    endfunction

    function automatic int lowest_index(logic [30:0] motion);
        for (int k = 0; k < N; k++)
            if (candidate[k] == motion) return k;
        return -1;
    endfunction

    // Block in PU 1 of a CU for a part
    function automatic bit in_second_pu(int c, int part, int x, int y);
        int dx   = x - cu_x0(c);
        int dy   = y - cu_y0(c);
        int span = cu_span(c);
        int q    = span / 4;
        case (part)
            1: return dy >= span / 2;
            2: return dx >= span / 2;
            3: return dy >= q;
            4: return dy >= span - q;
            5: return dx >= q;
            6: return dx >= span - q;
            default: return 0;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Reference list
    // ------------------------------------------------------------------------
    function automatic bit block_in_picture(int x, int y);
        bit across;
        bit down;
        if (x == -1) across = left_inside;
        else if (x == 8) across = right_inside;
        else across = x < block_columns;
        if (y == -1) down = above_inside;
        else if (y == 8) down = 1;
        else down = y < block_rows;
        return across && down;
    endfunction

    function automatic bit motion_at(int c, int x, int y, output logic [30:0] motion);
        int owner;
        motion = '0;
        if (!block_in_picture(x, y)) return 0;
        if (y == 8) return 0;
        if (x == 8 && y != -1) return 0;
        if (y == -1) begin
            if (!chained || !line_ok[(x == -1) ? 0 : x]) return 0;
            motion = line[(x == -1) ? 0 : x];
            return 1;
        end
        if (x == -1) begin
            if (!chained) return 0;
            motion = left[y];
            return 1;
        end
        if (z_index(x, y) >= z_index(cu_x0(c), cu_y0(c))) return 0;
        owner = (c < 16) ? z_index(x, y) / 4 : 16 + 2 * (y / 4) + x / 4;
        if (loop_on && owner == loop_cu)
            motion = candidate[in_second_pu(owner, loop_part, x, y) ? loop_index1 : loop_index0];
        else
            motion = candidate[map[8 * y + x]];
        return 1;
    endfunction

    function automatic int region_word(int x, int y);
        if (x == 8) return (y < 4) ? 5 : 6;
        return 1 + (y / 4) * 2 + x / 4;
    endfunction

    logic [30:0] expected_motion [5];
    int          expected_source [5];

    function automatic void build_list(int c, output int pruned, output int crowded);
        logic [30:0] m [5];
        bit          v [5];
        int          count = 0;
        int          x0    = cu_x0(c);
        int          y0    = cu_y0(c);
        int          s     = cu_span(c);
        int          bx;
        int          by;
        int          w;

        v[0] = motion_at(c, x0 - 1, y0 + s - 1, m[0]);
        v[1] = motion_at(c, x0 + s - 1, y0 - 1, m[1]);
        v[2] = motion_at(c, x0 + s, y0 - 1, m[2]);
        v[3] = motion_at(c, x0 - 1, y0 + s, m[3]);
        v[4] = motion_at(c, x0 - 1, y0 - 1, m[4]);

        pruned  = int'(v[1] && v[0] && m[1] == m[0]) + int'(v[2] && v[1] && m[2] == m[1])
                + int'(v[3] && v[0] && m[3] == m[0]);
        if (v[0]) begin expected_motion[count] = m[0]; expected_source[count] = 0; count++; end
        if (v[1] && !(v[0] && m[1] == m[0])) begin expected_motion[count] = m[1]; expected_source[count] = 1; count++; end
        if (v[2] && !(v[1] && m[2] == m[1])) begin expected_motion[count] = m[2]; expected_source[count] = 2; count++; end
        if (v[3] && !(v[0] && m[3] == m[0])) begin expected_motion[count] = m[3]; expected_source[count] = 3; count++; end
        crowded = int'(count == 4 && v[4]);
        if (count < 4 && v[4] && !(v[0] && m[4] == m[0]) && !(v[1] && m[4] == m[1])) begin
            expected_motion[count] = m[4];
            expected_source[count] = 4;
            count++;
        end

        // Temporal: bottom-right, then centre
        bx = x0 + s;
        by = y0 + s;
        w  = 0;
        if (by < 8 && block_in_picture(bx, by) && word_ok[region_word(bx, by)])
            w = region_word(bx, by);
        else if (word_ok[region_word(x0 + s / 2, y0 + s / 2)])
            w = region_word(x0 + s / 2, y0 + s / 2);
        if (w != 0) begin
            expected_motion[count] = {3'd0, word[w]};
            expected_source[count] = 5;
            count++;
        end

        for (int z = 0; count < 5; z++) begin
            expected_motion[count] = {(z < refs) ? 3'(z) : 3'd0, 28'd0};
            expected_source[count] = 6 + z;
            count++;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Device: entries of one CU and its list
    // ------------------------------------------------------------------------
    logic [4:0]                cu;
    logic                      previous_valid;
    logic [4:0]                previous_cu;
    logic [64*INDEX_BITS-1:0]  motion_map;
    logic [26:0]               external_in_table;
    logic [27*INDEX_BITS-1:0]  external_index;
    logic [23:0]               external_equal;
    logic [8:1]                line_valid;
    logic                      corner_valid;
    logic [6:1]                word_valid;

    wire  [4:0]                spatial_valid;
    wire  [4:0]                spatial_in_table;
    wire  [5*INDEX_BITS-1:0]   spatial_index;
    wire  [4:0]                spatial_loop;
    wire  [6:0]                loop_part_mask;
    wire  [4:0]                equal;
    wire                       temporal_valid;
    wire                       temporal_in_table;
    wire  [INDEX_BITS-1:0]     temporal_index;

    merge_neighbours #(
        .CANDIDATES (N)
    ) u_neighbours (
        .cu                (cu),
        .previous_valid    (previous_valid),
        .previous_cu       (previous_cu),
        .block_columns     (4'(block_columns)),
        .block_rows        (4'(block_rows)),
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
        .word_valid        (word_valid),
        .spatial_valid     (spatial_valid),
        .spatial_in_table  (spatial_in_table),
        .spatial_index     (spatial_index),
        .spatial_loop      (spatial_loop),
        .loop_part_mask    (loop_part_mask),
        .equal             (equal),
        .temporal_valid    (temporal_valid),
        .temporal_in_table (temporal_in_table),
        .temporal_index    (temporal_index)
    );

    // The merge unit resolves the loop entry before pruning, and the bench
    // does the same with the decision it gave the previous CU.
    logic [4:0]                list_in_table;
    logic [5*INDEX_BITS-1:0]   list_index;
    logic [4:0]                list_equal;
    logic [4:0]                zero_in_table;
    logic [5*INDEX_BITS-1:0]   zero_index;

    wire  [19:0]               slot_source;
    wire  [4:0]                slot_in_table;
    wire  [5*INDEX_BITS-1:0]   slot_index;
    wire  [4:0]                slot_loop;

    merge_list #(
        .CANDIDATES (N)
    ) u_list (
        .spatial_valid     (spatial_valid),
        .spatial_in_table  (list_in_table),
        .spatial_index     (list_index),
        .spatial_loop      (spatial_loop),
        .equal             (list_equal),
        .temporal_valid    (temporal_valid),
        .temporal_in_table (temporal_in_table),
        .temporal_index    (temporal_index),
        .zero_in_table     (zero_in_table),
        .zero_index        (zero_index),
        .slot_source       (slot_source),
        .slot_in_table     (slot_in_table),
        .slot_index        (slot_index),
        .slot_loop         (slot_loop)
    );

    localparam int PAIR_FIRST  [5] = '{1, 2, 3, 4, 4};
    localparam int PAIR_SECOND [5] = '{0, 1, 0, 0, 1};

    always_comb begin
        int loop_choice;
        loop_choice   = loop_part_mask[loop_part] ? loop_index1 : loop_index0;
        list_in_table = spatial_in_table | spatial_loop;
        list_index    = spatial_index;
        for (int e = 0; e < 5; e++)
            if (spatial_loop[e])
                list_index[INDEX_BITS*e +: INDEX_BITS] = INDEX_BITS'(loop_choice);
        for (int p = 0; p < 5; p++) begin
            automatic int a = PAIR_FIRST[p];
            automatic int b = PAIR_SECOND[p];
            if (spatial_loop[a])
                list_equal[p] = spatial_in_table[b] && spatial_index[INDEX_BITS*b +: INDEX_BITS] == INDEX_BITS'(loop_choice);
            else if (spatial_loop[b])
                list_equal[p] = spatial_in_table[a] && spatial_index[INDEX_BITS*a +: INDEX_BITS] == INDEX_BITS'(loop_choice);
            else
                list_equal[p] = equal[p];
        end
    end

    // ------------------------------------------------------------------------
    // Scene to device inputs
    // ------------------------------------------------------------------------
    // Source ids and equality flag numbers as in the merge unit
    localparam int FLAG_A [24] = '{0, 1, 0, 0, 3, 0, 0, 7, 0, 3, 5, 3, 11, 13, 11, 1, 1, 9, 9, 3, 5, 7, 11, 13};
    localparam int FLAG_B [24] = '{1, 9, 9, 3, 11, 11, 7, 15, 15, 5, 7, 7, 13, 15, 15, 2, 3, 10, 11, 4, 6, 8, 12, 14};

    function automatic logic [30:0] source_motion(int s);
        if (s == 0) return line[0];
        if (s <= 8) return line[s];
        if (s <= 15) return left[s - 8];
        if (s <= 20) return {((s - 16) < refs) ? 3'(s - 16) : 3'd0, 28'd0};
        return {3'd0, word[s - 20]};
    endfunction

    task automatic drive();
        for (int b = 0; b < 64; b++)
            motion_map[INDEX_BITS*b +: INDEX_BITS] = INDEX_BITS'(map[b]);
        for (int s = 0; s < 27; s++) begin
            automatic int k = lowest_index(source_motion(s));
            external_in_table[s]                       = (k >= 0);
            external_index[INDEX_BITS*s +: INDEX_BITS] = (k >= 0) ? INDEX_BITS'(k) : INDEX_BITS'($urandom);
        end
        for (int f = 0; f < 24; f++)
            external_equal[f] = (source_motion(FLAG_A[f]) == source_motion(FLAG_B[f]));
        for (int k = 1; k <= 8; k++)
            line_valid[k] = line_ok[k];
        corner_valid = line_ok[0];
        for (int w = 1; w <= 6; w++)
            word_valid[w] = word_ok[w];
        for (int z = 0; z < 5; z++) begin
            zero_in_table[z]                       = external_in_table[16 + z];
            zero_index[INDEX_BITS*z +: INDEX_BITS] = external_index[INDEX_BITS*(16 + z) +: INDEX_BITS];
        end
    endtask

    task automatic new_scene();
        for (int p = 0; p < POOL; p++)
            pool[p] = {3'($urandom_range(2)), 14'($urandom_range(6)), 14'($urandom_range(6))};
        pool[0] = 31'd0;
        pool[1] = {3'd1, 28'd0};
        for (int k = 0; k < N; k++)
            candidate[k] = pool[$urandom_range(POOL - 1)];
        for (int k = 0; k < N; k++)
            canonical[k] = lowest_index(candidate[k]);

        block_columns = ($urandom_range(3) == 0) ? $urandom_range(1, 8) : 8;
        block_rows    = ($urandom_range(3) == 0) ? $urandom_range(1, 8) : 8;
        left_inside   = $urandom_range(3) != 0;
        above_inside  = $urandom_range(3) != 0;
        right_inside  = (block_columns == 8) && ($urandom_range(1) == 1);
        chained       = $urandom_range(5) != 0;
        refs          = $urandom_range(1, 8);

        for (int k = 0; k < 9; k++) begin
            line[k]    = ($urandom_range(3) == 0) ? 31'($urandom) : pool[$urandom_range(POOL - 1)];
            line_ok[k] = $urandom_range(4) != 0;
        end
        for (int r = 0; r < 8; r++)
            left[r] = ($urandom_range(3) == 0) ? 31'($urandom) : pool[$urandom_range(POOL - 1)];
        for (int w = 1; w < 7; w++) begin
            word[w]    = ($urandom_range(2) == 0) ? 28'($urandom) : pool[$urandom_range(POOL - 1)][27:0];
            word_ok[w] = $urandom_range(3) != 0;
        end
        for (int b = 0; b < 64; b++)
            map[b] = canonical[$urandom_range(N - 1)];
    endtask

    // ------------------------------------------------------------------------
    // Trials
    // ------------------------------------------------------------------------
    int errors  = 0;
    int checked = 0;
    int looped  = 0;
    int pruned  = 0;
    int crowded = 0;
    int by_temporal [7];

    int list_pruned;
    int list_crowded;

    initial begin
        for (int t = 0; t < TRIALS; t++) begin
            new_scene();
            for (int c = 0; c < 21; c++) begin
                if (!cu_inside(c))
                    continue;

                // A decided CU of the same depth, earlier in z-order, may be in the loop
                loop_on = 0;
                loop_cu = 0;
                if (c != 0 && c != 16 && c != 20 && $urandom_range(1) == 1) begin
                    loop_cu = (c < 16) ? $urandom_range(c - 1) : 16 + $urandom_range(c - 17);
                    loop_on = cu_inside(loop_cu);
                end
                loop_part   = (loop_cu < 16) ? $urandom_range(2) : $urandom_range(6);
                loop_index0 = canonical[$urandom_range(N - 1)];
                loop_index1 = canonical[$urandom_range(N - 1)];

                drive();
                cu             = 5'(c);
                previous_valid = loop_on;
                previous_cu    = 5'(loop_cu);
                #1;

                build_list(c, list_pruned, list_crowded);
                pruned  += list_pruned;
                crowded += list_crowded;
                checked++;
                if (spatial_loop != 0)
                    looped++;
                if (temporal_valid)
                    by_temporal[u_neighbours.temporal_word]++;

                for (int m = 0; m < 5; m++) begin
                    automatic int k = lowest_index(expected_motion[m]);
                    if (slot_source[4*m +: 4] != expected_source[m]
                        || slot_in_table[m] != (k >= 0)
                        || (k >= 0 && slot_index[INDEX_BITS*m +: INDEX_BITS] != k)) begin
                        errors++;
                        if (errors < 10)
                            $display("trial %0d CU %0d slot %0d: source %0d in table %0d index %0d, expected source %0d index %0d",
                                     t, c, m, slot_source[4*m +: 4], slot_in_table[m],
                                     slot_index[INDEX_BITS*m +: INDEX_BITS], expected_source[m], k);
                    end
                end
            end
        end

        $display("lists checked %0d, with a loop entry %0d, entries pruned %0d, B2 left out as fifth %0d",
                 checked, looped, pruned, crowded);
        $display("temporal words 1 to 6: %0d %0d %0d %0d %0d %0d", by_temporal[1], by_temporal[2],
                 by_temporal[3], by_temporal[4], by_temporal[5], by_temporal[6]);
        if (errors == 0 && looped > 0 && pruned > 0 && crowded > 0 && by_temporal[5] > 0 && by_temporal[6] > 0)
            $display("PASS");
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

endmodule
