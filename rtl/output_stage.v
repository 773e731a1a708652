// ----------------------------------------------------------------------------
// output_stage.v -- decision-queue reader and decision port
// ----------------------------------------------------------------------------
module output_stage (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Decision queue, port B
    input  wire [7:0]  commit_pointer,
    output reg  [7:0]  read_pointer,
    output reg         queue_b_en,
    output reg  [7:0]  queue_b_addr,
    input  wire [31:0] queue_b_rdata,

    // Decision port
    output reg         dec_valid,
    input  wire        dec_ready,
    output reg  [63:0] dec_data
);

    // ------------------------------------------------------------------------
    // Queue reads
    // ------------------------------------------------------------------------
    // A word is read as two halves on consecutive cycles and lands three
    // edges after each address. At most two words are in flight or waiting,
    // which the two-entry buffer below always holds.
    reg        read_high;
    reg  [1:0] in_flight;
    reg  [1:0] buffered;
    reg  [2:0] low_pipe;
    reg  [2:0] high_pipe;

    wire       start_word = ~read_high & (read_pointer != commit_pointer)
                          & ({1'b0, in_flight} + {1'b0, buffered} < 3'd2);
    wire       low_arrives  = low_pipe[2];
    wire       word_arrives = high_pipe[2];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 8'd0;
            read_high    <= 1'b0;
            queue_b_en   <= 1'b0;
            low_pipe     <= 3'd0;
            high_pipe    <= 3'd0;
        end else begin
            queue_b_en <= start_word | read_high;
            read_high  <= start_word;
            low_pipe   <= {low_pipe[1:0], start_word};
            high_pipe  <= {high_pipe[1:0], read_high};
            if (read_high)
                read_pointer <= read_pointer + 8'd1;
        end
    end

    always @(posedge clk) begin
        if (start_word | read_high)
            queue_b_addr <= {read_pointer[6:0], read_high};
    end

    // Low half waits for the high half
    wire       low_clock;
    reg [31:0] low_half;

    clock_gate u_low_gate (
        .clk         (clk),
        .enable      (low_arrives),
        .test_enable (scan_en),
        .gated_clk   (low_clock)
    );

    always @(posedge low_clock) begin
        low_half <= queue_b_rdata;
    end

    // ------------------------------------------------------------------------
    // Word buffer
    // ------------------------------------------------------------------------
    wire        load   = dec_ready | ~dec_valid;
    wire        pop    = load & (buffered != 2'd0);
    wire [63:0] arrival = {queue_b_rdata, low_half};

    reg  [63:0] entry0;
    reg  [63:0] entry1;

    wire        fill0 = word_arrives & ((buffered == 2'd0) | ((buffered == 2'd1) & pop));
    wire        move  = pop & (buffered == 2'd2);
    wire        fill1 = word_arrives & ~fill0;
    wire        clock0;
    wire        clock1;

    clock_gate u_entry0_gate (
        .clk         (clk),
        .enable      (fill0 | move),
        .test_enable (scan_en),
        .gated_clk   (clock0)
    );

    clock_gate u_entry1_gate (
        .clk         (clk),
        .enable      (fill1),
        .test_enable (scan_en),
        .gated_clk   (clock1)
    );

    always @(posedge clock0) begin
        entry0 <= move ? entry1 : arrival;
    end

    always @(posedge clock1) begin
        entry1 <= arrival;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight <= 2'd0;
            buffered  <= 2'd0;
        end else begin
            in_flight <= in_flight + {1'b0, start_word} - {1'b0, word_arrives};
            buffered  <= buffered + {1'b0, word_arrives} - {1'b0, pop};
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------
    // dec_ready is the only port with logic behind it, so that a word taken
    // at an edge is never offered again after it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            dec_valid <= 1'b0;
        else if (load)
            dec_valid <= (buffered != 2'd0);
    end

    always @(posedge clk) begin
        if (load)
            dec_data <= entry0;
    end

endmodule
