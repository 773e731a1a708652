// -----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift of a known pattern through every scan chain
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int  CHAINS     = 8;
    localparam int  WINDOW     = 64;
    localparam int  MAX_CYCLES = 16384;
    localparam real PERIOD_NS  = 40.0;

    // ---- Ports ---------------------------------------------------------------

    logic         clk      = 1'b0;
    logic         ms_clk   = 1'b0;
    logic [7:0]   scan_in  = 8'd0;
    logic [7:0]   scan_out;
    logic         sad_ready;
    logic         cmd_ready;
    logic         col_ready;
    logic         dec_valid;
    logic [63:0]  dec_data;

    partition_engine dut (
        .clk       (clk),
        .rst_n     (1'b1),
        .ms_clk    (ms_clk),
        .ms_rst_n  (1'b1),
        .sad_valid (1'b0),
        .sad_ready (sad_ready),
        .sad_data  (128'd0),
        .cmd_valid (1'b0),
        .cmd_ready (cmd_ready),
        .cmd_data  (64'd0),
        .col_valid (1'b0),
        .col_ready (col_ready),
        .col_data  (32'd0),
        .dec_valid (dec_valid),
        .dec_ready (1'b0),
        .dec_data  (dec_data),
        .scan_en   (1'b1),
        .test_mode (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ---- Expected lengths ----------------------------------------------------

    int length [CHAINS];
    int longest = 0;

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
                $fatal(1, "no +length%0d given", chain);
            if (length[chain] > longest)
                longest = length[chain];
        end
    end

    // ---- Pattern -------------------------------------------------------------

    // One 32-bit Galois LFSR a chain, each from its own seed
    logic [31:0] lfsr [CHAINS];

    function automatic logic [31:0] lfsr_next(input logic [31:0] value);
        return value[0] ? (value >> 1) ^ 32'h8020_0003 : value >> 1;
    endfunction

    bit sent     [CHAINS][MAX_CYCLES];
    bit received [CHAINS][MAX_CYCLES + 1];

    // ---- Shift ---------------------------------------------------------------

    // Each cycle of 40 ns: scan_in changes at 0, clk rises at 5, ms_clk at 15,
    // and scan_out is sampled at 30, after both edges. After n edges the last
    // flop of a chain of length L holds the bit sent before edge n - L + 1.
    int cycles;
    int failures = 0;

    initial begin
        #1;
        cycles = 2 * longest + WINDOW;
        if (cycles > MAX_CYCLES)
            $fatal(1, "chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
        for (int chain = 0; chain < CHAINS; chain++)
            lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));

        for (int n = 1; n <= cycles; n++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                lfsr[chain] = lfsr_next(lfsr[chain]);
                sent[chain][n - 1] = lfsr[chain][0];
                scan_in[chain] = lfsr[chain][0];
            end
            #(PERIOD_NS / 8.0)  clk    = 1'b1;
            #(PERIOD_NS / 4.0)  ms_clk = 1'b1;
            #(PERIOD_NS / 4.0)  clk    = 1'b0;
            #(PERIOD_NS / 8.0);
            for (int chain = 0; chain < CHAINS; chain++)
                received[chain][n] = scan_out[chain];
            #(PERIOD_NS / 8.0)  ms_clk = 1'b0;
            #(PERIOD_NS / 8.0);
        end

        // ---- Comparison ------------------------------------------------------

        for (int chain = 0; chain < CHAINS; chain++) begin
            int mismatches;
            int seen;
            int source;
            mismatches = 0;
            seen = 0;
            for (int n = length[chain]; n <= cycles; n++)
                if (received[chain][n] != sent[chain][n - length[chain]])
                    mismatches++;

            // Which scan input fits the last WINDOW samples, and at what delay
            source = chain;
            for (int from = 0; from < CHAINS && seen == 0; from++) begin
                int order;
                order = (chain + from) % CHAINS;
                for (int delay = 1; delay <= cycles - WINDOW + 1 && seen == 0; delay++) begin
                    bit fits;
                    fits = 1'b1;
                    for (int n = cycles - WINDOW + 1; n <= cycles && fits; n++)
                        if (received[chain][n] != sent[order][n - delay])
                            fits = 1'b0;
                    if (fits) begin
                        seen = delay;
                        source = order;
                    end
                end
            end

            if (mismatches == 0) begin
                $display("chain %0d: %0d flops, pattern arrived after %0d shifts", chain, length[chain], seen);
            end else begin
                failures++;
                if (seen != 0)
                    $display("chain %0d: expected %0d flops, the pattern of scan_in[%0d] arrived after %0d shifts (%0d of %0d bits wrong)",
                             chain, length[chain], source, seen, mismatches, cycles - length[chain] + 1);
                else
                    $display("chain %0d: expected %0d flops, no scan input's pattern arrived (%0d of %0d bits wrong)",
                             chain, length[chain], mismatches, cycles - length[chain] + 1);
            end
        end

        if (failures == 0) begin
            $display("SCAN PASS: %0d chains shifted for %0d cycles", CHAINS, cycles);
            $finish;
        end else begin
            $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
            $fatal(1, "scan shift failed");
        end
    end

endmodule
