// ----------------------------------------------------------------------------
// command_decoder.v -- command words into configuration and shadow set
// ----------------------------------------------------------------------------
module command_decoder #(
    parameter CANDIDATES = 16,
    parameter INDEX_BITS = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,

    // Command FIFO read side
    input  wire                  fifo_valid,
    input  wire [63:0]           fifo_data,
    output wire                  fifo_read,
    input  wire                  read_hold,

    // CTU control
    input  wire                  discard,
    input  wire                  flush,
    input  wire                  ctu_start,
    output wire                  group_done,
    output reg                   config_ok,

    // Header into the shadow set
    output wire                  header_load,
    output wire [7:0]            header_ctu_x,
    output wire [7:0]            header_ctu_y,
    output wire [7:0]            header_picture,
    output wire [13:0]           header_amvp_x,
    output wire [13:0]           header_amvp_y,
    output reg  [7:0]            config_lambda,
    output reg  [8:0]            config_width8,
    output reg  [8:0]            config_height8,
    output reg  [2:0]            config_refs_m1,

    // Entries
    output wire                  entry_write,
    output wire [INDEX_BITS-1:0] entry_index,
    output wire [30:0]           entry_motion,
    input  wire                  rate_busy
);

    localparam COUNT_BITS = $clog2(CANDIDATES + 1);

    localparam [3:0] TYPE_CONFIG = 4'd1;
    localparam [3:0] TYPE_HEADER = 4'd2;
    localparam [3:0] TYPE_ENTRY  = 4'd3;

    // ------------------------------------------------------------------------
    // Word register
    // ------------------------------------------------------------------------
    reg                  word_valid;
    reg [63:0]           word_q;
    reg                  group_open;
    reg [COUNT_BITS-1:0] entry_count;

    wire [3:0] word_type  = word_q[63:60];
    wire       is_config  = word_valid & (word_type == TYPE_CONFIG);
    wire       is_header  = word_valid & (word_type == TYPE_HEADER);
    wire       is_entry   = word_valid & (word_type == TYPE_ENTRY);
    wire       group_full = group_open & (entry_count == CANDIDATES[COUNT_BITS-1:0]);

    // A header waits here while the shadow holds a complete group.
    wire word_stall = is_header & group_full;

    assign fifo_read = fifo_valid & ~read_hold & ~word_stall;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else if (flush) begin
            word_valid <= 1'b0;
        end else if (fifo_read) begin
            word_valid <= 1'b1;
        end else if (!word_stall) begin
            word_valid <= 1'b0;
        end
    end

    wire word_clk;

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (fifo_read),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        word_q <= fifo_data;
    end

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------
    wire config_write = is_config;
    wire config_clk;

    clock_gate u_config_gate (
        .clk         (clk),
        .enable      (config_write),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always @(posedge config_clk) begin
        config_lambda  <= word_q[7:0];
        config_width8  <= word_q[16:8];
        config_height8 <= word_q[25:17];
        config_refs_m1 <= word_q[28:26];
    end

    reg config_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_valid <= 1'b0;
        end else if (config_write) begin
            config_valid <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Group state
    // ------------------------------------------------------------------------
    assign header_load    = is_header & ~group_full;
    assign header_ctu_x   = word_q[7:0];
    assign header_ctu_y   = word_q[15:8];
    assign header_picture = word_q[23:16];
    assign header_amvp_x  = word_q[37:24];
    assign header_amvp_y  = word_q[51:38];

    assign entry_write    = is_entry & group_open & ~group_full;
    assign entry_index    = entry_count[INDEX_BITS-1:0];
    assign entry_motion   = word_q[30:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_open  <= 1'b0;
            entry_count <= {COUNT_BITS{1'b0}};
            config_ok   <= 1'b0;
        end else if (discard | ctu_start) begin
            group_open  <= 1'b0;
            entry_count <= {COUNT_BITS{1'b0}};
        end else if (header_load) begin
            group_open  <= 1'b1;
            entry_count <= {COUNT_BITS{1'b0}};
            config_ok   <= config_valid;
        end else if (entry_write) begin
            entry_count <= entry_count + 1'b1;
        end
    end

    assign group_done = group_full & ~rate_busy;

    wire unused_word_bits = &{1'b0, word_q[59:52]};

endmodule
