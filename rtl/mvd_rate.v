// ----------------------------------------------------------------------------
// mvd_rate.v -- lambda-weighted vector difference rate per candidate
// ----------------------------------------------------------------------------
module mvd_rate #(
    parameter INDEX_BITS = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,

    // Entry
    input  wire                  entry_valid,
    input  wire [INDEX_BITS-1:0] entry_index,
    input  wire [13:0]           mv_x,
    input  wire [13:0]           mv_y,
    input  wire [2:0]            ref_index,

    // CTU values latched with the header
    input  wire [13:0]           amvp_x,
    input  wire [13:0]           amvp_y,
    input  wire [2:0]            refs_m1,
    input  wire [7:0]            lambda,

    // Result
    output reg                   rate_valid,
    output reg  [INDEX_BITS-1:0] rate_index,
    output reg  [14:0]           rate,
    output wire                  busy
);

    // ------------------------------------------------------------------------
    // Stage 1: differences and reference bits
    // ------------------------------------------------------------------------
    reg                  valid1_q;
    reg [INDEX_BITS-1:0] index1_q;
    reg [14:0]           diff_x_q;
    reg [14:0]           diff_y_q;
    reg [2:0]            ref_bits1_q;

    wire [2:0] ref_bits = (refs_m1 == 3'd0)    ? 3'd0
                        : (ref_index < refs_m1) ? ref_index + 3'd1
                        :                         ref_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1_q <= 1'b0;
        end else begin
            valid1_q <= entry_valid;
        end
    end

    always @(posedge clk) begin
        index1_q    <= entry_index;
        diff_x_q    <= {mv_x[13], mv_x} - {amvp_x[13], amvp_x};
        diff_y_q    <= {mv_y[13], mv_y} - {amvp_y[13], amvp_y};
        ref_bits1_q <= ref_bits;
    end

    // ------------------------------------------------------------------------
    // Stage 2: magnitudes
    // ------------------------------------------------------------------------
    reg                  valid2_q;
    reg [INDEX_BITS-1:0] index2_q;
    reg [14:0]           mag_x_q;
    reg [14:0]           mag_y_q;
    reg [2:0]            ref_bits2_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid2_q <= 1'b0;
        end else begin
            valid2_q <= valid1_q;
        end
    end

    always @(posedge clk) begin
        index2_q    <= index1_q;
        mag_x_q     <= diff_x_q[14] ? 15'd0 - diff_x_q : diff_x_q;
        mag_y_q     <= diff_y_q[14] ? 15'd0 - diff_y_q : diff_y_q;
        ref_bits2_q <= ref_bits1_q;
    end

    // ------------------------------------------------------------------------
    // Stage 3: code lengths
    // ------------------------------------------------------------------------
    // The signed Exp-Golomb length of v is 2 * bitlength(|v|) + 1.
    function [3:0] bit_length;
        input [14:0] value;
        integer n;
        begin
            bit_length = 4'd0;
            for (n = 0; n < 15; n = n + 1) begin
                if (value[n]) begin
                    bit_length = n[3:0] + 4'd1;
                end
            end
        end
    endfunction

    reg                  valid3_q;
    reg [INDEX_BITS-1:0] index3_q;
    reg [6:0]            bits_q;

    wire [4:0] length_sum = {1'b0, bit_length(mag_x_q)} + {1'b0, bit_length(mag_y_q)};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid3_q <= 1'b0;
        end else begin
            valid3_q <= valid2_q;
        end
    end

    always @(posedge clk) begin
        index3_q <= index2_q;
        bits_q   <= {1'b0, length_sum, 1'b0} + 7'd2 + {4'd0, ref_bits2_q};
    end

    // ------------------------------------------------------------------------
    // Stage 4: weighting
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rate_valid <= 1'b0;
        end else begin
            rate_valid <= valid3_q;
        end
    end

    always @(posedge clk) begin
        rate_index <= index3_q;
        rate       <= lambda * bits_q;
    end

    assign busy = valid1_q | valid2_q | valid3_q | rate_valid;

endmodule
