// ----------------------------------------------------------------------------
// temporal_candidate.v -- collocated region word of one CU
// ----------------------------------------------------------------------------
module temporal_candidate (
    input  wire [4:0] cu,
    input  wire [3:0] block_columns,
    input  wire [3:0] block_rows,
    input  wire       right_inside,
    input  wire [6:1] word_valid,
    output reg        temporal_valid,
    output reg  [2:0] temporal_word
);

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

    function integer region_word;
        input integer bx;
        input integer by;
        begin
            if (bx == 8)
                region_word = (by < 4) ? 5 : 6;
            else
                region_word = 1 + (by / 4) * 2 + bx / 4;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Bottom-right, then centre
    // ------------------------------------------------------------------------
    wire [31:0] columns = {28'd0, block_columns};
    wire [31:0] rows    = {28'd0, block_rows};

    integer c;
    integer corner_x;
    integer corner_y;
    integer corner_word;
    integer centre_word;
    reg     corner_inside;

    always @(*) begin
        temporal_valid = 1'b0;
        temporal_word  = 3'd0;
        corner_x       = 0;
        corner_y       = 0;
        corner_word    = 1;
        centre_word    = 1;
        corner_inside  = 1'b0;
        for (c = 0; c < 21; c = c + 1) begin
            if (cu == c[4:0]) begin
                corner_x      = cu_x0(c) + cu_span(c);
                corner_y      = cu_y0(c) + cu_span(c);
                centre_word   = region_word(cu_x0(c) + cu_span(c) / 2, cu_y0(c) + cu_span(c) / 2);
                corner_word   = centre_word;
                corner_inside = 1'b0;

                // A corner in the row below the CTU is never used
                if (corner_y < 8) begin
                    corner_word = region_word(corner_x, corner_y);
                    if (corner_x < 8)
                        corner_inside = (corner_x < columns) && (corner_y < rows);
                    else
                        corner_inside = right_inside && (corner_y < rows);
                end

                if (corner_inside && word_valid[corner_word]) begin
                    temporal_valid = 1'b1;
                    temporal_word  = corner_word[2:0];
                end else if (word_valid[centre_word]) begin
                    temporal_valid = 1'b1;
                    temporal_word  = centre_word[2:0];
                end
            end
        end
    end

endmodule
