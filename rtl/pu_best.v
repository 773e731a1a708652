// ----------------------------------------------------------------------------
// pu_best.v -- running minima of four PUs taken in turn
// ----------------------------------------------------------------------------
module pu_best #(
    parameter SAD_BITS  = 16,
    parameter COST_BITS = 17,
    parameter IDX_BITS  = 4
) (
    input  wire                 clk,
    input  wire [SAD_BITS-1:0]  sad,
    input  wire [14:0]          rate,
    input  wire [IDX_BITS-1:0]  cand,
    input  wire                 first,
    output wire [COST_BITS-1:0] newest_cost,
    output wire [IDX_BITS-1:0]  newest_idx,
    output wire [COST_BITS-1:0] third_cost,
    output wire [IDX_BITS-1:0]  third_idx
);

    // ------------------------------------------------------------------------
    // Ring of four entries
    // ------------------------------------------------------------------------
    // Every clock compares against the oldest entry and writes the result as
    // the newest, so the ring turns once per step and needs no select.
    reg [COST_BITS-1:0] cost_q [0:3];
    reg [IDX_BITS-1:0]  idx_q  [0:3];

    wire [COST_BITS-1:0] cost_new = {{(COST_BITS-SAD_BITS){1'b0}}, sad} + {{(COST_BITS-15){1'b0}}, rate};
    wire                 take     = first | (cost_new < cost_q[0]);

    always @(posedge clk) begin
        cost_q[0] <= cost_q[1];
        cost_q[1] <= cost_q[2];
        cost_q[2] <= cost_q[3];
        cost_q[3] <= take ? cost_new : cost_q[0];
        idx_q[0]  <= idx_q[1];
        idx_q[1]  <= idx_q[2];
        idx_q[2]  <= idx_q[3];
        idx_q[3]  <= take ? cand : idx_q[0];
    end

    assign newest_cost = cost_q[3];
    assign newest_idx  = idx_q[3];
    assign third_cost  = cost_q[2];
    assign third_idx   = idx_q[2];

endmodule
