// ----------------------------------------------------------------------------
// sequencer.v -- CTU phase control
// ----------------------------------------------------------------------------
module sequencer (
    input  wire clk,
    input  wire rst_n,

    // Phase ends
    input  wire ctu_ready,
    input  wire p1_done,
    input  wire p2_done,
    input  wire p3_done,
    input  wire p4_done,

    // Phase starts
    output reg  ctu_start,
    output reg  half_release,
    output reg  p2_start,
    output reg  p3_start,
    output reg  p4_start,
    output wire phase1_active
);

    reg p1_busy;
    reg p2_busy;
    reg p3_wait;
    reg p3_busy;
    reg p4_busy;

    // ------------------------------------------------------------------------
    // Start conditions
    // ------------------------------------------------------------------------
    // A start pulse leaves a register one cycle after its condition, so the
    // busy flags are set together with the pulse to keep it single.
    wire start_p1 = ctu_ready & ~p1_busy & ~p2_busy & ~p3_wait & ~p3_busy;
    wire start_p3 = p3_wait & ~p4_busy & ~p3_busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctu_start    <= 1'b0;
            half_release <= 1'b0;
            p2_start     <= 1'b0;
            p3_start     <= 1'b0;
            p4_start     <= 1'b0;
        end else begin
            ctu_start    <= start_p1;
            half_release <= p1_busy & p1_done;
            p2_start     <= p1_busy & p1_done;
            p3_start     <= start_p3;
            p4_start     <= p3_busy & p3_done;
        end
    end

    // ------------------------------------------------------------------------
    // Phase state
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p1_busy <= 1'b0;
            p2_busy <= 1'b0;
            p3_wait <= 1'b0;
            p3_busy <= 1'b0;
            p4_busy <= 1'b0;
        end else begin
            if (start_p1) begin
                p1_busy <= 1'b1;
            end else if (p1_done) begin
                p1_busy <= 1'b0;
            end

            if (p1_busy & p1_done) begin
                p2_busy <= 1'b1;
            end else if (p2_done) begin
                p2_busy <= 1'b0;
            end

            if (p1_busy & p1_done) begin
                p3_wait <= 1'b1;
            end else if (start_p3) begin
                p3_wait <= 1'b0;
            end

            if (start_p3) begin
                p3_busy <= 1'b1;
            end else if (p3_done) begin
                p3_busy <= 1'b0;
            end

            if (p3_busy & p3_done) begin
                p4_busy <= 1'b1;
            end else if (p4_done) begin
                p4_busy <= 1'b0;
            end
        end
    end

    assign phase1_active = p1_busy;

endmodule
