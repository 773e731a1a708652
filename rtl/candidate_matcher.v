// ----------------------------------------------------------------------------
// candidate_matcher.v -- outside motion matched against the candidate table
// ----------------------------------------------------------------------------
module candidate_matcher #(
    parameter CANDIDATES = 16
) (
    input  wire                              clk,
    input  wire                              rst_n,

    // Runs: sources 0 to 20, then 21 to 26
    input  wire                              start_outside,
    input  wire                              start_collocated,
    output reg                               done,

    // Active candidate table
    input  wire [31*CANDIDATES-1:0]          table_motion,

    // Motion to match
    input  wire [30:0]                       corner_motion,
    input  wire [8*31-1:0]                   line_motion,
    input  wire [7*31-1:0]                   left_motion,
    input  wire [2:0]                        refs_m1,
    input  wire [6*28-1:0]                   word_vector,

    // Results by source id: 0 above-left, 1 to 8 row above, 9 to 15 left
    // column rows 1 to 7, 16 to 20 zero candidates, 21 to 26 group words
    output reg  [26:0]                       external_in_table,
    output reg  [27*$clog2(CANDIDATES)-1:0]  external_index
);

    localparam INDEX_BITS = $clog2(CANDIDATES);

    // ------------------------------------------------------------------------
    // Sources
    // ------------------------------------------------------------------------
    function [30:0] zero_motion;
        input integer z;
        input [2:0]   last_ref;
        begin
            zero_motion = (z <= last_ref) ? {z[2:0], 28'd0} : 31'd0;
        end
    endfunction

    reg [32*31-1:0] source_motion;
    integer         s;

    always @(*) begin
        source_motion       = {32*31{1'b0}};
        source_motion[30:0] = corner_motion;
        for (s = 1; s <= 8; s = s + 1)
            source_motion[31*s +: 31] = line_motion[31*(s-1) +: 31];
        for (s = 9; s <= 15; s = s + 1)
            source_motion[31*s +: 31] = left_motion[31*(s-9) +: 31];
        for (s = 16; s <= 20; s = s + 1)
            source_motion[31*s +: 31] = zero_motion(s - 16, refs_m1);
        for (s = 21; s <= 26; s = s + 1)
            source_motion[31*s +: 31] = {3'd0, word_vector[28*(s-21) +: 28]};
    end

    // ------------------------------------------------------------------------
    // One source a cycle
    // ------------------------------------------------------------------------
    reg  [4:0] source;
    reg        running;
    wire       last_source = (source == 5'd20) || (source == 5'd26);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            source  <= 5'd0;
            running <= 1'b0;
        end else if (start_outside) begin
            source  <= 5'd0;
            running <= 1'b1;
        end else if (start_collocated) begin
            source  <= 5'd21;
            running <= 1'b1;
        end else if (running) begin
            source  <= source + 5'd1;
            running <= ~last_source;
        end
    end

    reg [30:0] lane_motion;
    reg [4:0]  lane_source;
    reg        lane_active;
    reg        lane_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_source <= 5'd0;
            lane_active <= 1'b0;
            lane_last   <= 1'b0;
        end else begin
            lane_active <= running;
            lane_last   <= running & last_source;
            lane_source <= source;
        end
    end

    always @(posedge clk) begin
        if (running)
            lane_motion <= source_motion[31*source +: 31];
    end

    // ------------------------------------------------------------------------
    // Table comparison, lowest index first
    // ------------------------------------------------------------------------
    reg                  hit;
    reg [INDEX_BITS-1:0] hit_index;
    integer              n;

    always @(*) begin
        hit       = 1'b0;
        hit_index = {INDEX_BITS{1'b0}};
        for (n = CANDIDATES - 1; n >= 0; n = n - 1) begin
            if (lane_motion == table_motion[31*n +: 31]) begin
                hit       = 1'b1;
                hit_index = n[INDEX_BITS-1:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    integer r;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            external_in_table <= 27'd0;
            external_index    <= {27*INDEX_BITS{1'b0}};
            done              <= 1'b0;
        end else begin
            done <= lane_active & lane_last;
            for (r = 0; r < 27; r = r + 1) begin
                if (lane_active && lane_source == r[4:0]) begin
                    external_in_table[r]                       <= hit;
                    external_index[INDEX_BITS*r +: INDEX_BITS] <= hit_index;
                end
            end
        end
    end

endmodule
