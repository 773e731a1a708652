// ----------------------------------------------------------------------------
// tb_sad_pu.sv -- unit testbench of the SAD tree and PU compare
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_sad_pu;

    parameter int N    = 16;
    parameter int CTUS = 40;

    localparam int GRID_BITS  = (N > 16) ? 9 : 8;
    localparam int STRIP_BITS = (N > 16) ? 8 : 6;
    localparam int CAND_BITS  = (N > 16) ? 5 : 4;

    // ------------------------------------------------------------------------
    // Clock and reset
    // ------------------------------------------------------------------------
    logic clk   = 1'b0;
    logic rst_n = 1'b0;

    always #4.1665 clk = ~clk;

    int cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Active set and sequencer
    // ------------------------------------------------------------------------
    logic            p1_start       = 1'b0;
    logic            p2_start       = 1'b0;
    logic            grid_read_half = 1'b0;
    logic [7:0]      act_lambda     = '0;
    logic [15*N-1:0] act_cand_rate  = '0;

    wire p1_done;
    wire p2_done;

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------
    wire                  grid_en;
    wire [GRID_BITS-1:0]  grid_addr;
    logic [31:0]          grid_rdata [4];
    wire                  cost_a_en;
    wire                  cost_a_we;
    wire [8:0]            cost_a_addr;
    wire [31:0]           cost_a_wdata;
    wire                  cost_b_en;
    wire                  cost_b_we;
    wire [8:0]            cost_b_addr;
    wire [31:0]           cost_b_wdata;
    wire                  strip_en;
    wire                  strip_we;
    wire [STRIP_BITS-1:0] strip_addr;
    wire [63:0]           strip_rows_wdata;
    wire [63:0]           strip_columns_wdata;
    logic [63:0]          strip_rows_rdata;
    logic [63:0]          strip_columns_rdata;
    wire                  pu8_valid;
    wire [279:0]          pu8_sad;
    wire                  strip_valid;
    wire                  amvp8_done;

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

    sad_tree #(
        .CANDIDATES (N)
    ) u_sad_tree (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (1'b0),
        .p1_start            (p1_start),
        .p1_done             (p1_done),
        .p2_start            (p2_start),
        .grid_read_half      (grid_read_half),
        .grid_en             (grid_en),
        .grid_addr           (grid_addr),
        .grid_rdata0         (grid_rdata[0]),
        .grid_rdata1         (grid_rdata[1]),
        .grid_rdata2         (grid_rdata[2]),
        .grid_rdata3         (grid_rdata[3]),
        .cost_a_en           (cost_a_en),
        .cost_a_we           (cost_a_we),
        .cost_a_addr         (cost_a_addr),
        .cost_a_wdata        (cost_a_wdata),
        .cost_b_en           (cost_b_en),
        .cost_b_we           (cost_b_we),
        .cost_b_addr         (cost_b_addr),
        .cost_b_wdata        (cost_b_wdata),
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

    pu_compare #(
        .CANDIDATES (N)
    ) u_pu_compare (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (1'b0),
        .p1_start            (p1_start),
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
    // Memory models (read timing of the wrappers)
    // ------------------------------------------------------------------------
    // A request sampled at edge E is captured at E+1 and held until the
    // next captured read.
    logic [31:0] grid_mem [4][1 << GRID_BITS];
    logic [31:0] grid_dout [4];
    logic        grid_read_q = 1'b0;

    always @(posedge clk) begin
        grid_read_q <= grid_en;
        for (int b = 0; b < 4; b++) begin
            if (grid_en) begin
                grid_dout[b] <= grid_mem[b][grid_addr];
            end
            if (grid_read_q) begin
                grid_rdata[b] <= grid_dout[b];
            end
        end
    end

    logic [63:0] strip_rows_mem    [1 << STRIP_BITS];
    logic [63:0] strip_columns_mem [1 << STRIP_BITS];
    logic [63:0] strip_rows_dout;
    logic [63:0] strip_columns_dout;
    logic        strip_read_q = 1'b0;

    always @(posedge clk) begin
        strip_read_q <= strip_en & ~strip_we;
        if (strip_en & strip_we) begin
            strip_rows_mem[strip_addr]    <= strip_rows_wdata;
            strip_columns_mem[strip_addr] <= strip_columns_wdata;
        end
        if (strip_en & ~strip_we) begin
            strip_rows_dout    <= strip_rows_mem[strip_addr];
            strip_columns_dout <= strip_columns_mem[strip_addr];
        end
        if (strip_read_q) begin
            strip_rows_rdata    <= strip_rows_dout;
            strip_columns_rdata <= strip_columns_dout;
        end
    end

    logic [31:0] cost_mem     [512];
    int          cost_written [512];
    int          errors = 0;
    bit          phase1 = 1'b0;

    always @(posedge clk) begin
        if (cost_a_en & cost_a_we) begin
            cost_mem[cost_a_addr]     <= cost_a_wdata;
            cost_written[cost_a_addr] <= cost_written[cost_a_addr] + 1;
        end
        if (cost_b_en & cost_b_we) begin
            cost_mem[cost_b_addr]     <= cost_b_wdata;
            cost_written[cost_b_addr] <= cost_written[cost_b_addr] + 1;
        end
        if (cost_a_en & cost_b_en & (cost_a_addr == cost_b_addr)) begin
            $error("merge-cost ports meet on address %0d", cost_a_addr);
            errors++;
        end
        if ((cost_a_en & ~cost_a_we) | (cost_b_en & ~cost_b_we)) begin
            $error("merge-cost read request from the SAD tree");
            errors++;
        end
        if ((cost_a_en | cost_b_en) & ~phase1) begin
            $error("merge-cost write outside phase 1");
            errors++;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus and expected results
    // ------------------------------------------------------------------------
    int sad  [N][8][8];
    int rate [N];
    int lambda;

    function automatic int rect_sad(int k, int x0, int y0, int width, int height);
        int sum = 0;
        for (int y = y0; y < y0 + height; y++) begin
            for (int x = x0; x < x0 + width; x++) begin
                sum += sad[k][y][x];
            end
        end
        return sum;
    endfunction

    // PU rectangle relative to the CU, in blocks
    function automatic void pu_rect(int span, int part, int pu,
                                    output int dx, output int dy,
                                    output int width, output int height);
        int q = span / 4;
        int h = span / 2;
        int cut;
        dx     = 0;
        dy     = 0;
        width  = span;
        height = span;
        case (part)
            1: cut = h;
            2: cut = h;
            3: cut = q;
            4: cut = span - q;
            5: cut = q;
            6: cut = span - q;
            default: cut = span;
        endcase
        if (part == 1 || part == 3 || part == 4) begin
            if (pu == 0) begin
                height = cut;
            end else begin
                dy     = cut;
                height = span - cut;
            end
        end else if (part != 0) begin
            if (pu == 0) begin
                width = cut;
            end else begin
                dx    = cut;
                width = span - cut;
            end
        end
    endfunction

    function automatic void expect_cu(int bx0, int by0, int span,
                                      output int cost, output int part,
                                      output int idx0, output int idx1);
        int parts = (span == 2) ? 3 : 7;
        cost = -1;
        for (int p = 0; p < parts; p++) begin
            int pbits = (p == 0) ? 3 : ((p <= 2) ? ((span == 2) ? 5 : 6) : 7);
            int total = lambda * pbits;
            int chosen [2];
            for (int pu = 0; pu < ((p == 0) ? 1 : 2); pu++) begin
                int dx;
                int dy;
                int width;
                int height;
                int best = -1;
                pu_rect(span, p, pu, dx, dy, width, height);
                for (int k = 0; k < N; k++) begin
                    int c = rect_sad(k, bx0 + dx, by0 + dy, width, height) + rate[k];
                    if (best < 0 || c < best) begin
                        best       = c;
                        chosen[pu] = k;
                    end
                end
                total += best;
            end
            if (p == 0) begin
                chosen[1] = chosen[0];
            end
            if (cost < 0 || total < cost) begin
                cost = total;
                part = p;
                idx0 = chosen[0];
                idx1 = chosen[1];
            end
        end
    endfunction

    function automatic int cu8_x(int i);
        return 2 * ((i & 1) | ((i >> 1) & 2));
    endfunction

    function automatic int cu8_y(int i);
        return 2 * (((i >> 1) & 1) | ((i >> 2) & 2));
    endfunction

    // kinds: 0 random, 1 maxima, 2 all equal, 3 small values, 4 no rate,
    // 5 one candidate best per region
    function automatic void make_ctu(int kind);
        int base;
        lambda = $urandom_range(255);
        base   = $urandom_range(4095);
        for (int k = 0; k < N; k++) begin
            rate[k] = $urandom_range(32767);
            for (int y = 0; y < 8; y++) begin
                for (int x = 0; x < 8; x++) begin
                    sad[k][y][x] = $urandom_range(4095);
                end
            end
        end
        case (kind)
            1: begin
                lambda = 255;
                foreach (rate[k]) rate[k] = 32767;
                foreach (sad[k, y, x]) sad[k][y][x] = 4095;
            end
            2: begin
                lambda = $urandom_range(3);
                foreach (rate[k]) rate[k] = 0;
                foreach (sad[k, y, x]) sad[k][y][x] = base;
            end
            3: begin
                lambda = $urandom_range(2);
                foreach (rate[k]) rate[k] = $urandom_range(3);
                foreach (sad[k, y, x]) sad[k][y][x] = $urandom_range(3);
            end
            4: begin
                lambda = 0;
                foreach (rate[k]) rate[k] = 0;
            end
            5: begin
                foreach (rate[k]) rate[k] = $urandom_range(200);
                foreach (sad[k, y, x]) sad[k][y][x] = 2000 + $urandom_range(2000);
                for (int y = 0; y < 8; y++) begin
                    for (int x = 0; x < 8; x++) begin
                        sad[(x + 3 * y) % N][y][x] = $urandom_range(50);
                    end
                end
            end
            default: begin
            end
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    task automatic check_field(string what, int got, int want);
        if (got !== want) begin
            $error("%s: got %0d, want %0d", what, got, want);
            errors++;
        end
    endtask

    task automatic check_cu8;
        for (int i = 0; i < 16; i++) begin
            int cost;
            int part;
            int idx0;
            int idx1;
            expect_cu(cu8_x(i), cu8_y(i), 2, cost, part, idx0, idx1);
            check_field($sformatf("CU8 %0d cost", i), amvp8_cost[20*i +: 20], cost);
            check_field($sformatf("CU8 %0d part", i), amvp8_part[3*i +: 3], part);
            check_field($sformatf("CU8 %0d idx0", i), amvp8_idx0[5*i +: 5], idx0);
            check_field($sformatf("CU8 %0d idx1", i), amvp8_idx1[5*i +: 5], idx1);
        end
    endtask

    task automatic check_large;
        int cost;
        int part;
        int idx0;
        int idx1;
        for (int j = 0; j < 4; j++) begin
            expect_cu(4 * (j & 1), 4 * (j >> 1), 4, cost, part, idx0, idx1);
            check_field($sformatf("CU16 %0d cost", j), amvp16_cost[20*j +: 20], cost);
            check_field($sformatf("CU16 %0d part", j), amvp16_part[3*j +: 3], part);
            check_field($sformatf("CU16 %0d idx0", j), amvp16_idx0[5*j +: 5], idx0);
            check_field($sformatf("CU16 %0d idx1", j), amvp16_idx1[5*j +: 5], idx1);
        end
        expect_cu(0, 0, 8, cost, part, idx0, idx1);
        check_field("CU32 cost", amvp32_cost, cost);
        check_field("CU32 part", amvp32_part, part);
        check_field("CU32 idx0", amvp32_idx0, idx0);
        check_field("CU32 idx1", amvp32_idx1, idx1);
    endtask

    task automatic check_tables;
        for (int k = 0; k < N; k++) begin
            for (int cu = 0; cu < 21; cu++) begin
                int want;
                int addr = cu * N + k;
                if (cu < 16) begin
                    want = rect_sad(k, cu8_x(cu), cu8_y(cu), 2, 2);
                end else if (cu < 20) begin
                    want = rect_sad(k, 4 * ((cu - 16) & 1), 4 * ((cu - 16) >> 1), 4, 4);
                end else begin
                    want = rect_sad(k, 0, 0, 8, 8);
                end
                check_field($sformatf("merge cost cu %0d cand %0d", cu, k), cost_mem[addr], want);
                check_field($sformatf("merge cost writes cu %0d cand %0d", cu, k), cost_written[addr], 1);
            end
            for (int j = 0; j < 4; j++) begin
                logic [63:0] rows;
                logic [63:0] columns;
                for (int r = 0; r < 4; r++) begin
                    rows[16*r +: 16]    = rect_sad(k, 4 * (j & 1), 4 * (j >> 1) + r, 4, 1);
                    columns[16*r +: 16] = rect_sad(k, 4 * (j & 1) + r, 4 * (j >> 1), 1, 4);
                end
                check_field($sformatf("row strips cand %0d cu16 %0d", k, j),
                            int'(strip_rows_mem[4*k + j] != rows), 0);
                check_field($sformatf("column strips cand %0d cu16 %0d", k, j),
                            int'(strip_columns_mem[4*k + j] != columns), 0);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Phases
    // ------------------------------------------------------------------------
    int half = 0;
    int p1_cycles;
    int p2_cycles;
    int p1_most  = 0;
    int p2_most  = 0;
    int p1_least = 1 << 30;
    int p2_least = 1 << 30;

    task automatic load_grid;
        for (int k = 0; k < N; k++) begin
            for (int y = 0; y < 8; y++) begin
                for (int b = 0; b < 4; b++) begin
                    // bits 15:12 and 31:28 carry junk that must be ignored
                    grid_mem[b][{half[0], k[CAND_BITS-1:0], y[2:0]}] =
                        {4'($urandom), 12'(sad[k][y][2*b+1]), 4'($urandom), 12'(sad[k][y][2*b])};
                end
            end
        end
    endtask

    task automatic start_phase1;
        @(posedge clk);
        #1;
        p1_start = 1'b1;
        phase1   = 1'b1;
        foreach (cost_written[a]) cost_written[a] = 0;
        @(posedge clk);
        #1;
        // the active set swaps at the start edge
        p1_start       = 1'b0;
        grid_read_half = half[0];
        act_lambda     = lambda[7:0];
        for (int k = 0; k < N; k++) begin
            act_cand_rate[15*k +: 15] = rate[k][14:0];
        end
    endtask

    task automatic run_ctu(int kind);
        int start;
        logic [20*16-1:0] cost8;
        logic [3*16-1:0]  part8;
        logic [5*16-1:0]  index8;
        logic [20*4-1:0]  cost16;
        logic [19:0]      cost32;

        make_ctu(kind);
        load_grid();
        start_phase1();
        start = cycle - 1;

        while (p1_done !== 1'b1) begin
            @(posedge clk);
            #1;
        end
        p1_cycles = cycle - start;
        phase1    = 1'b0;
        check_cu8();
        check_tables();
        cost8  = amvp8_cost;
        part8  = amvp8_part;
        index8 = amvp8_idx0 ^ amvp8_idx1;

        repeat ($urandom_range(3)) @(posedge clk);
        #1;
        p2_start = 1'b1;
        start    = cycle;
        @(posedge clk);
        #1;
        p2_start = 1'b0;
        while (p2_done !== 1'b1) begin
            @(posedge clk);
            #1;
        end
        p2_cycles = cycle - start;
        check_large();
        cost16 = amvp16_cost;
        cost32 = amvp32_cost;

        // results hold until the next phase 1
        repeat ($urandom_range(20)) @(posedge clk);
        #1;
        check_field("CU8 costs held", int'(amvp8_cost != cost8), 0);
        check_field("CU8 parts held", int'(amvp8_part != part8), 0);
        check_field("CU8 indices held", int'((amvp8_idx0 ^ amvp8_idx1) != index8), 0);
        check_field("CU16 costs held", int'(amvp16_cost != cost16), 0);
        check_field("CU32 cost held", int'(amvp32_cost != cost32), 0);

        p1_most  = (p1_cycles > p1_most) ? p1_cycles : p1_most;
        p2_most  = (p2_cycles > p2_most) ? p2_cycles : p2_most;
        p1_least = (p1_cycles < p1_least) ? p1_cycles : p1_least;
        p2_least = (p2_cycles < p2_least) ? p2_cycles : p2_least;
        half     = 1 - half;
    endtask

    // reset in the middle of phase 1 or 2, then a whole CTU must pass
    task automatic interrupted_ctu;
        int  length = $urandom_range(15 * N + 20);
        bit  done_seen = 1'b0;
        make_ctu(0);
        load_grid();
        start_phase1();
        repeat (length) begin
            p2_start  = done_seen;
            done_seen = p1_done;
            if (p1_done) begin
                phase1 = 1'b0;
            end
            @(posedge clk);
            #1;
        end
        p2_start = 1'b0;
        rst_n    = 1'b0;
        phase1   = 1'b0;
        repeat (4) @(posedge clk);
        #1;
        rst_n = 1'b1;
        repeat (3) @(posedge clk);
        if (p1_done | p2_done | pu8_valid | strip_valid | grid_en | cost_a_en | strip_en) begin
            $error("activity after reset");
            errors++;
        end
        half = 1 - half;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        repeat (5) @(posedge clk);
        #1;
        rst_n = 1'b1;

        for (int kind = 0; kind < 6; kind++) begin
            run_ctu(kind);
        end
        for (int n = 0; n < CTUS; n++) begin
            if (n % 10 == 5) begin
                interrupted_ctu();
            end
            run_ctu((n % 4 == 3) ? int'($urandom_range(5)) : 0);
        end

        $display("FIGURE phase1_cycles %0d to %0d (N = %0d)", p1_least, p1_most, N);
        $display("FIGURE phase2_cycles %0d to %0d (N = %0d)", p2_least, p2_most, N);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #(2000000);
        $error("time-out");
        $display("FAIL time-out");
        $finish;
    end

endmodule
