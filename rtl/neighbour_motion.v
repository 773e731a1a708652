// ----------------------------------------------------------------------------
// neighbour_motion.v -- motion line, left column and chaining state
// ----------------------------------------------------------------------------
module neighbour_motion #(
    parameter CANDIDATES = 16
) (
    input  wire                              clk,
    input  wire                              rst_n,
    input  wire                              scan_en,

    // Active CTU
    input  wire [7:0]                        act_lambda,
    input  wire [8:0]                        act_width8,
    input  wire [8:0]                        act_height8,
    input  wire [2:0]                        act_refs_m1,
    input  wire [7:0]                        act_ctu_x,
    input  wire [7:0]                        act_ctu_y,
    input  wire [7:0]                        act_picture,

    // Start of a CTU and its motion-line read
    input  wire                              prepare_start,
    output reg                               lines_done,

    // CTU context
    output reg  [7:0]                        ctu_x,
    output reg  [7:0]                        ctu_y,
    output reg  [7:0]                        picture,
    output reg  [7:0]                        lambda,
    output reg  [2:0]                        refs_m1,
    output reg  [3:0]                        block_columns,
    output reg  [3:0]                        block_rows,
    output reg                               left_inside,
    output reg                               above_inside,
    output reg                               right_inside,
    output reg                               chained,

    // Outside motion
    output wire [8:1]                        line_valid,
    output wire [8*31-1:0]                   line_motion,
    output wire                              corner_valid,
    output wire [30:0]                       corner_motion,
    output wire [7*31-1:0]                   left_motion,
    output wire [23:0]                       external_equal,

    // Write-back of the final motion
    input  wire                              writeback_start,
    output reg                               writeback_done,
    input  wire [64*$clog2(CANDIDATES)-1:0]  motion_map,
    output reg  [$clog2(CANDIDATES)-1:0]     lookup_index,
    input  wire [30:0]                       lookup_motion,

    // Motion line
    output reg                               motion_line_en,
    output reg                               motion_line_we,
    output reg  [8:0]                        motion_line_addr,
    output reg  [31:0]                       motion_line_wdata,
    input  wire [31:0]                       motion_line_rdata
);

    localparam INDEX_BITS = $clog2(CANDIDATES);

    // ------------------------------------------------------------------------
    // Chaining
    // ------------------------------------------------------------------------
    reg        previous_valid;
    reg        previous_chained;
    reg  [7:0] previous_x;
    reg  [7:0] previous_y;
    reg  [7:0] previous_picture;

    wire [7:0] row_ctus    = act_width8[8:2] + {7'd0, |act_width8[1:0]};
    wire       origin      = (act_ctu_x == 8'd0) & (act_ctu_y == 8'd0);
    wire       predecessor = (act_ctu_x != 8'd0)
                           ? (previous_x == act_ctu_x - 8'd1) & (previous_y == act_ctu_y)
                           : (previous_y == act_ctu_y - 8'd1) & (previous_x == row_ctus - 8'd1);
    wire       chain_next  = origin
                           | (previous_valid & previous_chained & predecessor
                              & (previous_picture == act_picture));

    // ------------------------------------------------------------------------
    // Geometry
    // ------------------------------------------------------------------------
    wire signed [11:0] columns_left = $signed({2'b00, act_width8, 1'b0}) - $signed({1'b0, act_ctu_x, 3'b000});
    wire signed [11:0] rows_left    = $signed({2'b00, act_height8, 1'b0}) - $signed({1'b0, act_ctu_y, 3'b000});

    wire [3:0] columns_next = (columns_left >= 12'sd8) ? 4'd8
                            : (columns_left <= 12'sd0) ? 4'd0
                            : columns_left[3:0];
    wire [3:0] rows_next    = (rows_left >= 12'sd8) ? 4'd8
                            : (rows_left <= 12'sd0) ? 4'd0
                            : rows_left[3:0];

    // ------------------------------------------------------------------------
    // Context
    // ------------------------------------------------------------------------
    wire context_clock;

    clock_gate u_context_gate (
        .clk         (clk),
        .enable      (prepare_start),
        .test_enable (scan_en),
        .gated_clk   (context_clock)
    );

    always @(posedge context_clock or negedge rst_n) begin
        if (!rst_n) begin
            ctu_x            <= 8'd0;
            ctu_y            <= 8'd0;
            picture          <= 8'd0;
            lambda           <= 8'd0;
            refs_m1          <= 3'd0;
            block_columns    <= 4'd0;
            block_rows       <= 4'd0;
            left_inside      <= 1'b0;
            above_inside     <= 1'b0;
            right_inside     <= 1'b0;
            chained          <= 1'b0;
            previous_valid   <= 1'b0;
            previous_chained <= 1'b0;
            previous_x       <= 8'd0;
            previous_y       <= 8'd0;
            previous_picture <= 8'd0;
        end else begin
            ctu_x            <= act_ctu_x;
            ctu_y            <= act_ctu_y;
            picture          <= act_picture;
            lambda           <= act_lambda;
            refs_m1          <= act_refs_m1;
            block_columns    <= columns_next;
            block_rows       <= rows_next;
            left_inside      <= (act_ctu_x != 8'd0);
            above_inside     <= (act_ctu_y != 8'd0);
            right_inside     <= (columns_left > 12'sd8);
            chained          <= chain_next;
            previous_valid   <= 1'b1;
            previous_chained <= chain_next;
            previous_x       <= act_ctu_x;
            previous_y       <= act_ctu_y;
            previous_picture <= act_picture;
        end
    end

    // ------------------------------------------------------------------------
    // Motion-line read
    // ------------------------------------------------------------------------
    // Entry 8c is never a neighbour, so the read covers 8c+1 to 8c+8. The
    // above-left entry 8c-1 is kept from the previous CTU's read, because that
    // CTU's write-back may already have replaced it.
    reg  [3:0] read_entry;
    reg  [3:0] read_tag1;
    reg  [3:0] read_tag2;
    reg  [3:0] read_tag3;
    reg  [3:0] writeback_step;
    reg        writeback_active;

    wire       read_issue = (read_entry != 4'd0) & ~writeback_active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_entry <= 4'd0;
            read_tag1  <= 4'd0;
            read_tag2  <= 4'd0;
            read_tag3  <= 4'd0;
            lines_done <= 1'b0;
        end else begin
            if (prepare_start)
                read_entry <= 4'd1;
            else if (read_issue)
                read_entry <= (read_entry == 4'd8) ? 4'd0 : read_entry + 4'd1;
            read_tag1  <= read_issue ? read_entry : 4'd0;
            read_tag2  <= read_tag1;
            read_tag3  <= read_tag2;
            lines_done <= (read_tag3 == 4'd8);
        end
    end

    genvar k;

    generate
        for (k = 1; k <= 8; k = k + 1) begin : g_line
            wire       line_enable = (read_tag3 == k);
            wire       line_clock;
            reg [31:0] line_word;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (line_enable),
                .test_enable (scan_en),
                .gated_clk   (line_clock)
            );

            always @(posedge line_clock or negedge rst_n) begin
                if (!rst_n)
                    line_word <= 32'd0;
                else
                    line_word <= motion_line_rdata;
            end

            assign line_valid[k]               = line_word[31];
            assign line_motion[31*(k-1) +: 31] = line_word[30:0];
        end
    endgenerate

    // Above-left taken from this read before the next one replaces it
    wire       corner_clock;
    reg [31:0] corner_word;

    clock_gate u_corner_gate (
        .clk         (clk),
        .enable      (prepare_start),
        .test_enable (scan_en),
        .gated_clk   (corner_clock)
    );

    always @(posedge corner_clock or negedge rst_n) begin
        if (!rst_n)
            corner_word <= 32'd0;
        else
            corner_word <= {line_valid[7], line_motion[31*6 +: 31]};
    end

    assign corner_valid  = corner_word[31];
    assign corner_motion = corner_word[30:0];

    // ------------------------------------------------------------------------
    // Equality of outside motion
    // ------------------------------------------------------------------------
    // Pruning may compare two outside motions that match no candidate. The
    // pairs it can meet are compared here, the row above as it is read and
    // the left column from its canonical indices before it is written back.
    // Flag numbers are those of merge_neighbours.
    wire [30:0] arriving = motion_line_rdata[30:0];
    wire [3:0]  arrival  = read_tag3;

    reg  [30:0] left_pick;
    reg  [30:0] previous_pick;
    reg  [30:0] second_pick;

    always @(*) begin
        case (arrival)
            4'd1:    left_pick = left_motion[31*0 +: 31];
            4'd3:    left_pick = left_motion[31*2 +: 31];
            default: left_pick = left_motion[31*6 +: 31];
        endcase
        case (arrival)
            4'd2:    previous_pick = line_motion[31*0 +: 31];
            4'd4:    previous_pick = line_motion[31*2 +: 31];
            4'd6:    previous_pick = line_motion[31*4 +: 31];
            default: previous_pick = line_motion[31*6 +: 31];
        endcase
        case (arrival)
            4'd3:    second_pick = line_motion[31*0 +: 31];
            4'd5:    second_pick = line_motion[31*2 +: 31];
            default: second_pick = line_motion[31*4 +: 31];
        endcase
    end

    wire corner_arriving = (corner_word[30:0] == arriving);
    wire left_arriving   = (left_pick == arriving);
    wire corner_left     = (corner_word[30:0] == left_pick);
    wire previous_equal  = (previous_pick == arriving);
    wire second_equal    = (second_pick == arriving);
    wire third_equal     = (line_motion[31*2 +: 31] == arriving);

    reg  [23:0] equal_flags;

    function [INDEX_BITS-1:0] column_index;
        input integer row;
        begin
            column_index = motion_map[INDEX_BITS*(8*row + 7) +: INDEX_BITS];
        end
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            equal_flags <= 24'd0;
        end else begin
            case (arrival)
                4'd1: begin
                    equal_flags[0] <= corner_arriving;
                    equal_flags[1] <= left_arriving;
                    equal_flags[2] <= corner_left;
                end
                4'd2: equal_flags[15] <= previous_equal;
                4'd3: begin
                    equal_flags[3]  <= corner_arriving;
                    equal_flags[4]  <= left_arriving;
                    equal_flags[5]  <= corner_left;
                    equal_flags[16] <= second_equal;
                end
                4'd4: equal_flags[19] <= previous_equal;
                4'd5: equal_flags[9]  <= second_equal;
                4'd6: equal_flags[20] <= previous_equal;
                4'd7: begin
                    equal_flags[6]  <= corner_arriving;
                    equal_flags[7]  <= left_arriving;
                    equal_flags[8]  <= corner_left;
                    equal_flags[10] <= second_equal;
                    equal_flags[11] <= third_equal;
                end
                4'd8: equal_flags[21] <= previous_equal;
                default: begin
                end
            endcase
            if (writeback_start) begin
                equal_flags[12] <= (column_index(3) == column_index(5));
                equal_flags[13] <= (column_index(5) == column_index(7));
                equal_flags[14] <= (column_index(3) == column_index(7));
                equal_flags[17] <= (column_index(1) == column_index(2));
                equal_flags[18] <= (column_index(1) == column_index(3));
                equal_flags[22] <= (column_index(3) == column_index(4));
                equal_flags[23] <= (column_index(5) == column_index(6));
            end
        end
    end

    assign external_equal = equal_flags;

    // ------------------------------------------------------------------------
    // Write-back
    // ------------------------------------------------------------------------
    // Steps 0 to 7 write row 7 to the motion line, steps 8 to 14 keep
    // column 7 rows 1 to 7 for the next CTU.
    wire [2:0] step_low     = writeback_step[2:0];
    wire       column_step  = writeback_step[3];
    wire [5:0] row_block    = {3'd7, step_low};
    wire [5:0] column_block = {step_low + 3'd1, 3'd7};
    wire       row_inside   = (block_rows == 4'd8) & ({1'b0, step_low} < block_columns);

    always @(*) begin
        lookup_index = column_step ? motion_map[INDEX_BITS*column_block +: INDEX_BITS]
                                   : motion_map[INDEX_BITS*row_block +: INDEX_BITS];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writeback_active <= 1'b0;
            writeback_step   <= 4'd0;
            writeback_done   <= 1'b0;
        end else begin
            writeback_done <= writeback_active & (writeback_step == 4'd14);
            if (writeback_start) begin
                writeback_active <= 1'b1;
                writeback_step   <= 4'd0;
            end else if (writeback_active) begin
                writeback_active <= (writeback_step != 4'd14);
                writeback_step   <= writeback_step + 4'd1;
            end
        end
    end

    generate
        for (k = 1; k <= 7; k = k + 1) begin : g_left
            wire       left_enable = writeback_active & (writeback_step == 4'd7 + k);
            wire       left_clock;
            reg [30:0] left_word;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (left_enable),
                .test_enable (scan_en),
                .gated_clk   (left_clock)
            );

            always @(posedge left_clock) begin
                left_word <= lookup_motion;
            end

            assign left_motion[31*(k-1) +: 31] = left_word;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Motion-line port
    // ------------------------------------------------------------------------
    wire       row_write = writeback_active & ~column_step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            motion_line_en <= 1'b0;
            motion_line_we <= 1'b0;
        end else begin
            motion_line_en <= row_write | read_issue;
            motion_line_we <= row_write;
        end
    end

    always @(posedge clk) begin
        if (row_write) begin
            motion_line_addr  <= {ctu_x[5:0], step_low};
            motion_line_wdata <= row_inside ? {1'b1, lookup_motion} : 32'd0;
        end else if (read_issue) begin
            motion_line_addr  <= {ctu_x[5:0], 3'd0} + {5'd0, read_entry};
        end
    end

endmodule
