// ----------------------------------------------------------------------------
// m19_cost_a_hold.sv -- 512-word two-port wrapper against its bit-10 mutant
// ----------------------------------------------------------------------------
module proof_top (
    input  wire clk
);

    wire [31:0] gold_a_rdata,   gate_a_rdata;
    wire [31:0] gold_b_rdata,   gate_b_rdata;
    wire        gold_a_read_q,  gate_a_read_q;
    wire        gold_b_read_q,  gate_b_read_q;
    wire [31:0] gold_a_dout_q,  gate_a_dout_q;
    wire [31:0] gold_b_dout_q,  gate_b_dout_q;

    pair u_pair (
        .in_clk        (clk),
        .gold_a_rdata  (gold_a_rdata),
        .gate_a_rdata  (gate_a_rdata),
        .gold_b_rdata  (gold_b_rdata),
        .gate_b_rdata  (gate_b_rdata),
        .gold_a_read_q (gold_a_read_q),
        .gate_a_read_q (gate_a_read_q),
        .gold_b_read_q (gold_b_read_q),
        .gate_b_read_q (gate_b_read_q),
        .gold_a_dout_q (gold_a_dout_q),
        .gate_a_dout_q (gate_a_dout_q),
        .gold_b_dout_q (gold_b_dout_q),
        .gate_b_dout_q (gate_b_dout_q)
    );

    // Both copies start from one power-up state
    always @(*) begin
        if ($initstate)
            assume (gold_a_rdata == gate_a_rdata && gold_b_rdata == gate_b_rdata
                    && gold_a_read_q == gate_a_read_q && gold_b_read_q == gate_b_read_q
                    && gold_a_dout_q == gate_a_dout_q && gold_b_dout_q == gate_b_dout_q);
    end

    // Port A data loaded at the last edge
    reg a_loaded;

    always @(posedge clk) begin
        a_loaded <= gold_a_read_q;
    end

    always @(*) begin
        assert (gold_b_rdata == gate_b_rdata);
        assert ({gold_a_rdata[31:11], gold_a_rdata[9:0]} == {gate_a_rdata[31:11], gate_a_rdata[9:0]});
        if (a_loaded)
            assert (gold_a_rdata == gate_a_rdata);
    end

endmodule
