// ----------------------------------------------------------------------------
// tree_select.v -- bottom-up CU tree choice
// ----------------------------------------------------------------------------
module tree_select (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Depth decisions of phase 3
    input  wire        clear,
    input  wire        decision_valid,
    input  wire [4:0]  decision_cu,
    input  wire [19:0] decision_cost,
    input  wire        decision_two_pu,

    // Choice, started with phase 4
    input  wire        start,
    input  wire [20:0] cu_inside,
    input  wire [7:0]  lambda,
    output reg         done,
    output reg  [19:0] tree_cost,
    output reg  [20:0] coded,
    output reg  [4:0]  cu_count,
    output reg  [5:0]  word_count
);

    // ------------------------------------------------------------------------
    // Decision costs
    // ------------------------------------------------------------------------
    // CU8 costs are summed by CU16 as they arrive, so only the sums are kept.
    wire [4*20-1:0] cu8_sum;
    wire [4*20-1:0] cu16_cost;
    reg  [19:0]     cu32_cost;
    reg  [20:0]     two_pu;
    genvar          j;

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_quarter
            wire        sum_enable  = clear | (decision_valid & (decision_cu[4] == 1'b0) & (decision_cu[3:2] == j));
            wire        cost_enable = decision_valid & (decision_cu == 5'd16 + j);
            wire        sum_clock;
            wire        cost_clock;
            reg  [19:0] sum;
            reg  [19:0] cost;

            clock_gate u_sum_gate (
                .clk         (clk),
                .enable      (sum_enable),
                .test_enable (scan_en),
                .gated_clk   (sum_clock)
            );

            clock_gate u_cost_gate (
                .clk         (clk),
                .enable      (cost_enable),
                .test_enable (scan_en),
                .gated_clk   (cost_clock)
            );

            always @(posedge sum_clock or negedge rst_n) begin
                if (!rst_n)
                    sum <= 20'd0;
                else
                    sum <= clear ? 20'd0 : sum + decision_cost;
            end

            always @(posedge cost_clock or negedge rst_n) begin
                if (!rst_n)
                    cost <= 20'd0;
                else
                    cost <= decision_cost;
            end

            assign cu8_sum[20*j +: 20]   = sum;
            assign cu16_cost[20*j +: 20] = cost;
        end
    endgenerate

    wire cu32_clock;

    clock_gate u_cu32_gate (
        .clk         (clk),
        .enable      (decision_valid & (decision_cu == 5'd20)),
        .test_enable (scan_en),
        .gated_clk   (cu32_clock)
    );

    always @(posedge cu32_clock or negedge rst_n) begin
        if (!rst_n)
            cu32_cost <= 20'd0;
        else
            cu32_cost <= decision_cost;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            two_pu <= 21'd0;
        else if (decision_valid)
            two_pu[decision_cu] <= decision_two_pu;
    end

    // ------------------------------------------------------------------------
    // Steps
    // ------------------------------------------------------------------------
    // Steps 1 to 4 choose CU16 0 to 3 and steps 2 to 5 add each choice to the
    // split cost of the CU32. Step 6 chooses the CU32, step 7 counts.
    reg [2:0] step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 3'd0;
            done <= 1'b0;
        end else begin
            done <= (step == 3'd7);
            if (start)
                step <= 3'd1;
            else if (step != 3'd0)
                step <= step + 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // CU16 choices, unsplit on a tie
    // ------------------------------------------------------------------------
    reg  [1:0]  quarter;
    wire [19:0] lambda_wide  = {12'd0, lambda};
    wire [19:0] whole_cost   = cu16_cost[20*quarter +: 20];
    wire [19:0] parts_cost   = cu8_sum[20*quarter +: 20];
    wire        whole_in     = cu_inside[5'd16 + {3'd0, quarter}];
    wire        keep_whole   = whole_in & (whole_cost <= parts_cost);
    wire        quarter_step = (step != 3'd0) & (step < 3'd5);

    reg  [19:0] choice;
    reg         choice_rated;
    reg  [3:0]  keep16;
    reg  [19:0] split_cost;
    reg         keep32;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quarter      <= 2'd0;
            choice       <= 20'd0;
            choice_rated <= 1'b0;
            keep16     <= 4'd0;
            split_cost <= 20'd0;
            keep32     <= 1'b0;
            tree_cost  <= 20'd0;
        end else begin
            if (start)
                quarter <= 2'd0;
            else if (quarter_step)
                quarter <= quarter + 2'd1;

            // The split-flag rate of an inside CU16 is added with its cost
            if (quarter_step) begin
                keep16[quarter] <= keep_whole;
                choice          <= keep_whole ? whole_cost : parts_cost;
                choice_rated    <= whole_in;
            end

            if (step == 3'd1)
                split_cost <= 20'd0;
            else if (step >= 3'd2 && step <= 3'd5)
                split_cost <= split_cost + choice + (choice_rated ? lambda_wide : 20'd0);

            // CU32, unsplit on a tie, split where it crosses the picture edge
            if (step == 3'd6) begin
                keep32 <= cu_inside[20] & (cu32_cost <= split_cost);
                if (!cu_inside[20])
                    tree_cost <= split_cost;
                else if (cu32_cost <= split_cost)
                    tree_cost <= cu32_cost + lambda_wide;
                else
                    tree_cost <= split_cost + lambda_wide;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Coded CUs and counts
    // ------------------------------------------------------------------------
    reg [20:0] coded_next;
    reg [4:0]  coded_count;
    reg [4:0]  second_count;
    integer    k;

    always @(*) begin
        coded_next[20] = keep32;
        for (k = 0; k < 4; k = k + 1)
            coded_next[16 + k] = ~keep32 & keep16[k];
        for (k = 0; k < 16; k = k + 1)
            coded_next[k] = ~keep32 & ~keep16[k / 4] & cu_inside[k];

        coded_count  = 5'd0;
        second_count = 5'd0;
        for (k = 0; k < 21; k = k + 1) begin
            coded_count  = coded_count + {4'd0, coded_next[k]};
            second_count = second_count + {4'd0, coded_next[k] & two_pu[k]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coded      <= 21'd0;
            cu_count   <= 5'd0;
            word_count <= 6'd0;
        end else if (step == 3'd7) begin
            coded      <= coded_next;
            cu_count   <= coded_count;
            word_count <= {1'b0, coded_count} + {1'b0, second_count};
        end
    end

endmodule
