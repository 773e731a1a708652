// ----------------------------------------------------------------------------
// amvp_select.v -- AMVP partition choice from PU minima
// ----------------------------------------------------------------------------
module amvp_select #(
    parameter PARTS     = 7,
    parameter PU_BITS   = 19,
    parameter COST_BITS = 20,
    parameter IDX_BITS  = 5
) (
    input  wire                              clk,
    input  wire [(2*PARTS-1)*PU_BITS-1:0]    pu_cost,
    input  wire [(2*PARTS-1)*IDX_BITS-1:0]   pu_idx,
    input  wire [PARTS*11-1:0]               part_rate,
    output wire [COST_BITS-1:0]              cost,
    output wire [2:0]                        part,
    output wire [IDX_BITS-1:0]               idx0,
    output wire [IDX_BITS-1:0]               idx1
);

    // PARTS is 3 (CU8) or 7 (CU16, CU32)
    localparam SPAN  = (PARTS > 4) ? 8 : 3;
    localparam ENTRY = COST_BITS + 3 + 2 * IDX_BITS;

    // entry layout: {cost, part, idx0, idx1}; the left one wins a tie
    function [ENTRY-1:0] better;
        input [ENTRY-1:0] left;
        input [ENTRY-1:0] right;
        begin
            if (left[ENTRY-1 -: COST_BITS] <= right[ENTRY-1 -: COST_BITS]) begin
                better = left;
            end else begin
                better = right;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Partition costs
    // ------------------------------------------------------------------------
    wire [ENTRY-1:0] entry [0:SPAN-1];

    genvar p;

    generate
        for (p = 0; p < SPAN; p = p + 1) begin : g_part
            if (p == 0) begin : g_whole
                reg [ENTRY-1:0] entry_q;

                wire [COST_BITS-1:0] whole_cost = {{(COST_BITS-PU_BITS){1'b0}}, pu_cost[PU_BITS-1:0]};
                wire [COST_BITS-1:0] rate       = {{(COST_BITS-11){1'b0}}, part_rate[10:0]};

                always @(posedge clk) begin
                    entry_q <= {whole_cost + rate, 3'd0, pu_idx[IDX_BITS-1:0], pu_idx[IDX_BITS-1:0]};
                end

                assign entry[p] = entry_q;
            end else if (p < PARTS) begin : g_split
                reg [ENTRY-1:0] entry_q;

                wire [COST_BITS-1:0] first_cost  = {{(COST_BITS-PU_BITS){1'b0}}, pu_cost[(2*p-1)*PU_BITS +: PU_BITS]};
                wire [COST_BITS-1:0] second_cost = {{(COST_BITS-PU_BITS){1'b0}}, pu_cost[2*p*PU_BITS +: PU_BITS]};
                wire [COST_BITS-1:0] rate        = {{(COST_BITS-11){1'b0}}, part_rate[p*11 +: 11]};
                wire [2:0]           code        = p;

                always @(posedge clk) begin
                    entry_q <= {first_cost + second_cost + rate, code,
                                pu_idx[(2*p-1)*IDX_BITS +: IDX_BITS],
                                pu_idx[2*p*IDX_BITS +: IDX_BITS]};
                end

                assign entry[p] = entry_q;
            end else begin : g_pad
                // highest cost and last place, so it never wins
                assign entry[p] = {ENTRY{1'b1}};
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Tournament
    // ------------------------------------------------------------------------
    // The winner is combinational, so the result follows the part costs by
    // one cycle at CU8 and by two at CU16 and CU32.
    wire [ENTRY-1:0] winner;

    generate
        if (SPAN == 8) begin : g_eight
            reg [ENTRY-1:0] pair_q [0:3];

            integer n;

            always @(posedge clk) begin
                for (n = 0; n < 4; n = n + 1) begin
                    pair_q[n] <= better(entry[2*n], entry[2*n+1]);
                end
            end

            assign winner = better(better(pair_q[0], pair_q[1]), better(pair_q[2], pair_q[3]));
        end else begin : g_three
            assign winner = better(better(entry[0], entry[1]), entry[2]);
        end
    endgenerate

    assign cost = winner[ENTRY-1 -: COST_BITS];
    assign part = winner[2*IDX_BITS +: 3];
    assign idx0 = winner[IDX_BITS +: IDX_BITS];
    assign idx1 = winner[IDX_BITS-1:0];

endmodule
