// ----------------------------------------------------------------------------
// async_fifo.v -- eight-word clock-crossing FIFO with Gray pointers
// ----------------------------------------------------------------------------
module async_fifo #(
    parameter WIDTH = 64
) (
    input  wire             scan_en,

    // Write side
    input  wire             wr_clk,
    input  wire             wr_rst_n,
    input  wire             wr_clear,
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,
    output wire [3:0]       wr_fill,

    // Read side
    input  wire             rd_clk,
    input  wire             rd_rst_n,
    input  wire             rd_clear,
    input  wire             rd_en,
    output wire [WIDTH-1:0] rd_data,
    output wire             rd_valid
);

    integer i;

    // ------------------------------------------------------------------------
    // Write pointer
    // ------------------------------------------------------------------------
    reg  [3:0] wr_ptr_q;
    reg  [3:0] wr_gray_q;
    wire       wr_push     = wr_en & ~wr_clear;
    wire [3:0] wr_ptr_next = wr_ptr_q + 4'd1;

    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_ptr_q  <= 4'd0;
            wr_gray_q <= 4'd0;
        end else if (wr_clear) begin
            wr_ptr_q  <= 4'd0;
            wr_gray_q <= 4'd0;
        end else if (wr_push) begin
            wr_ptr_q  <= wr_ptr_next;
            wr_gray_q <= wr_ptr_next ^ (wr_ptr_next >> 1);
        end
    end

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------
    wire [WIDTH-1:0] slot_data [0:7];

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_slot
            wire             slot_clk;
            reg  [WIDTH-1:0] slot_q;

            clock_gate u_gate (
                .clk         (wr_clk),
                .enable      (wr_push & (wr_ptr_q[2:0] == s)),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                slot_q <= wr_data;
            end

            assign slot_data[s] = slot_q;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read pointer
    // ------------------------------------------------------------------------
    reg  [3:0] rd_ptr_q;
    reg  [3:0] rd_gray_q;
    wire [3:0] rd_ptr_next = rd_ptr_q + 4'd1;
    wire       rd_pop      = rd_en & rd_valid;

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_ptr_q  <= 4'd0;
            rd_gray_q <= 4'd0;
        end else if (rd_clear) begin
            rd_ptr_q  <= 4'd0;
            rd_gray_q <= 4'd0;
        end else if (rd_pop) begin
            rd_ptr_q  <= rd_ptr_next;
            rd_gray_q <= rd_ptr_next ^ (rd_ptr_next >> 1);
        end
    end

    assign rd_data = slot_data[rd_ptr_q[2:0]];

    // ------------------------------------------------------------------------
    // Pointer crossings
    // ------------------------------------------------------------------------
    // Each pointer passes a third flop after its synchronizer. A reset of the
    // far side clears its pointer asynchronously, and the clear that the same
    // reset sends through a two-flop synchronizer must arrive first, so that a
    // jumping pointer is never taken for new words.
    wire [3:0] wr_gray_sync;
    wire [3:0] rd_gray_sync;
    reg  [3:0] wr_gray_late_q;
    reg  [3:0] rd_gray_late_q;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_cross
            sync_bit u_wr_gray_sync (
                .clk   (rd_clk),
                .rst_n (rd_rst_n),
                .d     (wr_gray_q[b]),
                .q     (wr_gray_sync[b])
            );

            sync_bit u_rd_gray_sync (
                .clk   (wr_clk),
                .rst_n (wr_rst_n),
                .d     (rd_gray_q[b]),
                .q     (rd_gray_sync[b])
            );
        end
    endgenerate

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            wr_gray_late_q <= 4'd0;
        end else begin
            wr_gray_late_q <= wr_gray_sync;
        end
    end

    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            rd_gray_late_q <= 4'd0;
        end else begin
            rd_gray_late_q <= rd_gray_sync;
        end
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------
    reg [3:0] rd_ptr_seen;

    always @(*) begin
        rd_ptr_seen[3] = rd_gray_late_q[3];
        for (i = 2; i >= 0; i = i - 1) begin
            rd_ptr_seen[i] = rd_ptr_seen[i+1] ^ rd_gray_late_q[i];
        end
    end

    assign wr_fill  = wr_ptr_q - rd_ptr_seen;
    assign rd_valid = (rd_gray_q != wr_gray_late_q) & ~rd_clear;

endmodule
