// ----------------------------------------------------------------------------
// candidate_table.v -- shadow and active candidate sets
// ----------------------------------------------------------------------------
module candidate_table #(
    parameter CANDIDATES = 16,
    parameter INDEX_BITS = 4
) (
    input  wire                     clk,
    input  wire                     scan_en,

    // Header and configuration of the CTU being assembled
    input  wire                     header_load,
    input  wire [7:0]               header_ctu_x,
    input  wire [7:0]               header_ctu_y,
    input  wire [7:0]               header_picture,
    input  wire [13:0]              header_amvp_x,
    input  wire [13:0]              header_amvp_y,
    input  wire [7:0]               config_lambda,
    input  wire [8:0]               config_width8,
    input  wire [8:0]               config_height8,
    input  wire [2:0]               config_refs_m1,

    output wire [13:0]              shadow_amvp_x,
    output wire [13:0]              shadow_amvp_y,
    output wire [7:0]               shadow_lambda,
    output wire [2:0]               shadow_refs_m1,

    // Entries and rates
    input  wire                     entry_write,
    input  wire [INDEX_BITS-1:0]    entry_index,
    input  wire [30:0]              entry_motion,
    input  wire                     rate_write,
    input  wire [INDEX_BITS-1:0]    rate_index,
    input  wire [14:0]              rate_value,

    // Active set
    input  wire                     ctu_start,
    output reg  [7:0]               act_lambda,
    output reg  [8:0]               act_width8,
    output reg  [8:0]               act_height8,
    output reg  [2:0]               act_refs_m1,
    output reg  [7:0]               act_ctu_x,
    output reg  [7:0]               act_ctu_y,
    output reg  [7:0]               act_picture,
    output reg  [31*CANDIDATES-1:0] act_cand_motion,
    output reg  [15*CANDIDATES-1:0] act_cand_rate,
    output reg  [5*CANDIDATES-1:0]  act_cand_canon
);

    integer j;

    // ------------------------------------------------------------------------
    // Shadow header
    // ------------------------------------------------------------------------
    wire        header_clk;
    reg  [7:0]  shadow_ctu_x;
    reg  [7:0]  shadow_ctu_y;
    reg  [7:0]  shadow_picture;
    reg  [13:0] shadow_amvp_x_q;
    reg  [13:0] shadow_amvp_y_q;
    reg  [7:0]  shadow_lambda_q;
    reg  [8:0]  shadow_width8;
    reg  [8:0]  shadow_height8;
    reg  [2:0]  shadow_refs_m1_q;

    clock_gate u_header_gate (
        .clk         (clk),
        .enable      (header_load),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
    );

    always @(posedge header_clk) begin
        shadow_ctu_x     <= header_ctu_x;
        shadow_ctu_y     <= header_ctu_y;
        shadow_picture   <= header_picture;
        shadow_amvp_x_q  <= header_amvp_x;
        shadow_amvp_y_q  <= header_amvp_y;
        shadow_lambda_q  <= config_lambda;
        shadow_width8    <= config_width8;
        shadow_height8   <= config_height8;
        shadow_refs_m1_q <= config_refs_m1;
    end

    assign shadow_amvp_x  = shadow_amvp_x_q;
    assign shadow_amvp_y  = shadow_amvp_y_q;
    assign shadow_lambda  = shadow_lambda_q;
    assign shadow_refs_m1 = shadow_refs_m1_q;

    // ------------------------------------------------------------------------
    // Canonical index
    // ------------------------------------------------------------------------
    // The new entry is compared with the entries already stored for its
    // group, which are those below its own index.
    wire [30:0]           shadow_motion [0:CANDIDATES-1];
    reg  [CANDIDATES-1:0] canon_match;
    reg  [4:0]            canon_index;

    always @(*) begin
        for (j = 0; j < CANDIDATES; j = j + 1) begin
            canon_match[j] = (j < entry_index) & (shadow_motion[j] == entry_motion);
        end
    end

    always @(*) begin
        canon_index                 = 5'd0;
        canon_index[INDEX_BITS-1:0] = entry_index;
        for (j = CANDIDATES - 1; j >= 0; j = j - 1) begin
            if (canon_match[j]) begin
                canon_index = j[4:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Shadow entries
    // ------------------------------------------------------------------------
    wire [4:0]  shadow_canon [0:CANDIDATES-1];
    wire [14:0] shadow_rate  [0:CANDIDATES-1];

    genvar k;
    generate
        for (k = 0; k < CANDIDATES; k = k + 1) begin : g_entry
            wire        entry_clk;
            wire        rate_clk;
            reg  [30:0] motion_q;
            reg  [4:0]  canon_q;
            reg  [14:0] rate_q;

            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (entry_write & (entry_index == k)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            clock_gate u_rate_gate (
                .clk         (clk),
                .enable      (rate_write & (rate_index == k)),
                .test_enable (scan_en),
                .gated_clk   (rate_clk)
            );

            always @(posedge entry_clk) begin
                motion_q <= entry_motion;
                canon_q  <= canon_index;
            end

            always @(posedge rate_clk) begin
                rate_q <= rate_value;
            end

            assign shadow_motion[k] = motion_q;
            assign shadow_canon[k]  = canon_q;
            assign shadow_rate[k]   = rate_q;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Active set
    // ------------------------------------------------------------------------
    wire active_clk;

    clock_gate u_active_gate (
        .clk         (clk),
        .enable      (ctu_start),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
    );

    always @(posedge active_clk) begin
        act_lambda  <= shadow_lambda_q;
        act_width8  <= shadow_width8;
        act_height8 <= shadow_height8;
        act_refs_m1 <= shadow_refs_m1_q;
        act_ctu_x   <= shadow_ctu_x;
        act_ctu_y   <= shadow_ctu_y;
        act_picture <= shadow_picture;
        for (j = 0; j < CANDIDATES; j = j + 1) begin
            act_cand_motion[31*j +: 31] <= shadow_motion[j];
            act_cand_rate[15*j +: 15]   <= shadow_rate[j];
            act_cand_canon[5*j +: 5]    <= shadow_canon[j];
        end
    end

endmodule
