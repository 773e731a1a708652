// ----------------------------------------------------------------------------
// sram_1p.v -- single-port SRAM macro wrapper with registered read
// ----------------------------------------------------------------------------
module sram_1p #(
    parameter WORDS = 64,
    parameter BITS  = 64
) (
    input  wire                     clk,
    input  wire                     en,
    input  wire                     we,
    input  wire [$clog2(WORDS)-1:0] addr,
    input  wire [BITS-1:0]          wdata,
    output reg  [BITS-1:0]          rdata
);

    localparam ADDR_BITS = $clog2(WORDS);

    wire            read = en & ~we;
    wire [BITS-1:0] dout;

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------
    generate
        if (BITS == 64 && WORDS <= 64) begin : g_64x64
            RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (en),
                .A_WEN       (we),
                .A_REN       (read),
                .A_ADDR      (addr),
                .A_DIN       (wdata),
                .A_DLY       (1'b1),
                .A_DOUT      (dout),
                .A_BM        ({BITS{1'b1}}),
                .A_BIST_CLK  (1'b0),
                .A_BIST_EN   (1'b0),
                .A_BIST_MEN  (1'b0),
                .A_BIST_WEN  (1'b0),
                .A_BIST_REN  (1'b0),
                .A_BIST_ADDR ({ADDR_BITS{1'b0}}),
                .A_BIST_DIN  ({BITS{1'b0}}),
                .A_BIST_BM   ({BITS{1'b0}})
            );
        end else if (BITS == 64) begin : g_256x64
            RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (en),
                .A_WEN       (we),
                .A_REN       (read),
                .A_ADDR      (addr),
                .A_DIN       (wdata),
                .A_DLY       (1'b1),
                .A_DOUT      (dout),
                .A_BM        ({BITS{1'b1}}),
                .A_BIST_CLK  (1'b0),
                .A_BIST_EN   (1'b0),
                .A_BIST_MEN  (1'b0),
                .A_BIST_WEN  (1'b0),
                .A_BIST_REN  (1'b0),
                .A_BIST_ADDR ({ADDR_BITS{1'b0}}),
                .A_BIST_DIN  ({BITS{1'b0}}),
                .A_BIST_BM   ({BITS{1'b0}})
            );
        end else begin : g_512x32
            RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (en),
                .A_WEN       (we),
                .A_REN       (read),
                .A_ADDR      (addr),
                .A_DIN       (wdata),
                .A_DLY       (1'b1),
                .A_DOUT      (dout),
                .A_BM        ({BITS{1'b1}}),
                .A_BIST_CLK  (1'b0),
                .A_BIST_EN   (1'b0),
                .A_BIST_MEN  (1'b0),
                .A_BIST_WEN  (1'b0),
                .A_BIST_REN  (1'b0),
                .A_BIST_ADDR ({ADDR_BITS{1'b0}}),
                .A_BIST_DIN  ({BITS{1'b0}}),
                .A_BIST_BM   ({BITS{1'b0}})
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read capture
    // ------------------------------------------------------------------------
    reg read_q;

    always @(posedge clk) begin
        read_q <= read;
    end

    always @(posedge clk) begin
        if (read_q) begin
            rdata <= dout;
        end
    end

endmodule
