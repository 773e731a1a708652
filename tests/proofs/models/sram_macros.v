// ----------------------------------------------------------------------------
// sram_macros.v -- SRAM macro models for the proofs
// ----------------------------------------------------------------------------
// Merge-cost table. The array is not modelled. A read loads the output
// register from proof_a_read or proof_b_read, which the proof flow leaves
// undriven, so they become inputs shared by both copies of a miter. This
// holds where both copies read one address at the same edge after the same
// writes, which the miter checks through proof_a_write and proof_b_write.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
    input  wire            A_CLK,
    input  wire            A_MEN,
    input  wire            A_WEN,
    input  wire            A_REN,
    input  wire [8:0]      A_ADDR,
    input  wire [31:0]     A_DIN,
    input  wire            A_DLY,
    output wire [31:0]     A_DOUT,
    input  wire [31:0]     A_BM,
    input  wire            A_BIST_CLK,
    input  wire            A_BIST_EN,
    input  wire            A_BIST_MEN,
    input  wire            A_BIST_WEN,
    input  wire            A_BIST_REN,
    input  wire [8:0]      A_BIST_ADDR,
    input  wire [31:0]     A_BIST_DIN,
    input  wire [31:0]     A_BIST_BM,
    input  wire            B_CLK,
    input  wire            B_MEN,
    input  wire            B_WEN,
    input  wire            B_REN,
    input  wire [8:0]      B_ADDR,
    input  wire [31:0]     B_DIN,
    input  wire            B_DLY,
    output wire [31:0]     B_DOUT,
    input  wire [31:0]     B_BM,
    input  wire            B_BIST_CLK,
    input  wire            B_BIST_EN,
    input  wire            B_BIST_MEN,
    input  wire            B_BIST_WEN,
    input  wire            B_BIST_REN,
    input  wire [8:0]      B_BIST_ADDR,
    input  wire [31:0]     B_BIST_DIN,
    input  wire [31:0]     B_BIST_BM
);

    wire [31:0] proof_a_read;
    wire [31:0] proof_b_read;
    wire        proof_a_write = A_MEN & A_WEN;
    wire        proof_b_write = B_MEN & B_WEN;
    reg  [31:0] a_dout_q;
    reg  [31:0] b_dout_q;

    always @(posedge A_CLK) begin
        if (A_MEN && A_REN)
            a_dout_q <= proof_a_read;
    end

    always @(posedge B_CLK) begin
        if (B_MEN && B_REN)
            b_dout_q <= proof_b_read;
    end

    assign A_DOUT = a_dout_q;
    assign B_DOUT = b_dout_q;

endmodule

(* blackbox *)
module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input  wire            A_CLK,
    input  wire            A_MEN,
    input  wire            A_WEN,
    input  wire            A_REN,
    input  wire [7:0]      A_ADDR,
    input  wire [31:0]     A_DIN,
    input  wire            A_DLY,
    output wire [31:0]     A_DOUT,
    input  wire [31:0]     A_BM,
    input  wire            A_BIST_CLK,
    input  wire            A_BIST_EN,
    input  wire            A_BIST_MEN,
    input  wire            A_BIST_WEN,
    input  wire            A_BIST_REN,
    input  wire [7:0]      A_BIST_ADDR,
    input  wire [31:0]     A_BIST_DIN,
    input  wire [31:0]     A_BIST_BM,
    input  wire            B_CLK,
    input  wire            B_MEN,
    input  wire            B_WEN,
    input  wire            B_REN,
    input  wire [7:0]      B_ADDR,
    input  wire [31:0]     B_DIN,
    input  wire            B_DLY,
    output wire [31:0]     B_DOUT,
    input  wire [31:0]     B_BM,
    input  wire            B_BIST_CLK,
    input  wire            B_BIST_EN,
    input  wire            B_BIST_MEN,
    input  wire            B_BIST_WEN,
    input  wire            B_BIST_REN,
    input  wire [7:0]      B_BIST_ADDR,
    input  wire [31:0]     B_BIST_DIN,
    input  wire [31:0]     B_BIST_BM
);
endmodule

(* blackbox *)
module RM_IHPSG13_1P_64x64_c2_bm_bist (
    input  wire            A_CLK,
    input  wire            A_MEN,
    input  wire            A_WEN,
    input  wire            A_REN,
    input  wire [5:0]      A_ADDR,
    input  wire [63:0]     A_DIN,
    input  wire            A_DLY,
    output wire [63:0]     A_DOUT,
    input  wire [63:0]     A_BM,
    input  wire            A_BIST_CLK,
    input  wire            A_BIST_EN,
    input  wire            A_BIST_MEN,
    input  wire            A_BIST_WEN,
    input  wire            A_BIST_REN,
    input  wire [5:0]      A_BIST_ADDR,
    input  wire [63:0]     A_BIST_DIN,
    input  wire [63:0]     A_BIST_BM
);
endmodule

(* blackbox *)
module RM_IHPSG13_1P_256x64_c2_bm_bist (
    input  wire            A_CLK,
    input  wire            A_MEN,
    input  wire            A_WEN,
    input  wire            A_REN,
    input  wire [7:0]      A_ADDR,
    input  wire [63:0]     A_DIN,
    input  wire            A_DLY,
    output wire [63:0]     A_DOUT,
    input  wire [63:0]     A_BM,
    input  wire            A_BIST_CLK,
    input  wire            A_BIST_EN,
    input  wire            A_BIST_MEN,
    input  wire            A_BIST_WEN,
    input  wire            A_BIST_REN,
    input  wire [7:0]      A_BIST_ADDR,
    input  wire [63:0]     A_BIST_DIN,
    input  wire [63:0]     A_BIST_BM
);
endmodule

(* blackbox *)
module RM_IHPSG13_1P_512x32_c2_bm_bist (
    input  wire            A_CLK,
    input  wire            A_MEN,
    input  wire            A_WEN,
    input  wire            A_REN,
    input  wire [8:0]      A_ADDR,
    input  wire [31:0]     A_DIN,
    input  wire            A_DLY,
    output wire [31:0]     A_DOUT,
    input  wire [31:0]     A_BM,
    input  wire            A_BIST_CLK,
    input  wire            A_BIST_EN,
    input  wire            A_BIST_MEN,
    input  wire            A_BIST_WEN,
    input  wire            A_BIST_REN,
    input  wire [8:0]      A_BIST_ADDR,
    input  wire [31:0]     A_BIST_DIN,
    input  wire [31:0]     A_BIST_BM
);
endmodule
