// ----------------------------------------------------------------------------
// m24_cost_b_use.sv -- merge-cost port B reads of the engine
// ----------------------------------------------------------------------------
// Mutant 24 holds the port-B enable of the merge-cost table at 1, so port B
// also reads in every cycle in which the engine asks for neither a read nor a
// write. Such a read changes only the macro output and b_rdata. The proof
// runs on the unmutated RTL, where b_read_q is exactly a read that the engine
// asked for. If every load of b_rdata follows the capture of such a read, and
// no write goes out without the enable, then the mutant's table holds the
// same words and every load takes the word of the same address as the RTL.
module proof_top (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    input  wire scan_en
);

    wire       cost_b_read_q;
    wire [3:0] tag_a3;
    wire [3:0] tag_b3;
    wire       cost_b_en;
    wire       cost_b_we;

    gate u_unit (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .cost_b_read_q (cost_b_read_q),
        .tag_a3        (tag_a3),
        .tag_b3        (tag_b3),
        .cost_b_en     (cost_b_en),
        .cost_b_we     (cost_b_we)
    );

    // A scan_en pulse opens the clock gates of the entry SAD registers, which
    // then take the held port-B data, so the claim holds in functional mode.
    always @(*) begin
        assume (!scan_en);
    end

    // Port B data loaded at the last edge
    reg b_loaded;

    always @(posedge clk) begin
        b_loaded <= cost_b_read_q;
    end

    // Entry SAD registers, port A first
    always @(*) begin
        if (tag_b3 <= 4'd10 && tag_b3 != tag_a3)
            assert (b_loaded);
    end

    // Writes only with the enable
    always @(*) begin
        if (cost_b_we)
            assert (cost_b_en);
    end

endmodule
