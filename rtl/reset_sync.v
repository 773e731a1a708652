// ----------------------------------------------------------------------------
// reset_sync.v -- reset synchronizer with test bypass
// ----------------------------------------------------------------------------
module reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    reg stage1_q;
    reg stage2_q;

    // Asynchronous assert, release two edges later
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    // Held inactive in test mode so scan controls every flop
    assign rst_n_out = stage2_q | test_mode;

endmodule
