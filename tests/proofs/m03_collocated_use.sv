// ----------------------------------------------------------------------------
// m03_collocated_use.sv -- head reads of the merge unit
// ----------------------------------------------------------------------------
module proof_top (
    input  wire clk,
    input  wire rst_n
);

    wire       head_complete;
    wire       release_head;
    wire       start_collocated;
    wire       matcher_running;
    wire [4:0] matcher_source;

    gate u_unit (
        .clk              (clk),
        .rst_n            (rst_n),
        .head_complete    (head_complete),
        .release_head     (release_head),
        .start_collocated (start_collocated),
        .matcher_running  (matcher_running),
        .matcher_source   (matcher_source)
    );

    // Tag compare and word valid bits, group release
    always @(*) begin
        if (start_collocated)
            assert (head_complete);
        if (release_head)
            assert (head_complete);
    end

    // Group words into the matcher lane
    always @(*) begin
        if (matcher_running && matcher_source >= 5'd21)
            assert (head_complete);
    end

endmodule
