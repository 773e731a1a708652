// ----------------------------------------------------------------------------
// pu_compare.v -- PU minima and AMVP choices at every CU size
// ----------------------------------------------------------------------------
module pu_compare #(
    parameter CANDIDATES = 16
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      scan_en,

    // sequencer and active set
    input  wire                      p1_start,
    input  wire                      p2_start,
    output reg                       p2_done,
    input  wire [7:0]                act_lambda,
    input  wire [15*CANDIDATES-1:0]  act_cand_rate,

    // sad_tree
    input  wire                      pu8_valid,
    input  wire [279:0]              pu8_sad,
    input  wire                      strip_valid,
    input  wire [63:0]               strip_rows_rdata,
    input  wire [63:0]               strip_columns_rdata,
    output reg                       amvp8_done,

    // AMVP choices
    output wire [20*16-1:0]          amvp8_cost,
    output wire [3*16-1:0]           amvp8_part,
    output wire [5*16-1:0]           amvp8_idx0,
    output wire [5*16-1:0]           amvp8_idx1,
    output wire [20*4-1:0]           amvp16_cost,
    output wire [3*4-1:0]            amvp16_part,
    output wire [5*4-1:0]            amvp16_idx0,
    output wire [5*4-1:0]            amvp16_idx1,
    output wire [19:0]               amvp32_cost,
    output reg  [2:0]                amvp32_part,
    output wire [4:0]                amvp32_idx0,
    output wire [4:0]                amvp32_idx1
);

    localparam IDX_BITS = (CANDIDATES > 16) ? 5 : 4;

    localparam [31:0]         LAST_WORD = CANDIDATES - 1;
    localparam [IDX_BITS-1:0] LAST_CAND = LAST_WORD[IDX_BITS-1:0];

    // candidate index to the 5-bit output field
    function [4:0] widen;
        input [IDX_BITS-1:0] index;
        reg   [IDX_BITS+4:0] padded;
        begin
            padded = {5'd0, index};
            widen  = padded[4:0];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Phase
    // ------------------------------------------------------------------------
    reg large_phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            large_phase <= 1'b0;
        end else if (p1_start) begin
            large_phase <= 1'b0;
        end else if (p2_start) begin
            large_phase <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Candidate count and rate
    // ------------------------------------------------------------------------
    // Phase 1 counts the four row pairs of each candidate, phase 2 the four
    // CU16 strip words. The updates use the count of the cycle before, which
    // is the candidate of the data in both phases.
    reg [IDX_BITS-1:0] cand;
    reg [1:0]          quarter;
    reg [IDX_BITS-1:0] step_cand;
    reg [1:0]          step_quarter;
    reg                step_first;
    reg                step_last;

    wire step = pu8_valid | strip_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cand         <= {IDX_BITS{1'b0}};
            quarter      <= 2'd0;
            step_cand    <= {IDX_BITS{1'b0}};
            step_quarter <= 2'd0;
            step_first   <= 1'b0;
            step_last    <= 1'b0;
        end else begin
            if (p1_start | p2_start) begin
                cand    <= {IDX_BITS{1'b0}};
                quarter <= 2'd0;
            end else if (step) begin
                quarter <= quarter + 2'd1;
                if (quarter == 2'd3) begin
                    cand <= cand + 1'b1;
                end
            end
            step_cand    <= cand;
            step_quarter <= quarter;
            step_first   <= (cand == {IDX_BITS{1'b0}});
            step_last    <= (cand == LAST_CAND);
        end
    end

    reg [14:0] rate_q;

    always @(posedge clk) begin
        rate_q <= act_cand_rate[cand*15 +: 15];
    end

    // lambda times 3, 5, 6 and 7
    reg [10:0] lambda3_q;
    reg [10:0] lambda5_q;
    reg [10:0] lambda6_q;
    reg [10:0] lambda7_q;

    wire [10:0] lambda = {3'b000, act_lambda};

    always @(posedge clk) begin
        lambda3_q <= (lambda << 1) + lambda;
        lambda5_q <= (lambda << 2) + lambda;
        lambda6_q <= (lambda << 2) + (lambda << 1);
        lambda7_q <= (lambda << 3) - lambda;
    end

    // ------------------------------------------------------------------------
    // CU16 PU SADs from the strips
    // ------------------------------------------------------------------------
    // Strips hold at most 4 x 4095, so bits 15:14 of each field are 0.
    wire [13:0] row0    = strip_rows_rdata[13:0];
    wire [13:0] row1    = strip_rows_rdata[29:16];
    wire [13:0] row2    = strip_rows_rdata[45:32];
    wire [13:0] row3    = strip_rows_rdata[61:48];
    wire [13:0] column0 = strip_columns_rdata[13:0];
    wire [13:0] column1 = strip_columns_rdata[29:16];
    wire [13:0] column2 = strip_columns_rdata[45:32];
    wire [13:0] column3 = strip_columns_rdata[61:48];

    wire [14:0] rows01    = row0 + row1;
    wire [14:0] rows23    = row2 + row3;
    wire [14:0] columns01 = column0 + column1;
    wire [14:0] columns23 = column2 + column3;

    wire strip_clk;

    clock_gate u_strip_gate (
        .clk         (clk),
        .enable      (strip_valid),
        .test_enable (scan_en),
        .gated_clk   (strip_clk)
    );

    // order: 2Nx2N, 2NxN, Nx2N, 2NxnU, 2NxnD, nLx2N, nRx2N, two PUs each
    reg [15:0] cu16_sad_q [0:12];

    always @(posedge strip_clk) begin
        cu16_sad_q[0]  <= rows01 + rows23;
        cu16_sad_q[1]  <= {1'b0, rows01};
        cu16_sad_q[2]  <= {1'b0, rows23};
        cu16_sad_q[3]  <= {1'b0, columns01};
        cu16_sad_q[4]  <= {1'b0, columns23};
        cu16_sad_q[5]  <= {2'b00, row0};
        cu16_sad_q[6]  <= {2'b00, row1} + {1'b0, rows23};
        cu16_sad_q[7]  <= {1'b0, rows01} + {2'b00, row2};
        cu16_sad_q[8]  <= {2'b00, row3};
        cu16_sad_q[9]  <= {2'b00, column0};
        cu16_sad_q[10] <= {2'b00, column1} + {1'b0, columns23};
        cu16_sad_q[11] <= {1'b0, columns01} + {2'b00, column2};
        cu16_sad_q[12] <= {2'b00, column3};
    end

    reg cu16_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cu16_valid <= 1'b0;
        end else begin
            cu16_valid <= strip_valid;
        end
    end

    // ------------------------------------------------------------------------
    // CU32 PU SADs
    // ------------------------------------------------------------------------
    // Each CU32 PU is a sum of one CU16 PU (or the whole CU16) over some of
    // the four CU16s; a CU16 that lies outside the PU adds nothing.
    wire [1:0] j = step_quarter;

    wire top    = ~j[1];
    wire bottom = j[1];
    wire left   = ~j[0];
    wire right  = j[0];

    wire [15:0] whole     = cu16_sad_q[0];
    wire [15:0] upper     = cu16_sad_q[1];
    wire [15:0] lower     = cu16_sad_q[2];
    wire [15:0] leftmost  = cu16_sad_q[3];
    wire [15:0] rightmost = cu16_sad_q[4];

    wire [15:0] cu32_term [0:12];

    assign cu32_term[0]  = whole;
    assign cu32_term[1]  = top ? whole : 16'd0;
    assign cu32_term[2]  = bottom ? whole : 16'd0;
    assign cu32_term[3]  = left ? whole : 16'd0;
    assign cu32_term[4]  = right ? whole : 16'd0;
    assign cu32_term[5]  = top ? upper : 16'd0;
    assign cu32_term[6]  = top ? lower : whole;
    assign cu32_term[7]  = top ? whole : upper;
    assign cu32_term[8]  = bottom ? lower : 16'd0;
    assign cu32_term[9]  = left ? leftmost : 16'd0;
    assign cu32_term[10] = left ? rightmost : whole;
    assign cu32_term[11] = left ? whole : leftmost;
    assign cu32_term[12] = right ? rightmost : 16'd0;

    wire sum_clk;

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (cu16_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    reg [17:0] cu32_sad_q [0:12];

    integer t;

    always @(posedge sum_clk) begin
        for (t = 0; t < 13; t = t + 1) begin
            cu32_sad_q[t] <= ((j == 2'd0) ? 18'd0 : cu32_sad_q[t]) + {2'b00, cu32_term[t]};
        end
    end

    // odd PUs are compared one cycle after the even ones
    reg [17:0] cu32_late_q [0:5];

    always @(posedge clk) begin
        for (t = 0; t < 6; t = t + 1) begin
            cu32_late_q[t] <= cu32_sad_q[2*t+1];
        end
    end

    // candidate of the finished sums, held while the next one accumulates
    wire hold_clk;

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (cu16_valid & (j == 2'd3)),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    reg [14:0]         cu32_rate;
    reg [IDX_BITS-1:0] cu32_cand;
    reg                cu32_first;
    reg                cu32_last;

    always @(posedge hold_clk) begin
        cu32_rate <= rate_q;
    end

    always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            cu32_cand  <= {IDX_BITS{1'b0}};
            cu32_first <= 1'b0;
            cu32_last  <= 1'b0;
        end else begin
            cu32_cand  <= step_cand;
            cu32_first <= step_first;
            cu32_last  <= step_last;
        end
    end

    // four steps of the CU32 slots per candidate: even PU, odd PU, and two
    // that pass over the unused entries
    reg [3:0] spare_valid;
    reg [7:0] spare_quarter;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spare_valid   <= 4'd0;
            spare_quarter <= 8'd0;
        end else begin
            spare_valid   <= {spare_valid[2:0], cu16_valid};
            spare_quarter <= {spare_quarter[5:0], j};
        end
    end

    wire       spare_rotate = spare_valid[3];
    wire [1:0] spare_step   = spare_quarter[7:6];

    // ------------------------------------------------------------------------
    // PU minima
    // ------------------------------------------------------------------------
    // Slot s = 5 c + u holds PU u of CU8 column c (2 lane + column in lane)
    // in phase 1, over the four row pairs. In phase 2 slots 0 to 12 hold
    // the CU16 PUs over the four CU16s, and slots 13 to 19 the CU32 PUs,
    // two each.
    wire main_clk;
    wire spare_clk;

    clock_gate u_main_gate (
        .clk         (clk),
        .enable      (pu8_valid | cu16_valid),
        .test_enable (scan_en),
        .gated_clk   (main_clk)
    );

    clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (pu8_valid | spare_rotate),
        .test_enable (scan_en),
        .gated_clk   (spare_clk)
    );

    wire [14:0]         spare_rate   = large_phase ? cu32_rate : rate_q;
    wire [IDX_BITS-1:0] spare_cand   = large_phase ? cu32_cand : step_cand;
    wire                spare_first  = large_phase ? cu32_first : step_first;

    wire [19*20-1:0]       newest_cost;
    wire [20*IDX_BITS-1:0] newest_idx;
    wire [19*7-1:0]        third_cost;
    wire [7*IDX_BITS-1:0]  third_idx;

    genvar s;

    generate
        for (s = 0; s < 13; s = s + 1) begin : g_main
            wire [15:0] sad = large_phase ? cu16_sad_q[s] : {2'b00, pu8_sad[s*14 +: 14]};
            wire [16:0] cost;

            pu_best #(
                .SAD_BITS    (16),
                .COST_BITS   (17),
                .IDX_BITS    (IDX_BITS)
            ) u_best (
                .clk         (main_clk),
                .sad         (sad),
                .rate        (rate_q),
                .cand        (step_cand),
                .first       (step_first),
                .newest_cost (cost),
                .newest_idx  (newest_idx[s*IDX_BITS +: IDX_BITS]),
                .third_cost  (),
                .third_idx   ()
            );

            assign newest_cost[s*19 +: 19] = {2'b00, cost};
        end

        for (s = 13; s < 20; s = s + 1) begin : g_spare
            wire [17:0] cu32_sad = spare_step[0] ? cu32_late_q[(s-13) % 6] : cu32_sad_q[2*(s-13)];
            wire [17:0] sad      = large_phase ? cu32_sad : {4'b0000, pu8_sad[s*14 +: 14]};

            pu_best #(
                .SAD_BITS    (18),
                .COST_BITS   (19),
                .IDX_BITS    (IDX_BITS)
            ) u_best (
                .clk         (spare_clk),
                .sad         (sad),
                .rate        (spare_rate),
                .cand        (spare_cand),
                .first       (spare_first),
                .newest_cost (newest_cost[s*19 +: 19]),
                .newest_idx  (newest_idx[s*IDX_BITS +: IDX_BITS]),
                .third_cost  (third_cost[(s-13)*19 +: 19]),
                .third_idx   (third_idx[(s-13)*IDX_BITS +: IDX_BITS])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // CU8 choices
    // ------------------------------------------------------------------------
    // The last candidate's update of a row pair leaves its four CU8s at the
    // ring tails until the next pair, at least two cycles. Each lane's
    // pipeline takes column 0 in the first cycle and column 1 in the second.
    reg       cu8_final;
    reg       cu8_second;
    reg       cu8_third;
    reg [1:0] cu8_final_pair;
    reg [1:0] cu8_second_pair;
    reg [1:0] cu8_third_pair;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cu8_final       <= 1'b0;
            cu8_second      <= 1'b0;
            cu8_third       <= 1'b0;
            cu8_final_pair  <= 2'd0;
            cu8_second_pair <= 2'd0;
            cu8_third_pair  <= 2'd0;
            amvp8_done      <= 1'b0;
        end else begin
            cu8_final       <= pu8_valid & step_last;
            cu8_second      <= cu8_final;
            cu8_third       <= cu8_second;
            cu8_final_pair  <= quarter;
            cu8_second_pair <= cu8_final_pair;
            cu8_third_pair  <= cu8_second_pair;
            amvp8_done      <= cu8_third & (cu8_third_pair == 2'd3);
        end
    end

    wire cu8_load = cu8_second | cu8_third;

    wire cu8_out_clk;

    clock_gate u_cu8_out_gate (
        .clk         (clk),
        .enable      (cu8_load),
        .test_enable (scan_en),
        .gated_clk   (cu8_out_clk)
    );

    wire [3*11-1:0] cu8_rates = {lambda5_q, lambda5_q, lambda3_q};

    genvar lane;
    genvar e;

    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_cu8_lane
            wire [5*16-1:0]       pu_cost;
            wire [5*IDX_BITS-1:0] pu_idx;

            for (e = 0; e < 5; e = e + 1) begin : g_pu
                localparam FIRST  = 10 * lane + e;
                localparam SECOND = 10 * lane + 5 + e;

                assign pu_cost[e*16 +: 16] = cu8_second ? newest_cost[SECOND*19 +: 16] : newest_cost[FIRST*19 +: 16];
                assign pu_idx[e*IDX_BITS +: IDX_BITS] = cu8_second ? newest_idx[SECOND*IDX_BITS +: IDX_BITS]
                                                                   : newest_idx[FIRST*IDX_BITS +: IDX_BITS];
            end

            wire [16:0]         choice_cost;
            wire [2:0]          choice_part;
            wire [IDX_BITS-1:0] choice_idx0;
            wire [IDX_BITS-1:0] choice_idx1;

            amvp_select #(
                .PARTS     (3),
                .PU_BITS   (16),
                .COST_BITS (17),
                .IDX_BITS  (IDX_BITS)
            ) u_select (
                .clk       (clk),
                .pu_cost   (pu_cost),
                .pu_idx    (pu_idx),
                .part_rate (cu8_rates),
                .cost      (choice_cost),
                .part      (choice_part),
                .idx0      (choice_idx0),
                .idx1      (choice_idx1)
            );

            // entry 2 g + column after the eight loads of a CTU
            reg [16:0]         cost_q [0:7];
            reg [1:0]          part_q [0:7];
            reg [IDX_BITS-1:0] idx0_q [0:7];
            reg [IDX_BITS-1:0] idx1_q [0:7];

            integer n;

            always @(posedge cu8_out_clk) begin
                for (n = 0; n < 7; n = n + 1) begin
                    cost_q[n] <= cost_q[n + 1];
                    part_q[n] <= part_q[n + 1];
                    idx0_q[n] <= idx0_q[n + 1];
                    idx1_q[n] <= idx1_q[n + 1];
                end
                cost_q[7] <= choice_cost;
                part_q[7] <= choice_part[1:0];
                idx0_q[7] <= choice_idx0;
                idx1_q[7] <= choice_idx1;
            end

            // z = {pair[1], lane, pair[0], column}
            for (e = 0; e < 8; e = e + 1) begin : g_out
                localparam Z = (e / 4) * 8 + lane * 4 + ((e / 2) % 2) * 2 + (e % 2);

                assign amvp8_cost[Z*20 +: 20] = {3'b000, cost_q[e]};
                assign amvp8_part[Z*3 +: 3]   = {1'b0, part_q[e]};
                assign amvp8_idx0[Z*5 +: 5]   = widen(idx0_q[e]);
                assign amvp8_idx1[Z*5 +: 5]   = widen(idx1_q[e]);
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // CU16 and CU32 choices
    // ------------------------------------------------------------------------
    // One pipeline takes CU16 0 to 3 as their last update lands, then the
    // CU32 from the third and newest entries of slots 13 to 19.
    reg       cu16_final;
    reg       cu32_final;
    reg [1:0] cu16_load_delay;
    reg [1:0] cu32_load_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cu16_final      <= 1'b0;
            cu32_final      <= 1'b0;
            cu16_load_delay <= 2'd0;
            cu32_load_delay <= 2'd0;
            p2_done         <= 1'b0;
        end else begin
            cu16_final      <= cu16_valid & step_last;
            cu32_final      <= spare_rotate & (spare_step == 2'd1) & cu32_last;
            cu16_load_delay <= {cu16_load_delay[0], cu16_final};
            cu32_load_delay <= {cu32_load_delay[0], cu32_final};
            p2_done         <= cu32_load_delay[1];
        end
    end

    wire [13*19-1:0]       large_cost;
    wire [13*IDX_BITS-1:0] large_idx;

    generate
        for (e = 0; e < 13; e = e + 1) begin : g_large
            localparam SLOT = e / 2;

            if (e % 2 == 0) begin : g_even
                assign large_cost[e*19 +: 19] = cu32_final ? third_cost[SLOT*19 +: 19] : newest_cost[e*19 +: 19];
                assign large_idx[e*IDX_BITS +: IDX_BITS] = cu32_final ? third_idx[SLOT*IDX_BITS +: IDX_BITS]
                                                                      : newest_idx[e*IDX_BITS +: IDX_BITS];
            end else begin : g_odd
                assign large_cost[e*19 +: 19] = cu32_final ? newest_cost[(13+SLOT)*19 +: 19] : newest_cost[e*19 +: 19];
                assign large_idx[e*IDX_BITS +: IDX_BITS] = cu32_final ? newest_idx[(13+SLOT)*IDX_BITS +: IDX_BITS]
                                                                      : newest_idx[e*IDX_BITS +: IDX_BITS];
            end
        end
    endgenerate

    wire [7*11-1:0] large_rates = {lambda7_q, lambda7_q, lambda7_q, lambda7_q,
                                   lambda6_q, lambda6_q, lambda3_q};

    wire [18:0]         large_choice_cost;
    wire [2:0]          large_choice_part;
    wire [IDX_BITS-1:0] large_choice_idx0;
    wire [IDX_BITS-1:0] large_choice_idx1;

    amvp_select #(
        .PARTS     (7),
        .PU_BITS   (19),
        .COST_BITS (19),
        .IDX_BITS  (IDX_BITS)
    ) u_large_select (
        .clk       (clk),
        .pu_cost   (large_cost),
        .pu_idx    (large_idx),
        .part_rate (large_rates),
        .cost      (large_choice_cost),
        .part      (large_choice_part),
        .idx0      (large_choice_idx0),
        .idx1      (large_choice_idx1)
    );

    // ------------------------------------------------------------------------
    // CU16 and CU32 results
    // ------------------------------------------------------------------------
    wire cu16_load = cu16_load_delay[1];
    wire cu32_load = cu32_load_delay[1];

    wire cu16_out_clk;
    wire cu32_out_clk;

    clock_gate u_cu16_out_gate (
        .clk         (clk),
        .enable      (cu16_load),
        .test_enable (scan_en),
        .gated_clk   (cu16_out_clk)
    );

    clock_gate u_cu32_out_gate (
        .clk         (clk),
        .enable      (cu32_load),
        .test_enable (scan_en),
        .gated_clk   (cu32_out_clk)
    );

    reg [17:0]         cu16_cost_q [0:3];
    reg [2:0]          cu16_part_q [0:3];
    reg [IDX_BITS-1:0] cu16_idx0_q [0:3];
    reg [IDX_BITS-1:0] cu16_idx1_q [0:3];

    integer n;

    always @(posedge cu16_out_clk) begin
        for (n = 0; n < 3; n = n + 1) begin
            cu16_cost_q[n] <= cu16_cost_q[n + 1];
            cu16_part_q[n] <= cu16_part_q[n + 1];
            cu16_idx0_q[n] <= cu16_idx0_q[n + 1];
            cu16_idx1_q[n] <= cu16_idx1_q[n + 1];
        end
        cu16_cost_q[3] <= large_choice_cost[17:0];
        cu16_part_q[3] <= large_choice_part;
        cu16_idx0_q[3] <= large_choice_idx0;
        cu16_idx1_q[3] <= large_choice_idx1;
    end

    generate
        for (e = 0; e < 4; e = e + 1) begin : g_cu16_out
            assign amvp16_cost[e*20 +: 20] = {2'b00, cu16_cost_q[e]};
            assign amvp16_part[e*3 +: 3]   = cu16_part_q[e];
            assign amvp16_idx0[e*5 +: 5]   = widen(cu16_idx0_q[e]);
            assign amvp16_idx1[e*5 +: 5]   = widen(cu16_idx1_q[e]);
        end
    endgenerate

    reg [18:0]         cu32_cost_q;
    reg [IDX_BITS-1:0] cu32_idx0_q;
    reg [IDX_BITS-1:0] cu32_idx1_q;

    always @(posedge cu32_out_clk) begin
        cu32_cost_q <= large_choice_cost;
        amvp32_part <= large_choice_part;
        cu32_idx0_q <= large_choice_idx0;
        cu32_idx1_q <= large_choice_idx1;
    end

    assign amvp32_cost = {1'b0, cu32_cost_q};
    assign amvp32_idx0 = widen(cu32_idx0_q);
    assign amvp32_idx1 = widen(cu32_idx1_q);

endmodule
