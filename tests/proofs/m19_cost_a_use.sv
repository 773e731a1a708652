// ----------------------------------------------------------------------------
// m19_cost_a_use.sv -- merge-cost port A reads of the engine
// ----------------------------------------------------------------------------
module proof_top (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    input  wire scan_en
);

    wire       cost_a_read_q;
    wire [3:0] tag_a3;
    wire       load_cost;
    wire [4:0] slot_loop;

    gate u_unit (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .cost_a_read_q (cost_a_read_q),
        .tag_a3        (tag_a3),
        .load_cost     (load_cost),
        .slot_loop     (slot_loop)
    );

    // A scan_en pulse reloads the entry registers between the loop read
    // and the slot load, so the claim holds in functional mode only.
    always @(*) begin
        assume (!scan_en);
    end

    // Port A data loaded at the last edge
    reg a_loaded;

    always @(posedge clk) begin
        a_loaded <= cost_a_read_q;
    end

    // Entry SAD registers
    always @(*) begin
        if (tag_a3 <= 4'd10)
            assert (a_loaded);
    end

    // Loop SAD into the entry costs
    always @(*) begin
        if (load_cost && slot_loop != 5'd0)
            assert (a_loaded);
    end

endmodule
