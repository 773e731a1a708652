// ----------------------------------------------------------------------------
// collocated_buffer.v -- collocated port and two-group buffer
// ----------------------------------------------------------------------------
module collocated_buffer (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    // Port
    input  wire          col_valid,
    output wire          col_ready,
    input  wire [31:0]   col_data,

    // Oldest group
    output wire          head_complete,
    output wire [23:0]   head_tag,
    output wire [6:1]    head_word_valid,
    output wire [6*28-1:0] head_word_vector,
    input  wire          release_head
);

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------
    reg        ready_q;
    reg        valid_q;
    reg        accepted_q;
    reg [31:0] data_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q    <= 1'b0;
            accepted_q <= 1'b0;
        end else begin
            valid_q    <= col_valid;
            accepted_q <= ready_q;
        end
    end

    always @(posedge clk) begin
        data_q <= col_data;
    end

    assign col_ready = ready_q;

    wire word_in = valid_q & accepted_q;

    // ------------------------------------------------------------------------
    // Fill state
    // ------------------------------------------------------------------------
    reg  [2:0] fill0;
    reg  [2:0] fill1;
    reg        write_slot;
    reg        head_slot;

    wire [2:0] write_fill = write_slot ? fill1 : fill0;
    wire       write0     = word_in & ~write_slot;
    wire       write1     = word_in & write_slot;
    wire       release0   = release_head & ~head_slot;
    wire       release1   = release_head & head_slot;

    wire [2:0] fill0_next = release0 ? 3'd0 : fill0 + {2'b00, write0};
    wire [2:0] fill1_next = release1 ? 3'd0 : fill1 + {2'b00, write1};
    wire [3:0] stored     = {1'b0, fill0_next} + {1'b0, fill1_next};

    // A word may be on its way at this edge and another at the next, since
    // ready is seen one cycle late at both ends.
    wire       room       = (stored + {3'b000, ready_q}) <= 4'd13;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill0      <= 3'd0;
            fill1      <= 3'd0;
            write_slot <= 1'b0;
            head_slot  <= 1'b0;
            ready_q    <= 1'b0;
        end else begin
            fill0   <= fill0_next;
            fill1   <= fill1_next;
            ready_q <= room;
            if (word_in && write_fill == 3'd6)
                write_slot <= ~write_slot;
            if (release_head)
                head_slot <= ~head_slot;
        end
    end

    // ------------------------------------------------------------------------
    // Group words
    // ------------------------------------------------------------------------
    wire [7*29-1:0] slot0;
    wire [7*29-1:0] slot1;
    genvar          w;

    generate
        for (w = 0; w < 7; w = w + 1) begin : g_word
            wire enable0 = write0 & (fill0 == w);
            wire enable1 = write1 & (fill1 == w);
            wire clock0;
            wire clock1;
            reg [28:0] word0;
            reg [28:0] word1;

            clock_gate u_gate0 (
                .clk         (clk),
                .enable      (enable0),
                .test_enable (scan_en),
                .gated_clk   (clock0)
            );

            clock_gate u_gate1 (
                .clk         (clk),
                .enable      (enable1),
                .test_enable (scan_en),
                .gated_clk   (clock1)
            );

            always @(posedge clock0) begin
                word0 <= {data_q[31], data_q[27:0]};
            end

            always @(posedge clock1) begin
                word1 <= {data_q[31], data_q[27:0]};
            end

            assign slot0[29*w +: 29] = word0;
            assign slot1[29*w +: 29] = word1;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Head view
    // ------------------------------------------------------------------------
    wire [7*29-1:0] head = head_slot ? slot1 : slot0;
    genvar          v;

    assign head_complete = (head_slot ? fill1 : fill0) == 3'd7;
    assign head_tag      = head[23:0];

    generate
        for (v = 1; v < 7; v = v + 1) begin : g_head
            assign head_word_valid[v]            = head[29*v + 28];
            assign head_word_vector[28*(v-1) +: 28] = head[29*v +: 28];
        end
    endgenerate

endmodule
