// ----------------------------------------------------------------------------
// motion_map.v -- candidate index of the motion at each block
// ----------------------------------------------------------------------------
module motion_map #(
    parameter CANDIDATES = 16
) (
    input  wire                              clk,
    input  wire                              scan_en,

    // Decision written over its blocks
    input  wire                              write_enable,
    input  wire [4:0]                        write_cu,
    input  wire [2:0]                        write_part,
    input  wire [$clog2(CANDIDATES)-1:0]     write_index0,
    input  wire [$clog2(CANDIDATES)-1:0]     write_index1,

    // Block (x, y) at entry 8y + x
    output wire [64*$clog2(CANDIDATES)-1:0]  motion_map
);

    localparam INDEX_BITS = $clog2(CANDIDATES);

    // ------------------------------------------------------------------------
    // CU geometry in blocks
    // ------------------------------------------------------------------------
    function integer cu_x0;
        input integer c;
        begin
            if (c < 16)
                cu_x0 = 4 * ((c >> 2) & 1) + 2 * (c & 1);
            else if (c < 20)
                cu_x0 = 4 * ((c - 16) & 1);
            else
                cu_x0 = 0;
        end
    endfunction

    function integer cu_y0;
        input integer c;
        begin
            if (c < 16)
                cu_y0 = 4 * ((c >> 3) & 1) + 2 * ((c >> 1) & 1);
            else if (c < 20)
                cu_y0 = 4 * (((c - 16) >> 1) & 1);
            else
                cu_y0 = 0;
        end
    endfunction

    function integer cu_span;
        input integer c;
        begin
            if (c < 16)
                cu_span = 2;
            else if (c < 20)
                cu_span = 4;
            else
                cu_span = 8;
        end
    endfunction

    // PU 1 membership of block (x, y) in CU owner, for parts 0 to 6
    function [6:0] part_mask;
        input integer owner;
        input integer x;
        input integer y;
        integer dx;
        integer dy;
        integer span;
        begin
            dx           = x - cu_x0(owner);
            dy           = y - cu_y0(owner);
            span         = cu_span(owner);
            part_mask[0] = 1'b0;
            part_mask[1] = (dy >= span / 2);
            part_mask[2] = (dx >= span / 2);
            part_mask[3] = (dy >= span / 4);
            part_mask[4] = (dy >= span - span / 4);
            part_mask[5] = (dx >= span / 4);
            part_mask[6] = (dx >= span - span / 4);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Storage by CU8 region
    // ------------------------------------------------------------------------
    // Blocks with both coordinates even are never a neighbour and never on
    // row or column 7, so they are not stored.
    genvar r;
    genvar b;

    generate
        for (r = 0; r < 16; r = r + 1) begin : g_region
            localparam X0 = cu_x0(r);
            localparam Y0 = cu_y0(r);

            wire covered = write_enable
                         & ((write_cu == r) | (write_cu == 16 + r / 4) | (write_cu == 20));
            wire region_clock;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (covered),
                .test_enable (scan_en),
                .gated_clk   (region_clock)
            );

            assign motion_map[INDEX_BITS*(8*Y0 + X0) +: INDEX_BITS] = {INDEX_BITS{1'b0}};

            for (b = 1; b < 4; b = b + 1) begin : g_block
                localparam X = X0 + (b & 1);
                localparam Y = Y0 + (b >> 1);

                localparam [6:0] MASK8  = part_mask(r, X, Y);
                localparam [6:0] MASK16 = part_mask(16 + r / 4, X, Y);
                localparam [6:0] MASK32 = part_mask(20, X, Y);

                wire [7:0] mask = (write_cu == r)          ? {1'b0, MASK8}
                                : (write_cu == 16 + r / 4) ? {1'b0, MASK16}
                                :                            {1'b0, MASK32};

                reg [INDEX_BITS-1:0] index;

                always @(posedge region_clock) begin
                    index <= mask[write_part] ? write_index1 : write_index0;
                end

                assign motion_map[INDEX_BITS*(8*Y + X) +: INDEX_BITS] = index;
            end
        end
    endgenerate

endmodule
