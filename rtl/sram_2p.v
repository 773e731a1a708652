// ----------------------------------------------------------------------------
// sram_2p.v -- two-port SRAM macro wrapper with registered read
// ----------------------------------------------------------------------------
module sram_2p #(
    parameter WORDS = 256,
    parameter BITS  = 32
) (
    input  wire                     clk,

    input  wire                     a_en,
    input  wire                     a_we,
    input  wire [$clog2(WORDS)-1:0] a_addr,
    input  wire [BITS-1:0]          a_wdata,
    output reg  [BITS-1:0]          a_rdata,

    input  wire                     b_en,
    input  wire                     b_we,
    input  wire [$clog2(WORDS)-1:0] b_addr,
    input  wire [BITS-1:0]          b_wdata,
    output reg  [BITS-1:0]          b_rdata
);

    localparam ADDR_BITS = $clog2(WORDS);

    wire            a_read = a_en & ~a_we;
    wire            b_read = b_en & ~b_we;
    wire [BITS-1:0] a_dout;
    wire [BITS-1:0] b_dout;

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------
    generate
        if (WORDS <= 256) begin : g_256x32
            RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (a_en),
                .A_WEN       (a_we),
                .A_REN       (a_read),
                .A_ADDR      (a_addr),
                .A_DIN       (a_wdata),
                .A_DLY       (1'b1),
                .A_DOUT      (a_dout),
                .A_BM        ({BITS{1'b1}}),
                .A_BIST_CLK  (1'b0),
                .A_BIST_EN   (1'b0),
                .A_BIST_MEN  (1'b0),
                .A_BIST_WEN  (1'b0),
                .A_BIST_REN  (1'b0),
                .A_BIST_ADDR ({ADDR_BITS{1'b0}}),
                .A_BIST_DIN  ({BITS{1'b0}}),
                .A_BIST_BM   ({BITS{1'b0}}),
                .B_CLK       (clk),
                .B_MEN       (b_en),
                .B_WEN       (b_we),
                .B_REN       (b_read),
                .B_ADDR      (b_addr),
                .B_DIN       (b_wdata),
                .B_DLY       (1'b1),
                .B_DOUT      (b_dout),
                .B_BM        ({BITS{1'b1}}),
                .B_BIST_CLK  (1'b0),
                .B_BIST_EN   (1'b0),
                .B_BIST_MEN  (1'b0),
                .B_BIST_WEN  (1'b0),
                .B_BIST_REN  (1'b0),
                .B_BIST_ADDR ({ADDR_BITS{1'b0}}),
                .B_BIST_DIN  ({BITS{1'b0}}),
                .B_BIST_BM   ({BITS{1'b0}})
            );
        end else begin : g_512x32
            RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (a_en),
                .A_WEN       (a_we),
                .A_REN       (a_read),
                .A_ADDR      (a_addr),
                .A_DIN       (a_wdata),
                .A_DLY       (1'b1),
                .A_DOUT      (a_dout),
                .A_BM        ({BITS{1'b1}}),
                .A_BIST_CLK  (1'b0),
                .A_BIST_EN   (1'b0),
                .A_BIST_MEN  (1'b0),
                .A_BIST_WEN  (1'b0),
                .A_BIST_REN  (1'b0),
                .A_BIST_ADDR ({ADDR_BITS{1'b0}}),
                .A_BIST_DIN  ({BITS{1'b0}}),
                .A_BIST_BM   ({BITS{1'b0}}),
                .B_CLK       (clk),
                .B_MEN       (b_en),
                .B_WEN       (b_we),
                .B_REN       (b_read),
                .B_ADDR      (b_addr),
                .B_DIN       (b_wdata),
                .B_DLY       (1'b1),
                .B_DOUT      (b_dout),
                .B_BM        ({BITS{1'b1}}),
                .B_BIST_CLK  (1'b0),
                .B_BIST_EN   (1'b0),
                .B_BIST_MEN  (1'b0),
                .B_BIST_WEN  (1'b0),
                .B_BIST_REN  (1'b0),
                .B_BIST_ADDR ({ADDR_BITS{1'b0}}),
                .B_BIST_DIN  ({BITS{1'b0}}),
                .B_BIST_BM   ({BITS{1'b0}})
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read capture
    // ------------------------------------------------------------------------
    reg a_read_q;
    reg b_read_q;

    always @(posedge clk) begin
        a_read_q <= a_read;
        b_read_q <= b_read;
    end

    always @(posedge clk) begin
        if (a_read_q) begin
            a_rdata <= a_dout;
        end
        if (b_read_q) begin
            b_rdata <= b_dout;
        end
    end

endmodule
