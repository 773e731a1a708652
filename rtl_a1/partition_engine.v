// ----------------------------------------------------------------------------
// partition_engine.v -- inter CU/PU partition decision engine
// ----------------------------------------------------------------------------
module partition_engine #(
    parameter CANDIDATES = 12
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ms_clk,
    input  wire         ms_rst_n,

    // Motion search
    input  wire         sad_valid,
    output wire         sad_ready,
    input  wire [127:0] sad_data,
    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [63:0]  cmd_data,

    // Collocated motion
    input  wire         col_valid,
    output wire         col_ready,
    input  wire [31:0]  col_data,

    // Decisions
    output wire         dec_valid,
    input  wire         dec_ready,
    output wire [63:0]  dec_data,

    // Test
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    localparam GRID_WORDS  = (CANDIDATES <= 16) ? 256 : 512;
    localparam GRID_ADDR   = (CANDIDATES <= 16) ? 8 : 9;
    localparam STRIP_WORDS = (CANDIDATES <= 16) ? 64 : 256;
    localparam STRIP_ADDR  = (CANDIDATES <= 16) ? 6 : 8;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    wire rst_n_core;
    wire rst_n_ms;

    reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_n_core)
    );

    reset_sync u_ms_reset_sync (
        .clk       (ms_clk),
        .rst_n_in  (ms_rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_n_ms)
    );

    // Chains are stitched in layout.
    assign scan_out = 8'd0;

    wire unused_scan = &{1'b0, scan_in};

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    wire ctu_ready;
    wire ctu_start;
    wire half_release;
    wire p1_done;
    wire p2_start;
    wire p2_done;
    wire p3_start;
    wire p3_done;
    wire p4_start;
    wire p4_done;
    wire phase1_active;

    sequencer u_sequencer (
        .clk           (clk),
        .rst_n         (rst_n_core),
        .ctu_ready     (ctu_ready),
        .p1_done       (p1_done),
        .p2_done       (p2_done),
        .p3_done       (p3_done),
        .p4_done       (p4_done),
        .ctu_start     (ctu_start),
        .half_release  (half_release),
        .p2_start      (p2_start),
        .p3_start      (p3_start),
        .p4_start      (p4_start),
        .phase1_active (phase1_active)
    );

    // ------------------------------------------------------------------------
    // Front end
    // ------------------------------------------------------------------------
    wire                     grid_read_half;
    wire [7:0]               act_lambda;
    wire [8:0]               act_width8;
    wire [8:0]               act_height8;
    wire [2:0]               act_refs_m1;
    wire [7:0]               act_ctu_x;
    wire [7:0]               act_ctu_y;
    wire [7:0]               act_picture;
    wire [31*CANDIDATES-1:0] act_cand_motion;
    wire [15*CANDIDATES-1:0] act_cand_rate;
    wire [5*CANDIDATES-1:0]  act_cand_canon;
    wire                     grid_wr_en;
    wire [GRID_ADDR-1:0]     grid_wr_addr;
    wire [127:0]             grid_wr_data;

    front_end #(
        .CANDIDATES (CANDIDATES)
    ) u_front_end (
        .clk             (clk),
        .rst_n           (rst_n_core),
        .ms_clk          (ms_clk),
        .ms_rst_n        (rst_n_ms),
        .scan_en         (scan_en),
        .sad_valid       (sad_valid),
        .sad_ready       (sad_ready),
        .sad_data        (sad_data),
        .cmd_valid       (cmd_valid),
        .cmd_ready       (cmd_ready),
        .cmd_data        (cmd_data),
        .ctu_ready       (ctu_ready),
        .ctu_start       (ctu_start),
        .grid_read_half  (grid_read_half),
        .half_release    (half_release),
        .act_lambda      (act_lambda),
        .act_width8      (act_width8),
        .act_height8     (act_height8),
        .act_refs_m1     (act_refs_m1),
        .act_ctu_x       (act_ctu_x),
        .act_ctu_y       (act_ctu_y),
        .act_picture     (act_picture),
        .act_cand_motion (act_cand_motion),
        .act_cand_rate   (act_cand_rate),
        .act_cand_canon  (act_cand_canon),
        .grid_wr_en      (grid_wr_en),
        .grid_wr_addr    (grid_wr_addr),
        .grid_wr_data    (grid_wr_data)
    );

    // ------------------------------------------------------------------------
    // SAD tree
    // ------------------------------------------------------------------------
    wire                  grid_rd_en;
    wire [GRID_ADDR-1:0]  grid_rd_addr;
    wire [31:0]           grid_rdata0;
    wire [31:0]           grid_rdata1;
    wire [31:0]           grid_rdata2;
    wire [31:0]           grid_rdata3;
    wire                  tree_cost_a_en;
    wire                  tree_cost_a_we;
    wire [8:0]            tree_cost_a_addr;
    wire [31:0]           tree_cost_a_wdata;
    wire                  tree_cost_b_en;
    wire                  tree_cost_b_we;
    wire [8:0]            tree_cost_b_addr;
    wire [31:0]           tree_cost_b_wdata;
    wire                  strip_en;
    wire                  strip_we;
    wire [STRIP_ADDR-1:0] strip_addr;
    wire [63:0]           strip_rows_wdata;
    wire [63:0]           strip_columns_wdata;
    wire [63:0]           strip_rows_rdata;
    wire [63:0]           strip_columns_rdata;
    wire                  pu8_valid;
    wire [279:0]          pu8_sad;
    wire                  strip_valid;
    wire                  amvp8_done;

    sad_tree #(
        .CANDIDATES (CANDIDATES)
    ) u_sad_tree (
        .clk                 (clk),
        .rst_n               (rst_n_core),
        .scan_en             (scan_en),
        .p1_start            (ctu_start),
        .p1_done             (p1_done),
        .p2_start            (p2_start),
        .grid_read_half      (grid_read_half),
        .grid_en             (grid_rd_en),
        .grid_addr           (grid_rd_addr),
        .grid_rdata0         (grid_rdata0),
        .grid_rdata1         (grid_rdata1),
        .grid_rdata2         (grid_rdata2),
        .grid_rdata3         (grid_rdata3),
        .cost_a_en           (tree_cost_a_en),
        .cost_a_we           (tree_cost_a_we),
        .cost_a_addr         (tree_cost_a_addr),
        .cost_a_wdata        (tree_cost_a_wdata),
        .cost_b_en           (tree_cost_b_en),
        .cost_b_we           (tree_cost_b_we),
        .cost_b_addr         (tree_cost_b_addr),
        .cost_b_wdata        (tree_cost_b_wdata),
        .strip_en            (strip_en),
        .strip_we            (strip_we),
        .strip_addr          (strip_addr),
        .strip_rows_wdata    (strip_rows_wdata),
        .strip_columns_wdata (strip_columns_wdata),
        .pu8_valid           (pu8_valid),
        .pu8_sad             (pu8_sad),
        .strip_valid         (strip_valid),
        .amvp8_done          (amvp8_done)
    );

    // ------------------------------------------------------------------------
    // PU comparators
    // ------------------------------------------------------------------------
    wire [20*16-1:0] amvp8_cost;
    wire [3*16-1:0]  amvp8_part;
    wire [5*16-1:0]  amvp8_idx0;
    wire [5*16-1:0]  amvp8_idx1;
    wire [20*4-1:0]  amvp16_cost;
    wire [3*4-1:0]   amvp16_part;
    wire [5*4-1:0]   amvp16_idx0;
    wire [5*4-1:0]   amvp16_idx1;
    wire [19:0]      amvp32_cost;
    wire [2:0]       amvp32_part;
    wire [4:0]       amvp32_idx0;
    wire [4:0]       amvp32_idx1;

    pu_compare #(
        .CANDIDATES (CANDIDATES)
    ) u_pu_compare (
        .clk                 (clk),
        .rst_n               (rst_n_core),
        .scan_en             (scan_en),
        .p1_start            (ctu_start),
        .p2_start            (p2_start),
        .p2_done             (p2_done),
        .act_lambda          (act_lambda),
        .act_cand_rate       (act_cand_rate),
        .pu8_valid           (pu8_valid),
        .pu8_sad             (pu8_sad),
        .strip_valid         (strip_valid),
        .strip_rows_rdata    (strip_rows_rdata),
        .strip_columns_rdata (strip_columns_rdata),
        .amvp8_done          (amvp8_done),
        .amvp8_cost          (amvp8_cost),
        .amvp8_part          (amvp8_part),
        .amvp8_idx0          (amvp8_idx0),
        .amvp8_idx1          (amvp8_idx1),
        .amvp16_cost         (amvp16_cost),
        .amvp16_part         (amvp16_part),
        .amvp16_idx0         (amvp16_idx0),
        .amvp16_idx1         (amvp16_idx1),
        .amvp32_cost         (amvp32_cost),
        .amvp32_part         (amvp32_part),
        .amvp32_idx0         (amvp32_idx0),
        .amvp32_idx1         (amvp32_idx1)
    );

    // ------------------------------------------------------------------------
    // Merge unit
    // ------------------------------------------------------------------------
    wire        merge_cost_a_en;
    wire [8:0]  merge_cost_a_addr;
    wire [31:0] merge_cost_a_rdata;
    wire        merge_cost_b_en;
    wire [8:0]  merge_cost_b_addr;
    wire [31:0] merge_cost_b_rdata;
    wire        line_en;
    wire        line_we;
    wire [8:0]  line_addr;
    wire [31:0] line_wdata;
    wire [31:0] line_rdata;
    wire        decision_valid;
    wire [4:0]  decision_cu;
    wire [19:0] decision_cost;
    wire        decision_two_pu;
    wire [20:0] context_inside;
    wire [7:0]  context_lambda;
    wire [7:0]  context_ctu_x;
    wire [7:0]  context_ctu_y;
    wire [7:0]  context_picture;
    wire        context_chained;
    wire        walk_request;
    wire [4:0]  walk_cu;
    wire        walk_ready;
    wire        record_valid;
    wire        record_ready;
    wire [1:0]  record_mode;
    wire [2:0]  record_part;
    wire [2:0]  record_merge_index;
    wire [30:0] record_motion0;
    wire [30:0] record_motion1;
    wire        writeback_request;
    wire        writeback_done;

    merge_unit #(
        .CANDIDATES (CANDIDATES)
    ) u_merge (
        .clk                (clk),
        .rst_n              (rst_n_core),
        .scan_en            (scan_en),
        .col_valid          (col_valid),
        .col_ready          (col_ready),
        .col_data           (col_data),
        .ctu_start          (ctu_start),
        .p2_done            (p2_done),
        .p3_start           (p3_start),
        .p3_done            (p3_done),
        .act_lambda         (act_lambda),
        .act_width8         (act_width8),
        .act_height8        (act_height8),
        .act_refs_m1        (act_refs_m1),
        .act_ctu_x          (act_ctu_x),
        .act_ctu_y          (act_ctu_y),
        .act_picture        (act_picture),
        .act_cand_motion    (act_cand_motion),
        .act_cand_canon     (act_cand_canon),
        .amvp8_cost         (amvp8_cost),
        .amvp8_part         (amvp8_part),
        .amvp8_idx0         (amvp8_idx0),
        .amvp8_idx1         (amvp8_idx1),
        .amvp16_cost        (amvp16_cost),
        .amvp16_part        (amvp16_part),
        .amvp16_idx0        (amvp16_idx0),
        .amvp16_idx1        (amvp16_idx1),
        .amvp32_cost        (amvp32_cost),
        .amvp32_part        (amvp32_part),
        .amvp32_idx0        (amvp32_idx0),
        .amvp32_idx1        (amvp32_idx1),
        .merge_cost_a_en    (merge_cost_a_en),
        .merge_cost_a_addr  (merge_cost_a_addr),
        .merge_cost_a_rdata (merge_cost_a_rdata),
        .merge_cost_b_en    (merge_cost_b_en),
        .merge_cost_b_addr  (merge_cost_b_addr),
        .merge_cost_b_rdata (merge_cost_b_rdata),
        .motion_line_en     (line_en),
        .motion_line_we     (line_we),
        .motion_line_addr   (line_addr),
        .motion_line_wdata  (line_wdata),
        .motion_line_rdata  (line_rdata),
        .decision_valid     (decision_valid),
        .decision_cu        (decision_cu),
        .decision_cost      (decision_cost),
        .decision_two_pu    (decision_two_pu),
        .context_inside     (context_inside),
        .context_lambda     (context_lambda),
        .context_ctu_x      (context_ctu_x),
        .context_ctu_y      (context_ctu_y),
        .context_picture    (context_picture),
        .context_chained    (context_chained),
        .walk_request       (walk_request),
        .walk_cu            (walk_cu),
        .walk_ready         (walk_ready),
        .record_valid       (record_valid),
        .record_ready       (record_ready),
        .record_mode        (record_mode),
        .record_part        (record_part),
        .record_merge_index (record_merge_index),
        .record_motion0     (record_motion0),
        .record_motion1     (record_motion1),
        .writeback_request  (writeback_request),
        .writeback_done     (writeback_done)
    );

    // ------------------------------------------------------------------------
    // CU tree and output
    // ------------------------------------------------------------------------
    wire        queue_a_en;
    wire        queue_a_we;
    wire [7:0]  queue_a_addr;
    wire [31:0] queue_a_wdata;
    wire        queue_b_en;
    wire [7:0]  queue_b_addr;
    wire [31:0] queue_b_rdata;

    cu_tree #(
        .CANDIDATES (CANDIDATES)
    ) u_cu_tree (
        .clk                (clk),
        .rst_n              (rst_n_core),
        .scan_en            (scan_en),
        .p3_start           (p3_start),
        .p4_start           (p4_start),
        .p4_done            (p4_done),
        .decision_valid     (decision_valid),
        .decision_cu        (decision_cu),
        .decision_cost      (decision_cost),
        .decision_two_pu    (decision_two_pu),
        .context_inside     (context_inside),
        .context_lambda     (context_lambda),
        .context_ctu_x      (context_ctu_x),
        .context_ctu_y      (context_ctu_y),
        .context_picture    (context_picture),
        .context_chained    (context_chained),
        .walk_request       (walk_request),
        .walk_cu            (walk_cu),
        .walk_ready         (walk_ready),
        .record_valid       (record_valid),
        .record_ready       (record_ready),
        .record_mode        (record_mode),
        .record_part        (record_part),
        .record_merge_index (record_merge_index),
        .record_motion0     (record_motion0),
        .record_motion1     (record_motion1),
        .writeback_request  (writeback_request),
        .writeback_done     (writeback_done),
        .queue_a_en         (queue_a_en),
        .queue_a_we         (queue_a_we),
        .queue_a_addr       (queue_a_addr),
        .queue_a_wdata      (queue_a_wdata),
        .queue_b_en         (queue_b_en),
        .queue_b_addr       (queue_b_addr),
        .queue_b_rdata      (queue_b_rdata),
        .dec_valid          (dec_valid),
        .dec_ready          (dec_ready),
        .dec_data           (dec_data)
    );

    // ------------------------------------------------------------------------
    // Grid banks
    // ------------------------------------------------------------------------
    wire [31:0] unused_grid_rdata0;
    wire [31:0] unused_grid_rdata1;
    wire [31:0] unused_grid_rdata2;
    wire [31:0] unused_grid_rdata3;

    sram_2p #(
        .WORDS (GRID_WORDS),
        .BITS  (32)
    ) u_grid_bank0 (
        .clk     (clk),
        .a_en    (grid_wr_en),
        .a_we    (1'b1),
        .a_addr  (grid_wr_addr),
        .a_wdata (grid_wr_data[31:0]),
        .a_rdata (unused_grid_rdata0),
        .b_en    (grid_rd_en),
        .b_we    (1'b0),
        .b_addr  (grid_rd_addr),
        .b_wdata (32'd0),
        .b_rdata (grid_rdata0)
    );

    sram_2p #(
        .WORDS (GRID_WORDS),
        .BITS  (32)
    ) u_grid_bank1 (
        .clk     (clk),
        .a_en    (grid_wr_en),
        .a_we    (1'b1),
        .a_addr  (grid_wr_addr),
        .a_wdata (grid_wr_data[63:32]),
        .a_rdata (unused_grid_rdata1),
        .b_en    (grid_rd_en),
        .b_we    (1'b0),
        .b_addr  (grid_rd_addr),
        .b_wdata (32'd0),
        .b_rdata (grid_rdata1)
    );

    sram_2p #(
        .WORDS (GRID_WORDS),
        .BITS  (32)
    ) u_grid_bank2 (
        .clk     (clk),
        .a_en    (grid_wr_en),
        .a_we    (1'b1),
        .a_addr  (grid_wr_addr),
        .a_wdata (grid_wr_data[95:64]),
        .a_rdata (unused_grid_rdata2),
        .b_en    (grid_rd_en),
        .b_we    (1'b0),
        .b_addr  (grid_rd_addr),
        .b_wdata (32'd0),
        .b_rdata (grid_rdata2)
    );

    sram_2p #(
        .WORDS (GRID_WORDS),
        .BITS  (32)
    ) u_grid_bank3 (
        .clk     (clk),
        .a_en    (grid_wr_en),
        .a_we    (1'b1),
        .a_addr  (grid_wr_addr),
        .a_wdata (grid_wr_data[127:96]),
        .a_rdata (unused_grid_rdata3),
        .b_en    (grid_rd_en),
        .b_we    (1'b0),
        .b_addr  (grid_rd_addr),
        .b_wdata (32'd0),
        .b_rdata (grid_rdata3)
    );

    // ------------------------------------------------------------------------
    // Strip stores
    // ------------------------------------------------------------------------
    sram_1p #(
        .WORDS (STRIP_WORDS),
        .BITS  (64)
    ) u_strip_rows (
        .clk   (clk),
        .en    (strip_en),
        .we    (strip_we),
        .addr  (strip_addr),
        .wdata (strip_rows_wdata),
        .rdata (strip_rows_rdata)
    );

    sram_1p #(
        .WORDS (STRIP_WORDS),
        .BITS  (64)
    ) u_strip_columns (
        .clk   (clk),
        .en    (strip_en),
        .we    (strip_we),
        .addr  (strip_addr),
        .wdata (strip_columns_wdata),
        .rdata (strip_columns_rdata)
    );

    // ------------------------------------------------------------------------
    // Merge-cost table
    // ------------------------------------------------------------------------
    // Phase 1 writes through both ports and phase 3 reads through both. The
    // select is a register of the sequencer, so the mux adds one gate
    // between the launching flops and the macro pins.
    wire        cost_a_en    = phase1_active ? tree_cost_a_en    : merge_cost_a_en;
    wire        cost_a_we    = phase1_active & tree_cost_a_we;
    wire [8:0]  cost_a_addr  = phase1_active ? tree_cost_a_addr  : merge_cost_a_addr;
    wire [31:0] cost_a_wdata = tree_cost_a_wdata;
    wire        cost_b_en    = phase1_active ? tree_cost_b_en    : merge_cost_b_en;
    wire        cost_b_we    = phase1_active & tree_cost_b_we;
    wire [8:0]  cost_b_addr  = phase1_active ? tree_cost_b_addr  : merge_cost_b_addr;
    wire [31:0] cost_b_wdata = tree_cost_b_wdata;

    sram_2p #(
        .WORDS (512),
        .BITS  (32)
    ) u_merge_cost (
        .clk     (clk),
        .a_en    (cost_a_en),
        .a_we    (cost_a_we),
        .a_addr  (cost_a_addr),
        .a_wdata (cost_a_wdata),
        .a_rdata (merge_cost_a_rdata),
        .b_en    (cost_b_en),
        .b_we    (cost_b_we),
        .b_addr  (cost_b_addr),
        .b_wdata (cost_b_wdata),
        .b_rdata (merge_cost_b_rdata)
    );

    // ------------------------------------------------------------------------
    // Motion line
    // ------------------------------------------------------------------------
    sram_1p #(
        .WORDS (512),
        .BITS  (32)
    ) u_motion_line (
        .clk   (clk),
        .en    (line_en),
        .we    (line_we),
        .addr  (line_addr),
        .wdata (line_wdata),
        .rdata (line_rdata)
    );

    // ------------------------------------------------------------------------
    // Decision queue
    // ------------------------------------------------------------------------
    wire [31:0] unused_queue_rdata;

    sram_2p #(
        .WORDS (256),
        .BITS  (32)
    ) u_decision_queue (
        .clk     (clk),
        .a_en    (queue_a_en),
        .a_we    (queue_a_we),
        .a_addr  (queue_a_addr),
        .a_wdata (queue_a_wdata),
        .a_rdata (unused_queue_rdata),
        .b_en    (queue_b_en),
        .b_we    (1'b0),
        .b_addr  (queue_b_addr),
        .b_wdata (32'd0),
        .b_rdata (queue_b_rdata)
    );

endmodule
