// ----------------------------------------------------------------------------
// stream_framer.v -- input ports, framing and realignment on ms_clk
// ----------------------------------------------------------------------------
module stream_framer #(
    parameter CANDIDATES = 16
) (
    input  wire         ms_clk,
    input  wire         rst_n,
    input  wire         core_clear,

    // SAD port
    input  wire         sad_valid,
    output reg          sad_ready,
    input  wire [127:0] sad_data,

    // Command port
    input  wire         cmd_valid,
    output reg          cmd_ready,
    input  wire [63:0]  cmd_data,

    // FIFO write sides
    output wire         sad_push,
    output wire [127:0] sad_push_data,
    input  wire [3:0]   sad_fill,
    output wire         cmd_push,
    output wire [63:0]  cmd_push_data,
    input  wire [3:0]   cmd_fill
);

    localparam BEATS      = 8 * CANDIDATES;
    localparam BEAT_BITS  = $clog2(BEATS);
    localparam ENTRY_BITS = $clog2(CANDIDATES + 1);

    localparam [3:0] TYPE_CONFIG = 4'd1;
    localparam [3:0] TYPE_HEADER = 4'd2;
    localparam [3:0] TYPE_ENTRY  = 4'd3;

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------
    reg [127:0] sad_data_q;
    reg [63:0]  cmd_data_q;
    reg         sad_valid_q;
    reg         cmd_valid_q;
    reg         sad_offered_q;
    reg         cmd_offered_q;

    always @(posedge ms_clk) begin
        sad_data_q <= sad_data;
        cmd_data_q <= cmd_data;
    end

    always @(posedge ms_clk or negedge rst_n) begin
        if (!rst_n) begin
            sad_valid_q   <= 1'b0;
            cmd_valid_q   <= 1'b0;
            sad_offered_q <= 1'b0;
            cmd_offered_q <= 1'b0;
        end else begin
            sad_valid_q   <= sad_valid;
            cmd_valid_q   <= cmd_valid;
            sad_offered_q <= sad_ready;
            cmd_offered_q <= cmd_ready;
        end
    end

    wire sad_take = sad_valid_q & sad_offered_q;
    wire cmd_take = cmd_valid_q & cmd_offered_q;

    // ------------------------------------------------------------------------
    // Ready flops
    // ------------------------------------------------------------------------
    // Space is counted for the word held in the port register and for one
    // more that may be taken at the coming edge.
    wire [4:0] sad_claim = {1'b0, sad_fill} + {4'd0, sad_take} + {4'd0, sad_ready};
    wire [4:0] cmd_claim = {1'b0, cmd_fill} + {4'd0, cmd_take} + {4'd0, cmd_ready};

    always @(posedge ms_clk or negedge rst_n) begin
        if (!rst_n) begin
            sad_ready <= 1'b0;
            cmd_ready <= 1'b0;
        end else begin
            sad_ready <= ~core_clear & (sad_claim < 5'd8);
            cmd_ready <= ~core_clear & (cmd_claim < 5'd8);
        end
    end

    // ------------------------------------------------------------------------
    // SAD framing
    // ------------------------------------------------------------------------
    reg [BEAT_BITS-1:0] beat_q;
    reg [7:0]           sad_ctu_q;
    reg [7:0]           sad_skip_q;
    reg                 sad_pass_q;

    wire first_beat = (beat_q == {BEAT_BITS{1'b0}});
    wire sad_open   = sad_pass_q | (first_beat & (sad_skip_q == 8'd0));

    // ------------------------------------------------------------------------
    // Command framing
    // ------------------------------------------------------------------------
    reg [7:0]            cmd_ctu_q;
    reg [7:0]            cmd_skip_q;
    reg                  cmd_pass_q;
    reg                  group_q;
    reg [ENTRY_BITS-1:0] entries_q;

    wire [3:0] cmd_type   = cmd_data_q[63:60];
    wire       is_config  = (cmd_type == TYPE_CONFIG);
    wire       is_header  = (cmd_type == TYPE_HEADER);
    wire       is_entry   = (cmd_type == TYPE_ENTRY);
    wire       group_room = group_q & (entries_q != CANDIDATES[ENTRY_BITS-1:0]);
    wire       cmd_open   = cmd_pass_q | (is_header & (cmd_skip_q == 8'd0));

    // A header that ends an incomplete group takes that group's place in
    // the CTU count, so it is neither counted nor skipped and passes only
    // where the group passed. Counting it would shift the realignment by
    // one CTU for each group abandoned since the framing was reset.
    wire       new_ctu    = cmd_take & is_header & ~group_room;

    // ------------------------------------------------------------------------
    // Realignment
    // ------------------------------------------------------------------------
    // While the core is in reset, each stream is set to skip the CTUs that
    // would pair with a partly lost CTU of the other stream. The counts are
    // reloaded every cycle of the clear so that the last word taken is seen.
    wire [7:0] ctu_lead = sad_ctu_q - cmd_ctu_q;

    always @(posedge ms_clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_q     <= {BEAT_BITS{1'b0}};
            sad_ctu_q  <= 8'd0;
            sad_skip_q <= 8'd0;
            sad_pass_q <= 1'b1;
        end else begin
            if (sad_take) begin
                if (beat_q == BEATS[BEAT_BITS-1:0] - 1'b1) begin
                    beat_q <= {BEAT_BITS{1'b0}};
                end else begin
                    beat_q <= beat_q + 1'b1;
                end
                if (first_beat) begin
                    sad_ctu_q <= sad_ctu_q + 8'd1;
                end
            end

            if (core_clear) begin
                sad_pass_q <= 1'b0;
                sad_skip_q <= ctu_lead[7] ? -ctu_lead : 8'd0;
            end else if (sad_take & first_beat) begin
                sad_pass_q <= sad_open;
                if (!sad_open) begin
                    sad_skip_q <= sad_skip_q - 8'd1;
                end
            end
        end
    end

    always @(posedge ms_clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_ctu_q  <= 8'd0;
            cmd_skip_q <= 8'd0;
            cmd_pass_q <= 1'b1;
            group_q    <= 1'b0;
            entries_q  <= {ENTRY_BITS{1'b0}};
        end else begin
            if (new_ctu) begin
                cmd_ctu_q <= cmd_ctu_q + 8'd1;
            end

            if (cmd_take & is_header) begin
                group_q   <= 1'b1;
                entries_q <= {ENTRY_BITS{1'b0}};
            end else if (cmd_take & is_entry & group_room) begin
                entries_q <= entries_q + 1'b1;
            end

            if (core_clear) begin
                cmd_pass_q <= 1'b0;
                cmd_skip_q <= ctu_lead[7] ? 8'd0 : ctu_lead;
            end else if (new_ctu) begin
                cmd_pass_q <= cmd_open;
                if (!cmd_open) begin
                    cmd_skip_q <= cmd_skip_q - 8'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // FIFO writes
    // ------------------------------------------------------------------------
    assign sad_push      = sad_take & sad_open & ~core_clear;
    assign sad_push_data = sad_data_q;

    assign cmd_push      = cmd_take & ~core_clear
                         & (is_config
                            | (is_header & (group_room ? cmd_pass_q : cmd_open))
                            | (is_entry & group_room & cmd_pass_q));
    assign cmd_push_data = cmd_data_q;

endmodule
