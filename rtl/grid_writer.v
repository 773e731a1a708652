// ----------------------------------------------------------------------------
// grid_writer.v -- SAD beats into the grid-bank fill half
// ----------------------------------------------------------------------------
module grid_writer #(
    parameter CANDIDATES = 16,
    parameter GRID_ADDR  = (CANDIDATES <= 16) ? 8 : 9
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    // SAD FIFO read side
    input  wire                 fifo_valid,
    input  wire [127:0]         fifo_data,
    output wire                 fifo_read,
    input  wire                 read_hold,

    // CTU control
    input  wire                 discard,
    input  wire                 ctu_start,
    input  wire                 half_release,
    output wire                 sad_full,
    output reg                  read_half,
    output reg                  read_busy,

    // Grid banks, port A
    output reg                  grid_wr_en,
    output reg  [GRID_ADDR-1:0] grid_wr_addr,
    output reg  [127:0]         grid_wr_data
);

    localparam CAND_BITS = GRID_ADDR - 4;

    // ------------------------------------------------------------------------
    // Fill position
    // ------------------------------------------------------------------------
    reg                 fill_half;
    reg                 full_q;
    reg [CAND_BITS-1:0] cand_q;
    reg [2:0]           row_q;

    wire last_beat = (cand_q == CANDIDATES[CAND_BITS-1:0] - 1'b1) & (row_q == 3'd7);

    assign fifo_read = fifo_valid & ~full_q & ~read_hold;
    assign sad_full  = full_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_half <= 1'b0;
            full_q    <= 1'b0;
            cand_q    <= {CAND_BITS{1'b0}};
            row_q     <= 3'd0;
        end else if (discard) begin
            full_q    <= 1'b0;
            cand_q    <= {CAND_BITS{1'b0}};
            row_q     <= 3'd0;
        end else if (ctu_start) begin
            fill_half <= ~fill_half;
            full_q    <= 1'b0;
        end else if (fifo_read) begin
            row_q <= row_q + 3'd1;
            if (row_q == 3'd7) begin
                cand_q <= last_beat ? {CAND_BITS{1'b0}} : cand_q + 1'b1;
            end
            if (last_beat) begin
                full_q <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read half
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_half <= 1'b1;
            read_busy <= 1'b0;
        end else if (ctu_start) begin
            read_half <= fill_half;
            read_busy <= 1'b1;
        end else if (half_release) begin
            read_busy <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Port A registers
    // ------------------------------------------------------------------------
    // Bank b takes columns 2b and 2b+1, twelve bits each in a 16-bit lane.
    integer b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grid_wr_en   <= 1'b0;
            grid_wr_addr <= {GRID_ADDR{1'b0}};
        end else begin
            grid_wr_en   <= fifo_read;
            grid_wr_addr <= {fill_half, cand_q, row_q};
        end
    end

    wire data_clk;

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (fifo_read),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        for (b = 0; b < 4; b = b + 1) begin
            grid_wr_data[32*b +: 32] <= {4'd0, fifo_data[32*b+16 +: 12],
                                         4'd0, fifo_data[32*b    +: 12]};
        end
    end

endmodule
