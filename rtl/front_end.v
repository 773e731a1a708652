// ----------------------------------------------------------------------------
// front_end.v -- input streams, grid fill and candidate sets
// ----------------------------------------------------------------------------
module front_end #(
    parameter CANDIDATES = 16,
    parameter GRID_ADDR  = (CANDIDATES <= 16) ? 8 : 9
) (
    // Each reset also enters the other domain as data
    /* verilator lint_off SYNCASYNCNET */
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     ms_clk,
    input  wire                     ms_rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  wire                     scan_en,

    // Motion-search streams
    input  wire                     sad_valid,
    output wire                     sad_ready,
    input  wire [127:0]             sad_data,
    input  wire                     cmd_valid,
    output wire                     cmd_ready,
    input  wire [63:0]              cmd_data,

    // CTU hand-over
    output wire                     ctu_ready,
    input  wire                     ctu_start,
    output wire                     grid_read_half,
    input  wire                     half_release,

    // Active set
    output wire [7:0]               act_lambda,
    output wire [8:0]               act_width8,
    output wire [8:0]               act_height8,
    output wire [2:0]               act_refs_m1,
    output wire [7:0]               act_ctu_x,
    output wire [7:0]               act_ctu_y,
    output wire [7:0]               act_picture,
    output wire [31*CANDIDATES-1:0] act_cand_motion,
    output wire [15*CANDIDATES-1:0] act_cand_rate,
    output wire [5*CANDIDATES-1:0]  act_cand_canon,

    // Grid banks, port A
    output wire                     grid_wr_en,
    output wire [GRID_ADDR-1:0]     grid_wr_addr,
    output wire [127:0]             grid_wr_data
);

    localparam INDEX_BITS = $clog2(CANDIDATES);

    // ------------------------------------------------------------------------
    // Reset crossings
    // ------------------------------------------------------------------------
    wire core_up_ms;
    wire ms_up_core;

    sync_bit u_core_reset_sync (
        .clk   (ms_clk),
        .rst_n (ms_rst_n),
        .d     (rst_n),
        .q     (core_up_ms)
    );

    sync_bit u_ms_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ms_rst_n),
        .q     (ms_up_core)
    );

    wire core_clear = ~core_up_ms;
    wire ms_clear   = ~ms_up_core;

    // Reads pause one cycle after the clear so that the partial CTU is
    // dropped in a cycle with no new word.
    reg ms_clear_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ms_clear_q <= 1'b1;
        end else begin
            ms_clear_q <= ms_clear;
        end
    end

    wire read_hold  = ms_clear | ms_clear_q;
    wire ms_release = ms_clear_q & ~ms_clear;

    // ------------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------------
    wire         sad_push;
    wire [127:0] sad_push_data;
    wire [3:0]   sad_fill;
    wire         cmd_push;
    wire [63:0]  cmd_push_data;
    wire [3:0]   cmd_fill;

    stream_framer #(
        .CANDIDATES (CANDIDATES)
    ) u_framer (
        .ms_clk        (ms_clk),
        .rst_n         (ms_rst_n),
        .core_clear    (core_clear),
        .sad_valid     (sad_valid),
        .sad_ready     (sad_ready),
        .sad_data      (sad_data),
        .cmd_valid     (cmd_valid),
        .cmd_ready     (cmd_ready),
        .cmd_data      (cmd_data),
        .sad_push      (sad_push),
        .sad_push_data (sad_push_data),
        .sad_fill      (sad_fill),
        .cmd_push      (cmd_push),
        .cmd_push_data (cmd_push_data),
        .cmd_fill      (cmd_fill)
    );

    // ------------------------------------------------------------------------
    // FIFOs
    // ------------------------------------------------------------------------
    wire         sad_valid_core;
    wire [127:0] sad_word;
    wire         sad_read;
    wire         cmd_valid_core;
    wire [63:0]  cmd_word;
    wire         cmd_read;

    async_fifo #(
        .WIDTH (128)
    ) u_sad_fifo (
        .scan_en  (scan_en),
        .wr_clk   (ms_clk),
        .wr_rst_n (ms_rst_n),
        .wr_clear (core_clear),
        .wr_en    (sad_push),
        .wr_data  (sad_push_data),
        .wr_fill  (sad_fill),
        .rd_clk   (clk),
        .rd_rst_n (rst_n),
        .rd_clear (ms_clear),
        .rd_en    (sad_read),
        .rd_data  (sad_word),
        .rd_valid (sad_valid_core)
    );

    async_fifo #(
        .WIDTH (64)
    ) u_cmd_fifo (
        .scan_en  (scan_en),
        .wr_clk   (ms_clk),
        .wr_rst_n (ms_rst_n),
        .wr_clear (core_clear),
        .wr_en    (cmd_push),
        .wr_data  (cmd_push_data),
        .wr_fill  (cmd_fill),
        .rd_clk   (clk),
        .rd_rst_n (rst_n),
        .rd_clear (ms_clear),
        .rd_en    (cmd_read),
        .rd_data  (cmd_word),
        .rd_valid (cmd_valid_core)
    );

    // ------------------------------------------------------------------------
    // CTU completion
    // ------------------------------------------------------------------------
    wire sad_full;
    wire group_done;
    wire config_ok;
    wire read_busy;

    wire both_done = sad_full & group_done;
    wire no_config = both_done & ~config_ok;
    wire discard   = no_config | (ms_release & ~both_done);

    assign ctu_ready = both_done & config_ok & ~read_busy;

    // ------------------------------------------------------------------------
    // Grid fill
    // ------------------------------------------------------------------------
    grid_writer #(
        .CANDIDATES (CANDIDATES),
        .GRID_ADDR  (GRID_ADDR)
    ) u_grid_writer (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .fifo_valid   (sad_valid_core),
        .fifo_data    (sad_word),
        .fifo_read    (sad_read),
        .read_hold    (read_hold),
        .discard      (discard),
        .ctu_start    (ctu_start),
        .half_release (half_release),
        .sad_full     (sad_full),
        .read_half    (grid_read_half),
        .read_busy    (read_busy),
        .grid_wr_en   (grid_wr_en),
        .grid_wr_addr (grid_wr_addr),
        .grid_wr_data (grid_wr_data)
    );

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------
    wire                  header_load;
    wire [7:0]            header_ctu_x;
    wire [7:0]            header_ctu_y;
    wire [7:0]            header_picture;
    wire [13:0]           header_amvp_x;
    wire [13:0]           header_amvp_y;
    wire [7:0]            config_lambda;
    wire [8:0]            config_width8;
    wire [8:0]            config_height8;
    wire [2:0]            config_refs_m1;
    wire                  entry_write;
    wire [INDEX_BITS-1:0] entry_index;
    wire [30:0]           entry_motion;
    wire                  rate_busy;

    command_decoder #(
        .CANDIDATES (CANDIDATES),
        .INDEX_BITS (INDEX_BITS)
    ) u_decoder (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .fifo_valid     (cmd_valid_core),
        .fifo_data      (cmd_word),
        .fifo_read      (cmd_read),
        .read_hold      (read_hold),
        .discard        (discard),
        .flush          (ms_release),
        .ctu_start      (ctu_start),
        .group_done     (group_done),
        .config_ok      (config_ok),
        .header_load    (header_load),
        .header_ctu_x   (header_ctu_x),
        .header_ctu_y   (header_ctu_y),
        .header_picture (header_picture),
        .header_amvp_x  (header_amvp_x),
        .header_amvp_y  (header_amvp_y),
        .config_lambda  (config_lambda),
        .config_width8  (config_width8),
        .config_height8 (config_height8),
        .config_refs_m1 (config_refs_m1),
        .entry_write    (entry_write),
        .entry_index    (entry_index),
        .entry_motion   (entry_motion),
        .rate_busy      (rate_busy)
    );

    // ------------------------------------------------------------------------
    // Rates
    // ------------------------------------------------------------------------
    wire [13:0]           shadow_amvp_x;
    wire [13:0]           shadow_amvp_y;
    wire [7:0]            shadow_lambda;
    wire [2:0]            shadow_refs_m1;
    wire                  rate_write;
    wire [INDEX_BITS-1:0] rate_index;
    wire [14:0]           rate_value;

    mvd_rate #(
        .INDEX_BITS (INDEX_BITS)
    ) u_rate (
        .clk         (clk),
        .rst_n       (rst_n),
        .entry_valid (entry_write),
        .entry_index (entry_index),
        .mv_x        (entry_motion[13:0]),
        .mv_y        (entry_motion[27:14]),
        .ref_index   (entry_motion[30:28]),
        .amvp_x      (shadow_amvp_x),
        .amvp_y      (shadow_amvp_y),
        .refs_m1     (shadow_refs_m1),
        .lambda      (shadow_lambda),
        .rate_valid  (rate_write),
        .rate_index  (rate_index),
        .rate        (rate_value),
        .busy        (rate_busy)
    );

    // ------------------------------------------------------------------------
    // Candidate sets
    // ------------------------------------------------------------------------
    candidate_table #(
        .CANDIDATES (CANDIDATES),
        .INDEX_BITS (INDEX_BITS)
    ) u_table (
        .clk             (clk),
        .scan_en         (scan_en),
        .header_load     (header_load),
        .header_ctu_x    (header_ctu_x),
        .header_ctu_y    (header_ctu_y),
        .header_picture  (header_picture),
        .header_amvp_x   (header_amvp_x),
        .header_amvp_y   (header_amvp_y),
        .config_lambda   (config_lambda),
        .config_width8   (config_width8),
        .config_height8  (config_height8),
        .config_refs_m1  (config_refs_m1),
        .shadow_amvp_x   (shadow_amvp_x),
        .shadow_amvp_y   (shadow_amvp_y),
        .shadow_lambda   (shadow_lambda),
        .shadow_refs_m1  (shadow_refs_m1),
        .entry_write     (entry_write),
        .entry_index     (entry_index),
        .entry_motion    (entry_motion),
        .rate_write      (rate_write),
        .rate_index      (rate_index),
        .rate_value      (rate_value),
        .ctu_start       (ctu_start),
        .act_lambda      (act_lambda),
        .act_width8      (act_width8),
        .act_height8     (act_height8),
        .act_refs_m1     (act_refs_m1),
        .act_ctu_x       (act_ctu_x),
        .act_ctu_y       (act_ctu_y),
        .act_picture     (act_picture),
        .act_cand_motion (act_cand_motion),
        .act_cand_rate   (act_cand_rate),
        .act_cand_canon  (act_cand_canon)
    );

endmodule
