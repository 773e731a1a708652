// ----------------------------------------------------------------------------
// merge_cost.v -- merge and skip cost of the best list entry
// ----------------------------------------------------------------------------
module merge_cost #(
    parameter CANDIDATES = 16
) (
    input  wire                              clk,
    input  wire                              rst_n,
    input  wire                              scan_en,

    // Stage loads, one cycle apart
    input  wire                              load_cost,
    input  wire                              load_best,
    input  wire                              load_total,

    // List slots and their SADs
    input  wire [4:0]                        slot_loop,
    input  wire [4:0]                        slot_in_table,
    input  wire [5*$clog2(CANDIDATES)-1:0]   slot_index,
    input  wire [5*18-1:0]                   slot_sad,
    input  wire [17:0]                       loop_sad,

    // Rate weights
    input  wire [7:0]                        lambda,
    input  wire [9:0]                        lambda3,
    input  wire [11:0]                       skip_threshold,

    // Best entry
    output reg                               merge_valid,
    output reg                               merge_skip,
    output reg  [$clog2(CANDIDATES)-1:0]     merge_index,
    output reg  [19:0]                       merge_total
);

    localparam INDEX_BITS = $clog2(CANDIDATES);

    // ------------------------------------------------------------------------
    // Entry costs
    // ------------------------------------------------------------------------
    wire [9:0] lambda1 = {2'b00, lambda};
    wire [9:0] lambda2 = {1'b0, lambda, 1'b0};
    wire [9:0] lambda4 = {lambda, 2'b00};
    wire [49:0] index_rate = {lambda4, lambda4, lambda3, lambda2, lambda1};

    wire [5*20-1:0]         entry_cost;
    wire [4:0]              entry_skip;
    reg  [4:0]              entry_valid;
    reg  [5*INDEX_BITS-1:0] entry_index;

    wire cost_clock;

    clock_gate u_cost_gate (
        .clk         (clk),
        .enable      (load_cost),
        .test_enable (scan_en),
        .gated_clk   (cost_clock)
    );

    genvar m;

    generate
        for (m = 0; m < 5; m = m + 1) begin : g_entry
            wire [17:0] sad = slot_loop[m] ? loop_sad : slot_sad[18*m +: 18];
            reg  [19:0] cost;
            reg         skip;

            always @(posedge cost_clock) begin
                cost <= {2'b00, sad} + {10'd0, index_rate[10*m +: 10]};
                skip <= ({2'b00, sad} <= {8'd0, skip_threshold});
            end

            assign entry_cost[20*m +: 20] = cost;
            assign entry_skip[m]          = skip;
        end
    endgenerate

    always @(posedge cost_clock or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 5'd0;
            entry_index <= {5*INDEX_BITS{1'b0}};
        end else begin
            entry_valid <= slot_in_table;
            entry_index <= slot_index;
        end
    end

    // ------------------------------------------------------------------------
    // Best entry, lowest slot on a tie
    // ------------------------------------------------------------------------
    reg  [4:0]            winner;
    reg  [19:0]           best_cost;
    reg                   best_skip;
    reg  [INDEX_BITS-1:0] best_index;
    integer               a;
    integer               b;

    always @(*) begin
        for (a = 0; a < 5; a = a + 1) begin
            winner[a] = entry_valid[a];
            for (b = 0; b < 5; b = b + 1) begin
                if (b < a && entry_valid[b] && !(entry_cost[20*a +: 20] < entry_cost[20*b +: 20]))
                    winner[a] = 1'b0;
                if (b > a && entry_valid[b] && !(entry_cost[20*a +: 20] <= entry_cost[20*b +: 20]))
                    winner[a] = 1'b0;
            end
        end

        best_cost  = 20'd0;
        best_skip  = 1'b0;
        best_index = {INDEX_BITS{1'b0}};
        for (a = 0; a < 5; a = a + 1) begin
            best_cost  = best_cost  | ({20{winner[a]}} & entry_cost[20*a +: 20]);
            best_skip  = best_skip  | (winner[a] & entry_skip[a]);
            best_index = best_index | ({INDEX_BITS{winner[a]}} & entry_index[INDEX_BITS*a +: INDEX_BITS]);
        end
    end

    reg  [19:0]           chosen_cost;
    reg                   chosen_skip;
    reg                   chosen_valid;
    reg  [INDEX_BITS-1:0] chosen_index;

    wire best_clock;

    clock_gate u_best_gate (
        .clk         (clk),
        .enable      (load_best),
        .test_enable (scan_en),
        .gated_clk   (best_clock)
    );

    always @(posedge best_clock or negedge rst_n) begin
        if (!rst_n) begin
            chosen_cost  <= 20'd0;
            chosen_skip  <= 1'b0;
            chosen_valid <= 1'b0;
            chosen_index <= {INDEX_BITS{1'b0}};
        end else begin
            chosen_cost  <= best_cost;
            chosen_skip  <= best_skip;
            chosen_valid <= |entry_valid;
            chosen_index <= best_index;
        end
    end

    // ------------------------------------------------------------------------
    // Merge or skip total
    // ------------------------------------------------------------------------
    wire total_clock;

    clock_gate u_total_gate (
        .clk         (clk),
        .enable      (load_total),
        .test_enable (scan_en),
        .gated_clk   (total_clock)
    );

    always @(posedge total_clock or negedge rst_n) begin
        if (!rst_n) begin
            merge_valid <= 1'b0;
            merge_skip  <= 1'b0;
            merge_index <= {INDEX_BITS{1'b0}};
            merge_total <= 20'd0;
        end else begin
            merge_valid <= chosen_valid;
            merge_skip  <= chosen_skip;
            merge_index <= chosen_index;
            merge_total <= chosen_cost + {10'd0, chosen_skip ? lambda1 : lambda2};
        end
    end

endmodule
