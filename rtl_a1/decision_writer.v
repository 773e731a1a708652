// ----------------------------------------------------------------------------
// decision_writer.v -- coded-CU walk and decision-queue writes
// ----------------------------------------------------------------------------
module decision_writer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Chosen tree
    input  wire        start,
    input  wire [20:0] coded,
    input  wire [19:0] tree_cost,
    input  wire [4:0]  cu_count,
    input  wire [5:0]  word_count,
    input  wire [7:0]  ctu_x,
    input  wire [7:0]  ctu_y,
    input  wire [7:0]  picture,
    input  wire        chained,

    // Merge unit: list rebuilt for each coded CU
    output reg         walk_request,
    output reg  [4:0]  walk_cu,
    input  wire        walk_ready,
    input  wire        record_valid,
    output wire        record_ready,
    input  wire [1:0]  record_mode,
    input  wire [2:0]  record_part,
    input  wire [2:0]  record_merge_index,
    input  wire [30:0] record_motion0,
    input  wire [30:0] record_motion1,
    output reg         writeback_request,
    input  wire        writeback_done,
    output reg         p4_done,

    // Decision queue, port A
    output reg         queue_a_en,
    output reg         queue_a_we,
    output reg  [7:0]  queue_a_addr,
    output reg  [31:0] queue_a_wdata,
    output reg  [7:0]  commit_pointer,
    input  wire [7:0]  read_pointer
);

    localparam [2:0] WRITE_IDLE = 3'd0;
    localparam [2:0] WRITE_PICK = 3'd1;
    localparam [2:0] WRITE_LOW  = 3'd2;
    localparam [2:0] WRITE_HIGH = 3'd3;
    localparam [2:0] WRITE_BACK = 3'd4;

    // ------------------------------------------------------------------------
    // Walk order
    // ------------------------------------------------------------------------
    // One bit per CU8 position in z-order. A coded CU16 or CU32 takes the bit
    // of its first CU8.
    reg  [15:0] pending;
    reg         outstanding;
    reg  [15:0] first_pending;
    reg  [3:0]  position;
    reg  [4:0]  position_cu;
    integer     i;

    always @(*) begin
        first_pending = 16'd0;
        position      = 4'd0;
        for (i = 15; i >= 0; i = i - 1) begin
            if (pending[i])
                position = i[3:0];
        end
        first_pending[position] = 1'b1;

        if (coded[20])
            position_cu = 5'd20;
        else if (position[1:0] == 2'd0 && coded[5'd16 + {3'd0, position[3:2]}])
            position_cu = 5'd16 + {3'd0, position[3:2]};
        else
            position_cu = {1'b0, position};
    end

    reg [15:0] pending_start;
    integer    q;

    always @(*) begin
        pending_start = 16'd0;
        if (coded[20]) begin
            pending_start[0] = 1'b1;
        end else begin
            for (q = 0; q < 4; q = q + 1) begin
                if (coded[16 + q])
                    pending_start[4*q] = 1'b1;
                else
                    pending_start[4*q +: 4] = coded[4*q +: 4];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Requests and records
    // ------------------------------------------------------------------------
    // The next request is raised while the merge unit still works on the
    // previous CU, and it is taken as that CU's record leaves.
    reg         held;
    reg  [4:0]  active_cu;
    reg  [4:0]  held_cu;
    reg  [1:0]  held_mode;
    reg  [2:0]  held_part;
    reg  [2:0]  held_merge_index;
    reg  [30:0] held_motion0;
    reg  [30:0] held_motion1;
    reg         release_held;

    assign record_ready = ~held;

    wire take_record = record_valid & ~held;
    wire accepted    = walk_request & walk_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending      <= 16'd0;
            outstanding  <= 1'b0;
            walk_request <= 1'b0;
            walk_cu      <= 5'd0;
            active_cu    <= 5'd0;
            held         <= 1'b0;
        end else begin
            if (start) begin
                pending <= pending_start;
            end else if ((~walk_request | accepted) & (|pending)) begin
                pending      <= pending & ~first_pending;
                walk_request <= 1'b1;
                walk_cu      <= position_cu;
            end else if (accepted) begin
                walk_request <= 1'b0;
            end

            if (accepted) begin
                outstanding <= 1'b1;
                active_cu   <= walk_cu;
            end else if (take_record) begin
                outstanding <= 1'b0;
            end

            if (take_record)
                held <= 1'b1;
            else if (release_held)
                held <= 1'b0;
        end
    end

    wire held_clock;

    clock_gate u_held_gate (
        .clk         (clk),
        .enable      (take_record),
        .test_enable (scan_en),
        .gated_clk   (held_clock)
    );

    always @(posedge held_clock) begin
        held_cu          <= active_cu;
        held_mode        <= record_mode;
        held_part        <= record_part;
        held_merge_index <= record_merge_index;
        held_motion0     <= record_motion0;
        held_motion1     <= record_motion1;
    end

    // ------------------------------------------------------------------------
    // Words
    // ------------------------------------------------------------------------
    wire [1:0]  held_size = (held_cu < 5'd16) ? 2'd0 : (held_cu < 5'd20) ? 2'd1 : 2'd2;
    wire [1:0]  held_x8   = (held_cu < 5'd16) ? {held_cu[2], held_cu[0]}
                          : (held_cu < 5'd20) ? {held_cu[0], 1'b0} : 2'd0;
    wire [1:0]  held_y8   = (held_cu < 5'd16) ? {held_cu[3], held_cu[1]}
                          : (held_cu < 5'd20) ? {held_cu[1], 1'b0} : 2'd0;
    wire        held_two  = (held_mode == 2'd0) & (held_part != 3'd0);

    wire [63:0] header_word = {1'b1, ctu_x, ctu_y, picture, cu_count, word_count, chained, 7'd0, tree_cost};
    wire [63:0] first_word  = {1'b0, 2'd0, held_size, held_x8, held_y8, held_mode, held_part,
                               held_merge_index, 16'd0, held_motion0};
    wire [63:0] second_word = {1'b0, 2'd1, 30'd0, held_motion1};

    // ------------------------------------------------------------------------
    // Queue writes
    // ------------------------------------------------------------------------
    // A word is two halves at 2w and 2w+1. It is committed with its high half,
    // which the macro takes one edge later, so the reader never meets a word
    // in the cycle it is written.
    reg  [2:0]  write_state;
    reg         header_pending;
    reg  [1:0]  word_kind;
    reg  [7:0]  write_pointer;

    wire [7:0]  queued    = write_pointer - read_pointer;
    wire        full      = (queued == 8'd128);
    wire        walk_over = ~(|pending) & ~walk_request & ~outstanding & ~held;
    wire        word_done = (write_state == WRITE_HIGH);
    wire        to_first  = word_done & (word_kind == 2'd0) & held;
    wire        to_second = word_done & (word_kind == 2'd1) & held_two;

    always @(*) begin
        release_held = word_done & (((word_kind == 2'd1) & ~held_two) | (word_kind == 2'd2));
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_state       <= WRITE_IDLE;
            header_pending    <= 1'b0;
            word_kind         <= 2'd0;
            write_pointer     <= 8'd0;
            commit_pointer    <= 8'd0;
            queue_a_en        <= 1'b0;
            queue_a_we        <= 1'b0;
            writeback_request <= 1'b0;
            p4_done           <= 1'b0;
        end else begin
            queue_a_en        <= 1'b0;
            queue_a_we        <= 1'b0;
            writeback_request <= 1'b0;
            p4_done           <= 1'b0;

            case (write_state)
                WRITE_IDLE:
                    if (start) begin
                        header_pending <= 1'b1;
                        write_state    <= WRITE_PICK;
                    end
                WRITE_PICK:
                    if (header_pending) begin
                        header_pending <= 1'b0;
                        word_kind      <= 2'd0;
                        write_state    <= WRITE_LOW;
                    end else if (held) begin
                        word_kind   <= 2'd1;
                        write_state <= WRITE_LOW;
                    end else if (walk_over) begin
                        writeback_request <= 1'b1;
                        write_state       <= WRITE_BACK;
                    end
                WRITE_LOW:
                    if (!full) begin
                        queue_a_en  <= 1'b1;
                        queue_a_we  <= 1'b1;
                        write_state <= WRITE_HIGH;
                    end
                WRITE_HIGH: begin
                    queue_a_en     <= 1'b1;
                    queue_a_we     <= 1'b1;
                    write_pointer  <= write_pointer + 8'd1;
                    commit_pointer <= write_pointer + 8'd1;
                    if (to_first) begin
                        word_kind   <= 2'd1;
                        write_state <= WRITE_LOW;
                    end else if (to_second) begin
                        word_kind   <= 2'd2;
                        write_state <= WRITE_LOW;
                    end else begin
                        write_state <= WRITE_PICK;
                    end
                end
                WRITE_BACK:
                    if (writeback_done) begin
                        p4_done     <= 1'b1;
                        write_state <= WRITE_IDLE;
                    end
                default:
                    write_state <= WRITE_IDLE;
            endcase
        end
    end

    // Header and record fields hold still while their word is written
    wire [63:0] word = (word_kind == 2'd0) ? header_word
                     : (word_kind == 2'd1) ? first_word
                     :                       second_word;

    always @(posedge clk) begin
        if (write_state == WRITE_LOW && !full) begin
            queue_a_addr  <= {write_pointer[6:0], 1'b0};
            queue_a_wdata <= word[31:0];
        end else if (write_state == WRITE_HIGH) begin
            queue_a_addr  <= {write_pointer[6:0], 1'b1};
            queue_a_wdata <= word[63:32];
        end
    end

endmodule
