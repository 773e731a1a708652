// ----------------------------------------------------------------------------
// sad_lane.v -- CU8 PU SADs and CU16 strips of one lane
// ----------------------------------------------------------------------------
module sad_lane (
    input  wire          clk,
    input  wire          scan_en,

    input  wire          row_valid,
    input  wire [2:0]    row,
    input  wire [31:0]   word_left,
    input  wire [31:0]   word_right,

    output wire [139:0]  pu_sad,
    output wire [55:0]   rows_strip,
    output wire [55:0]   columns_strip
);

    // ------------------------------------------------------------------------
    // Block SADs of the row
    // ------------------------------------------------------------------------
    wire [11:0] block0 = word_left[11:0];
    wire [11:0] block1 = word_left[27:16];
    wire [11:0] block2 = word_right[11:0];
    wire [11:0] block3 = word_right[27:16];

    wire [12:0] pair0 = block0 + block1;
    wire [12:0] pair1 = block2 + block3;
    wire [13:0] row_sum = pair0 + pair1;

    // ------------------------------------------------------------------------
    // Previous row
    // ------------------------------------------------------------------------
    // Free-running: the odd row of a pair is always read in the cycle after
    // the even row, so these hold the even row whenever the odd one arrives.
    reg [11:0] even0_q;
    reg [11:0] even1_q;
    reg [11:0] even2_q;
    reg [11:0] even3_q;
    reg [12:0] top0_q;
    reg [12:0] top1_q;

    always @(posedge clk) begin
        even0_q <= block0;
        even1_q <= block1;
        even2_q <= block2;
        even3_q <= block3;
        top0_q  <= pair0;
        top1_q  <= pair1;
    end

    // ------------------------------------------------------------------------
    // CU16 strips
    // ------------------------------------------------------------------------
    wire row_clk;
    wire strip_start = (row[1:0] == 2'd0);

    clock_gate u_row_gate (
        .clk         (clk),
        .enable      (row_valid),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    reg [55:0] rows_q;
    reg [13:0] column0_q;
    reg [13:0] column1_q;
    reg [13:0] column2_q;
    reg [13:0] column3_q;

    always @(posedge row_clk) begin
        rows_q    <= {row_sum, rows_q[55:14]};
        column0_q <= (strip_start ? 14'd0 : column0_q) + {2'b00, block0};
        column1_q <= (strip_start ? 14'd0 : column1_q) + {2'b00, block1};
        column2_q <= (strip_start ? 14'd0 : column2_q) + {2'b00, block2};
        column3_q <= (strip_start ? 14'd0 : column3_q) + {2'b00, block3};
    end

    assign rows_strip    = rows_q;
    assign columns_strip = {column3_q, column2_q, column1_q, column0_q};

    // ------------------------------------------------------------------------
    // CU8 PU SADs
    // ------------------------------------------------------------------------
    wire pu_clk;

    clock_gate u_pu_gate (
        .clk         (clk),
        .enable      (row_valid & row[0]),
        .test_enable (scan_en),
        .gated_clk   (pu_clk)
    );

    reg [13:0] left_total_q;
    reg [12:0] left_top_q;
    reg [12:0] left_bottom_q;
    reg [12:0] left_left_q;
    reg [12:0] left_right_q;
    reg [13:0] right_total_q;
    reg [12:0] right_top_q;
    reg [12:0] right_bottom_q;
    reg [12:0] right_left_q;
    reg [12:0] right_right_q;

    always @(posedge pu_clk) begin
        left_total_q   <= top0_q + pair0;
        left_top_q     <= top0_q;
        left_bottom_q  <= pair0;
        left_left_q    <= even0_q + block0;
        left_right_q   <= even1_q + block1;
        right_total_q  <= top1_q + pair1;
        right_top_q    <= top1_q;
        right_bottom_q <= pair1;
        right_left_q   <= even2_q + block2;
        right_right_q  <= even3_q + block3;
    end

    // order per CU8: 2Nx2N, top, bottom, left, right
    assign pu_sad = {1'b0, right_right_q,
                     1'b0, right_left_q,
                     1'b0, right_bottom_q,
                     1'b0, right_top_q,
                     right_total_q,
                     1'b0, left_right_q,
                     1'b0, left_left_q,
                     1'b0, left_bottom_q,
                     1'b0, left_top_q,
                     left_total_q};

endmodule
