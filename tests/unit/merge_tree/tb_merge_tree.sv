// ----------------------------------------------------------------------------
// tb_merge_tree.sv -- merge unit and CU tree against the reference model
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_merge_tree;

    parameter int N = 16;

    localparam int INDEX_BITS = $clog2(N);
    localparam int RECORD     = 1 + N + 21 + 21 * N;
    localparam int MAX_LINES  = 1 << 17;

    // ------------------------------------------------------------------------
    // Clock, reset and options
    // ------------------------------------------------------------------------
    logic clk   = 1'b0;
    logic rst_n = 1'b0;
    int   cycle = 0;

    always #4.1665 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    string vectors;
    int    ctu_gap;
    int    col_gap;
    int    ready_style;
    int    stall_at;
    int    stall_cycles;
    int    p2_extra;

    initial begin
        if (!$value$plusargs("vectors=%s", vectors))
            vectors = "vectors";
        if (!$value$plusargs("ctu_gap=%d", ctu_gap))
            ctu_gap = 0;
        if (!$value$plusargs("col_gap=%d", col_gap))
            col_gap = 30;
        if (!$value$plusargs("ready=%d", ready_style))
            ready_style = 0;
        if (!$value$plusargs("stall_at=%d", stall_at))
            stall_at = -1;
        if (!$value$plusargs("stall_cycles=%d", stall_cycles))
            stall_cycles = 300;
        if (!$value$plusargs("p2_extra=%d", p2_extra))
            p2_extra = 0;
    end

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------
    logic [63:0] ctu_lines [MAX_LINES];
    logic [63:0] dec_lines [MAX_LINES];
    logic [31:0] col_lines [MAX_LINES];
    logic [31:0] counts    [4];
    int          ctus;
    int          words;
    int          col_words;

    initial begin
        $readmemh({vectors, "/len.hex"}, counts);
        $readmemh({vectors, "/ctu.hex"}, ctu_lines);
        $readmemh({vectors, "/dec.hex"}, dec_lines);
        $readmemh({vectors, "/col.hex"}, col_lines);
        ctus      = counts[0];
        words     = counts[2];
        col_words = counts[3];
        if (counts[1] != N) begin
            $display("FAIL vectors are for N = %0d, the bench for N = %0d", counts[1], N);
            $finish;
        end
    end

    function automatic logic [63:0] line_of(int ctu, int offset);
        return ctu_lines[ctu * RECORD + offset];
    endfunction

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------
    wire        col_ready;
    logic       col_valid = 1'b0;
    logic [31:0] col_data = '0;

    wire        ctu_start;
    wire        half_release;
    wire        p2_start;
    wire        p3_start;
    wire        p4_start;
    wire        phase1_active;
    wire        p3_done;
    wire        p4_done;
    logic       ctu_ready;
    logic       p1_done = 1'b0;
    logic       p2_done = 1'b0;

    logic [7:0]        act_lambda    = '0;
    logic [8:0]        act_width8    = '0;
    logic [8:0]        act_height8   = '0;
    logic [2:0]        act_refs_m1   = '0;
    logic [7:0]        act_ctu_x     = '0;
    logic [7:0]        act_ctu_y     = '0;
    logic [7:0]        act_picture   = '0;
    logic [31*N-1:0]   act_cand_motion = '0;
    logic [5*N-1:0]    act_cand_canon  = '0;

    logic [20*16-1:0]  amvp8_cost  = '0;
    logic [3*16-1:0]   amvp8_part  = '0;
    logic [5*16-1:0]   amvp8_idx0  = '0;
    logic [5*16-1:0]   amvp8_idx1  = '0;
    logic [20*4-1:0]   amvp16_cost = '0;
    logic [3*4-1:0]    amvp16_part = '0;
    logic [5*4-1:0]    amvp16_idx0 = '0;
    logic [5*4-1:0]    amvp16_idx1 = '0;
    logic [19:0]       amvp32_cost = '0;
    logic [2:0]        amvp32_part = '0;
    logic [4:0]        amvp32_idx0 = '0;
    logic [4:0]        amvp32_idx1 = '0;

    wire        unit_a_en;
    wire [8:0]  unit_a_addr;
    wire        unit_b_en;
    wire [8:0]  unit_b_addr;
    wire [31:0] cost_a_rdata;
    wire [31:0] cost_b_rdata;
    logic       fill_a_en   = 1'b0;
    logic [8:0] fill_a_addr = '0;
    logic [31:0] fill_a_data = '0;
    logic       fill_b_en   = 1'b0;
    logic [8:0] fill_b_addr = '0;
    logic [31:0] fill_b_data = '0;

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

    wire        queue_a_en;
    wire        queue_a_we;
    wire [7:0]  queue_a_addr;
    wire [31:0] queue_a_wdata;
    wire        queue_b_en;
    wire [7:0]  queue_b_addr;
    wire [31:0] queue_b_rdata;
    wire [31:0] queue_unused;

    wire        dec_valid;
    logic       dec_ready = 1'b0;
    wire [63:0] dec_data;

    sequencer u_sequencer (
        .clk           (clk),
        .rst_n         (rst_n),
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

    merge_unit #(
        .CANDIDATES (N)
    ) u_merge (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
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
        .merge_cost_a_en    (unit_a_en),
        .merge_cost_a_addr  (unit_a_addr),
        .merge_cost_a_rdata (cost_a_rdata),
        .merge_cost_b_en    (unit_b_en),
        .merge_cost_b_addr  (unit_b_addr),
        .merge_cost_b_rdata (cost_b_rdata),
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

    cu_tree #(
        .CANDIDATES (N)
    ) u_cu_tree (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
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

    // Merge-cost table, filled by the bench in phase 1
    sram_2p #(
        .WORDS (512),
        .BITS  (32)
    ) u_merge_cost (
        .clk     (clk),
        .a_en    (phase1_active ? fill_a_en : unit_a_en),
        .a_we    (phase1_active),
        .a_addr  (phase1_active ? fill_a_addr : unit_a_addr),
        .a_wdata (fill_a_data),
        .a_rdata (cost_a_rdata),
        .b_en    (phase1_active ? fill_b_en : unit_b_en),
        .b_we    (phase1_active),
        .b_addr  (phase1_active ? fill_b_addr : unit_b_addr),
        .b_wdata (fill_b_data),
        .b_rdata (cost_b_rdata)
    );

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

    sram_2p #(
        .WORDS (256),
        .BITS  (32)
    ) u_decision_queue (
        .clk     (clk),
        .a_en    (queue_a_en),
        .a_we    (queue_a_we),
        .a_addr  (queue_a_addr),
        .a_wdata (queue_a_wdata),
        .a_rdata (queue_unused),
        .b_en    (queue_b_en),
        .b_we    (1'b0),
        .b_addr  (queue_b_addr),
        .b_wdata (32'd0),
        .b_rdata (queue_b_rdata)
    );

    // ------------------------------------------------------------------------
    // Front end: active set swapped at each phase-1 start
    // ------------------------------------------------------------------------
    int next_ctu     = 0;
    int available_at = 0;
    int active_ctu   = 0;

    assign ctu_ready = rst_n && (next_ctu < ctus) && (cycle >= available_at);

    always @(posedge clk) begin
        if (ctu_start) begin
            logic [63:0] head;
            head            = line_of(next_ctu, 0);
            act_lambda     <= head[7:0];
            act_width8     <= head[16:8];
            act_height8    <= head[25:17];
            act_refs_m1    <= head[28:26];
            act_ctu_x      <= head[39:32];
            act_ctu_y      <= head[47:40];
            act_picture    <= head[55:48];
            for (int k = 0; k < N; k++) begin
                logic [63:0] entry;
                entry = line_of(next_ctu, 1 + k);
                act_cand_motion[31*k +: 31] <= entry[30:0];
                act_cand_canon[5*k +: 5]    <= entry[36:32];
            end
            active_ctu   <= next_ctu;
            next_ctu     <= next_ctu + 1;
            available_at <= cycle + ctu_gap;
        end
    end

    // ------------------------------------------------------------------------
    // Phase 1: merge-cost table and CU8 choices
    // ------------------------------------------------------------------------
    int p1_count = -1;

    always @(posedge clk) begin
        p1_done   <= 1'b0;
        fill_a_en <= 1'b0;
        fill_b_en <= 1'b0;
        if (ctu_start) begin
            p1_count <= 0;
            // Results of the previous CTU are gone once phase 1 starts
            amvp8_cost  <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
            amvp16_cost <= {$urandom, $urandom, $urandom};
            amvp32_cost <= $urandom;
        end else if (p1_count >= 0) begin
            if (2 * p1_count < 21 * N) begin
                fill_a_en   <= 1'b1;
                fill_a_addr <= 2 * p1_count;
                fill_a_data <= line_of(active_ctu, 1 + N + 21 + 2 * p1_count);
                if (2 * p1_count + 1 < 21 * N) begin
                    fill_b_en   <= 1'b1;
                    fill_b_addr <= 2 * p1_count + 1;
                    fill_b_data <= line_of(active_ctu, 1 + N + 21 + 2 * p1_count + 1);
                end
            end
            if (p1_count == 11 * N - 1) begin
                p1_done  <= 1'b1;
                p1_count <= -1;
                for (int c = 0; c < 16; c++) begin
                    logic [63:0] choice;
                    choice = line_of(active_ctu, 1 + N + c);
                    amvp8_cost[20*c +: 20] <= choice[19:0];
                    amvp8_part[3*c +: 3]   <= choice[22:20];
                    amvp8_idx0[5*c +: 5]   <= choice[27:23];
                    amvp8_idx1[5*c +: 5]   <= choice[32:28];
                end
            end else begin
                p1_count <= p1_count + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Phase 2: CU16 and CU32 choices
    // ------------------------------------------------------------------------
    int p2_count = -1;
    int p2_ctu   = 0;

    always @(posedge clk) begin
        p2_done <= 1'b0;
        if (p2_start) begin
            p2_count <= 0;
            p2_ctu   <= active_ctu;
        end else if (p2_count >= 0) begin
            if (p2_count == 4 * N + 8 + p2_extra) begin
                p2_done  <= 1'b1;
                p2_count <= -1;
                for (int j = 0; j < 5; j++) begin
                    logic [63:0] choice;
                    choice = line_of(p2_ctu, 1 + N + 16 + j);
                    if (j < 4) begin
                        amvp16_cost[20*j +: 20] <= choice[19:0];
                        amvp16_part[3*j +: 3]   <= choice[22:20];
                        amvp16_idx0[5*j +: 5]   <= choice[27:23];
                        amvp16_idx1[5*j +: 5]   <= choice[32:28];
                    end else begin
                        amvp32_cost <= choice[19:0];
                        amvp32_part <= choice[22:20];
                        amvp32_idx0 <= choice[27:23];
                        amvp32_idx1 <= choice[32:28];
                    end
                end
            end else begin
                p2_count <= p2_count + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Collocated stream with random gaps
    // ------------------------------------------------------------------------
    int col_sent = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            if (col_ready)
                $error("col_ready is 1 during reset");
        end else begin
            int next;
            next = col_sent;
            if (col_valid && col_ready)
                next = col_sent + 1;
            col_sent <= next;
            if (!(col_valid && !col_ready)) begin
                if (next < col_words && $urandom_range(99) >= col_gap) begin
                    col_valid <= 1'b1;
                    col_data  <= col_lines[next];
                end else begin
                    col_valid <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Decision receiver and scoreboard
    // ------------------------------------------------------------------------
    // Styles: 0 random ready, 1 ready raised only after valid, 2 always ready.
    int received = 0;
    int stall    = 0;
    int wait_for = 0;
    int errors   = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (dec_valid && dec_ready) begin
                if (received >= words) begin
                    $error("extra decision word %016x", dec_data);
                    errors++;
                end else if (dec_data !== dec_lines[received]) begin
                    $error("word %0d is %016x, expected %016x", received, dec_data, dec_lines[received]);
                    errors++;
                end
                received <= received + 1;
            end

            if (stall_at >= 0 && received == stall_at && stall == 0)
                stall <= stall_cycles;
            else if (stall > 1)
                stall <= stall - 1;

            if (stall > 1) begin
                dec_ready <= 1'b0;
            end else begin
                case (ready_style)
                    0: dec_ready <= ($urandom_range(3) != 0);
                    1: begin
                        if (dec_valid && dec_ready)
                            dec_ready <= 1'b0;
                        else if (dec_valid && wait_for == 0)
                            wait_for <= 1 + $urandom_range(3);
                        else if (wait_for == 1) begin
                            dec_ready <= 1'b1;
                            wait_for  <= 0;
                        end else if (wait_for > 1)
                            wait_for <= wait_for - 1;
                    end
                    default: dec_ready <= 1'b1;
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    int first_start = 0;
    int last_start  = 0;
    int starts      = 0;

    always @(posedge clk) begin
        if (ctu_start) begin
            if (starts == 0)
                first_start <= cycle;
            last_start <= cycle;
            starts     <= starts + 1;
        end
    end

    // Phase lengths and queue peak
    int p3_begin  = 0;
    int p4_begin  = 0;
    int p3_most   = 0;
    int p4_most   = 0;
    int queue_top = 0;

    always @(posedge clk) begin
        if (p3_start)
            p3_begin <= cycle;
        if (p3_done && cycle - p3_begin > p3_most)
            p3_most <= cycle - p3_begin;
        if (p4_start)
            p4_begin <= cycle;
        if (p4_done && cycle - p4_begin > p4_most)
            p4_most <= cycle - p4_begin;
        if (u_cu_tree.u_writer.queued > queue_top)
            queue_top <= u_cu_tree.u_writer.queued;
    end

    initial begin
        repeat (10) @(posedge clk);
        rst_n <= 1'b1;
        fork
            begin
                wait (received >= words);
                repeat (300) @(posedge clk);
            end
            begin
                repeat (2000 * (ctus + 10) + stall_cycles) @(posedge clk);
                $display("time-out: %0d of %0d words", received, words);
                errors++;
            end
        join_any
        if (starts > 1)
            $display("CTUs %0d, cycles between phase-1 starts %0d", starts,
                     (last_start - first_start) / (starts - 1));
        $display("longest phase 3 %0d cycles, phase 4 %0d cycles, queue peak %0d words",
                 p3_most, p4_most, queue_top);
        if (errors == 0 && received == words)
            $display("PASS");
        else
            $display("FAIL %0d errors, %0d of %0d words", errors, received, words);
        $finish;
    end

endmodule
