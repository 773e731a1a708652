// -----------------------------------------------------------------------------
// clock_gate_cell.v
// Zero-delay model of the kit's scan clock gate
// -----------------------------------------------------------------------------
// The Liberty view of sg13g2_slgcp_1 gives a state table that Yosys does not
// read, so the cell models made from it lack this one.
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latched;

    always @(CLK or GATE or SCE)
        if (!CLK)
            enable_latched = GATE | SCE;

    assign GCLK = CLK & enable_latched;

endmodule
