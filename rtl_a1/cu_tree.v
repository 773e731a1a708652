// ----------------------------------------------------------------------------
// cu_tree.v -- CU tree selector and decision output
// ----------------------------------------------------------------------------
module cu_tree #(
    parameter CANDIDATES = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Sequencer
    input  wire        p3_start,
    input  wire        p4_start,
    output wire        p4_done,

    // Depth decisions and CTU context from the merge unit
    input  wire        decision_valid,
    input  wire [4:0]  decision_cu,
    input  wire [19:0] decision_cost,
    input  wire        decision_two_pu,
    input  wire [20:0] context_inside,
    input  wire [7:0]  context_lambda,
    input  wire [7:0]  context_ctu_x,
    input  wire [7:0]  context_ctu_y,
    input  wire [7:0]  context_picture,
    input  wire        context_chained,

    // Phase-4 walk through the merge unit
    output wire        walk_request,
    output wire [4:0]  walk_cu,
    input  wire        walk_ready,
    input  wire        record_valid,
    output wire        record_ready,
    input  wire [1:0]  record_mode,
    input  wire [2:0]  record_part,
    input  wire [2:0]  record_merge_index,
    input  wire [30:0] record_motion0,
    input  wire [30:0] record_motion1,
    output wire        writeback_request,
    input  wire        writeback_done,

    // Decision queue
    output wire        queue_a_en,
    output wire        queue_a_we,
    output wire [7:0]  queue_a_addr,
    output wire [31:0] queue_a_wdata,
    output wire        queue_b_en,
    output wire [7:0]  queue_b_addr,
    input  wire [31:0] queue_b_rdata,

    // Decision port
    output wire        dec_valid,
    input  wire        dec_ready,
    output wire [63:0] dec_data
);

    wire        tree_done;
    wire [19:0] tree_cost;
    wire [20:0] coded;
    wire [4:0]  cu_count;
    wire [5:0]  word_count;
    wire [7:0]  commit_pointer;
    wire [7:0]  read_pointer;

    // ------------------------------------------------------------------------
    // Tree
    // ------------------------------------------------------------------------
    tree_select u_tree (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .clear           (p3_start),
        .decision_valid  (decision_valid),
        .decision_cu     (decision_cu),
        .decision_cost   (decision_cost),
        .decision_two_pu (decision_two_pu),
        .start           (p4_start),
        .cu_inside       (context_inside),
        .lambda          (context_lambda),
        .done            (tree_done),
        .tree_cost       (tree_cost),
        .coded           (coded),
        .cu_count        (cu_count),
        .word_count      (word_count)
    );

    // ------------------------------------------------------------------------
    // Records into the queue
    // ------------------------------------------------------------------------
    decision_writer u_writer (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .start              (tree_done),
        .coded              (coded),
        .tree_cost          (tree_cost),
        .cu_count           (cu_count),
        .word_count         (word_count),
        .ctu_x              (context_ctu_x),
        .ctu_y              (context_ctu_y),
        .picture            (context_picture),
        .chained            (context_chained),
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
        .p4_done            (p4_done),
        .queue_a_en         (queue_a_en),
        .queue_a_we         (queue_a_we),
        .queue_a_addr       (queue_a_addr),
        .queue_a_wdata      (queue_a_wdata),
        .commit_pointer     (commit_pointer),
        .read_pointer       (read_pointer)
    );

    // ------------------------------------------------------------------------
    // Output
    // ------------------------------------------------------------------------
    output_stage u_output (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .commit_pointer (commit_pointer),
        .read_pointer   (read_pointer),
        .queue_b_en     (queue_b_en),
        .queue_b_addr   (queue_b_addr),
        .queue_b_rdata  (queue_b_rdata),
        .dec_valid      (dec_valid),
        .dec_ready      (dec_ready),
        .dec_data       (dec_data)
    );

endmodule
