// ----------------------------------------------------------------------------
// sad_tree.v -- SAD pass over the grid banks and strip stores
// ----------------------------------------------------------------------------
module sad_tree #(
    parameter CANDIDATES = 16
) (
    input  wire                                      clk,
    input  wire                                      rst_n,
    input  wire                                      scan_en,

    // sequencer
    input  wire                                      p1_start,
    output reg                                       p1_done,
    input  wire                                      p2_start,

    // grid banks, port B
    input  wire                                      grid_read_half,
    output reg                                       grid_en,
    output reg  [((CANDIDATES > 16) ? 9 : 8)-1:0]    grid_addr,
    input  wire [31:0]                               grid_rdata0,
    input  wire [31:0]                               grid_rdata1,
    input  wire [31:0]                               grid_rdata2,
    input  wire [31:0]                               grid_rdata3,

    // merge-cost table, both ports
    output reg                                       cost_a_en,
    output reg                                       cost_a_we,
    output reg  [8:0]                                cost_a_addr,
    output wire [31:0]                               cost_a_wdata,
    output reg                                       cost_b_en,
    output reg                                       cost_b_we,
    output reg  [8:0]                                cost_b_addr,
    output wire [31:0]                               cost_b_wdata,

    // strip stores, shared request
    output reg                                       strip_en,
    output reg                                       strip_we,
    output reg  [((CANDIDATES > 16) ? 8 : 6)-1:0]    strip_addr,
    output wire [63:0]                               strip_rows_wdata,
    output wire [63:0]                               strip_columns_wdata,

    // pu_compare
    output reg                                       pu8_valid,
    output wire [279:0]                              pu8_sad,
    output reg                                       strip_valid,
    input  wire                                      amvp8_done
);

    localparam CAND_BITS  = (CANDIDATES > 16) ? 5 : 4;
    localparam GRID_BITS  = CAND_BITS + 4;
    localparam STRIP_BITS = (CANDIDATES > 16) ? 8 : 6;
    localparam SLOTS      = 11;

    localparam [31:0] LAST_CAND_WORD = CANDIDATES - 1;
    localparam [31:0] LAST_READ_WORD = 4 * CANDIDATES - 1;
    localparam [31:0] CAND_WORD      = CANDIDATES;

    localparam [CAND_BITS-1:0]  LAST_CAND  = LAST_CAND_WORD[CAND_BITS-1:0];
    localparam [STRIP_BITS-1:0] LAST_READ  = LAST_READ_WORD[STRIP_BITS-1:0];
    localparam [8:0]            CAND_COUNT = CAND_WORD[8:0];

    // ------------------------------------------------------------------------
    // Candidate slots
    // ------------------------------------------------------------------------
    // Rows are read in slots 0-3 and 5-8 of the 11, so that the row pairs
    // complete when the merge-cost ports have room for their writes.
    reg                 slot_active;
    reg [3:0]           slot;
    reg [CAND_BITS-1:0] slot_cand;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_active <= 1'b0;
            slot        <= 4'd0;
            slot_cand   <= {CAND_BITS{1'b0}};
        end else if (p1_start) begin
            slot_active <= 1'b1;
            slot        <= 4'd0;
            slot_cand   <= {CAND_BITS{1'b0}};
        end else if (slot_active) begin
            if (slot == SLOTS - 1) begin
                slot      <= 4'd0;
                slot_cand <= slot_cand + 1'b1;
                if (slot_cand == LAST_CAND) begin
                    slot_active <= 1'b0;
                end
            end else begin
                slot <= slot + 1'b1;
            end
        end
    end

    wire       slot_read = slot_active & (slot != 4'd4) & (slot < 4'd9);
    wire [2:0] slot_row  = (slot < 4'd4) ? slot[2:0] : (slot[2:0] - 3'd1);

    // ------------------------------------------------------------------------
    // Grid reads
    // ------------------------------------------------------------------------
    reg                 request_valid;
    reg [2:0]           request_row;
    reg [CAND_BITS-1:0] request_cand;
    reg                 macro_valid;
    reg [2:0]           macro_row;
    reg [CAND_BITS-1:0] macro_cand;
    reg                 row_valid;
    reg [2:0]           row;
    reg [CAND_BITS-1:0] row_cand;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grid_en       <= 1'b0;
            grid_addr     <= {GRID_BITS{1'b0}};
            request_valid <= 1'b0;
            request_row   <= 3'd0;
            request_cand  <= {CAND_BITS{1'b0}};
            macro_valid   <= 1'b0;
            macro_row     <= 3'd0;
            macro_cand    <= {CAND_BITS{1'b0}};
            row_valid     <= 1'b0;
            row           <= 3'd0;
            row_cand      <= {CAND_BITS{1'b0}};
        end else begin
            grid_en       <= slot_read;
            grid_addr     <= {grid_read_half, slot_cand, slot_row};
            request_valid <= slot_read;
            request_row   <= slot_row;
            request_cand  <= slot_cand;
            macro_valid   <= request_valid;
            macro_row     <= request_row;
            macro_cand    <= request_cand;
            row_valid     <= macro_valid;
            row           <= macro_row;
            row_cand      <= macro_cand;
        end
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------
    wire [139:0] left_pu_sad;
    wire [139:0] right_pu_sad;
    wire [55:0]  left_rows;
    wire [55:0]  right_rows;
    wire [55:0]  left_columns;
    wire [55:0]  right_columns;

    sad_lane u_left_lane (
        .clk           (clk),
        .scan_en       (scan_en),
        .row_valid     (row_valid),
        .row           (row),
        .word_left     (grid_rdata0),
        .word_right    (grid_rdata1),
        .pu_sad        (left_pu_sad),
        .rows_strip    (left_rows),
        .columns_strip (left_columns)
    );

    sad_lane u_right_lane (
        .clk           (clk),
        .scan_en       (scan_en),
        .row_valid     (row_valid),
        .row           (row),
        .word_left     (grid_rdata2),
        .word_right    (grid_rdata3),
        .pu_sad        (right_pu_sad),
        .rows_strip    (right_rows),
        .columns_strip (right_columns)
    );

    assign pu8_sad = {right_pu_sad, left_pu_sad};

    // ------------------------------------------------------------------------
    // Row pair tag
    // ------------------------------------------------------------------------
    reg [1:0]           pu_pair;
    reg [CAND_BITS-1:0] pu_cand;
    reg                 sum_valid;
    reg                 sum_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pu8_valid <= 1'b0;
            pu_pair   <= 2'd0;
            pu_cand   <= {CAND_BITS{1'b0}};
            sum_valid <= 1'b0;
            sum_first <= 1'b0;
        end else begin
            pu8_valid <= row_valid & row[0];
            if (row_valid & row[0]) begin
                pu_pair <= row[2:1];
                pu_cand <= row_cand;
            end
            sum_valid <= row_valid;
            sum_first <= (row == 3'd0);
        end
    end

    // ------------------------------------------------------------------------
    // CU32 2Nx2N SAD
    // ------------------------------------------------------------------------
    wire ctu_clk;

    clock_gate u_ctu_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (scan_en),
        .gated_clk   (ctu_clk)
    );

    reg [17:0] ctu_sad_q;

    always @(posedge ctu_clk) begin
        ctu_sad_q <= (sum_first ? 18'd0 : ctu_sad_q) + {4'd0, left_rows[55:42]} + {4'd0, right_rows[55:42]};
    end

    // ------------------------------------------------------------------------
    // Write sequence per row pair
    // ------------------------------------------------------------------------
    // Step 0 CU8s of column 0, step 1 CU16s (odd pairs) or CU8s of column 1,
    // step 2 CU8s of column 1 (odd pairs), step 3 the CU32 (pair 3).
    reg       step_busy;
    reg [1:0] step;

    wire       step_run  = pu8_valid | step_busy;
    wire [1:0] step_now  = pu8_valid ? 2'd0 : step;
    wire [1:0] step_last = (pu_pair == 2'd3) ? 2'd3 : ((pu_pair == 2'd1) ? 2'd2 : 2'd1);
    wire       step_cu16 = pu_pair[0] & (step_now == 2'd1);
    wire       step_col1 = (step_now == 2'd2) | (~pu_pair[0] & (step_now == 2'd1));
    wire       step_ctu  = (step_now == 2'd3);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_busy <= 1'b0;
            step      <= 2'd0;
        end else begin
            step_busy <= step_run & (step_now != step_last);
            step      <= step_now + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Merge-cost writes
    // ------------------------------------------------------------------------
    wire [14:0] left_upper  = {1'b0, left_rows[13:0]} + {1'b0, left_rows[27:14]};
    wire [14:0] left_lower  = {1'b0, left_rows[41:28]} + {1'b0, left_rows[55:42]};
    wire [14:0] right_upper = {1'b0, right_rows[13:0]} + {1'b0, right_rows[27:14]};
    wire [14:0] right_lower = {1'b0, right_rows[41:28]} + {1'b0, right_rows[55:42]};
    wire [15:0] left_cu16   = {1'b0, left_upper} + {1'b0, left_lower};
    wire [15:0] right_cu16  = {1'b0, right_upper} + {1'b0, right_lower};

    wire [13:0] left_cu8  = step_col1 ? left_pu_sad[83:70] : left_pu_sad[13:0];
    wire [13:0] right_cu8 = step_col1 ? right_pu_sad[83:70] : right_pu_sad[13:0];

    wire [4:0] cu_a = step_ctu  ? 5'd20 :
                      step_cu16 ? {3'b100, pu_pair[1], 1'b0} :
                                  {1'b0, pu_pair[1], 1'b0, pu_pair[0], step_col1};
    wire [4:0] cu_b = step_cu16 ? {3'b100, pu_pair[1], 1'b1} :
                                  {1'b0, pu_pair[1], 1'b1, pu_pair[0], step_col1};

    wire [17:0] sad_a = step_ctu  ? ctu_sad_q :
                        step_cu16 ? {2'b00, left_cu16} :
                                    {4'b0000, left_cu8};
    wire [17:0] sad_b = step_cu16 ? {2'b00, right_cu16} :
                                    {4'b0000, right_cu8};

    wire [8:0] cand_wide = {{(9 - CAND_BITS){1'b0}}, pu_cand};
    wire [8:0] addr_a    = {4'b0000, cu_a} * CAND_COUNT + cand_wide;
    wire [8:0] addr_b    = {4'b0000, cu_b} * CAND_COUNT + cand_wide;

    reg [17:0] cost_a_sad;
    reg [17:0] cost_b_sad;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cost_a_en   <= 1'b0;
            cost_a_we   <= 1'b0;
            cost_a_addr <= 9'd0;
            cost_b_en   <= 1'b0;
            cost_b_we   <= 1'b0;
            cost_b_addr <= 9'd0;
        end else begin
            cost_a_en   <= step_run;
            cost_a_we   <= step_run;
            cost_a_addr <= addr_a;
            cost_b_en   <= step_run & ~step_ctu;
            cost_b_we   <= step_run & ~step_ctu;
            cost_b_addr <= addr_b;
        end
    end

    always @(posedge clk) begin
        cost_a_sad <= sad_a;
        cost_b_sad <= sad_b;
    end

    assign cost_a_wdata = {14'd0, cost_a_sad};
    assign cost_b_wdata = {14'd0, cost_b_sad};

    // ------------------------------------------------------------------------
    // Strip store requests
    // ------------------------------------------------------------------------
    // Phase 1 writes CU16 j = 2 * half + lane at word 4 k + j, phase 2 reads
    // every word in address order.
    wire strip_write = step_run & pu_pair[0] & ~step_now[1];
    wire strip_lane  = step_now[0];

    wire [31:0]           strip_cand_wide  = {{(32-CAND_BITS){1'b0}}, pu_cand};
    wire [STRIP_BITS-1:0] strip_write_addr = {strip_cand_wide[STRIP_BITS-3:0], pu_pair[1], strip_lane};

    reg                  read_busy;
    reg [STRIP_BITS-1:0] read_addr;

    wire                  read_now       = p2_start | read_busy;
    wire [STRIP_BITS-1:0] read_addr_now  = p2_start ? {STRIP_BITS{1'b0}} : read_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_busy  <= 1'b0;
            read_addr  <= {STRIP_BITS{1'b0}};
            strip_en   <= 1'b0;
            strip_we   <= 1'b0;
            strip_addr <= {STRIP_BITS{1'b0}};
        end else begin
            read_busy  <= read_now & (read_addr_now != LAST_READ);
            read_addr  <= read_addr_now + 1'b1;
            strip_en   <= strip_write | read_now;
            strip_we   <= strip_write;
            strip_addr <= strip_write ? strip_write_addr : read_addr_now;
        end
    end

    reg [55:0] strip_rows_q;
    reg [55:0] strip_columns_q;

    always @(posedge clk) begin
        strip_rows_q    <= strip_lane ? right_rows : left_rows;
        strip_columns_q <= strip_lane ? right_columns : left_columns;
    end

    assign strip_rows_wdata    = {2'b00, strip_rows_q[55:42],
                                  2'b00, strip_rows_q[41:28],
                                  2'b00, strip_rows_q[27:14],
                                  2'b00, strip_rows_q[13:0]};
    assign strip_columns_wdata = {2'b00, strip_columns_q[55:42],
                                  2'b00, strip_columns_q[41:28],
                                  2'b00, strip_columns_q[27:14],
                                  2'b00, strip_columns_q[13:0]};

    // read data valid two cycles after the request
    reg strip_request;
    reg strip_macro;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strip_request <= 1'b0;
            strip_macro   <= 1'b0;
            strip_valid   <= 1'b0;
        end else begin
            strip_request <= read_now;
            strip_macro   <= strip_request;
            strip_valid   <= strip_macro;
        end
    end

    // ------------------------------------------------------------------------
    // Phase end
    // ------------------------------------------------------------------------
    reg pass_busy;
    reg writes_done;
    reg choices_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_busy    <= 1'b0;
            writes_done  <= 1'b0;
            choices_done <= 1'b0;
            p1_done      <= 1'b0;
        end else begin
            p1_done <= 1'b0;
            if (p1_start) begin
                pass_busy    <= 1'b1;
                writes_done  <= 1'b0;
                choices_done <= 1'b0;
            end else if (pass_busy) begin
                if (step_run & step_ctu & (pu_cand == LAST_CAND)) begin
                    writes_done <= 1'b1;
                end
                if (amvp8_done) begin
                    choices_done <= 1'b1;
                end
                if (writes_done & choices_done) begin
                    pass_busy <= 1'b0;
                    p1_done   <= 1'b1;
                end
            end
        end
    end

endmodule
