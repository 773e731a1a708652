// ----------------------------------------------------------------------------
// tb_front_end.sv -- unit testbench of the stream front end
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_front_end;

    localparam int N     = 16;
    localparam int BEATS = 8 * N;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    logic clk      = 1'b0;
    logic ms_clk   = 1'b0;
    logic rst_pin_n    = 1'b0;
    logic ms_rst_pin_n = 1'b0;

    always #4.1665 clk    = ~clk;
    always #5.0    ms_clk = ~ms_clk;

    wire rst_n_core;
    wire rst_n_ms;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_pin_n),
        .test_mode (1'b0),
        .rst_n_out (rst_n_core)
    );

    reset_sync u_ms_reset (
        .clk       (ms_clk),
        .rst_n_in  (ms_rst_pin_n),
        .test_mode (1'b0),
        .rst_n_out (rst_n_ms)
    );

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------
    logic           sad_valid = 1'b0;
    logic [127:0]   sad_data  = '0;
    wire            sad_ready;
    logic           cmd_valid = 1'b0;
    logic [63:0]    cmd_data  = '0;
    wire            cmd_ready;
    wire            ctu_ready;
    logic           ctu_start    = 1'b0;
    logic           half_release = 1'b0;
    wire            grid_read_half;
    wire [7:0]      act_lambda;
    wire [8:0]      act_width8;
    wire [8:0]      act_height8;
    wire [2:0]      act_refs_m1;
    wire [7:0]      act_ctu_x;
    wire [7:0]      act_ctu_y;
    wire [7:0]      act_picture;
    wire [31*N-1:0] act_cand_motion;
    wire [15*N-1:0] act_cand_rate;
    wire [5*N-1:0]  act_cand_canon;
    wire            grid_wr_en;
    wire [7:0]      grid_wr_addr;
    wire [127:0]    grid_wr_data;

    front_end #(
        .CANDIDATES (N)
    ) dut (
        .clk             (clk),
        .rst_n           (rst_n_core),
        .ms_clk          (ms_clk),
        .ms_rst_n        (rst_n_ms),
        .scan_en         (1'b0),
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

    int errors = 0;

    task automatic fail(string message);
        errors++;
        $display("%0t ERROR %s", $time, message);
    endtask

    // ------------------------------------------------------------------------
    // Reference arithmetic
    // ------------------------------------------------------------------------
    function automatic int se_length(int value);
        int code;
        int length;
        code   = (value > 0) ? 2 * value - 1 : -2 * value;
        length = 0;
        while ((code + 1) >> (length + 1) != 0) length++;
        return 2 * length + 1;
    endfunction

    function automatic int rb_length(int ref_index, int refs);
        if (refs == 1) return 0;
        return (ref_index < refs - 1) ? ref_index + 1 : ref_index;
    endfunction

    function automatic int sext14(int value);
        return (value & 14'h2000) ? (value & 14'h3fff) - 16384 : (value & 14'h3fff);
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus content
    // ------------------------------------------------------------------------
    typedef struct {
        int lambda;
        int width8;
        int height8;
        int refs;
    } config_t;

    config_t   config_now;
    config_t   config_of [int];
    int        amvp_x_of [int];
    int        amvp_y_of [int];
    logic [30:0] motion_of [int][N];
    int        rate_fixed [int][N];

    function automatic logic [11:0] sad_value(int n, int k, int row, int column);
        int h;
        h = n * 7919 + k * 104729 + row * 1299709 + column * 15485863;
        h = h ^ (h >> 13);
        h = h * 5 + 12345;
        return h[11:0];
    endfunction

    function automatic logic [63:0] config_word(config_t c);
        logic [63:0] w;
        w = {4'd1, 31'(32'h5a5a_5a5a), 3'(c.refs - 1), 9'(c.height8), 9'(c.width8), 8'(c.lambda)};
        return w;
    endfunction

    function automatic logic [30:0] motion(int mv_x, int mv_y, int ref_index);
        return {3'(ref_index), 14'(mv_y), 14'(mv_x)};
    endfunction

    // Directed CTUs 0 to 2 carry rates worked out by hand.
    task automatic directed_content(int n);
        logic [30:0] m [N];
        for (int k = 0; k < N; k++) rate_fixed[n][k] = -1;
        case (n)
            0: begin
                amvp_x_of[n] = 5;
                amvp_y_of[n] = -3;
                m[0] = motion(5, -3, 0);       rate_fixed[n][0] = 30;
                m[1] = motion(6, -3, 1);       rate_fixed[n][1] = 60;
                m[2] = motion(4, -5, 2);       rate_fixed[n][2] = 100;
                m[3] = motion(8191, -8192, 0); rate_fixed[n][3] = 550;
                m[4] = motion(6, -3, 1);       rate_fixed[n][4] = 60;
                m[5] = motion(13, -3, 0);      rate_fixed[n][5] = 110;
                m[6] = motion(5, 4, 0);        rate_fixed[n][6] = 90;
                for (int k = 7; k < N; k++) m[k] = motion(k * 3, -k, k % 3);
            end
            1: begin
                amvp_x_of[n] = -8192;
                amvp_y_of[n] = 8191;
                m[0] = motion(8191, -8192, 7); rate_fixed[n][0] = 16575;
                m[1] = motion(0, 0, 6);        rate_fixed[n][1] = 16065;
                m[2] = motion(8191, -8192, 7); rate_fixed[n][2] = 16575;
                m[3] = motion(8191, -8192, 6); rate_fixed[n][3] = 16575;
                for (int k = 4; k < N; k++) m[k] = motion(-k * 100, k * 77, k % 8);
            end
            default: begin
                amvp_x_of[n] = 0;
                amvp_y_of[n] = 0;
                m[0] = motion(0, 0, 0);        rate_fixed[n][0] = 14;
                m[1] = motion(-1, 1, 0);       rate_fixed[n][1] = 42;
                for (int k = 2; k < N; k++) m[k] = motion(k, k, 0);
            end
        endcase
        for (int k = 0; k < N; k++) motion_of[n][k] = m[k];
    endtask

    task automatic random_content(int n);
        logic [30:0] pool [4];
        amvp_x_of[n] = $urandom_range(0, 16383) - 8192;
        amvp_y_of[n] = $urandom_range(0, 16383) - 8192;
        for (int p = 0; p < 4; p++) begin
            pool[p] = motion($urandom_range(0, 16383) - 8192, $urandom_range(0, 200) - 100,
                             $urandom_range(0, config_now.refs - 1));
        end
        for (int k = 0; k < N; k++) begin
            rate_fixed[n][k] = -1;
            if ($urandom_range(0, 2) == 0) begin
                motion_of[n][k] = pool[$urandom_range(0, 3)];
            end else begin
                motion_of[n][k] = motion(amvp_x_of[n] + $urandom_range(0, 64) - 32,
                                         $urandom_range(0, 16383) - 8192,
                                         $urandom_range(0, config_now.refs - 1));
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Stream queues
    // ------------------------------------------------------------------------
    logic [127:0] sad_queue [$];
    int           sad_tag   [$];
    logic [63:0]  cmd_queue [$];
    int           cmd_tag   [$];
    int           sad_flight_tag;
    int           cmd_flight_tag;
    int           next_ctu  = 0;
    int           config_change_at = 3;

    task automatic push_config(config_t c, bit at_front);
        if (at_front) begin
            cmd_queue.push_front(config_word(c));
            cmd_tag.push_front(-1);
        end else begin
            cmd_queue.push_back(config_word(c));
            cmd_tag.push_back(-1);
        end
    endtask

    task automatic generate_ctu();
        int n;
        logic [127:0] beat;
        n = next_ctu++;
        if (n < 3) directed_content(n);
        else       random_content(n);
        config_of[n] = config_now;

        cmd_queue.push_back({4'd2, 8'hA5, 14'(amvp_y_of[n]), 14'(amvp_x_of[n]),
                             8'((n >> 14) & 255), 8'((n >> 6) & 255), 8'(n & 63)});
        cmd_tag.push_back(n);
        for (int k = 0; k < N; k++) begin
            if (n == config_change_at && k == 5) begin
                config_now.lambda = 99;
                config_now.refs   = 4;
                config_now.width8 = 77;
                push_config(config_now, 1'b0);
            end
            if (k == 9) begin
                cmd_queue.push_back({4'd9, 60'h123});
                cmd_tag.push_back(-2);
            end
            cmd_queue.push_back({4'd3, 29'h1fff_0f0f, motion_of[n][k]});
            cmd_tag.push_back(-1000 - n);
        end
        for (int k = 0; k < N; k++) begin
            for (int row = 0; row < 8; row++) begin
                for (int column = 0; column < 8; column++) begin
                    beat[16*column +: 16] = {4'($urandom_range(0, 15)), sad_value(n, k, row, column)};
                end
                sad_queue.push_back(beat);
                sad_tag.push_back((k == 0 && row == 0) ? n : -1);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Motion-search drivers
    // ------------------------------------------------------------------------
    int sad_rate = 100;
    int cmd_rate = 100;
    bit ms_flush = 1'b0;
    bit generating = 1'b1;

    int sad_taken    = 0;
    int taken_offset = -1;

    always @(posedge ms_clk) begin
        if (sad_queue.size() < 2 * BEATS && generating) generate_ctu();

        if (sad_valid && sad_ready) begin
            taken_offset <= sad_taken % BEATS;
            sad_taken    <= sad_taken + 1;
        end else begin
            taken_offset <= -1;
        end

        if (ms_flush) begin
            sad_valid <= 1'b0;
            cmd_valid <= 1'b0;
        end else begin
            if (!sad_valid || sad_ready) begin
                if (sad_queue.size() > 0 && $urandom_range(1, 100) <= sad_rate) begin
                    sad_data       <= sad_queue.pop_front();
                    sad_flight_tag <= sad_tag.pop_front();
                    sad_valid      <= 1'b1;
                end else begin
                    sad_valid <= 1'b0;
                end
            end
            if (!cmd_valid || cmd_ready) begin
                if (cmd_queue.size() > 0 && $urandom_range(1, 100) <= cmd_rate) begin
                    cmd_data       <= cmd_queue.pop_front();
                    cmd_flight_tag <= cmd_tag.pop_front();
                    cmd_valid      <= 1'b1;
                end else begin
                    cmd_valid <= 1'b0;
                end
            end
        end
    end

    // The CTU number of the next beat 0 and of the next header not yet taken
    function automatic int next_beat0_ctu();
        if (sad_valid && sad_flight_tag >= 0) return sad_flight_tag;
        foreach (sad_tag[i]) if (sad_tag[i] >= 0) return sad_tag[i];
        return next_ctu;
    endfunction

    function automatic int next_header_ctu();
        if (cmd_valid && cmd_flight_tag >= 0) return cmd_flight_tag;
        foreach (cmd_tag[i]) if (cmd_tag[i] >= 0) return cmd_tag[i];
        return next_ctu;
    endfunction

    // ------------------------------------------------------------------------
    // Ready during reset
    // ------------------------------------------------------------------------
    int core_reset_age = 0;

    always @(posedge ms_clk) begin
        core_reset_age <= rst_pin_n ? 0 : core_reset_age + 1;
        if ((!ms_rst_pin_n || core_reset_age > 4) && (sad_ready || cmd_ready)) begin
            fail("ready asserted during reset");
        end
    end

    // ------------------------------------------------------------------------
    // Grid banks
    // ------------------------------------------------------------------------
    logic [127:0] grid [256];

    always @(posedge clk) begin
        if (grid_wr_en) grid[grid_wr_addr] <= grid_wr_data;
    end

    // ------------------------------------------------------------------------
    // Phase control stand-in and checks
    // ------------------------------------------------------------------------
    int expect_next   = 0;
    int gap_limit     = -1;
    int delivered     = 0;
    int rate_checks   = 0;
    int fixed_checks  = 0;
    int hold_min      = 20;
    int hold_max      = 150;

    task automatic check_ctu();
        int n;
        config_t c;
        int bits;
        int expected;
        int canon;
        logic [127:0] word;
        logic [127:0] want;

        n = act_ctu_x + 64 * act_ctu_y + 16384 * act_picture;
        if (!config_of.exists(n)) begin
            fail($sformatf("unknown CTU %0d", n));
            return;
        end

        if (gap_limit >= 0) begin
            if (n < expect_next || n > gap_limit) fail($sformatf("CTU %0d outside %0d..%0d", n, expect_next, gap_limit));
            if (n == gap_limit) gap_limit = -1;
        end else if (n != expect_next) begin
            fail($sformatf("CTU %0d delivered, %0d expected", n, expect_next));
        end
        expect_next = n + 1;
        delivered++;

        c = config_of[n];
        if (act_lambda != c.lambda || act_width8 != c.width8 || act_height8 != c.height8
            || act_refs_m1 != c.refs - 1) begin
            fail($sformatf("CTU %0d configuration lambda %0d width8 %0d refs_m1 %0d", n,
                           act_lambda, act_width8, act_refs_m1));
        end

        for (int k = 0; k < N; k++) begin
            logic [30:0] m;
            m = motion_of[n][k];
            if (act_cand_motion[31*k +: 31] != m) fail($sformatf("CTU %0d motion %0d", n, k));

            bits = se_length(sext14(m[13:0]) - amvp_x_of[n])
                 + se_length(sext14(m[27:14]) - amvp_y_of[n])
                 + rb_length(m[30:28], c.refs);
            expected = c.lambda * bits;
            if (rate_fixed[n][k] >= 0) begin
                if (expected != rate_fixed[n][k]) fail($sformatf("reference rate CTU %0d k %0d", n, k));
                expected = rate_fixed[n][k];
                fixed_checks++;
            end
            if (act_cand_rate[15*k +: 15] != expected) begin
                fail($sformatf("CTU %0d rate %0d is %0d, %0d expected", n, k, act_cand_rate[15*k +: 15], expected));
            end
            rate_checks++;

            canon = k;
            for (int j = k - 1; j >= 0; j--) if (motion_of[n][j] == m) canon = j;
            if (act_cand_canon[5*k +: 5] != canon) fail($sformatf("CTU %0d canonical %0d", n, k));

            for (int row = 0; row < 8; row++) begin
                word = grid[{grid_read_half, 4'(k), 3'(row)}];
                for (int b = 0; b < 4; b++) begin
                    want[32*b +: 32] = {4'd0, sad_value(n, k, row, 2*b+1), 4'd0, sad_value(n, k, row, 2*b)};
                end
                if (word !== want) fail($sformatf("CTU %0d grid k %0d row %0d", n, k, row));
            end
        end
    endtask

    typedef enum {IDLE, START, CHECK, PHASE1} phase_t;
    phase_t phase = IDLE;
    int     count = 0;

    always @(posedge clk or negedge rst_n_core) begin
        if (!rst_n_core) begin
            phase        <= IDLE;
            ctu_start    <= 1'b0;
            half_release <= 1'b0;
            count        <= 0;
        end else begin
            ctu_start    <= 1'b0;
            half_release <= 1'b0;
            case (phase)
                IDLE: begin
                    if (ctu_ready) begin
                        if (count == 0) begin
                            ctu_start <= 1'b1;
                            phase     <= START;
                        end else begin
                            count <= count - 1;
                        end
                    end
                end
                START: phase <= CHECK;
                CHECK: begin
                    check_ctu();
                    count <= $urandom_range(hold_min, hold_max);
                    phase <= PHASE1;
                end
                PHASE1: begin
                    if (count == 0) begin
                        half_release <= 1'b1;
                        count        <= $urandom_range(0, 10);
                        phase        <= IDLE;
                    end else begin
                        count <= count - 1;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Scenario
    // ------------------------------------------------------------------------
    task automatic wait_ctus(int amount);
        int target;
        int guard;
        target = delivered + amount;
        guard  = 0;
        while (delivered < target && guard < 200000) begin
            @(posedge clk);
            guard++;
        end
        if (guard >= 200000) fail("no progress");
    endtask

    task automatic wait_beat(int offset);
        do begin
            @(posedge ms_clk);
            #1;
        end while (taken_offset != offset);
    endtask

    task automatic core_reset(int offset, bit send_config);
        int beat0_ctu;
        int header_ctu;
        wait_beat(offset);
        rst_pin_n = 1'b0;
        if (send_config) push_config(config_now, 1'b1);
        repeat (12) @(posedge clk);
        rst_pin_n   = 1'b1;
        beat0_ctu   = next_beat0_ctu();
        header_ctu  = next_header_ctu();
        expect_next = beat0_ctu > header_ctu ? beat0_ctu : header_ctu;
        gap_limit   = -1;
        $display("%0t core reset at beat offset %0d, next beat 0 of CTU %0d, next header of CTU %0d",
                 $time, offset, beat0_ctu, header_ctu);
    endtask

    // The first CTU decided is the first whose header follows the packet.
    task automatic late_config();
        int index;
        repeat (3000) @(posedge clk);
        @(posedge ms_clk);
        #1;
        index = 0;
        while (index < cmd_tag.size() && cmd_tag[index] < 0) index++;
        expect_next = (index < cmd_tag.size()) ? cmd_tag[index] : next_ctu;
        push_config(config_now, 1'b1);
        $display("%0t configuration sent, next CTU %0d", $time, expect_next);
    endtask

    task automatic ms_reset(int offset);
        wait_beat(offset);
        ms_rst_pin_n = 1'b0;
        ms_flush     = 1'b1;
        @(posedge ms_clk);
        sad_queue.delete();
        sad_tag.delete();
        cmd_queue.delete();
        cmd_tag.delete();
        generating = 1'b0;
        sad_taken  = 0;
        repeat (10) @(posedge ms_clk);
        gap_limit    = next_ctu;
        generating   = 1'b1;
        ms_flush     = 1'b0;
        ms_rst_pin_n = 1'b1;
        $display("%0t ms reset at beat offset %0d, first new CTU %0d", $time, offset, gap_limit);
    endtask

    initial begin
        config_now = '{lambda: 10, width8: 40, height8: 23, refs: 3};
        push_config(config_now, 1'b0);
        generate_ctu();
        config_now = '{lambda: 255, width8: 256, height8: 511, refs: 8};
        push_config(config_now, 1'b0);
        generate_ctu();
        config_now = '{lambda: 7, width8: 1, height8: 1, refs: 1};
        push_config(config_now, 1'b0);

        repeat (10) @(posedge ms_clk);
        ms_rst_pin_n = 1'b1;
        rst_pin_n    = 1'b1;

        // Full rate, then random stalls on every side
        wait_ctus(6);
        sad_rate = 60;
        cmd_rate = 30;
        hold_min = 0;
        hold_max = 400;
        wait_ctus(6);

        // Core reset alone at several beat offsets
        sad_rate = 90;
        cmd_rate = 90;
        core_reset(0, 1'b1);
        wait_ctus(2);
        core_reset(37, 1'b1);
        wait_ctus(2);
        core_reset(BEATS - 1, 1'b1);
        wait_ctus(2);

        // Core reset with the SAD stream ahead, then no configuration for a while
        cmd_rate = 3;
        repeat (3000) @(posedge clk);
        core_reset(20, 1'b1);
        cmd_rate = 90;
        wait_ctus(2);
        core_reset(90, 1'b0);
        late_config();
        wait_ctus(2);

        // Motion-search reset alone
        ms_reset(5);
        wait_ctus(2);
        hold_min = 300;
        hold_max = 600;
        ms_reset(BEATS / 2);
        wait_ctus(3);
        hold_min = 20;
        hold_max = 150;

        // Both together
        wait_beat(64);
        rst_pin_n    = 1'b0;
        ms_rst_pin_n = 1'b0;
        ms_flush     = 1'b1;
        generating   = 1'b0;
        @(posedge ms_clk);
        sad_queue.delete();
        sad_tag.delete();
        cmd_queue.delete();
        cmd_tag.delete();
        sad_taken = 0;
        push_config(config_now, 1'b0);
        repeat (12) @(posedge ms_clk);
        expect_next  = next_ctu;
        gap_limit    = -1;
        generating   = 1'b1;
        ms_flush     = 1'b0;
        ms_rst_pin_n = 1'b1;
        rst_pin_n    = 1'b1;
        wait_ctus(4);

        // Drain
        generating = 1'b0;
        repeat (4000) @(posedge clk);
        if (expect_next != next_ctu) fail($sformatf("last CTU %0d of %0d delivered", expect_next - 1, next_ctu - 1));
        if (fixed_checks < 13) fail("hand-computed rates not all reached");

        $display("CTUs delivered %0d, rates checked %0d (%0d by hand), errors %0d",
                 delivered, rate_checks, fixed_checks, errors);
        if (errors != 0) $fatal(1, "front end unit test failed");
        $display("PASS");
        $finish;
    end

endmodule
