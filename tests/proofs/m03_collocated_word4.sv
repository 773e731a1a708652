// ----------------------------------------------------------------------------
// m03_collocated_word4.sv -- collocated buffer against its word-4 mutant
// ----------------------------------------------------------------------------
module proof_top (
    input  wire clk,
    input  wire rst_n,
    input  wire release_head
);

    wire         gold_col_ready,        gate_col_ready;
    wire         gold_head_complete,    gate_head_complete;
    wire [23:0]  gold_head_tag,         gate_head_tag;
    wire [6:1]   gold_head_word_valid,  gate_head_word_valid;
    wire [167:0] gold_head_word_vector, gate_head_word_vector;
    wire [2:0]   gold_fill0,            gate_fill0;
    wire [28:0]  gold_word0_4,          gate_word0_4;

    pair u_pair (
        .in_clk                (clk),
        .in_rst_n              (rst_n),
        .in_release_head       (release_head),
        .gold_col_ready        (gold_col_ready),
        .gate_col_ready        (gate_col_ready),
        .gold_head_complete    (gold_head_complete),
        .gate_head_complete    (gate_head_complete),
        .gold_head_tag         (gold_head_tag),
        .gate_head_tag         (gate_head_tag),
        .gold_head_word_valid  (gold_head_word_valid),
        .gate_head_word_valid  (gate_head_word_valid),
        .gold_head_word_vector (gold_head_word_vector),
        .gate_head_word_vector (gate_head_word_vector),
        .gold_fill0            (gold_fill0),
        .gate_fill0            (gate_fill0),
        .gold_word0_4          (gold_word0_4),
        .gate_word0_4          (gate_word0_4)
    );

    // Use by the merge unit, proved there
    always @(*) begin
        assume (!release_head || gold_head_complete);
    end

    // Unit outputs
    always @(*) begin
        assert (gold_col_ready == gate_col_ready);
        assert (gold_head_complete == gate_head_complete);
        if (gold_head_complete)
            assert (gold_head_tag == gate_head_tag
                    && gold_head_word_valid == gate_head_word_valid
                    && gold_head_word_vector == gate_head_word_vector);
    end

    // Word 4 of slot 0 once the count has passed it
    always @(*) begin
        if (gold_fill0 > 3'd4)
            assert (gold_word0_4 == gate_word0_4);
    end

endmodule
